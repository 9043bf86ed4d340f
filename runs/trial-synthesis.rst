Trial synthesis and placement
=============================

The first full-size synthesis of ``if_detector`` at MACS = 1 was placed with two synthesis scripts. Both
runs used the floorplan of the plan, scan replacement at the floorplan, timing-driven global placement at
the slow and fast corners, and the func and shift constraints. Slack is the worst setup slack at ss
1.60 V 100 C with placement parasitics, 5% derate and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Synthesis
     - Cells after synthesis
     - Cell area (um2)
     - Die (um)
     - Worst slack (ns)
     - TNS (ns)
     - Placed instances
   * - r01
     - 73e0a3f
     - ``SYNTH_ARGS = -noabc``, ABC area script
     - 116,891
     - 759,572
     - 3,195 x 2,282
     - +2.03
     - 0
     - 182,723
   * - r02
     - before 73e0a3f
     - ABC speed script
     - 72,052
     - 683,125
     - 3,157 x 2,255
     - -1.17
     - -7.93
     - 137,062

Cell count
----------

The plan estimated about 38,000 cells and 0.45 mm2 of cells. The full RTL gives 0.68 to 0.76 mm2. The
front end takes most of it: each receiver's CIC holds about 950 flip-flops (54-bit integrators, comb delays
and comb words for I and Q), and each mixer two pipelined 14 x 16 multipliers. MACS stays at 1, the size
nearest to the estimate, since a second multiply-accumulate unit per FIR only adds cells.

With ``-noabc`` Yosys maps the arithmetic itself, into many small cells. signoff's size check counts 114,460 cells,
buffers and ties aside, against its bar of 114,000 (1.5 times the planned 76,000), so r01 fails it by 0.4%.

Slack
-----

r01 meets timing with 2.03 ns to spare. Its worst path is the step request to its east pin, and every
register-to-register path is better.

r02 misses by 1.17 ns. Twenty endpoints fail, all in two units::

   u_settle/vector_x[22]$_DFFE_PP_/D   11.51   12.68   -1.17 (VIOLATED)
   u_settle/vector_y[24]$_DFFE_PP_/D   11.51   12.63   -1.12 (VIOLATED)
   u_ratio/reference_weak$_DFF_P_/D    ...             -0.07 (VIOLATED)
   u_ratio/partial[0][39]$_DFF_P_/D    ...             -0.05 (VIOLATED)

The settle detector's CORDIC does a 25-bit barrel shift and a 25-bit addition in one cycle, and the ratio
unit's partial-product sums and floor comparison leave under 0.3 ns. The mixers, CICs and FIRs keep at least
0.27 ns. Both units have 64 cycles per output, so the fix is more cycles per step in the RTL, which lets the
smaller speed-mapped netlist be used.

Floorplan
---------

The picture shows r02 with cells coloured by unit: mixers and CICs red, FIRs orange, NCO purple, ratio
blue, averaging cyan, leveling, settle and sequencer green, result queue pink, registers and ring olive.

.. image:: trial-placement-speed-map.png

The front ends fill the west strip in pin order, and the FIRs sit between their history SRAMs and the
coefficient SRAM. The leveling loop and the sequencer were placed near the centre, about 1.5 mm from the
stimulus pins on the east edge that the plan puts them beside. The east part of the middle band is empty.
Region guides for the east units are the next floorplan change.

Not run
-------

Clock tree, routing and sign-off were not run on either database.
