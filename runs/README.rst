Runs
====

Each row is one run of the flow on the full design. Slack is the worst setup slack at ss 1.60 V 100 C in
mode ``func`` with placement parasitics at the last stage reached, and hold the worst hold slack at ff, with
ideal clocks before the clock tree and propagated after it. Overflow is global routing's total, and the DRC
count is sign-off's, from the kit's deck on the GDS. From r08 on, slack and hold are sign-off's, with
parasitics extracted from the final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - r01
     - 73e0a3f
     - placement, repair, legalization
     - +2.03
     - 0
     - +0.05
     - not routed
     - not routed
     - 759,572
     - 116,891
     - trial-synthesis.rst
   * - r02
     - before 73e0a3f
     - placement, repair, legalization
     - -1.17
     - -7.93
     - +0.05
     - not routed
     - not routed
     - 683,125
     - 72,052
     - trial-synthesis.rst
   * - ci
     - 4024609
     - global placement without timing, legalization
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 759,572
     - 116,891
     - CI path only, its slack is not meaningful
   * - r03
     - 090a0e8
     - placement, repair, legalization
     - -0.27
     - -0.27
     - +0.05
     - not routed
     - not routed
     - 691,762
     - 73,516
     - speed-mapped-placement.rst
   * - r04
     - ce047dc
     - clock tree, repair
     - -0.82
     - -7.78
     - +0.12
     - not converged
     - not routed
     - 695,103
     - 73,817
     - first-full-pass.rst
   * - r05
     - 8863574
     - clock tree, repair, global route stopped
     - +0.12
     - 0
     - +0.13
     - 373,864
     - not routed
     - 695,103
     - 73,817
     - first-full-pass.rst
   * - r06
     - 9d84bde
     - clock tree, repair, global route
     - +0.11
     - 0
     - +0.14
     - 261,522 (probe)
     - not routed
     - 695,103
     - 73,817
     - first-full-pass.rst
   * - r07
     - 6d5c6df
     - clock tree, repair, global route (94 overflows left)
     - +0.29
     - 0
     - +0.15
     - 94
     - not routed
     - 695,103
     - 73,817
     - scan-order-and-pin-edges.rst
   * - r08
     - e8aac14 to 723957a
     - GDS, sign-off (FAIL)
     - +0.276
     - 0
     - +0.114
     - 0
     - 1 (m4.2), fill layers
     - 695,103
     - 73,817
     - first-gds.rst
   * - r09
     - 45f1938, 940ff34 from repair on
     - GDS, sign-off (FAIL, 8 checks stopped on the netlist)
     - +0.295
     - 0
     - +0.104
     - 0
     - 0
     - 695,103
     - 73,817
     - r09-long-wires.rst
   * - r10
     - 950608f, placement of r09
     - GDS, sign-off (FAIL: setup, slew, clock slew)
     - -0.244
     - -1.31
     - +0.094
     - 0 (after 100 rounds)
     - 0
     - 695,103
     - 73,817
     - r10-pin-buffers.rst
   * - r10c
     - r10's routed database, closure stage of 59693c3
     - closure stage, GDS, sign-off (FAIL: slew, clock slew; setup met)
     - +0.046
     - 0
     - +0.096
     - 0
     - 0
     - 695,103
     - 73,817
     - r10c-closure.rst
   * - r11
     - ff7d1d5 to global placement, 213f197 to routing, fe254a2 closure
     - GDS, sign-off (FAIL: taps, LVS, slew, clock slew; setup met)
     - +0.334
     - 0
     - +0.088
     - 0 (after 13 rounds)
     - 0
     - 695,103
     - 73,817
     - r11-channel.rst
   * - r11b
     - r11's routed database, closure stage of fbdc77d
     - closure stage, GDS, sign-off (FAIL: taps on 2 cells; slew open)
     - +0.335
     - 0
     - +0.026
     - 0 (after 13 rounds)
     - 0
     - 695,103
     - 73,817
     - r11-channel.rst
   * - r12
     - c0da4e7 to placement, 5ba1f24 to routing, 76df723 closure
     - GDS, views, sign-off (FAIL: electrical, slew on one clock trunk wire and capacitance on one SRAM
       output)
     - +0.299
     - 0
     - +0.091
     - 0 (after 21 rounds)
     - 0
     - 695,103
     - 73,817
     - r12-closed.rst
   * - r12b
     - r12's routed database, closure stage of fef262a
     - closure round 2, stopped (hold -0.584 ns at ss after round 1, from a clock repeater)
     - +0.301
     - 0
     - -0.222
     - 0 (after 21 rounds)
     - n/a
     - 695,103
     - 73,817
     - r12-closed.rst
   * - r12c
     - r12's routed database, closure stage of f2dd645
     - GDS, views, sign-off (OPEN: electrical, one long-wire pin at 0.766 ns, on the old pending row);
       SRAM clock skew and margin checks failed
     - +0.298
     - 0
     - +0.073
     - 0 (after 21 rounds)
     - 0
     - 695,103
     - 73,817
     - r12e-closed.rst
   * - r12d
     - r12's routed database, closure stage of 7d0cf5b
     - GDS, views, sign-off stopped after electrical (one rerouted long-wire pin at 0.785 ns); own checks
       passed
     - +0.353 (closure's)
     - 0
     - +0.062 (closure's)
     - 0 (after 21 rounds)
     - not run
     - 695,103
     - 73,817
     - r12e-closed.rst
   * - r12e
     - r12's routed database, closure stage of 78804b5
     - GDS, views, sign-off (SIGNOFF PASS on the second run, once the stale pending row was
       taken out); own checks passed
     - +0.352
     - 0
     - +0.062
     - 0 (after 21 rounds)
     - 0
     - 695,103
     - 73,817
     - r12e-closed.rst
   * - r13
     - clean clone at f2dd645
     - final database at a746124; synthesis netlist, floorplan, placed, clock tree and routed databases
       byte-identical to r12's, final database and netlist byte-identical to r12e's
     - as r12
     - as r12
     - as r12
     - 0 (after 21 rounds)
     - not run
     - 695,103
     - 73,817
     - r12e-closed.rst
   * - eco6
     - kit-update ECO on r12e's final database, 78804b5 (rounds 1, 2), ebc8968 (round 3)
     - three rounds, GDS, views, ECO sign-off (OPEN: rebuilt only, 29 groups passing); own SRAM clock
       skew check failed (-0.543 ns)
     - +0.265
     - 0
     - +0.061
     - n/a
     - 0
     - 695,103
     - 73,817
     - eco-trial.rst
   * - r14
     - the r13 clone at a13fe2b
     - final database again (closure scripts changed), byte-identical to r12e's; then the ECO eco7; frozen
       sign-off under the release bars at 6e866d8 PASS
     - as r12e
     - as r12e
     - as r12e
     - as r13
     - as r12e
     - 695,103
     - 73,817
     - r14-release.rst
   * - eco7
     - kit-update ECO of ``make eco_signoff`` on r14's final database, a13fe2b, 8 threads
     - three rounds, GDS, views, ECO sign-off (OPEN: rebuilt only, 29 groups passing); every own ECO check
       passed
     - +0.267
     - 0
     - +0.064
     - n/a
     - 0
     - 695,103
     - 73,817
     - ../doc/kit_update.rst
   * - rel3
     - clean clone at a13fe2b, moved to 6e866d8 during detailed routing
     - ``make signoff SIGNOFF_FLAGS=--release``: every database byte-identical to r12e's and eco7's; SIGNOFF
       PASS of both configurations, every own check passed
     - +0.352 (ECO +0.267)
     - 0
     - +0.062 (ECO +0.064)
     - as r13
     - 0
     - 695,103
     - 73,817
     - r14-release.rst
   * - rel4
     - clean clone at c3086c5
     - ``make signoff SIGNOFF_FLAGS=--release``: every database byte-identical to rel3's; SIGNOFF PASS of
       both configurations read from the log, then cut off by the machine's shutdown before make ended
     - +0.352 (ECO +0.267)
     - 0
     - +0.062 (ECO +0.064)
     - as r13
     - 0
     - 695,103
     - 73,817
     - r14-release.rst
   * - rel5
     - clean clone at c8f864d, replaced machine
     - ``make signoff SIGNOFF_FLAGS=--release``: final database byte-identical to rel3's, SIGNOFF PASS of
       if_detector (30 groups); stopped during its own checks and the ECO part, which gave no verdict
     - +0.352
     - 0
     - +0.062
     - not read
     - 0
     - 695,103
     - 73,817
     - r14-release.rst
   * - trial6
     - fd63b10 with the SRAM clock trim of 8306054 (trial6 without its diode fix, trial6b with it)
     - closure stage and final database (``make final``) on a copy of rel5's routed database: the NCO
       table's clk1 tapped one tree level up, its registers from -0.633 to -0.164 ns at ss (extracted),
       SRAM clock skew check passing; not signed off
     - +0.353 (closure's reading)
     - not read
     - +0.062 (closure's reading)
     - as r13
     - not run
     - 695,103
     - 73,817
     - r15-sram-port1.rst
   * - r16
     - 5e75132 (a clone, one assertion changed)
     - signoff's bench check alone (``--only bench``): with either RTL assertion changed it failed on the
       assertion, so signoff's bench evaluates the assertions and ``make assertions`` was removed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r16-bench-assertions.rst
   * - rel6
     - 5e75132
     - ``make signoff --release`` on rel5's routed database: closure stage with the port 1 trim, final
       database, ECO eco8; frozen sign-off FAIL on rebuilt alone (committed views), all own checks passing;
       stopped during the ECO's sign-off
     - +0.352
     - 0
     - +0.062
     - not read (rel5's)
     - 0
     - 695,103
     - 73,817
     - r17-release.rst
   * - rel7
     - dc80d30
     - ``make signoff --release``, every stage built; the ECO's sign-off killed for memory beside the
       frozen one; stopped
     - not read
     - not read
     - not read
     - not read (rel5's)
     - not read
     - 695,103
     - 73,817
     - r17-release.rst
   * - rel8
     - 2ee9e3f
     - ``make signoff --release``, every stage built (rel5, rel6): SIGNOFF PASS of ``if_detector`` (30
       groups) and ``if_detector_eco`` (31), every own check passing; release 1.2
     - +0.352
     - 0
     - +0.062
     - not read (rel5's)
     - 0
     - 695,103
     - 73,817
     - r17-release.rst
   * - rel9
     - 91515cb, 8625ad9
     - ``make signoff --release`` from an empty clone (cut off in global routing and resumed at 8625ad9,
       which differs in one README line): placed, clock tree, routed, final and ECO databases equal to
       release 1.2's; SIGNOFF PASS of ``if_detector`` (30 groups) and ``if_detector_eco`` (31), every own
       check passing, exit 0
     - +0.352
     - 0
     - +0.062
     - 0
     - 0
     - 695,103
     - 73,817
     - r18-clean-clone.rst
   * - r19
     - 75ef4d9 to e5bd925
     - ``make final`` (12 threads to placement, 8 after) with the useful-skew stage, then ``make eco`` with
       its repeater step: SIGNOFF PASS of ``if_detector`` (29 groups) at f661b27 and of
       ``if_detector_eco`` (30 groups, setup +0.339 ns, hold +0.057 ns) at e5bd925, every own check passing
       on both; the ECO's first sign-off, at 232bc75, had failed clocks alone (port skew 0.588 ns against
       0.5 at ss)
     - +0.405
     - 0
     - +0.062
     - 0
     - 0
     - 694,813
     - 73,507
     - r19-relayout.rst

Cells and cell area are after synthesis, before scan replacement and repair.
