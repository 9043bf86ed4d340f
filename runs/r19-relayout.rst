Layout of the changed leveling RTL (r19)
========================================

The leveling change of 75ef4d9 (``runs/leveling-writes.rst``) changes the synthesized netlist, so the
frozen design is laid out again from synthesis. The outline, the SRAM placement and the pins are the
frozen ones. No flow script or setting of the stages up to the closure changed; the useful-skew stage after
the closure and the ECO's repeater step after its rounds were added during the run (below).

The run
-------

r19 runs in a clone of the project under ``/var/cache``, made at 75ef4d9 and moved during the run to later
commits that change documents, the bench and the shift constraints only. No input of a stage up to the
final database changed between them, as the stage hashes show. ``make final NUM_CORES=12`` started at
15:29 UTC. Timing-driven global placement took 93 minutes at 12 threads, against 58 minutes in r12 at 8
threads. Its log gives 9,071 s of user and 3,083 s of system
time, and two of six samples of the main thread (gdb) found it in ``sched_yield`` inside
``GraphDelayCalc::findDelays``, waiting for the timer's threads, which the resizer calls for every
repaired net. The run was stopped once ``placed.odb`` was written and went on with ``make final
NUM_CORES=8`` from the clock tree, so that stages up to placement are at 12 threads and the rest at 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
   * - Synthesis
     - 12
     - 6
   * - Floorplan
     - 12
     - 1
   * - Global placement, timing-driven
     - 12
     - 93
   * - Repair and legalization
     - 12
     - 7
   * - Clock tree and its repair
     - 8
     - 12
   * - Global routing, repair and antennas
     - 8
     - 91
   * - Detailed routing with three antenna rounds, and fill
     - 8
     - 99

Placement and clock tree
------------------------

Yosys gives 73,507 cells of 694,813 um2 after synthesis (release 1.2: 73,807 cells of 695,103 um2, by
sign-off's count). The flow's checks of the placed and clock tree databases, with placement parasitics at
ss and ff (ideal clocks on the placed database, propagated on the clock tree's)::

   placed      func worst slack slow max -0.280   tns -0.70   fast min +0.049
   clock tree  func worst slack slow max +0.294   tns 0       fast min +0.132
   clock tree  shift worst slack slow max +18.465             fast min +0.132

The plan aims at better than -0.6 ns after placement.

Global routing
--------------

Global routing ended its extra rounds with no overflow (``Total 3309806 550534 16.63% 0 / 0 / 0``) and
5.36 m of wire. The repair on global-route parasitics then resized 2,124 instances and buffered 498 nets,
and the setup repair stopped at the reset synchronizer's first stage::

   final |  0 | 224 | 119 | 4 | 77 | +0.0% | -1.475 | -1.5 | -1.5 | 20 | u_ring_bridge/u_core_reset_sync/first_stage$_DFF_PN0_/D

That path exists only under the flow's constraints, which leave ``scan_en`` and ``test_mode`` free, as in
every earlier run (r10: -1.46 ns); the closure stage and sign-off time the ``func`` constraints. Hold
repair inserted 38 buffers (worst +0.151 ns at the end), and antenna repair 375 diodes in two passes.

Detailed routing
----------------

The detailed router went from 53,943 violations after its first pass to none, and each of its three
antenna rounds rerouted the repaired nets to none again. One net was left over its antenna ratio
(``ANT-0002 Found 1 net violations``), for the closure stage's antenna repair. The routed design fills
50% of the core.

Closure stage
-------------

The first attempt of the closure stage (20:36 to 20:58) repaired the routed design, extracted with the
kit's rules, to setup +0.336 ns at ss and hold +0.074 ns at ff, with the SRAM clock trim on every port
(the history SRAMs' write registers within +0.078 to +0.108 ns of their clock pins)::

   after repair       0.336  0.330  3.055  0.074  (setup slow, hold slow, setup fast, hold fast)
   after legalizing   0.336  0.330  3.055  0.074

It then rerouted 92 nets, and the detailed router stopped with an error at 90% of its first pass::

   [ERROR DRT-1231] Pin u_sequencer/point\[0\]$_DFFE_PN0P_/RESET_B does not have access point

The flop's reset net (``net25885``, 18 pins) was not one of the rerouted nets. As in r09, the router ripped
it up beside a rerouted net and then found no access point on the pin, which a net routed from the start
does not meet. ``CLOSURE_REROUTE_NETS`` now names that net, so that the closure stage takes its wiring off
with the others (d7f08b3), and the stage was started again at 21:01.

The second attempt rerouted 93 nets, and the detailed router went from 808 violations to none; one antenna
round left no antenna violation. Extracted again, round 1 ended at setup +0.295 ns at ss and hold +0.062 ns
at ff, with one standard-cell pin over the slew limit, so the second round runs on its result::

   after repair       0.336  0.330  3.055  0.074  (setup slow, hold slow, setup fast, hold fast)
   after the ECO      0.295  0.319  3.055  0.062
   standard-cell pins over the slew limit: 1
   resized 35, added 10, removed 0: 0.05% of 89307 instances

Round 2 repaired only to +0.305 ns, rerouted 22 nets, and ended at setup +0.264 ns at ss and hold
+0.062 ns at ff by its own extraction. The report step and the GDS followed, and ``make final`` ended
with exit 0 at 22:17 (closure stage 76 minutes)::

   after repair       0.305  0.319  3.039  0.062  (setup slow, hold slow, setup fast, hold fast)
   after the ECO      0.264  0.323  3.039  0.062

The final database meets timing, but its setup slack at ss is 36 ps short of the +0.3 ns that the plan
keeps for the kit update, and that miss stands in ``signoff/pending`` under the key ``margin``. Both
rounds lost 0.041 ns in rerouting, and round 2's repair gained only 0.010 ns.

Checks on the final database
----------------------------

``make views`` and ``make views_check`` passed (750 arcs per corner, largest differences 7.4, 6.3 and
4.7 ps at ss, tt and ff), and the new Liberty abstracts were committed (0545071; the LEF abstract is
unchanged). ``scripts/cap_margin.py`` read +0.264 ns with the kit's rules and +0.128 ns with met1 to met3
capacitance raised by 12% (0.136 ns lost; release 1.2: +0.077 ns), and failed on the first::

   kit, max                         0.264       0.000
   met1-met3 cap x 1.12             0.128       0.000
   FAIL  slack with the kit's rules 0.264 ns is under the 0.3 ns margin
   MARGIN FAIL

The miss is one endpoint, and the next worst lie 0.15 ns higher::

   u_ratio/pair_low[24]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)          15.31  15.05  0.26 (MET)
   u_front_end/u_nco/table_addr[1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)  15.69  15.28  0.41 (MET)
   u_ratio/multiplier_x[25]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)         15.74  15.27  0.47 (MET)

``make frozen_checks`` was started at 22:24 on that database and had passed rebuilt, design, size, bench,
structure, coverage, equiv, crossings, antenna, grid, gatesim, power, placement, parasitics, electrical,
slack (45 of 45 items), corners and macros by 22:52. The session ended before the rest had finished, and
that run was not resumed, since the database was then replaced (below).

The useful-skew stage
---------------------

The path into ``u_ratio/pair_low[24]`` is the end of the ratio unit's 24-bit carry chain: seven
``maj3_4`` cells in a row at about 0.7 ns each at ss, into a ``sedfxtp_1`` whose setup time is 0.93 ns.
Its cells were already at their largest drive, and round 2's repair_timing could only swap pins. The
paths that the register launches had +0.80 ns, and its captured paths +0.35 ns of hold at ff, so its clock
edge can come later. A probe on the final database with sign-off's parasitics put one clock buffer at its
clock pin: ``clkbuf_1`` gave +0.39 ns on the endpoint and ``clkbuf_2`` +0.41 ns, with the launch paths at
+0.65 ns and hold at ff at +0.29 ns for ``clkbuf_2`` (the buffer's nets estimated from placement).

Commit 1f0dc18 makes that a stage of the flow (``flow/tcl/useful_skew.tcl``), after the closure, which
now has a stamp of its own, so that the stage can run again without the closure. The stage takes every
register that captures an endpoint under +0.35 ns at ss, puts a ``clkbuf_2`` at its clock pin (the kit
update withdraws ``clkbuf_1``), and keeps it only where the endpoint gains, the launch paths keep +0.35 ns
at ss, the captured paths keep +0.05 ns of hold at ss and ff, and the clock pin's slew stays under 0.22 ns
at ss. It then legalizes the buffer alone, reroutes the nets that it touches and fills again. The
closure's stamp hashes the same inputs as the final stage's did before, so in r19's folder the closure
stamp was written from the old final stamp, with the round-2 database as the closure's result, and
``make final NUM_CORES=8`` ran only the new stage and the report and GDS steps, from 23:40 to 00:28.

One register was under the margin, and its buffer was kept::

   u_ratio/pair_low\[24\]$_DFFE_PP_, buffer u_ratio_pair_low_24___DFFE_PP__skew35486: setup 0.264 to 0.404 ns,
     launch 0.798 to 0.65, hold 0.353 to 0.291, clock slew 0.041
   Rerouting 3 nets: u_ratio_pair_low_24___DFFE_PP__skewnet35485, clknet_leaf_737_core_clk_regs, net25885

The detailed router left no violation; one antenna violation after the first pass took one diode and a
second pass. By the stage's own extraction with the kit's rules::

   worst slack (ns)         setup slow  hold slow setup fast  hold fast
   start                         0.264      0.323      3.039      0.062
   with the buffers              0.404      0.323      3.039      0.062
   rerouted                      0.406      0.322      3.037      0.062

With ``VIEW_DONE`` empty, as the sign-off targets run them, ``make views`` first kept the views of the
old database, since they depended on the final stamp only. They now follow the database and GDS files too
(5f435f3), and the new Liberty abstracts were committed (c23d2ea; the LEF abstract is unchanged).

Sign-off of the final database
------------------------------

``flock build/if_detector/signoff.lock make frozen_checks NUM_CORES=8`` at f6c88be, from 00:35, beside
the kit-update ECO's build. The views were up to date. The signoff command passed every group but one::

   SIGNOFF FAIL if_detector (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, levels, faults, record
   fail registers: 17 of 11448 registers' next states differ from the RTL: u_ring_if.node,
     u_ratio.product_carry[45], u_ratio.product_carry[46], u_ratio.product_carry[47], u_ratio.product_carry[48] and 12 more
   note: 6 registers of the RTL have no partner: u_ring_if.response_index[1], u_ring_if.response_index[2],
     u_ring_if.response_index[0], u_ring_if.response_last[0], u_ratio.partial[0][20] and 1 more
   note: 3 registers of the final netlist have no partner: u_ring_if.response_index[0], u_ring_if.response_index[1],
     u_ring_if.response_index[2]

equiv (the final netlist against the synthesized one) and gatesim (every bench run on both netlists)
passed in the same run. ``u_ring_if.response_last`` has no reset, and every load writes 1 or 5, so
synthesis keeps only its bit 2; the netlist also lacks nine bits of the ratio unit's partial-product
registers, among them the two that the check names. The signoff manual provides ``[[retimed]]`` for RTL
registers that synthesis moved, with what they feed resting on random runs. With an entry for
``u_ring_if.response_last`` and ``u_ratio.partial`` in a scratch copy of the configuration, ``signoff run
--only rtl`` on the same database passed::

   PASS  rtl          7 of 7 items passed, 357 s
   note: not a full proof: 1 of 35030 compare points rest on 20000 random cycles (u_ring_bridge.held_status[2])

The entry went into both configurations (f661b27). Release 1.2's sign-off passed rtl without it, on the
same ring and ratio RTL and the same synthesis settings; what differs was not found.

Figures of that run, which the second run below repeats: setup +0.405 ns at ss and hold +0.062 ns at ff
(slack), 73,497 synthesized cells and 68,879 logic cells against the ceiling of 76,000 (size), 49.7%
utilization, taps within 13.8 um, worst slew 0.308 ns at ss on an SRAM address pin and no pin over its
capacitance limit (electrical), clock slew 123 ps at tt (clocks), 183.5 mW and IR drop 0.44% (power, ir),
DRC clean in 4,756 s, LVS clean, coverage 98.45% of lines and 96.5% of branches, mutants 26 of 30 and 17
of 20. The own checks all passed: floorplan and chains, scan shift, four-state simulation, hold buffers
(789, 0.83% of cell area), SRAM clock skew (worst -0.162 ns capture and +0.224 ns launch at ss, on the
averaging buffers), the margin (+0.406 ns with the kit's rules, +0.131 ns with met1 to met3 raised) and the
views against the block (7.4, 6.3 and 4.7 ps at ss, tt and ff).

``signoff run signoff/if_detector.toml -D build=... -j 8 --record --out build/if_detector/signoff2`` at
f661b27 then ran the whole command again on the same database, from 02:02:

::

   PASS  rtl          7 of 7 items passed, 1818 s
   PASS  drc          3 of 3 items passed, 4647 s
   SIGNOFF PASS if_detector: 29 passed; not applicable: lock, frozen, levels, faults, record

Every figure was the first run's, and ``--record`` wrote them to ``runs/signoff.csv`` (setup +0.405 ns,
hold +0.062 ns, 183.5 mW, 73,497 synthesized cells, 3,904,369 um of wire). The lock check is not
applicable in a clone outside the project's own folder; ``signoff lock`` in the project's folder passes.

The kit-update ECO
------------------

``make eco NUM_CORES=8`` at f6c88be, from 00:30, on the final database of the useful-skew stage, beside the
frozen sign-off. The rounds took 59, 29 and 27 minutes (20,974, 113 and 13 nets rerouted). By the ECO's own
timing with the updated rules::

   after swap, no repair           0.145        0.291        3.099        0.057  (setup slow, hold slow, setup fast, hold fast)
   round 1, after the ECO          0.282        0.301        3.098        0.057   22 standard-cell pins over the slew limit
   round 2, after the ECO          0.340        0.286        3.080        0.057    6
   round 3, after the ECO          0.340        0.307        3.079        0.057    5
   replaced 5869 (and-or cells of splits 538), resized 65, added 42, removed 0: 0.12% of 89321 instances

Round 3 left five pins over 0.75 ns at ss on two nets of about 0.32 pF each: ``wire33481/A`` at 0.95 ns,
540 um from its driver, a buf_12 that an earlier round had put halfway, and the clock repeater of FIR b2's
MAC gate with its two antenna diodes at 0.85 ns, 930 um from a clkbuf_8 twin that round 3's clock split had made.
Sign-off's electrical check would have failed on them. The rounds size drivers, put a buffer halfway to
the far loads of a driver already at its largest size, and give a clock driver twins beside it; none of
them shortens a clock wire, and the nets that a round reroutes are judged only by the next round.

A repeater step after the rounds (5785322, ``flow/tcl/eco_repeaters.tcl``) puts one repeater halfway
between the driver and the far loads of each net with a standard-cell pin over the limit (clkbuf_16 on a
clock net, buf_16 on others), legalizes the repeaters alone, reroutes their nets and fills again. The
rounds now have a stamp of their own, which hashes the same inputs as the ECO's did before, so in r19's
folder it was written from the old ECO stamp with round 3's database as its result, and ``make eco
NUM_CORES=8`` ran only the new step and the report and GDS steps, from 02:49 to 03:36::

   2 nets with a standard-cell pin over 0.75 ns at ss: wire33482_halfnet35495, clkbuf_1_1_0_core_clk_split0_split0_split0_clock
   worst slack (ns)         setup slow  hold slow setup fast  hold fast
   start                         0.340      0.307      3.098      0.057
   with the repeaters            0.340      0.398      3.098      0.057
   rerouted                      0.340      0.200      3.098      0.011
   nets with a standard-cell pin over the slew limit after the step: 0

The clock repeater delays the clock of FIR b2's MAC registers at ff by about 0.05 ns more than the
placement estimate gave, and hold at ff fell to +0.011 ns, from ``u_history/rdata[26]`` to
``tap_operand[10]`` in FIR b2. The step repairs no hold.

The ECO's views were written and committed (232bc75; the LEF abstract is unchanged), and ``flock
build/if_detector/signoff.lock make eco_checks NUM_CORES=8`` ran at 232bc75 from 03:41. The clocks group
failed::

   FAIL  clocks       15 of 16 items passed, 1609 s
   fail port_skew/func/ss_100C_1v60/core_clk: 0.5877 ns (at most 0.5), u_front_end/u_fir_b2/tap_operand[13]$_DFF_P_/CLK
     at 4.863, mean 4.275; 1 of 170 port registers over

That register's clock runs from ``clkbuf_0_core_clk`` through the clock twin
``clkbuf_1_1_0_core_clk_split0_split0_split0`` (clkbuf_8, 0.58 ns at ss), the new repeater (clkbuf_16,
0.68 ns, its input at 0.54 ns of slew), FIR b2's clock repeater and MAC gate and three levels of its gated
tree. In the frozen design it was the worst port register already, 0.306 ns after the mean. By the ECO's
own timing at ss its clock pin is reached at 4.997 ns after round 3 and 5.103 ns after the repeater step,
so the rounds' clock split had taken it to about 0.48 ns and the repeater took it over. The next step is to
size the twin up and place the repeater for the arrival that the frozen tree gave the far loads, and to
check port skew in the step.

Of the other groups, rebuilt, design, size, bench, structure, coverage, mutants, equiv, rtl (with the
``[[retimed]]`` entry), crossings, antenna, frozen, placement, grid, gatesim, macros, power, ir,
parasitics, electrical, slack, corners, constrained, exceptions, sdc, routing, lvs and drc (4,920 s)
passed: ``SIGNOFF FAIL if_detector_eco (not signed off): 29 passed; failed: clocks``. The ECO's own checks, run from the same make targets while its
sign-off went on, all passed: no withdrawn instance; 110 instances changed or added beyond the
replacements, 0.12% (limit 8%); SRAMs in place; utilization 50.16% (limit 50.90%); hold buffers 0.91%;
scan shift through the frozen chains; four-state simulation; SRAM clock skew on every read port (worst
-0.172 ns capture and +0.281 ns launch at ss, on the averaging buffers); equivalence with the frozen final
netlist; and the views against the block (5.3, 5.4 and 4.4 ps at ss, tt and ff).

The repeater step, second version
--------------------------------

The step was changed to size a clock net's driver up first and to add a repeater only where that is not
enough, since a repeater adds a stage to one branch of the tree (6fd5d6d). By STA on the rounds' own
extraction, the twin at ``clkbuf_16`` gave 0.52 ns at the far end, and FIR b2's MAC registers came back
near the mean port-register clock arrival. ``make eco NUM_CORES=8`` at 6fd5d6d, from round 3's database,
sized the twin and put a ``buf_16`` on the halfway buffer's net, but after rerouting the twin's net was
still over the limit by the step's own count::

   nets with a standard-cell pin over the slew limit after the step: 1 clkbuf_1_1_0_core_clk_split0_split0_split0_clock

The resized twin's net, rerouted from scratch, ran on met1 and met2 and reached 0.761 ns at ss at FIR b2's
clock repeater. The net that feeds the twin, ``clknet_0_core_clk``, carries the tree's non-default rule
``CTS_NDR_0`` (double spacing); the twin's net had none. The step now gives a resized clock driver's net the rule of the tree net that feeds the driver (3e81d88).
``make eco NUM_CORES=8`` at 3e81d88, from 08:03 to 08:34, ran the step and the report and GDS steps::

   2 nets with a standard-cell pin over 0.75 ns at ss: wire33482_halfnet35495, clkbuf_1_1_0_core_clk_split0_split0_split0_clock
   clkbuf_1_1_0_core_clk_split0_split0_split0 (sky130_fd_sc_hd__clkbuf_8) sized up to sky130_fd_sc_hd__clkbuf_16 on clkbuf_1_1_0_core_clk_split0_split0_split0_clock
   clkbuf_1_1_0_core_clk_split0_split0_split0_clock takes the rule CTS_NDR_0 of clknet_0_core_clk
   1 nets over the limit after sizing: wire33482_halfnet35495
   1 loads of wire33482_halfnet35495 on wire33482_halfnet35495_rep35498 (sky130_fd_sc_hd__buf_16) at 1788 1130
   Rerouting 4 nets: wire33482_halfnet35495_repnet35497, wire33482_halfnet35495, clknet_0_core_clk, clkbuf_1_1_0_core_clk_split0_split0_split0_clock
   routing violations left 0, antenna violations 0, before 1
   nets with a standard-cell pin over the slew limit after the step: 0
   worst slack (ns)         setup slow  hold slow setup fast  hold fast
   start                         0.340      0.307      3.098      0.057
   with the repeaters            0.340      0.398      3.098      0.057
   rerouted                      0.340      0.398      3.099      0.057

With the rule the twin's net ran on met3 and met4, and its far end read 0.514 ns at ss. The ECO's views
were written again and committed (d44fc68; the LEF abstract is unchanged).

``flock build/if_detector/signoff.lock make eco_checks NUM_CORES=8`` at d44fc68 failed the clocks group on
the row of ``signoff/pending`` alone, since nothing failed under it any more::

   fail pending/port_skew/func/ss_100C_1v60/core_clk: nothing fails under the pending row if_detector_eco:clocks:port_skew/func/ss_100C_1v60/core_clk: remove the row

The run was stopped, the row removed (e5bd925), and the same target ran at e5bd925 from 09:29::

   PASS  clocks       16 of 16 items passed, 1753 s
   PASS  drc          3 of 3 items passed, 4425 s
   SIGNOFF PASS if_detector_eco: 30 passed; not applicable: lock, levels, faults, record

Setup at ss/tt/ff +0.339/+2.534/+3.054 ns and hold +0.398/+0.140/+0.057 ns in func, the same hold in
shift; port skew 0.263 ns at ss at ``u_result_fifo/res_data[21]`` (mean 4.264 ns), with FIR b2's
``tap_operand[13]`` at 4.394 ns against the frozen design's 4.423; clock slew 126 ps at tt; worst slew
0.160 ns at ss on an SRAM address pin, no capacitance miss; 185.8 mW, IR drop 0.44%; DRC and LVS clean;
75,490 synthesized cells. ``--record`` wrote the ECO's figures to ``runs/signoff.csv``. The ECO's own checks
passed: no withdrawn instance; 108 instances changed or added beyond the replacements (0.12% of 89,311,
limit 8%), the resized twin among them; SRAMs in place; utilization 50.16% (limit 50.90%); hold buffers
0.91%; scan shift; four-state simulation; SRAM clock skew (worst -0.172 ns capture, +0.281 ns launch at
ss); equivalence with the frozen final netlist; and the views against the block (5.3, 5.4 and 4.4 ps at
ss, tt and ff).

.. image:: r19-final.png
