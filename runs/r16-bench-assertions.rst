Signoff's bench check and the RTL's assertions (r16)
====================================================

Until this record, the project listed signoff's bench check as leaving out the RTL's assertions, since its
Verilator command line has no ``--assert``, and ran ``make assertions`` (``scripts/assertion_bench.py``,
a second build with ``--assert``) in its place, under a pending row with a 'tool:' reason. That reason was
read from the command line alone; no bench had been built to test it.

What was run
------------

On 2026-12-26, with signoff 1.6d and Verilator 5.046:

1. A six-line module with one immediate and one concurrent assertion, each made to fail, built with
   signoff's bench flags (``--timing``, no ``--assert``): both assertions stopped the run
   (``Assertion failed ... 'assert' failed``, exit 1), as with ``--assert``.
2. A clone of commit 5e75132 with the leveling latency assertion (``level_latency`` in ``if_detector``)
   changed from seven to six cycles, then ``signoff run signoff/if_detector.toml --only bench``:
   FAIL, 7 of 16 items, with the assertion's failure in nine of the twelve runs::

      fail run/test=workload: %Error: if_detector.sv:306: Assertion failed in if_detector_tb.dut.level_latency: 'assert' failed.

3. The same clone with ``settle_before_ratio`` inverted: FAIL, the assertion's failure named in the runs
   that reach it (settle, transient among them).
4. The clone unchanged: the bench check passed (``bench_output_cycles=64``, SIGNOFF PARTIAL for ``--only``).

The build command that signoff ran in step 2 is the one of its ``bench/build.log.cmd``: ``verilator
--timing ... --cc --main --exe`` with no ``--assert``. Verilator 5.046 evaluates immediate and concurrent
assertions without that flag.

What changed
------------

Signoff's bench check does evaluate the RTL's assertions, so the pending row was wrong and is removed, and
``make assertions`` duplicated a check that signoff makes. It is removed from the own checks of
``make signoff``, from ``make ci`` and from the repository. Release runs up to rel6 ran both.
