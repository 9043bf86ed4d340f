Kit update ECO
==============

The kit update withdraws every ``dlygate`` and ``dlymetal`` cell, every drive-1 AOI and OAI cell of four or
more inputs, ``clkbuf_1`` and ``clkinv_1``, and raises met1 to met3 capacitance per unit length by 12% in the
technology LEF and the extraction rules. ``make eco`` applies it to run-time copies of the installed views
(``scripts/kit_update.py``) and changes the frozen design's final database by ECO (``flow/tcl/eco.tcl``). The
RTL, the outline, the pins and the placement of the ten SRAMs stay as they are.

The ECO replaces each withdrawn instance by its drive-2 twin, or by the delay cell of nearest delay, and
splits each ``a222oi_1``, which has no twin, into an ``a22o_1`` and an ``a21oi_2``. It then repairs slew,
capacitance, setup and hold on the frozen wiring extracted with the updated rules, legalizes only new and
resized cells, reroutes the nets whose pins changed or moved, repairs antennas and fills. Slew left after
repair within each cell's footprint is repaired with any size and with buffers, and the drivers of pins
still over the limit are sized up. Each SRAM's clock is trimmed where a port 0 register stands over 0.25 ns
from it, and SRAM outputs still over their capacitance limit get a buffer, as in the closure stage.
Drivers already at their largest size get a buffer halfway to their far loads over the slew limit, and
a clock net over the limit gets twin drivers for its far loads, as in the closure stage (within 5% of
the limit in eco6, which the SRAM clock skew below led to change). Where the
result still misses setup or hold, or leaves a standard-cell pin over the slew limit or a pin over its
capacitance limit, a second round runs on it, and a third on the second's result. The
specification counts changes over the frozen database's placed standard cells without fill, decap and
taps, and they must stay under 8% beyond the replacements (``make own_eco_changes``).

``make signoff`` builds the ECO and signs it off with ``signoff/if_detector_eco.toml`` beside the frozen
design's sign-off, then runs the ECO's own checks: no withdrawn instance, the changes, SRAM placement
equal to the frozen database, utilization, hold-buffer area, scan shift through the frozen chains, the
four-state simulation, SRAM clock skew on the updated Liberty, equivalence with the frozen final netlist
and the hand-off views. ``make eco_signoff`` runs only that part on a built frozen design.

On r12e
-------

The ECO ran on r12e's final database (``runs/r12e-closed.rst``), with the scripts of commit 78804b5 for
rounds 1 and 2 and of ebc8968 for round 3, 6 threads, by the recipe of ``make eco`` in a clone of its own
(eco6). Slack is the ECO's own, on its extraction with the updated rules, in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), eco6 on r12e
     - setup ss
     - hold ss
     - setup ff
     - hold ff
     - pins over 0.75 ns
   * - Frozen r12e, installed kit (sign-off)
     - +0.352
     -
     -
     - +0.062
     - 0
   * - Frozen r12e, withdrawn cells swapped, updated rules, no repair
     - +0.073
     - +0.351
     - +3.141
     - +0.067
     -
   * - Round 1, after repair, before detailed routing
     - +0.349
     - +0.351
     - +3.141
     - +0.067
     -
   * - Round 1, after rerouting 21,206 nets
     - +0.064
     - +0.344
     - +3.139
     - +0.065
     - 53
   * - Round 2, after rerouting 167 nets
     - +0.247
     - +0.489
     - +3.126
     - +0.061
     - 4
   * - Round 3, after rerouting 13 nets
     - +0.267
     - +0.498
     - +3.132
     - +0.061
     - 0

.. list-table::
   :header-rows: 1

   * - Change, eco6 on r12e
     - Instances
   * - Replaced, drive-1 AOI and OAI to drive 2 (17 cell types)
     - 3,970
   * - Replaced, ``a222oi_1`` split into ``a22o_1`` and ``a21oi_2``
     - 541, with 541 added ``a22o_1``
   * - Replaced, ``clkbuf_1`` (470) and ``clkinv_1`` (185) to drive 2
     - 655
   * - Replaced, ``dlygate4sd3_1`` (0.344 ns) by ``clkdlybuf4s50_2`` (0.295 ns)
     - 753
   * - Resized by repair, the slew step and the clock steps, rounds 1 and 2
     - 85
   * - Added by repair (7 hold buffers in round 2), halfway buffers, clock twins and repeaters, rounds 1 and 2
     - 35
   * - Removed
     - 0
   * - Changed or added beyond the replacements, counted by the ECO over 89,785 instances, rounds 1 and 2
     - 120, 0.13%
   * - Nets rerouted, rounds 1 and 2
     - 21,373

Round 1 put the four ring clock pins of ``clkbuf_4_6__f_ring_clk`` over 0.22 ns on a repeater, and put
halfway buffers on three long wires whose drivers had no larger size. Round 2 split the FIR history gates'
delay chain net ``delaynet_4`` (0.716 ns at ss on the updated rules, within 5% of the limit) onto three
twins; on r12c that split moved the history write registers up to 0.45 ns earlier against their SRAM
clocks. The project's SRAM clock skew check on the ECO judges that.

Round 3 left no miss by the ECO's own extraction: 87 instances resized and 38 added beyond the
replacements, 0.14% of the 89,785 counted (the own check counts 125 of 89,775, 0.14%).

Sign-off with ``signoff/if_detector_eco.toml`` (6 threads, 40 minutes): SIGNOFF OPEN with 29 groups
passing, rebuilt open on its pending row, since ``views/kit_update`` held no views yet. Setup +0.265 ns at
ss and hold +0.061 ns at ff, no pin over its slew (worst 0.375 ns, an SRAM address pin) or capacitance
limit, clock slew 120 ps at tt, frozen ports, pins and outline, DRC and LVS clean, the RTL comparison
passed (its pending row is taken out), 185 mW and IR drop 0.44%. Hold-buffer area is 0.88% of the cell
area (frozen r12e 0.80%).

The ECO's own checks passed withdrawn cells, changes, SRAM placement, utilization, hold buffers, scan
shift, four-state, equivalence with the frozen netlist and the views against the block (largest
difference 7.4 ps at ss, 4.6 at tt, 4.0 at ff), and failed SRAM clock skew::

   FAIL slow: 32 launch registers of u_front_end/u_fir_a2/u_history/u_macro exceed the limit, worst
   u_front_end/u_fir_a2/write_word[12]$_DFF_P_ at -0.543 ns

FIR a2's history write registers stand -0.543 ns from their SRAM clock at ss (frozen r12e -0.043 ns),
and b1's -0.297 ns, behind round 2's split of ``delaynet_4``. The split now runs only over the limit
itself (commit after eco6), which would have left that net alone; the ECO has not run with it. The views
of eco6 are in ``views/kit_update``; the next ECO run rebuilds them and the rebuilt check judges them.

On r11b
-------

The figures below come from run r11b's final database, with the ECO scripts
of commit 76df723, before the SRAM output buffers (run eco4 in ``runs/eco-trial.rst``), 4 threads, extracted with the
updated rules, in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), eco4 on r11b
     - setup ss
     - hold ss
     - setup ff
     - hold ff
   * - Frozen r11b, withdrawn cells swapped, updated rules, no repair
     - +0.087
     - +0.243
     - +3.117
     - +0.025
   * - After repair, before detailed routing
     - +0.337
     - +0.243
     - +3.117
     - +0.058
   * - After round 1
     - +0.234
     - +0.275
     - +3.127
     - +0.059
   * - After round 2, on round 1's rerouted wiring
     - +0.238
     - +0.153
     - +3.155
     - +0.035

.. list-table::
   :header-rows: 1

   * - Change, eco4 on r11b, round 1
     - Instances
   * - Replaced, drive-1 AOI and OAI to drive 2 (17 cell types)
     - 3,984
   * - Replaced, ``a222oi_1`` split into ``a22o_1`` and ``a21oi_2``
     - 541, with 541 added ``a22o_1``
   * - Replaced, ``clkbuf_1`` (475) and ``clkinv_1`` (177) to drive 2
     - 652
   * - Replaced, ``dlygate4sd3_1`` (0.344 ns) by ``clkdlybuf4s50_2`` (0.295 ns), ``dlymetal6s2s_1`` by ``buf_4``
     - 835
   * - Resized by repair, the slew step and the SRAM clock trim
     - 46
   * - Added by repair and the trim
     - 50
   * - Removed
     - 0
   * - Changed or added beyond the replacements, counted by the ECO over 89,877 instances
     - 96, 0.11%
   * - Nets rerouted
     - 21,414

Round 2 repaired the slew of the rerouted wiring (6 more drivers sized up), changed 168 more nets and
left the ECO at 84 instances resized and 54 added beyond the replacements, 0.15% of its count. It first
stopped in detailed routing on a pin without an access point (DRT-1231) on a net that it had not touched,
and ran again by hand with that net unwired as well (``ECO_REROUTE_NETS``). ``make eco_signoff`` on the
result, at 12 threads: SIGNOFF FAIL with 27 groups passing, among them slack, electrical (no slew or capacitance miss left),
clocks, equivalence, frozen, DRC, LVS, antennas, routing, gatesim, power and IR. It failed placement on
r11b's own cells 26 um from a tap, which r12's placement fixes, and the RTL comparison and rebuilt stood
open on their pending rows. The ECO's own checks passed withdrawn cells, changes, SRAM placement,
utilization, hold buffers, scan shift, four-state and equivalence, and failed SRAM clock skew: the
coefficient SRAM's registers stand -0.444 ns from its clock at ss, since round 1's clock slew repair put a
repeater on its ``clk0`` and the trim can only delay a clock further. The views check had not finished
when this note was written.

Hold-buffer area was 0.88% of the cell area on r11b and 0.97% after the ECO, where the 834
``dlygate4sd3_1`` hold buffers became ``clkdlybuf4s50_2`` (eco3). The RTL comparison of sign-off fails on
every ECO netlist so far, although the ECO changes no function: the project's own proof
(``make own_eco_equivalence``) shows the ECO's final netlist equal to the frozen one, which passes that
comparison (``runs/eco-trial.rst``). It stands in ``signoff/pending`` as a fault of the tool.

Earlier trials
--------------

On r10c, with a setup margin of +0.05 ns, two rounds left setup at ss at -0.072 ns, which sign-off
confirmed, and passed DRC and LVS. That loss on rerouted nets is why the margin is now +0.4 ns. On r11b
with the scripts of fbdc77d (eco1), one round met setup (+0.238 ns) with 0.08% changed, and sign-off
failed taps, slew on 82 pins (1.208 ns) and the RTL comparison. The slew came from a rerouted net, which
grew from 0.033 to 0.077 pF, on a drive-1 scan flop, and now starts a second round.
