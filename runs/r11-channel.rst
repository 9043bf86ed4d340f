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

SIGNOFF FAIL with 23 groups passing, among them DRC, antennas, routing, equivalence, the RTL comparison,
gatesim, power (184 mW) and IR (0.44%). Setup passed in both modes, so the slack group failed only on its
pending row, which no longer had a miss under it.

.. list-table::
   :header-rows: 1

   * - Check
     - r10
     - r11
   * - Setup at ss, func
     - -0.244 ns
     - +0.334 ns
   * - Hold at ff
     - +0.094 ns
     - +0.088 ns
   * - Slew over 0.75 ns at ss
     - 178 pins, worst 1.95 ns
     - 55 pins, worst 1.61 ns
   * - Register clock pins over 150 ps at tt
     - 7, worst 430 ps
     - 8, worst 218 ps
   * - Tap check
     - pass
     - 16 cells without a tap
   * - LVS
     - pass
     - VDD in three pieces
   * - SRAM clock skew, worst launch register at ss
     - +1.83 ns
     - +0.46 ns
   * - Setup at ss, kit's rules and met1 to met3 capacitance x 1.12
     - -0.243 and -0.647 ns
     - +0.335 and +0.189 ns

The tool's lines::

   fail taps: 16 cells lie on a well with no tap cell (LEF class CORE WELLTAP): wire33672 at (1343.66, 1313.76),
     u_front_end/u_coef_store/table_addr[2]$_DFF_P_ at (1487.64, 1058.08), ...
   fail opens: 1 opens: VDD is in 3 pieces, the smallest with wire33672/VPB (1345.73, 1315.12), ...
   fail slew/func/ss_100C_1v60: 55 pins over; worst u_front_end/u_coef_store/u_coefficients/u_macro/addr0[4] 1.612 ns
   fail slew/func/tt_025C_1v80: 218.3 ps (at most 150), u_ring_if/response_data[25]$_SDFFE_PP0P_/CLK; 8 of 11385 pins over

The causes:

- Taps and LVS. The taps that stood under the channel's blockage were removed before legalization, and
  some rows of the pin strips kept none, so the n-wells of the launch registers there float.
- Slew. Before the closure stage the address nets of the coefficient SRAM ran from launch registers and
  ``clkbuf_1`` buffers in the strip, beside the pins. The stage's repair, against the run-time Liberty's
  0.15 ns at those pins, added ``buf_1`` buffers, and legalization, with every other cell locked, could
  only put them at the channel's mouth, 150 um from the pins, with up to 10 diodes on each net.
- Clock slew. The leaf nets of the ring clock and one FIR register reach a few registers far from their
  leaf buffer, and the clk0 buffers of point buffers 0 and 2 were ``clkbuf_8`` on long wires.
- SRAM clock skew. The history write registers of FIRs b1 and b2 are now within 0.3 ns; a1 and a2 are
  +0.45 and +0.46 ns late at ss, since the re-tap moves in whole delay buffers.

The project's checks: floorplan, scan shift, four-state, hold buffers and margin passed, SRAM clock skew
failed. The layout is in ``r11-final.png``.

r11b
----

The closure stage now taps each row stretch between blockages that holds cells but no tap (22 taps, 3
cells moved), leaves the 562 nets into SRAM inputs as placed, and sizes up the clock buffer of each
register or SRAM clock pin over 0.22 ns at ss or puts a repeater at those pins (2 sized up, 3
repeaters for 8 pins). Run r11b took r11's routed database through it (commit fbdc77d and the EST-0104
fix after it, 6 threads), with the placement, tree and routing stamps refreshed by hand, since those
stages' scripts had changed only by the tap step, which r11b makes in the closure stage. One round ran
(27 minutes): setup at ss +0.335 ns and hold at ff +0.026 ns by the stage's extraction, 27 cells
resized and 3 added.

SIGNOFF FAIL with 26 groups passing, slack, clocks, LVS, DRC, antennas and routing among them.

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r11b
   * - Setup at ss, func
     - +0.334 ns
     - +0.335 ns
   * - Hold at ff
     - +0.088 ns
     - +0.026 ns
   * - Slew over 0.75 ns at ss
     - 55 pins, worst 1.61 ns
     - 23 pins, worst 0.788 ns
   * - Register clock pins over 150 ps at tt
     - 8, worst 218 ps
     - none, worst 120 ps
   * - Tap check
     - 16 cells without a tap
     - 2 cells 26 um from a tap
   * - LVS
     - VDD in three pieces
     - pass
   * - SRAM clock skew, worst launch register at ss
     - +0.46 ns
     - +0.455 ns

The tool's lines::

   fail taps: 26.22 um (at most 15), from place27907 at (1340.9, 916.64) to a tap; 2 cells are too far
   fail slew/func/ss_100C_1v60: 23 pins over; worst ANTENNA_1322/DIODE 0.7881 ns (at most 0.75)

The two remaining misses have these causes, and the scripts now carry a fix for each, which has not run
on a routed design yet:

- Taps. The row just below the channel keeps its own taps, 28 um apart, but lost the staggered ones of
  the row above, which stood under the blockage, so two cells stand 26 um from a tap. Placement now
  moves each removed tap into the next free row and taps every row stretch between blockages, right after
  global placement. On r11's global placement that moved 17 taps and added 16, and legalized cleanly.
- Slew. The coefficient SRAM's ``clk1`` pin took port 0's capture leaf, 928 um away, since its port 1
  read data is not registered directly. Its wire carries 22 diodes and reads 0.788 ns at ss, and no
  repair touches a clock net. The clock tree script now takes the nearest leaf of the register tree for
  such a pin; on r10's placement that brought the ten ``clk1`` pins to at most 600 um from their leaf.

The project's checks: floorplan, scan shift, four-state and hold buffers (0.88% of the cell area) passed;
SRAM clock skew failed on the history write registers of FIRs a1 and a2 (+0.439 and +0.455 ns at ss, the
limit is 0.3 ns).

The r11b layout is in ``r11b-final.png``.
