Release 1.2 runs: the closure stage with the port 1 trim (rel6, rel7, rel8)
===========================================================================

Release 1.1's SRAM clock skew check followed port 0 only. Once it followed port 1 as well, it failed on the
release databases (``runs/r15-sram-port1.rst``), and the closure stage's SRAM clock trim was changed to
cover port 1. These runs take that change through ``make signoff`` with signoff's release bars. None of
them starts from an empty clone: the build folder holds the stages of rel5 up to detailed routing.

The build folder
----------------

rel5 ran ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` from an empty clone at commit c8f864d and
rebuilt release 1.1's routed database byte for byte (MD5 c5e5b480..., ``runs/r14-release.rst``). trial6
copied its build folder into a second clone and wrote the stage hashes again for that clone's paths.
Between c8f864d and the commits below, no input of synthesis, floorplan, placement, clock tree, global or
detailed routing changed: in each run make found the hashes of those stages equal, and reran only what
follows. The commits after c8f864d change the closure stage's SRAM clock trim, the SRAM clock skew check,
the committed views, the own checks, the Makefile's sign-off target and documents.

rel6
----

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` at commit 5e75132, from 09:36. The closure stage
and the final database took 41 minutes. Round 1 left setup +0.353 ns at ss, hold +0.062 ns at ff and two
pins over the slew limit, so round 2 ran, and left setup +0.353 ns, hold +0.062 ns and no pin over the
slew or capacitance limit. The final database and netlist were byte-identical to those of trial6b, which
had run the same closure stage at 7 threads::

   f03241a48e006abb121160652fcf605b  build/if_detector/final.odb   (trial6b: the same)
   c7dade4508d70b99246e74a3568a521c  build/if_detector/final.v     (trial6b: the same)

The frozen part's sign-off gave::

   SIGNOFF FAIL if_detector (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults

with rebuilt failing on the committed Liberty abstracts only. ``res_ready``, which enables the result
output registers directly, had its setup constraint move from -0.399 to -0.443 ns at ss (-0.339 to -0.348
at ff, -0.192 to -0.209 at tt); the LEF abstract was equal. Every other figure was within the record's
2% (record passed): setup +0.352 ns at ss, hold +0.062 ns at ff, clock slew 125 ps at tt, taps within 13.8
um, 183 mW, IR drop 0.44%, DRC in 2,441 s. All eight own checks passed, the SRAM clock skew check on
every port among them:

.. list-table::
   :header-rows: 1

   * - SRAM clock skew, rel6, ss, extracted (ns)
     - Capture registers
     - Launch registers
   * - NCO table, port 1 (release 1.1: -0.633 to -0.481 and -0.597 to -0.545)
     - -0.163 to +0.009
     - -0.126 to -0.075
   * - Worst of all ports 0
     - -0.291 (averaging buffer 0)
     - -0.240 to +0.224
   * - At ff, worst of all ports
     - -0.108
     - -0.089 to +0.093

The setup margin for the kit update was +0.353 ns with the kit's rules and +0.077 ns with met1 to met3
capacitance x 1.12 (release 1.1: +0.353 and +0.080); the views matched the block within 6.6, 5.2 and 4.3
ps at ss, tt and ff; hold buffers were 0.80% of cell area.

The ECO part built the kit-update ECO on the new final database in 1 hour 21 minutes beside the frozen
part: rounds of 40, 17 and 12 minutes (21,205, 164 and 13 nets rerouted), setup at ss +0.070 ns after
the swap and +0.254 ns after round 3 by the ECO's own timing, no pin over the slew limit. Its views
differed from the committed ones in the same way (``res_ready`` -0.339 to -0.393 ns at ss), and its
sign-off failed rebuilt on them. rel6 was stopped at 11:45, during the ECO's sign-off, since rebuilt was
sure to fail.

The frozen and ECO Liberty abstracts of rel6 were committed (99e78ed, dc80d30), copied as ``make
views_export`` and ``make eco_views_export`` copy them.

rel7
----

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` at commit dc80d30 in the same folder, from 11:45.
Every stage and the ECO were up to date, so the two parts' sign-off commands started together. 18 minutes
in, the kernel killed the ECO's sign-off for memory (exit 137; the ``signoff`` process held 12.9 GB, the
frozen part's held 10.9 GB, with OpenROAD and KLayout beside them, on a 47 GB machine). The ECO's own
checks then ran and passed, except its views check, which was cut off when rel7 was stopped at 12:14.
The two parts' sign-off commands and own checks were put under one lock (commit 2ee9e3f), so that they
take turns while the ECO still builds beside the frozen part.

rel8
----

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` at commit 2ee9e3f in the same folder, from 12:14.
make found every stage and the ECO up to date (their input hashes equal to rel6's), so it rebuilt the views
of both databases and ran the two parts, their sign-off commands and own checks one after the other.

The frozen part (1 hour 2 minutes: the sign-off command 38 minutes, DRC 2,403 s of it, the own checks 21)::

   SIGNOFF PASS if_detector: 30 passed; not applicable: lock, frozen, levels, faults

with rebuilt passing on the committed views and the record check among the passes; all seven own checks
passed (floorplan, scan shift, four-state, hold buffers, SRAM clock skew, margin, views), with the same
figures as rel6's above.

The ECO part, eco8 as built in rel6 (1 hour 3 minutes: the sign-off command 48 minutes, the own checks
14)::

   SIGNOFF PASS if_detector_eco: 31 passed; not applicable: lock, levels, faults

and all ten own ECO checks passed. ``make signoff`` ended with exit 0 at 14:19, 2 hours 4 minutes after it
started.

.. list-table::
   :header-rows: 1

   * - rel8
     - Frozen design
     - Kit-update ECO
   * - Verdict (release bars)
     - PASS, 30 groups
     - PASS, 31 groups
   * - Setup at ss / hold at ff, func (ns)
     - +0.352 / +0.062
     - +0.252 / +0.062
   * - Clock slew at tt (ps)
     - 125
     - 121
   * - Power (mW) / IR drop
     - 183 / 0.44%
     - 185 / 0.44%
   * - Utilization / hold buffers
     - 49.74% / 0.80%
     - 50.16% / 0.87%
   * - SRAM clock skew at ss, worst port 0 / NCO table port 1 (ns)
     - -0.291 / -0.163 to +0.009
     - -0.299 / -0.201 to -0.019
   * - Changed beyond the replacements
     - 
     - 126 of 89,775, 0.14%
   * - Own checks
     - 7 of 7 passed
     - 10 of 10 passed
   * - Views against the block, ss / tt / ff (ps)
     - 6.6 / 5.2 / 4.3
     - 7.4 / 4.6 / 4.0

Commit 2ee9e3f is release 1.2, tagged ``v1.2``.
