First run to GDS and sign-off (r08)
===================================

Run r08 is the first ``make signoff`` that reached a GDS and a sign-off verdict. It ran in a new clone
with ``NUM_CORES=8``: synthesis to the clock tree at commit e8aac14, global and detailed routing at
d6293e6 (the same stage inputs), and the final stage at 723957a, after the GDS merge had stopped for want
of the SRAM layouts. Each stage ran from the content of those commits, with nothing carried over from an
earlier build.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Synthesis, floorplan
     - 73,817 cells, die 3,163 x 2,259 um
     - 4 min
   * - Placement, scan stitching, repair
     - worst setup -0.085 ns at ss (placement parasitics), chains of 17 to 30 um a step
     - 56 min (53 in timing-driven global placement)
   * - Clock tree and repair
     - setup +0.302 ns at ss, hold +0.150 ns at ff, 925 hold buffers
     - 1.5 min
   * - Global routing and repair
     - no overflow, 16.6% of met1 to met4 used, 68 more hold buffers
     - 10 min
   * - Detailed routing, three antenna rounds
     - 3.82 m of wire, 671,602 vias, 2 spacing errors left, 5 antenna violations left
     - 44 min
   * - Fill, report, GDS
     - 85,824 logic cells (909,185 um2) and 460,281 fill cells
     - 4 min

The router ended every round with the same two met4 spacing errors::

   violation type: Metal Spacing
        srcs: net:VSS net:net20
        bbox = (3062.3600, 2173.2400) - (3062.5700, 2174.4500) on Layer met4

``net20`` ties address bit 1 of point buffer 1's unused port 1 low. That pin lies on the SRAM's top edge
on met4, 0.2 um from a met4 VSS strap of the cell grid that ran up to the macro, so no wire could reach it
legally.

Sign-off
--------

The verdict was SIGNOFF FAIL. Slack passed in both modes at all three corners with extracted parasitics,
and so did the bench, coverage, mutants, equivalence, the RTL comparison, crossings, structure, power and
IR drop. Every check whose pending row no longer failed was marked as a failure of that row
(``nothing fails under the pending row``), so the list was out of date as well. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - 2 met4 spacing errors
     - the tied port-1 address pin beside a VSS strap, above
   * - antenna
     - 5 nets, ratio up to 17,000 against 9,407
     - point buffers' write data, routed on met4 for hundreds of microns into the SRAM's small gate area
   * - electrical, slew
     - 901 pins over 0.75 ns at ss, worst 1.09 ns
     - 675 antenna diode pins and 213 cell pins on nets that diodes loaded after the last repair, and 13 SRAM data pins on the same long nets as the antenna misses
   * - electrical, port buffers
     - ``scan_out[1]`` driven by a flop
     - the stitcher connected a scan output with no port buffer straight to its chain
   * - clocks, slew at tt
     - 88 of 11,385 clock pins over 150 ps, worst 375 ps
     - the leaves on which the SRAM clock pins hung, and the ring port registers' leaves along the north edge
   * - lvs, GDS wires
     - met1 to met5 fill missing from the GDS
     - the platform's layer map has no fill layers, so the fill went to layers 5 to 13, datatype 28

Worst slack from sign-off's timing reports (extracted parasitics, 5% derate):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss (ns)
     - Setup at ff (ns)
     - Hold at ss (ns)
     - Hold at ff (ns)
   * - func
     - +0.276
     - +3.055
     - +0.329
     - +0.114
   * - shift
     - +17.555
     - +18.542
     - +0.329
     - +0.114

The worst setup path runs from the NCO's frequency word register to its table address through the
phase accumulator::

   Startpoint: u_regs/ftw[0]$_DFFE_PN0P_
   Endpoint: u_front_end/u_nco/table_addr[4]$_DFF_P_
                                           0.2756   slack (MET)

The project's own checks
------------------------

The scan shift simulation passed all eight chains on the final netlist (1,601 or 1,602 flops on
``core_clk``, 174 on ``ring_clk``, 192 s), the four-state simulation passed, hold buffers were 993 of
9,927 um2 (1.09% of the cell area) and the bench with assertions passed. The floorplan check failed on
32 scan enables that it could not trace back to ``scan_en``, because repair had put two
``bufbuf_16`` clones into the enable's tree and the check did not know that cell as a buffer. With the
cell added, it passes on r08's final database.

The SRAM clock skew check failed, and run again with sign-off's extracted parasitics (the target now
passes them) gave::

   SRAM                                             clk0 capture     min     max launch     min     max
   u_front_end/u_fir_a1/u_history/u_macro          4.312      32  -0.001   0.417     42   0.335   1.557
   u_front_end/u_fir_a2/u_history/u_macro          4.748      32  -0.121   0.000     42  -0.113   1.402
   u_front_end/u_fir_b2/u_history/u_macro          4.697      32  -0.158   0.003     42  -0.085   1.190

The capacitance margin check passed in the run, and that pass was false: it extracted the wiring but
timed without reading the result back, so both cases gave the same +1.033 ns. It now writes and reads the
SPEF, reads the constraints after it, and fails when a loaded net has no parasitics. On r08's final
database it gives::

   rules                         WNS (ns)    TNS (ns)
   kit, max                         0.277       0.000
   met1-met3 cap x 1.12            -0.053      -0.065
   slack lost to the raised capacitance 0.330 ns
   MARGIN FAIL

With ``read_spef`` taken out of a copy of the script, the new guard stops it (``unannotated loaded
drivers 85034``, ``FAIL  the kit case timed loaded nets without extracted parasitics``). The kit's
figure agrees with sign-off's +0.276 ns. The 0.33 ns lost to the raised capacitance matches the
design review's estimate of 3 to 6% of a full stage.

Fixes for the next run
----------------------

Each miss above has a change at its cause, in commits 84d4a47 to 5a17e3b, and run r09 takes them from a
new clone:

- Registers that drive only an SRAM input move to its pins after global placement (251 on r08's
  placement), which shortens the nets of the antenna and SRAM slew misses.
- The cell grid stops 2 um short of every macro. On the new floorplan no met4 strap comes within 1 um of
  a macro, and the met5 straps are unchanged.
- Repair aims at half the slew limit (``SLEW_MARGIN = 50``), to leave room for the diodes.
- The stitcher gives a scan output without a port buffer one of its own.
- Each SRAM clock pin gets a clkbuf_8 beside it, fed from the net above its capture registers' leaf.
  On r08's clock tree with placement parasitics, 2 clock pins stayed over 150 ps at tt instead of 88.
  ``repair_clock_nets`` was tried as well, and taken out again: it buffered the trunk too, and the SRAM
  clock pins' arrival rose from about 4.9 ns to as much as 10.6 ns at ss.
- The GDS writer gets a run-time copy of the layer map with the kit's fill layers. Streaming r08's final
  DEF with it put the 1.5 million fill shapes on 36/28, 41/28, 34/28, 51/28 and 59/28.

Two more diodes at each antenna pin, added after detailed routing, were also tried on r08's routed
database: the allowed ratio rose only from 9,407 to 9,755, and all five nets still failed. The SRAM's
input gate area is small, so the fix has to shorten the wire, not protect it.

A late clock-gate branch was also tried: the tree builder's latency balancing puts the small history
branches of FIRs a1, a2 and b2 0.6 to 1.3 ns after the mean register arrival. Moving each such gate's
clock input up its own chain of delay buffers took back 0.5 to 0.8 ns, but the nets above them then
drove more gates, and five gates' clock inputs rose to 0.71 to 0.74 ns of slew. It was not kept.

.. image:: r08-final.png

Cells of r08's final database, coloured by unit (``scripts/layout_picture.py``).
