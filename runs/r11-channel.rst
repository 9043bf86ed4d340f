Middle channel, clock tree fixes and the closure stage (r11)
===========================================================

Run r11 started again from the floorplan in a new clone, with the fixes that r10's sign-off called for
(``r10-pin-buffers.rst``) and the closure stage of ``r10c-closure.rst``. It ran with ``NUM_CORES=8``. The
scripts came from commit ff7d1d5 up to the end of global placement, 213f197 from there to detailed
routing, and fe254a2 for the closure stage and finishing. None of the later commits changed an input of
an earlier stage.

Changes
-------

- The channel between the NCO table and the coefficient SRAM is 180 um wide (60 um before), with the
  coefficient SRAM 120 um further east, and a hard placement blockage keeps every cell out of it over
  the macros' height.
- After global placement, strips 15 um wide open along the four groups of side pins in that channel,
  and the launch registers of those pins, with any buffer or inverter behind them, are moved beside their
  pins. The 827 well taps under the blockage are removed before legalization, whose row check had
  stopped the first attempt (DPL-0004).
- Each SRAM clock buffer stands by the leaf buffer of its own port's capture registers, with a second
  buffer at the pin where that leaf is over 400 um away (ten ``clk1`` pins, 493 to 963 um).
- Clock repeaters stand at their sinks' centre, not halfway.
- Each history clock gate takes its clock from the point of the tree builder's delay chain that brings
  its write registers' mean arrival nearest to the SRAM clock (placement estimate, ss): +0.60, +0.43,
  +0.27 and +0.54 ns became -0.16, -0.00, -0.24 and -0.04 ns, and one delay buffer was removed.
- The closure stage runs on the routed database ahead of the flow's report and GDS steps.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Global placement
     - timing-driven, as r09
     - 62 min
   * - Repair, long wires, legalization
     - 930 buffers in the first repair, 130 SRAM pin buffers, 1,063 buffers on 851 long wires, 827 taps
       removed
     - 5 min
   * - Clock tree and repair
     - 714 hold buffers (r10: 791)
     - 4.5 min
   * - Global routing, repair, antennas
     - no overflow after 13 extra rounds (r10: 82), 16.6% of met1 to met4 used, 129 more hold buffers,
       1,471 diodes
     - 64 min
   * - Detailed routing, two antenna rounds
     - 3.90 m of wire, 678,890 vias, no routing violation, 6 more diodes
     - 54 min
   * - Closure stage, one round
     - setup at ss +0.336 ns before and +0.335 ns after, hold at ff +0.088 and +0.086 ns; 25 cells
       resized and 91 added (0.13%), 218 nets rerouted, two antenna rounds
     - 30 min

Global routing still ran with ``-allow_congestion``. It cleared the overflow in 13 of its 100 rounds, so
the allowance was not used; the next run can drop it.

Sign-off
--------

To be filled from the sign-off run of this database.
