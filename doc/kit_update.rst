Kit update ECO
==============

The kit update withdraws every ``dlygate`` and ``dlymetal`` cell, every drive-1 AOI and OAI cell of four or
more inputs, ``clkbuf_1`` and ``clkinv_1``, and raises met1 to met3 capacitance per unit length by 12% in the
technology LEF and the extraction rules. ``make eco`` applies it to run-time copies of the installed views
(``scripts/kit_update.py``) and changes the frozen design's final database by ECO (``flow/tcl/eco.tcl``). The
RTL, the outline, the pins and the placement of the ten SRAMs stay as they are.

The ECO replaces each withdrawn instance by its drive-2 twin, or by the delay cell of nearest delay, and
splits each ``a222oi_1``, which has no twin, into an ``a22o_1`` and an ``a21oi_2``. It then repairs slew,
capacitance, setup and hold on the frozen wiring extracted with the updated rules, in the same steps as the
closure stage, legalizes only new and resized cells, reroutes the nets whose pins changed or moved, repairs
antennas and fills. A second round runs on the result where it still misses setup or hold or leaves a pin
over its slew or capacitance limit, and a third on the second's. Changes are counted over the frozen
database's placed standard cells without fill, decap and taps, and must stay under 8% beyond the
replacements. ``make eco_signoff`` builds the ECO on a built frozen design, signs it off with
``signoff/if_detector_eco.toml`` and runs the ECO's own checks, and ``make signoff`` runs it beside the
frozen design's sign-off.

Timing before and after
-----------------------

The figures come from release 1.2's runs (``runs/r17-release.rst``): the frozen final database of rel6
(commit 5e75132, 8 threads) and the ECO built on it in rel6, eco8, both signed off in rel8 (commit 2ee9e3f).
"Frozen" is rel8's sign-off of the frozen design with the installed kit. "Updated kit, no repair" is the
ECO's own timing of the frozen wiring with the withdrawn cells swapped, extracted with the updated rules, in
mode ``func`` only. "After the ECO" is rel8's sign-off of eco8.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Frozen
     - Updated kit, no repair
     - After the ECO
   * - func, setup at ss / tt / ff
     - +0.352 / +2.626 / +3.119
     - +0.070 / not timed / +3.141
     - +0.252 / +2.679 / +3.157
   * - func, hold at ss / tt / ff
     - +0.374 / +0.153 / +0.062
     - +0.350 / not timed / +0.067
     - +0.338 / +0.147 / +0.062
   * - shift, setup at ss / tt / ff
     - +17.270 / +18.195 / +18.536
     - not timed
     - +17.251 / +18.184 / +18.527
   * - shift, hold at ss / tt / ff
     - +0.374 / +0.153 / +0.062
     - not timed
     - +0.338 / +0.147 / +0.062
   * - Worst slew at ss (limit 0.75 ns)
     - 0.645 ns, an SRAM address pin
     - not counted (eco7: 13 pins over)
     - 0.375 ns, the same pin
   * - Worst capacitance (limit 27.56 fF at an SRAM output)
     - 26.8 fF at ss
     - not counted (eco7: 1 pin over)
     - 8.5 fF at tt
   * - Hold-buffer area, share of cell area
     - 0.80%
     - not measured
     - 0.87%

eco8's own log gives its slack before repair but no count of slew and capacitance misses there; the
counts in brackets are eco7's, on release 1.1's frozen database (run r14).

The update costs 0.28 ns of setup at ss before repair, as the setup margin kept for the update
foresaw (+0.077 ns with met1 to met3 raised by 12%, rel8). Round 1 buffered the one SRAM output over its
capacitance limit (FIR b2's history ``dout0[28]``) at its pin, and moved the four ring clock pins of
``clkbuf_4_6__f_ring_clk`` over 0.22 ns onto a repeater. No clock net came over the slew limit, so none was
split. Round 1 lost 0.255 ns of its repaired slack (+0.346 to +0.091 ns) on the 21,205 rerouted nets and
left 50 pins over the slew limit by its own count. Round 2 (164 nets) took setup back to +0.249 ns with 4
pins over, and round 3 (13 nets) to +0.254 ns with none; sign-off read +0.252 ns.

Changed instances
-----------------

.. list-table::
   :header-rows: 1

   * - Change in eco8
     - Instances
   * - Replaced, drive-1 AOI and OAI by drive 2 (17 cell types; one ``a31oi_1`` by ``a31oi_4``)
     - 3,970
   * - Replaced, ``a222oi_1`` split into ``a21oi_2`` and an added ``a22o_1``
     - 541
   * - Replaced, ``clkbuf_1`` (470) and ``clkinv_1`` (185) by drive 2
     - 655
   * - Replaced, ``dlygate4sd3_1`` (0.344 ns) by ``clkdlybuf4s50_2`` (0.295 ns)
     - 753
   * - Resized by repair and the slew and clock steps
     - 92
   * - Added: 8 buffers (``buf_4`` to ``bufbuf_16``) by repair, the halfway step and the SRAM output step, one ``clkbuf_8`` repeater, 25 diodes
     - 34
   * - Moved or removed
     - 0
   * - Changed or added beyond the replacements, over 89,775 placed standard cells
     - 126, 0.14% (limit 8%)
   * - Nets rerouted in rounds 1, 2 and 3, against 87,842 signal nets
     - 21,205 (24%), 164 and 13

Sign-off and checks
-------------------

In run rel8, ``make signoff SIGNOFF_FLAGS=--release`` at commit 2ee9e3f signed eco8 off with signoff's
release bars::

   SIGNOFF PASS if_detector_eco: 31 passed; not applicable: lock, levels, faults

DRC, LVS, antennas, the RTL comparison, the frozen ports, pins and outline, clock slew (121 ps at tt), taps
(13.8 um), 185 mW, IR drop 0.44% and the committed views (rebuilt) passed. The ECO's own checks passed: no
withdrawn instance, changes, SRAM placement, utilization (50.16% against 50.91%), hold buffers, scan shift
through the frozen chains, four-state simulation, SRAM clock skew on every read port (worst -0.299 ns at
ss; the NCO table's port 1 -0.201 to -0.019 ns), equivalence with the frozen final netlist and the views
against the block. eco8 was built in rel6, whose sign-off of it failed rebuilt on eco7's committed views
and was stopped there; eco8's views were then committed (dc80d30). rel9, ``make signoff
SIGNOFF_FLAGS=--release`` from an empty clone at 8625ad9, rebuilt eco8 byte for byte on a frozen database
that it had rebuilt the same way, and signed it off again with the same figures and all ten own checks
passing (``runs/r18-clean-clone.rst``).

Release 1.1's ECO, eco7 (runs r14 and rel3), was the same ECO on release 1.1's frozen database: setup
+0.267 ns at ss, hold +0.064 ns at ff, 112 instances (0.12%) changed beyond the replacements
(``runs/r14-release.rst``).

Earlier ECO runs on r08 to r12e, and what each one changed in the scripts, are in ``runs/eco-trial.rst``.
