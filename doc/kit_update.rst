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
resized cells, reroutes the nets whose pins changed or moved, repairs antennas and fills. Where the result
still misses setup or hold, a second round runs on it. Changes are counted over every instance other than
fill and well taps (standard cells, antenna diodes and the SRAMs) and must stay under 8% beyond the
replacements.

Trial on r10c
-------------

The figures below come from ``make eco`` on run r10c (r10's routed database after the closure stage),
with commit fe254a2's scripts, 6 threads, and a setup margin of +0.05 ns. They are the ECO's own timing
with its extraction, in mode ``func``. r10c itself is not signed off, and sign-off of the ECO result is
in ``runs/eco-trial.rst``.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - setup ss
     - hold ss
     - setup ff
     - hold ff
   * - Frozen r10c, withdrawn cells swapped, updated rules, no repair
     - -0.344
     - +0.193
     - +3.063
     - +0.050
   * - After round 1
     - -0.236
     - +0.193
     - +3.064
     - +0.052
   * - After round 2
     - -0.072
     - +0.196
     - +3.071
     - +0.052

Each round reached its setup margin before detailed routing (+0.066 and +0.107 ns) and lost 0.18 to
0.30 ns once the rerouted nets were routed, so the margin is now +0.4 ns. The hold-buffer area was 1.17%
of the cell area on r10 and 1.28% after the ECO, where the 1,102 ``dlygate4sd3_1`` hold buffers became
``clkdlybuf4s50_2``.

.. list-table::
   :header-rows: 1

   * - Change, r10c trial
     - Instances
   * - Replaced, drive-1 AOI and OAI to drive 2 (17 cell types)
     - 3,980
   * - Replaced, ``a222oi_1`` split into ``a22o_1`` and ``a21oi_2``
     - 541, with 541 added ``a22o_1``
   * - Replaced, ``clkbuf_1`` and ``clkinv_1`` to drive 2
     - 532
   * - Replaced, ``dlygate4sd3_1`` (0.344 ns) by ``clkdlybuf4s50_2`` (0.295 ns), ``dlymetal6s2s_1`` by ``buf_4``
     - 1,103
   * - Resized by repair
     - 37
   * - Added by repair
     - 150
   * - Removed
     - 0
   * - Changed or added beyond the replacements
     - 187 of 89,825, 0.21%
   * - Nets rerouted
     - 21,534 in round 1, 187 in round 2

Worst slew and capacitance by sign-off's limits, and the ECO on the signed-off frozen database, are
not in this note yet.
