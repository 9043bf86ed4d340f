Taps, clock slew and SRAM clock skew fixed from synthesis (r12)
================================================================

Run r12 rebuilt the frozen design from synthesis in a new clone, with ``NUM_CORES=8``, to take the fixes
of r11b's misses through placement and the clock tree. The scripts came from commit c0da4e7 for
synthesis, floorplan and placement, 5ba1f24 for the clock tree and routing, and 76df723 for the closure
stage, the views and sign-off. None of the later commits changed an input of an earlier stage, which the
stage hashes confirm: each stage ran once, apart from the closure stage (below).

Changes
-------

- Placement moves each tap removed under the middle channel's blockage into the next free row (17 of
  827), and taps every row stretch between blockages that has none (16 taps).
- The coefficient SRAM's ``clk1`` takes the register tree's leaf nearest to it, on port 0's branch, since
  its read data is not registered. r11b had hung it on port 0's leaf 928 um away.
- The trim of the FIR history gates up the tree builder's delay chain repeats over all four gates until
  none moves: each move loads the chain that the others hang on, and r11's first-trimmed gate ended 0.55
  ns later than it was trimmed to.
- The closure stage resizes an SRAM's clock buffer, and puts a delay cell ahead of it, wherever one of its
  port 0 registers stands more than 0.25 ns from its clock at ss (``flow/tcl/sram_clock_trim.tcl``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Global placement
     - timing-driven, as r11
     - 58 min
   * - Repair, long wires, legalization
     - 930 buffers in the first repair, 1,063 buffers on 851 long wires, 620 SRAM launch and capture
       registers moved to their pins, 827 taps removed, 17 moved to the next free row, 16 added
     - 6 min
   * - Clock tree and repair
     - history registers +0.024, +0.057, +0.020 and +0.192 ns from their SRAM clocks after three passes
       (placement estimate), 733 hold buffers
     - 8.5 min
   * - Global routing, repair, antennas
     - no overflow after 21 extra rounds (r11: 13), 16.6% of met1 to met4 used, 2,242 cells resized,
       334 buffers and 26 hold buffers added, 1,030 diodes
     - 67 min
   * - Detailed routing, antenna rounds
     - 679,077 vias, no routing violation
     - 48 min
   * - Closure stage, one round
     - setup at ss +0.302 ns before and +0.301 ns after, hold at ff +0.090 and +0.088 ns; SRAM clocks of
       average buffers 0 and 2 trimmed (+0.402 to -0.274 ns, +0.278 to +0.225 ns), 2 SRAM clock buffers
       sized up, 25 cells resized and 1 added (0.03%), 71 nets rerouted
     - 11 min

Global routing still ran with ``-allow_congestion``. It ended without overflow, so the allowance was
not used.

The first closure attempt stopped in repair with EST-0104 (inconsistent parasitics state): the SRAM
clock trim had put delay cells on new nets that the extraction does not hold. The stage now estimates
every net after the trim and reads the extraction again over it (commit 76df723), and ran again from
the routed database.

Sign-off
--------

``make frozen_signoff`` after ``make views`` and ``make views_export`` on the run's database (8 threads,
32 minutes for the signoff command, DRC most of it): SIGNOFF FAIL with 28 groups passing; failed:
electrical. The tap check, LVS, clocks, slack, DRC, routing, antennas, the RTL comparison, equivalence,
crossings, gatesim, power, IR and the views just built against the committed ones (rebuilt) all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - r11b
     - r12
   * - Setup at ss, func
     - +0.335 ns
     - +0.299 ns
   * - Hold at ff
     - +0.026 ns
     - +0.091 ns
   * - Slew over 0.75 ns at ss
     - 23 pins, worst 0.788 ns
     - 8 pins, worst 0.781 ns
   * - Capacitance over the pin's limit
     - none
     - 1 pin, 49.3 fF against 27.6 fF
   * - Register clock pins over 150 ps at tt
     - none, worst 120 ps
     - none, worst 125 ps
   * - Tap check
     - 2 cells 26 um from a tap
     - pass, 13.8 um worst
   * - SRAM clock skew, worst register at ss
     - +0.455 ns
     - -0.291 ns
   * - Power on the workload, IR drop
     - 184 mW, 0.44%
     - 183 mW, 0.44%

The tool's lines::

   fail slew/func/ss_100C_1v60: 8 pins over; worst u_front_end/u_fir_b2/u_mac_gate/
     u_front_end_u_fir_b2_u_mac_gate_u_cell_clkrep34261/A 0.7806 ns (at most 0.75), ANTENNA_304/DIODE 0.7806 ns
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_average/u_buffer_2/u_macro/dout0[25] 49.26 fF
     (at most 27.56)

The causes:

- Slew. ``clknet_1_1_0_core_clk``, a trunk net of the core clock tree, runs from its ``clkbuf_16`` to the
  clock repeaters of the MAC gates of FIRs a2 and b2, 725 and 1,060 um away, and carries two antenna
  diodes. Repair sizes clock buffers only for register and SRAM clock pins, and every load of this net
  is another clock buffer.
- Capacitance. The SRAM's read data net ``net3725`` runs from ``dout0[25]`` of average buffer 2 to its
  capture register's buffer; the closure stage's repair found it and cannot resize a macro.

The closure stage now puts a ``buf_4`` beside an SRAM output pin over its limit
(``flow/tcl/long_net_buffers.tcl``). On r12's final database with its sign-off parasitics, in a session of
its own, that left no capacitance miss. The clock wire stays open.

r12b
----

Run r12b took r12's routed database through the closure stage of commit fef262a, which also put a
``clkbuf_8`` halfway between a clock net's driver and the centre of its loads over 300 um away, wherever
those loads exceeded the slew limit. It ran the final stage's commands by hand in a clone of its own, on a
copy of r12's build folder, with 8 threads. The stage buffered ``net3725`` at its SRAM pin and moved three
loads of ``clknet_1_1_0_core_clk`` (the two MAC gate repeaters and ``u_average/u_sum_gate/delaybuf_0``) to a
repeater at (1912, 1255) um. On placement estimates for the new nets, repair left hold at ff +0.053 ns;
once rerouted and extracted, round 1 ended at -0.584 ns of hold at ss and -0.222 ns at ff, with setup at ss
+0.301 ns. Round 2 found the repeater's output still over the slew limit, since the three loads lie in
different directions, and added a second repeater, so the run was stopped there. The clock repeater is
taken out of the stage again (commit d638cc2). A fix would give each far load its own repeater halfway to
it and be judged on extracted wiring; it has not been tried.

The project's checks: floorplan, scan shift, four-state, hold buffers and SRAM clock skew passed
as did the capacitance margin (+0.301 ns with the kit's rules, +0.008 ns with met1 to met3 capacitance x 1.12), the views against the block's timing (largest difference 6.6 ps at ss) and the bench with assertions. The layout is in ``r12-final.png``.

