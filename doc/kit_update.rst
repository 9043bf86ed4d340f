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

On r11b
-------

The figures below come from ``make eco`` on run r11b's final database, at commit fbdc77d's ECO scripts
with a setup margin of +0.4 ns, 6 threads, in 38 minutes. They are the ECO's own timing with its
extraction by the updated rules, in mode ``func``. One round met setup and hold, so no second round ran.
r11b itself is not signed off. ``signoff run signoff/if_detector_eco.toml`` on the result (8 threads) had
passed setup and hold at every corner and mode, clock slew, equivalence against the RTL synthesized with
the updated Liberty, the frozen ports, pins, pin order and outline, gatesim, power, IR, routing and LVS. DRC passed too,
and the verdict was SIGNOFF FAIL with 26 groups passing. The RTL comparison of the netlist synthesized with the
updated Liberty failed on 17 registers (``runs/eco-trial.rst``). It failed the tap check on the three cells that
r11b already had far from a tap, and slew on 82 pins at ss (worst 1.208 ns at ``u_ratio/_15793_/B2``),
which on the one net read comes from a ``sedfxtp_1`` flop driving the drive-2 twin of a withdrawn cell,
with twice its input capacitance.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), r11b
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
   * - After the ECO
     - +0.238
     - +0.274
     - +3.130
     - +0.058

The hold-buffer area was 0.88% of the cell area on r11b and 0.97% after the ECO, where the 834
``dlygate4sd3_1`` hold buffers became ``clkdlybuf4s50_2`` (``scripts/hold_buffers.py`` on both databases).
Worst slew against sign-off's limit was 1.208 ns at ss after the ECO (r11b: 0.788 ns), and no pin
exceeded its capacitance limit in either.

.. list-table::
   :header-rows: 1

   * - Change, r11b
     - Instances
   * - Replaced, drive-1 AOI and OAI to drive 2 (17 cell types)
     - 3,984
   * - Replaced, ``a222oi_1`` split into ``a22o_1`` and ``a21oi_2``
     - 541, with 541 added ``a22o_1``
   * - Replaced, ``clkbuf_1`` (475) and ``clkinv_1`` (177) to drive 2
     - 652
   * - Replaced, ``dlygate4sd3_1`` (0.344 ns) by ``clkdlybuf4s50_2`` (0.295 ns), ``dlymetal6s2s_1`` by ``buf_4``
     - 835
   * - Resized by repair
     - 40
   * - Added by repair
     - 30
   * - Removed
     - 0
   * - Changed or added beyond the replacements
     - 70 of 89,877, 0.08%
   * - Nets rerouted
     - 21,401

Trial on r10c
-------------

On run r10c, with a setup margin of +0.05 ns, round 1 took setup at ss from -0.344 ns after the swap to
+0.066 ns before detailed routing and -0.236 ns after it (21,534 nets rerouted), and round 2 to +0.107
and -0.072 ns (187 nets). Sign-off of that result confirmed -0.0719 ns, and passed DRC and LVS. It
changed or added 187 instances beyond the 6,156 replacements (0.21%). That loss on rerouted nets is why
the margin is now +0.4 ns (``runs/eco-trial.rst``).
