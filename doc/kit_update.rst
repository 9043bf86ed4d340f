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
over its slew or capacitance limit, and a third on the second's. A repeater step then takes each net that still has a
standard-cell pin over the slew limit: a clock net's driver is first sized up to ``clkbuf_16``, and its net
takes the non-default rule (double spacing) of the tree net that feeds the driver; a net still over the
limit after that gets one repeater (``buf_16``, ``clkbuf_16`` on a clock net) halfway between the driver and
its far loads. The step legalizes the resized and added cells alone and reroutes their nets. Changes are counted over the frozen
database's placed standard cells without fill, decap and taps, and must stay under 8% beyond the
replacements. ``make eco_signoff`` builds the ECO on a built frozen design, signs it off with
``signoff/if_detector_eco.toml`` and runs the ECO's own checks, and ``make signoff`` runs it beside the
frozen design's sign-off.

Timing before and after
-----------------------

The figures come from run r19 (``runs/r19-relayout.rst``): the frozen final database after the useful-skew
stage (1f0dc18, 8 threads) and the ECO built on it (8 threads). "Frozen" is r19's sign-off of the frozen
design with the installed kit. "Updated kit, no repair" is the ECO's own timing of the frozen wiring with
the withdrawn cells swapped, extracted with the updated rules, in mode ``func`` only. "After the ECO" is
r19's sign-off of the ECO.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Frozen
     - Updated kit, no repair
     - After the ECO
   * - func, setup at ss / tt / ff
     - +0.405 / +2.459 / +3.003
     - +0.145 / not timed / +3.099
     - +0.339 / +2.534 / +3.054
   * - func, hold at ss / tt / ff
     - +0.323 / +0.146 / +0.062
     - +0.291 / not timed / +0.057
     - +0.398 / +0.140 / +0.057
   * - shift, setup at ss / tt / ff
     - +18.672 / +18.929 / +19.005
     - not timed
     - +18.698 / +18.942 / +19.013
   * - shift, hold at ss / tt / ff
     - +0.323 / +0.146 / +0.062
     - not timed
     - +0.398 / +0.140 / +0.057
   * - Worst slew at ss (limit 0.75 ns)
     - 0.308 ns, an SRAM address pin
     - 29 pins over, by the ECO's own count
     - 0.160 ns, an SRAM address pin; no pin over (signoff electrical)
   * - Worst capacitance at an SRAM output (limit 27.56 fF)
     - 8.6 fF at tt
     - none over, by the ECO's own count
     - no pin over (signoff electrical)
   * - Hold-buffer area, share of cell area
     - 0.83%
     - not measured
     - 0.91%

The update costs 0.26 ns of setup at ss before repair, as the setup margin kept for the update foresaw
(+0.131 ns with met1 to met3 raised by 12%). Round 1 took setup to +0.359 ns before routing and lost 0.077
ns on the 20,974 rerouted nets (+0.282 ns), with 22 standard-cell pins over the slew limit by its own count.
Round 2 (113 nets) left +0.340 ns and 6 pins, and round 3 (13 nets) +0.340 ns and 5 pins, on two nets of
about 0.32 pF each: a clock twin of round 3's clock split 930 um from the clock repeater of FIR b2's
MAC gate (0.85 ns), and a halfway buffer 540 um from the next long-wire buffer (0.95 ns). The rounds size
drivers, put a buffer halfway to the far loads of a driver at its largest size, and give a clock driver
twins beside it, and none of these shortens a clock wire. The repeater step after the rounds
(``flow/tcl/eco_repeaters.tcl``) sized the clock twin from ``clkbuf_8`` up to ``clkbuf_16`` and gave its
net the double spacing of ``clknet_0_core_clk``; rerouted so, the net ran on met3 and met4 and its far end
read 0.514 ns at ss by the step's own extraction. The halfway buffer's net got a ``buf_16`` repeater. No
standard-cell pin was left over the limit, and the step's own timing read setup +0.340 ns at ss and hold
+0.057 ns at ff after rerouting. Sign-off's port skew at ss is 0.263 ns, at ``u_result_fifo/res_data[21]``;
FIR b2's ``tap_operand[13]``, the frozen design's latest port register, is clocked at 4.394 ns at ss
against 4.423 ns in the frozen design.

Release 1.2's ECO, eco8 on rel6's frozen database, had setup +0.252 ns at ss and hold +0.062 ns at ff by
sign-off, after three rounds that left no pin over the slew limit.

Changed instances
-----------------

.. list-table::
   :header-rows: 1

   * - Change in r19's ECO
     - Instances
   * - Replaced, drive-1 AOI and OAI by drive 2 (18 cell types)
     - 3,914
   * - Replaced, ``a222oi_1`` split into ``a21oi_2`` and an added ``a22o_1``
     - 538
   * - Replaced, ``clkbuf_1`` (454) and ``clkinv_1`` (184) by drive 2
     - 638
   * - Replaced, ``dlygate4sd3_1`` (0.344 ns) by ``clkdlybuf4s50_2`` (0.295 ns)
     - 779
   * - Resized by repair and the slew and clock steps, rounds 1 to 3
     - 64
   * - Added by rounds 1 to 3: buffers, repeaters, twins and diodes
     - 42
   * - Resized by the repeater step: the clock twin, ``clkbuf_8`` to ``clkbuf_16``
     - 1
   * - Added by the repeater step: one ``buf_16``
     - 1
   * - Changed or added beyond the replacements (``make own_eco_changes``)
     - 108 of 89,311 placed standard cells, 0.12% (limit 8%)
   * - Nets rerouted in rounds 1, 2 and 3 and the repeater step, against about 88,000 signal nets
     - 20,974 (24%), 113, 13 and 4

Release 1.2's ECO (eco8) replaced 5,919 instances and changed 126 beyond them (0.14%).

Sign-off and checks
-------------------

r19's ECO was signed off with ``signoff/if_detector_eco.toml`` at commit e5bd925 (``flock
build/if_detector/signoff.lock make eco_checks NUM_CORES=8``), on the ECO built at 3e81d88 and its views
committed as built (d44fc68): ``SIGNOFF PASS if_detector_eco: 30 passed; not applicable: lock, levels,
faults, record``, with drc taking 4,425 s. Beside the slack above: port skew 0.263, 0.157 and 0.105 ns at
ss, tt and ff (limit 0.5 ns); clock slew 126 ps at tt; no slew, capacitance or fanout miss; 185.8 mW on the
workload and IR drop 0.44%; DRC and LVS clean; 75,490 synthesized cells; coverage 98.45% of lines and 96.5%
of branches; mutants 86.7% and 85.0%. The ECO's own checks, run from the same make target after sign-off,
all passed: no withdrawn instance; 108 instances changed or added beyond the replacements, 0.12% (limit
8%); SRAMs in place; utilization 50.16% (limit 50.90%); hold buffers 0.91%; scan shift through the frozen
chains; four-state simulation; SRAM clock skew on every read port (worst -0.172 ns capture and +0.281 ns
launch at ss, on the averaging buffers); equivalence with the frozen final netlist; and the views against
the block (5.3, 5.4 and 4.4 ps at ss, tt and ff). The record is ``runs/r19-relayout.rst``.

In run rel8, ``make signoff SIGNOFF_FLAGS=--release`` at commit 2ee9e3f signed release 1.2's ECO, eco8, off
with signoff's release bars (``SIGNOFF PASS if_detector_eco: 31 passed``), with clock slew 121 ps at tt,
taps within 13.8 um, 185 mW, IR drop 0.44%, and every own ECO check passing (``runs/r17-release.rst``,
``runs/r18-clean-clone.rst``).

Release 1.1's ECO, eco7 (runs r14 and rel3), was the same ECO on release 1.1's frozen database: setup
+0.267 ns at ss, hold +0.064 ns at ff, 112 instances (0.12%) changed beyond the replacements
(``runs/r14-release.rst``).

Earlier ECO runs on r08 to r12e, and what each one changed in the scripts, are in ``runs/eco-trial.rst``.
