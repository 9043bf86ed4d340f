Kit-update ECO trials (r08 to r12e)
==================================

The ECO (``make eco``, ``flow/tcl/eco.tcl``) reads a routed database with the updated Liberty and layer
RC, replaces each withdrawn cell by its drive-2 twin (a222oi_1 becomes an a22o and an a21oi, the delay
gate a clkdlybuf4s50), repairs slew, setup and hold, legalizes only new and resized cells, reroutes the
nets whose pins changed and fills again. The trial on r10c reached a GDS and a sign-off run of the ECO
configuration; the earlier ones did not.

On r08
------

A first version ran to a GDS in 140 minutes. It replaced 6,555 instances (541 splits), resized 311 and
added 201 (0.56%), but setup at ss fell from -0.335 ns after the swap to -1.530 ns after the ECO::

        1    0.091    0.436    0.423   14.076 ^ u_front_end/u_nco/_4630_/Y (sky130_fd_sc_hd__nand2b_4)
                      0.441    0.040   14.116 ^ wire32819/A (sky130_fd_sc_hd__buf_1)
        1    0.127    2.324    1.912   16.029 ^ wire32819/X (sky130_fd_sc_hd__buf_1)
                                      -1.530   slack (VIOLATED)

``repair_design`` had run on wire-load models (EST-0027) and sized 55 new buffers for nets with no wire,
46 of which drove over 0.75 ns once routed, and ``repair_timing`` then read the frozen extraction, which
holds no entry for new nets. Repair now starts from placement estimates with the frozen extraction read
over them, so frozen nets keep their extracted values and new ones get an estimate, and the script
prints slack after repair and after legalization, before detailed routing.

On r09
------

With that change, on r09's routed database at 4 threads: after the swap -0.167 / +0.151 / +3.121 /
+0.048 ns (setup ss, hold ss, setup ff, hold ff, flow constraints), the same after repair and
legalization; 6,163 replaced (541 splits), 38 resized, 49 added (0.09%); slew violations 580 to 44.
The worst setup endpoint is the reset synchronizer's first stage. In r08's result the same endpoint
missed only under the flow's constraints, which leave test mode free, and had +8.9 ns under those of
mode func; on r09 that was not checked. Detailed routing first stopped on DRT-1231 at a reset pin whose net was left
wired, then stalled at about 17,000 shorts; with that reset net unwired as well (``ECO_REROUTE_NETS``) it
reached no violation in 25 minutes. That run was still in its antenna rounds when this record was
written. Timing after routing, the GDS and sign-off were not reached. Legalization moved 1,391 changed
cells by over 5 um, and four new buf_16 repeaters by 130 to 218 um.

On r10c
-------

``make eco`` ran on r10c, r10's routed database after the closure stage, at commit fe254a2 with 6
threads. It synthesized nothing then (the synthesis with the updated Liberty came in the next commit and
was run by hand for the sign-off below). Round 1 replaced 6,156 instances and took setup at ss from
-0.344 ns after the swap to +0.066 ns before detailed routing and -0.236 ns after it, with 21,534 nets
rerouted. Round 2 rerouted 187 nets, +0.107 ns before detailed routing and -0.072 ns after. In all it
changed or added 187 instances beyond the replacements (0.21%). Each round took about 33 minutes, and
neither left a routing or antenna violation. The figures by kind are in the kit-update note
(``doc/kit_update.rst``).

``signoff run signoff/if_detector_eco.toml`` on the result, with the netlist checks reading the frozen RTL
synthesized with the updated Liberty, gave SIGNOFF FAIL with 27 groups passing, DRC, LVS, antennas,
equivalence, gatesim, IR and power among them. It failed setup at ss by 0.0719 ns on one endpoint (the
ECO's own figure was -0.072 ns), and slew (162 pins at ss) and clock slew (7 pins at tt), both carried
over from r10's clock tree, which r10c keeps. The record group failed since the ECO configuration has
no recorded row. The ECO now repairs setup to +0.4 ns, for the loss on rerouted nets that both rounds
showed; that setting has not run yet.

On r11b
-------

``make eco`` ran on r11b's final database at commit fbdc77d's scripts (6 threads, 38 minutes) with a setup
margin of +0.4 ns. One round replaced 6,012 instances, resized 40 and added 30 (0.08%), rerouted 21,401
nets and left setup at ss +0.238 ns and hold at ff +0.058 ns by its own extraction, so no second round
ran. The sign-off of the ECO configuration passed slack, clocks, equivalence, frozen, gatesim, power and
IR, and failed the tap check (the three cells below the middle channel that r11b had) and slew on 82
pins at ss, worst 1.208 ns at ``u_ratio/_15793_/B2``; the ECO's own count of slew misses is against the
run-time Liberty of the SRAMs and did not show it. Only that one net was read: it is driven by a
``sedfxtp_1`` scan flop and loads an ``a221oi_2``, the drive-2 twin of a withdrawn cell with about twice
its input capacitance, and a ``mux4_2``. Repair runs with ``-match_cell_footprint``, which offers the flop
no larger size. Whether the other 81 pins share that cause is not checked. Routing and LVS passed. The RTL comparison failed: 17 of 11,384 registers'
next states differ from the RTL (u_ring_if.node, u_ratio.product_carry[45] to [48] and 12 more), and 6
RTL registers have no partner. Equivalence of the ECO's final netlist with the netlist synthesized from
the frozen RTL with the updated Liberty passed. DRC passed. The verdict was SIGNOFF FAIL with 26 groups passing; failed: rtl, placement,
electrical, and record, since the ECO configuration has no recorded row yet (setup +0.23 ns, 185.8 mW).


The RTL comparison of the r11b ECO
----------------------------------

The comparison reads the final netlist, not the synthesis, so the ECO's netlist was compared again with
the frozen configuration (installed Liberty), ``signoff run signoff/if_detector.toml --only rtl`` on a copy
of the build folder holding the ECO's ``final.odb``. It failed the same way in 252 s::

    fail registers: 17 of 11384 registers' next states differ from the RTL: u_ring_if.node,
      u_ratio.product_carry[45], u_ratio.product_carry[46], u_ratio.product_carry[47], ...
    note: 6 registers of the RTL have no partner: u_ring_if.response_index[1], ...
    note: 3 registers of the final netlist have no partner: u_ring_if.response_index[0], ...

Inside ``u_ring_if`` the ECO changed 21 cells, each to the drive-2 twin of its withdrawn cell with the
same connections, and the kit's Liberty gives every such pair the same function. r11b's frozen
``final.odb`` with only its 20 AOI and OAI cells in ``u_ring_if`` swapped to their twins passed the same
check (7 of 7 items, 211 s, one point on random runs as for r11b itself). The ECO's netlist holds no
change of function by the project's own proof: ``make own_eco_equivalence`` (``scripts/eco_equivalence.py``)
reads both final netlists with their own kit's Liberty, pairs 11,404 registers, clock gates and macros
by name and proves all 51,851 of their input bits and outputs equal with ABC's ``cec``, scan enable free,
in 54 s. It passes on the r11b ECO and fails on a copy with one ``a21oi`` in ``u_ratio`` changed to an
``o21ai``. The registers that the RTL comparison names are paired and proved there, except
``u_ratio.partial[0][20]``, which is merged in both final netlists. Since the frozen netlist passes the
RTL comparison, the failure is taken as a fault of that check on the restructured ``u_ratio`` cones, and
stands in ``signoff/pending`` with a ``tool:`` reason; the ECO's equivalence with the frozen netlist stands
in for it.

eco3 and eco4 on r11b
---------------------

Both ran ``make eco`` on r11b's final database in the r11 clone, with 4 threads, the frozen stages'
stamps refreshed by hand after each pull, since only the closure stage's scripts had changed.

eco3 (commit 1148b6a) added the slew step: repair with any size and buffers after the footprint-bound
repair, and the drivers of pins still over the limit sized up (8 drivers). One round, 50 minutes: setup at
ss +0.254 ns, hold at ff +0.058 ns, 40 slew misses by its own count. Its sign-off ran until the machine ran
out of memory and killed it, with other runs beside it, after slack, clocks, equivalence, frozen, LVS,
gatesim and power had passed. It had failed the tap check on r11b's own cells and slew on 36 pins at ss
(worst 1.153 ns at ``u_ratio/_15793_/B2``). That net, from ``u_ratio/numerator[1][3]``, had 0.033 pF in the
frozen wiring with the updated rules and 0.077 pF once rerouted, and the first round does not read the
rerouted wiring. The ECO's own checks passed withdrawn cells, changes, SRAM placement, utilization, hold
buffers, scan shift, four-state and equivalence, and failed SRAM clock skew (FIRs a1 and a2 at +0.451
and +0.452 ns).

eco4 (commits 6b9cfc1 to 76df723, with the SRAM clock trim and a second round on slew) trimmed the clocks of
FIRs a1 (+0.467 to -0.259 ns) and a2 (+0.483 to +0.278 ns) and ran round 1 in 37 minutes: setup at ss
+0.234 ns, hold at ff +0.059 ns, 96 instances changed or added (0.11%), 21,414 nets rerouted, 40 slew
misses by its own count. Round 2 then sized up 6 more drivers and stopped in detailed routing on a pin
without an access point (DRT-1231, ``u_level/trim[2]$_DFFE_PN0P_/RESET_B``, net ``net26156``), which its
repair had not touched. Round 2 ran again with that net unwired too (``ECO_REROUTE_NETS``), by the same
command by hand (29 minutes): setup at ss +0.238 ns, hold at ff +0.035 ns, 84 resized and 54 added in all
(0.15%). ``make eco_signoff`` at 12 threads then gave SIGNOFF FAIL with 27 groups passing, DRC and electrical
among them; failed: placement (r11b's own tap fault); open: rtl and rebuilt on their pending rows. The own
checks passed all but SRAM clock skew (coefficient SRAM at -0.444 ns, behind round 1's clock slew
repeater on its ``clk0``); the views check had not finished when this record was written.

eco6 on r12e
------------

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
itself (commit d4253a2), which would have left that net alone. eco7 (run r14, ``doc/kit_update.rst``) ran
with it on the same final database, split no net and passed SRAM clock skew.
