Closure on r12's routed database: clock split and slew repair (r12c, r12d, r12e)
================================================================================

Runs r12c, r12d and r12e took r12's routed database (``runs/r12-closed.rst``) through later closure stages, by
the final stage's own commands in clones of their own, on copies of r12's build folder, with 8 threads.
The stages before closure have the same inputs at every later commit: the stage hashes of a clean clone
at f2dd645 (run r13) equal r12's once the clone's own path is taken out, and its synthesis netlist and
its floorplan, placed and clock tree databases are byte-identical to r12's.

r12c
----

Closure stage of commit f2dd645. New in the stage:

- A clock net whose loads read over the slew limit less repair's 20% margin (0.6 ns) on the extraction
  gets each far load, over 300 um from its driver, on a twin of the driver beside it, fed from the
  driver's input, with the antenna diodes within 50 um of that load (``flow/tcl/clock_trunk_split.tcl``).
  A twin stands in parallel with the driver, so the far loads keep their number of stages; r12b's buffer
  halfway along the wire had put a stage in series. Each twin is sized for the arrival at its loads
  before the split.
- Every net that an edit of the stage changes is estimated again after each read of the extraction,
  which holds its old wiring.

The stage split ``clknet_1_1_0_core_clk`` (0.780 ns at ss) into three twins (the two MAC gate repeaters
and ``u_average/u_sum_gate/delaybuf_0``), and also ``u_front_end/delaynet_4_core_clk`` (0.663 ns), the
delay chain net that the FIR history gates' repeaters tap. The twins' loads clocked 0.1 to 0.33 ns
earlier than before (placement estimate), since the drivers no longer carried 0.48 pF. It buffered
``net3725`` at its SRAM pin. One round: setup at ss +0.302 ns before and +0.299 ns after, hold at ff
+0.090 and +0.074 ns, 25 cells resized and 20 added (0.05%), 101 nets rerouted, 3 diodes added.

Sign-off (``make frozen_checks``, 8 threads, 43 minutes for the signoff command): SIGNOFF OPEN with 28
groups passing, electrical open on its pending row, with one pin left::

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_result_fifo/res_data[3]$_DFFE_PP_/D 0.7664 ns (at most 0.75)

The clock trunk and the SRAM output passed. The pin left is the far end of ``net33265``, 450 um of
wire (0.23 pF) from the ``clkbuf_8`` long-wire repeater ``wire33266`` to a result FIFO register at the
north edge. r12 had the same pin at the same 0.766 ns, among its 8 pins, behind the two that the report
names. Repair within the footprint left it, although ``clkbuf_16`` gives 0.578 ns on the same wiring.

The project's checks failed twice. SRAM clock skew: the FIR history write registers stood -0.223,
-0.496, -0.255 and -0.108 ns from their SRAM clocks at ss (r12: -0.008, -0.043, -0.089, +0.021 ns), since
the split of ``delaynet_4`` moved every history gate earlier. Margin: +0.299 ns at ss with the kit's
rules, under the +0.3 ns kept for the kit update. Floorplan, scan shift, four-state, hold buffers
(0.81%), views and assertions passed.

r12d
----

Closure stage of commit 7d0cf5b, which changes three things after r12c:

- Only clock nets within 5% of the slew limit (0.7125 ns) are split. That left ``delaynet_4`` alone and
  split ``clknet_1_1_0_core_clk`` as in r12c.
- After repair, the drivers of standard-cell pins still over the slew limit less repair's 20% margin
  (0.6 ns) are sized up to their next drive, in two passes. SRAM pins, which keep their Liberty's own
  limits, are left out.
- Setup is repaired to +0.35 ns at ss, 50 ps beyond the margin that the plan keeps for the kit update.

The first try of the stage (commit 87f5e09) stopped on a Tcl error in the new sizing step; r12d ran
again from the routed database with the fix. The split and the SRAM clock trim came out as in r12c. The
sizing step sized 14 drivers up, ``wire33266`` to ``clkbuf_16`` among them; three drivers of pins over
0.6 ns had no larger size. One round, 20 minutes:

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), closure stage
     - setup ss
     - hold ss
     - setup ff
     - hold ff
   * - r12's routed database, extracted
     - +0.302
     - +0.404
     - +3.131
     - +0.090
   * - r12c, after the stage
     - +0.299
     - +0.515
     - +3.130
     - +0.074
   * - r12d, after repair, before detailed routing
     - +0.351
     - +0.382
     - +3.131
     - +0.067
   * - r12d, after the stage
     - +0.353
     - +0.374
     - +3.131
     - +0.062

r12d resized 39 cells and added 12 (0.06% of 89,769), rerouted 113 nets and added 5 diodes; the router
left no violation.

Sign-off (8 threads) ran once beside two other sign-offs and was killed for memory (exit 137); the
project's checks passed, SRAM clock skew (worst -0.291 ns at ss, the FIR history registers back at
-0.043 to +0.217 ns) and margin (+0.353 ns with the kit's rules, +0.072 ns with met1 to met3
capacitance x 1.12) among them. Run again, it showed the electrical group open on one pin::

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_regs/wire33550/A 0.7848 ns (at most 0.75)

``wire33550`` is a long-wire repeater fed by ``wire33551``, which the sizing step had taken from
``buf_12`` to ``buf_16``; the stage rerouted its nets, and the new wire read 0.785 ns. The stage has no
second look at slew after rerouting, and ``buf_16`` has no larger size. This sign-off was stopped once
the electrical group had reported, to make room for r12e; the 17 other groups that had reported
passed (slack and corners, placement, antennas, gatesim and power among them).

r12e
----

Closure stage of commit 78804b5, which adds to r12d:

- A driver already at its largest size gets a ``buf_8`` halfway to its loads over the limit less the
  margin that lie over 100 um away, since their wire's resistance sets their slew. Clock nets are left to
  the split.
- The stage writes the count of standard-cell pins over the slew limit, and a second round runs where
  that count is not zero, as well as where setup or hold is missed.

Round 1 came out as r12d's, with one halfway buffer more in each slew pass (``place31271``, a
``clkbuf_16`` 500 um from its far load, and ``u_regs/wire33767``), and left two standard-cell pins over
the limit after rerouting. Round 2 sized three drivers up and put two more halfway buffers in
(``u_regs/wire33551`` and the coefficient read register ``rdata[13]``), rerouted 12 nets and left none.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), r12e
     - setup ss
     - hold ss
     - setup ff
     - hold ff
     - pins over 0.75 ns
   * - Round 1, after repair
     - +0.351
     - +0.383
     - +3.131
     - +0.067
     -
   * - Round 1, after the stage (24 minutes)
     - +0.353
     - +0.374
     - +3.131
     - +0.062
     - 2
   * - Round 2, after the stage (15 minutes)
     - +0.353
     - +0.375
     - +3.130
     - +0.062
     - 0

The two rounds resized 41 cells and added 16 (0.06% of 89,769) and rerouted 128 nets, with 5 diodes added
and no routing violation left.

Sign-off of r12e
----------------

``make views`` and ``make views_export``, then ``make frozen_checks`` (8 threads, beside the kit-update
ECO, 50 minutes for the signoff command): SIGNOFF FAIL with 28 groups passing, failed electrical on one
item only::

   fail pending/*: nothing fails under the pending row if_detector:electrical: remove the row

Every slew, capacitance and fanout item of the group passed. The row is taken out of ``signoff/pending``,
and the signoff command ran again on the same database with it gone (6 threads): **SIGNOFF PASS**, 29 groups
passed, lock, frozen, levels, faults and record not applicable, 38 minutes for the command, DRC most of it
(``--record`` wrote ``runs/signoff.csv``)::

   SIGNOFF PASS if_detector: 29 passed; not applicable: lock, frozen, levels, faults, record


.. list-table::
   :header-rows: 1

   * - Check
     - r12
     - r12e
   * - Setup at ss, func
     - +0.299 ns
     - +0.352 ns
   * - Hold at ff
     - +0.091 ns
     - +0.062 ns
   * - Slew over 0.75 ns at ss
     - 8 pins, worst 0.781 ns
     - none, worst 0.645 ns (an SRAM address pin)
   * - Capacitance over the pin's limit
     - 1 pin, 49.3 fF against 27.6 fF
     - none, worst 26.8 fF against 27.6 fF (an SRAM output)
   * - Register clock pins over 150 ps at tt
     - none, worst 125 ps
     - none, worst 125 ps
   * - Tap check
     - pass, 13.8 um worst
     - pass, 13.8 um worst
   * - SRAM clock skew, worst register at ss
     - -0.291 ns
     - -0.291 ns
   * - Setup at ss with the kit's rules, and with met1 to met3 capacitance x 1.12
     - +0.301 and +0.008 ns
     - +0.353 and +0.080 ns
   * - Power on the workload, IR drop
     - 183 mW, 0.44%
     - 183 mW, 0.44%

The worst setup paths at ss run from the far test register ``far_test_i[25]`` to the ratio unit's
multiplier inputs (+0.352 ns and +0.358 ns) and from the NCO's frequency word to its table address
(+0.378 ns). The worst hold paths at ff run inside FIR a2, from its MAC gate's branch to its history
write register (+0.062 ns, +0.091 ns): the split moved that branch 0.25 to 0.33 ns earlier.

The project's checks: floorplan and scan chains, scan shift, four-state, hold buffers (0.80%), SRAM clock skew (-0.291 ns worst at ss, the FIR history write registers at -0.043 to +0.224 ns), margin (+0.353 ns with the kit's rules, +0.080 ns with met1 to met3 capacitance x 1.12), the views against the block (6.6 ps at ss, 5.2 at tt, 4.3 at ff) and the bench with assertions all passed. The layout is in ``r12e-final.png``.

Reproduction
------------

Run r13 is a clean clone at f2dd645 with ``NUM_CORES=8``. Its synthesis netlist and its floorplan,
placed, clock tree and routed databases came out byte-identical to r12's (MD5 of ``route.odb``
c5e5b48017fb76a9c0b0be973bc53229 in both). A first start of its final stage was stopped for memory, beside
r12e's sign-off and ECO. After r12e's sign-off, ``make final`` in the same clone at commit a746124 (the
closure scripts of 78804b5) ran the closure stage's two rounds and the final steps in 38 minutes, and wrote
a ``final.odb`` and ``final.v`` byte-identical to r12e's (MD5 8c3bfe65c570331769fb2e26dd819a50 for the
database). The GDS files differ in 3,546 bytes, the first of them in the header's date fields; they were
not compared further.
