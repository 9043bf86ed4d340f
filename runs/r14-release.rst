Release runs: eco7 and make signoff from a clean clone (r14, rel3, rel4, rel5)
==============================================================================

Four runs took the frozen design and the kit-update ECO towards sign-off with signoff's release bars, all
at 8 threads. r14 reused the r13 clone and its build folder, and rel3, rel4 and rel5 began from an empty
clone. rel3 ended; rel4 and rel5 did not.

r14
---

The r13 clone was moved to commit a13fe2b and ran ``make eco_signoff NUM_CORES=8``. The closure scripts
had changed since r13's final database (the clock split only over the slew limit), so make ran the final
stage again (35 minutes). It split the same one clock net as before and wrote a final database and netlist
byte-identical to r12e's::

   8c3bfe65c570331769fb2e26dd819a50  build/if_detector/final.odb   (r12e: the same)
   83f2ffdc5bcbb983dc9e4c1a4d7720b7  build/if_detector/final.v     (r12e: the same)

The ECO on it, eco7, is the subject of ``doc/kit_update.rst``. No clock net came over the slew limit in
any of its three rounds, so none was split, and FIR a2's history write registers, at -0.543 ns in eco6,
came to -0.053 to +0.152 ns from their SRAM clock at ss. Its sign-off gave::

   SIGNOFF OPEN if_detector_eco (not signed off): 29 passed; open: rebuilt; not applicable: lock, levels, faults, record

with rebuilt failing on eco6's committed views (``core_clk`` timing 3.756 against 3.922 ns at ss). Every own
ECO check passed. eco7's views were then committed (commit 74711fb) and the rebuilt check, run alone,
passed.

A release run with ``--record`` stops at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff`` now leaves ``--record`` out under ``--release`` (commit 6e866d8). At that commit,
``make frozen_checks SIGNOFF_FLAGS=--release NUM_CORES=6`` on r14's final database gave::

   SIGNOFF PASS if_detector: 30 passed; not applicable: lock, frozen, levels, faults

and all eight own checks passed. The lock check has nothing to compare in a clone outside the project's
own folder; ``signoff lock`` in the project passes. The ECO's release sign-off, started beside it, was
killed by the kernel for memory after 14 groups had passed, with rel3's ECO and frozen sign-off running at
the same time. It was not started again, because rel3 signs off the same database.

rel3
----

A clean clone at a13fe2b ran ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8``, started at 17:28.
During its detailed routing (19:59) the clone was moved to 6e866d8, so that the sign-off steps, which
make reads afresh, would not stop on the ``--record`` error above. The commits in between change no input
of a flow stage (stage hashes cover the RTL, the SDC, the scripts and the flow settings, not the
Makefile): they change the Makefile's sign-off flags, the committed ECO views, the record, the open items
and documents. The run is therefore not strictly one ``make signoff`` of a single commit.

Its databases came out byte-identical to r12's and r12e's: the clock tree and routed databases (route
MD5 c5e5b480...) and the final database and netlist as above. Time by stage: synthesis 3 minutes,
floorplan 1, placement 54, clock tree 8, global routing with its repairs 48, detailed routing 40, closure
and final 34, 3 hours 8 minutes in all.

The frozen part gave::

   SIGNOFF PASS if_detector: 30 passed; not applicable: lock, frozen, levels, faults

in 35 minutes for the command, with the record check (figures within 2% of ``runs/signoff.csv``) among
the passes, and all eight own checks passed: floorplan, scan shift, four-state, hold buffers, SRAM clock
skew, margin, views and assertions.

The ECO part rebuilt eco7 byte for byte (final database MD5 1237f142..., netlist c6e578fb..., the same as
r14's) in 1 hour 51 minutes beside the frozen part, and gave::

   SIGNOFF PASS if_detector_eco: 31 passed; not applicable: lock, levels, faults

with rebuilt passing on eco7's committed views, and all ten own ECO checks passed. ``make signoff`` ended
with exit 0 at 22:27, 4 hours 59 minutes after it started.

.. list-table::
   :header-rows: 1

   * - rel3
     - Frozen design
     - Kit-update ECO
   * - Verdict (release bars)
     - PASS, 30 groups
     - PASS, 31 groups
   * - Setup at ss / hold at ff, func (ns)
     - +0.352 / +0.062
     - +0.267 / +0.064
   * - Clock slew at tt (ps)
     - 125
     - 120
   * - Power (mW) / IR drop
     - 183 / 0.44%
     - 185 / 0.44%
   * - Own checks
     - 8 of 8 passed
     - 10 of 10 passed
   * - Views against the block, ss / tt / ff (ps)
     - 6.6 / 5.2 / 4.3
     - 7.4 / 4.6 / 4.0

rel4
----

A clean clone at c3086c5, not moved during the run, ran ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` from 22:43. Time by stage: synthesis 3 minutes, floorplan 1, placement 55, clock tree 8,
global routing with its repairs 39, detailed routing 42, closure and final 34, 3 hours 1 minute to the
final database. The floorplan, placed, clock tree, routed and final databases and the final netlist were
byte-identical to rel3's. The global routing database differed from rel3's in one count of one list
(0x1648 against 0x1647) and was equal to r13's; the routed databases of r12, r13, rel3 and rel4 are all
the same.

Both parts reached their verdict, read from the log during the run::

   SIGNOFF PASS if_detector: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS if_detector_eco: 31 passed; not applicable: lock, levels, faults

with every figure but the bench's run time equal to rel3's, all eight own checks of the frozen part
passing, and the ECO rebuilding eco7 byte for byte (final database MD5 1237f142..., netlist
c6e578fb...). The machine was then shut down, about 4 hours 50 minutes into the run, while the ECO's
views check was still running; ``make signoff`` never ended, and its build folder and log were lost with
the machine. rel4 is therefore not a completed run, and no release is named from it.

rel5
----

A clean clone at c8f864d, on a machine that had replaced rel4's, ran ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` from 03:40. Time by stage: synthesis 4 minutes, floorplan 1, placement 77, clock tree 11,
global routing with its repairs 100, detailed routing 58, closure and final 44, 4 hours 54 minutes to the
final database, against rel4's 3 hours 1 minute on the earlier machine. Its global routing database
differed from rel4's and r13's (MD5 16d36653... against a7d6b9fe...), but the routed database and
everything after it came out byte-identical to rel3's::

   c5e5b48017fb76a9c0b0be973bc53229  build/if_detector/route.odb   (rel3, rel4, r12, r13: the same)
   8c3bfe65c570331769fb2e26dd819a50  build/if_detector/final.odb   (r12e, rel3, rel4: the same)
   83f2ffdc5bcbb983dc9e4c1a4d7720b7  build/if_detector/final.v     (r12e, rel3, rel4: the same)

Its frozen part then gave, under the release bars and with the record check among the passes::

   SIGNOFF PASS if_detector: 30 passed; not applicable: lock, frozen, levels, faults

with DRC the longest group at 2,523 s. Of its own checks, the floorplan check had passed when the run
was stopped at the end of the session that ran it, during the other own checks and the ECO part's third
round; ``make signoff`` did not end, and the ECO part gave no verdict. Its final database served the port 1
measurement in ``runs/r15-sram-port1.rst``.
