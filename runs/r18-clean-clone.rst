Release 1.2 from an empty clone (rel9)
======================================

Release 1.2's run rel8 reused stages that earlier runs had built (``runs/r17-release.rst``). rel9 builds
release 1.2 with one ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` in an empty clone, from
synthesis to both sign-offs.

The run
-------

The clone was made empty at commit 91515cb on 2026-12-26 and ``make signoff`` started at 14:23 UTC. It
was cut off during global routing, when the machine's working session ended (its log was last written at
16:12), and was started again with the same command at 16:31 after the clone was moved to commit 8625ad9. The two commits differ
in one line of the README, which no stage reads: make found the hashes of synthesis, floorplan, placement
and clock tree equal and went on with global routing, which it ran again from its start. Everything after
the clock tree thus ran at 8625ad9, and no stage's inputs changed between the two commits.

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - From
     - To
     - Minutes
   * - Synthesis
     - 14:23
     - 14:27
     - 4
   * - Floorplan
     - 14:27
     - 14:28
     - 1
   * - Placement
     - 14:28
     - 15:39
     - 71
   * - Clock tree
     - 15:39
     - 15:48
     - 9
   * - Global routing (15:48 to the cut, then run again)
     - 16:31
     - 18:23
     - 112
   * - Detailed routing, antenna repair, fill
     - 18:23
     - 19:26
     - 63
   * - Closure stage, two rounds, report and GDS
     - 19:26
     - 20:15
     - 49
   * - Views of the final database
     - 20:15
     - 20:18
     - 3
   * - Frozen part: sign-off command, then the seven own checks
     - 20:18
     - 21:28
     - 70
   * - ECO build beside the frozen part (synthesis 3, rounds of 47, 23 and 15)
     - 20:15
     - 21:50
     - 95
   * - ECO part: views 3, sign-off command 46, the ten own checks 14
     - 21:50
     - 22:53
     - 63

Global routing ended with no overflow; detailed routing with no violation.

Databases
---------

The databases below equal those that releases 1.1 and 1.2 were built from, byte for byte (the floorplan's
too, MD5 1e38a763...). The global-routing database differs, while its guides are equal (MD5 87f82afa... for ``route.guide`` in rel5 and rel9)
and whose log differs from rel5's in paths and run times only::

   61da7b9376777bdfad5d1215f7538279  placed.odb     (rel5: the same)
   0a7f759c6772b15c4666d7b8c25bda90  cts.odb        (rel5: the same)
   c5e5b48017fb76a9c0b0be973bc53229  route.odb      (rel5, releases 1.0 and 1.1: the same)
   f03241a48e006abb121160652fcf605b  final.odb      (rel6, release 1.2: the same)
   c7dade4508d70b99246e74a3568a521c  final.v        (rel6, release 1.2: the same)
   bc118db19a34074095400a0690379134  ECO final.odb  (rel6, eco8 of release 1.2: the same)

Frozen part
-----------

::

   SIGNOFF PASS if_detector: 30 passed; not applicable: lock, frozen, levels, faults

rebuilt passed on the committed views, and record passed (16 of 16 figures within 2% of
``runs/signoff.csv``). Figures: setup +0.352 ns at ss and hold +0.062 ns at ff in func, 57,831 timed
endpoints, 183.2 mW, cell area 953,020 um2, wire length 3.90 m, ``bench_output_cycles`` 64, 73,807 cells
after synthesis. The sign-off command took 46 minutes (20:18 to 21:04; the DRC deck ran from 20:30 to
21:04) and the own checks 24. lock is not applicable in a clone outside the project's own folder, as in
rel3 to rel8.

All seven own checks passed: floorplan, scan shift (all eight chains), four-state, hold buffers (760, 0.80%
of cell area), SRAM clock skew (NCO table port 1 -0.163 to +0.009 ns capture, -0.126 to -0.075 ns launch
at ss), margin (+0.353 ns with the kit's rules, +0.077 ns with met1 to met3 capacitance x 1.12) and views
(largest differences 6.6, 5.2 and 4.3 ps at ss, tt and ff over 750 arcs each). These are rel8's figures,
as they must be on the same database.

ECO part
--------

The ECO build's three rounds left setup at ss by the ECO's own timing at +0.091 ns (50 pins over the slew
limit), +0.249 ns (4) and +0.254 ns (none), hold at ff +0.063 ns throughout, as in rel6; its final database
equals eco8's. The ECO's sign-off command ran from 21:53 to 22:39 (the DRC deck from 22:09)::

   SIGNOFF PASS if_detector_eco: 31 passed; not applicable: lock, levels, faults

rebuilt passed on the committed ECO views, frozen passed (4 of 4) and record passed (16 of 16). Figures:
setup +0.252 ns at ss and hold +0.062 ns at ff, 185.3 mW, cell area 982,690 um2, 75,491 cells after the
ECO's synthesis, clock slew 121 ps at tt. All ten own ECO checks passed: withdrawn (no withdrawn instance
left), changes (126 of 89,775 instances changed or added beyond the replacements, 0.14%), SRAMs,
utilization (50.16% against 50.91%), hold buffers (0.87%), scan shift, four-state, SRAM clock skew (worst
-0.299 ns at ss, port 0 of averaging buffer 0), equivalence and views (7.4, 4.6 and 4.0 ps). These are
rel8's figures for eco8.

``make signoff`` ended with exit 0 at 22:53::

   make signoff rc 0 end 2026-12-26T22:53:32Z commit 8625ad9

Result
------

One ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` from an empty clone, restarted once in global
routing, gave SIGNOFF PASS of ``if_detector`` and of ``if_detector_eco``, each in modes func and shift,
with every own check of both passing, and rebuilt release 1.2's databases byte for byte. The restart is a
weakness of the evidence only in that make, not one uninterrupted process, ran the stages: the stages
before global routing were kept from the first part, whose inputs equal the second's by hash. Wall time
from the first start to the end was 8 hours 30 minutes: 1 hour 25 minutes to the clock tree, global
routing from 15:48 until the cut (after 16:12), lost, and 6 hours 22 minutes after the restart.

