Netlist names and long wires (r09)
==================================

Run r09 was the second ``make signoff`` to reach a GDS and a verdict. It ran in a clone with
``NUM_CORES=8``. Synthesis, floorplan and global placement ran at commit 45f1938, which moves the SRAM
launch registers to their pins. Repair at ``SLEW_MARGIN = 50`` then stopped with signal 11 inside
``repair_design``, so the placement stage ran again from repair (``make step``) at commit 940ff34 with a
margin of 30, on the same global placement. The clock tree, routing, GDS and sign-off followed from
940ff34.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Global placement
     - 352 capture and 251 launch registers moved to their SRAM pins
     - 56 min
   * - Repair, legalization
     - 2,136 slew violations repaired, 776 buffers
     - 4 min
   * - Clock tree and repair
     - 1,048 hold buffers
     - 1.5 min
   * - Global routing, repair, antennas
     - no overflow, 16.8% of met1 to met4 used, 66 more hold buffers, 5,479 diodes in two antenna
       repairs (the flow's and one at a 30% ratio margin)
     - 17 min
   * - Detailed routing, three antenna rounds
     - 3.86 m of wire, 678,616 vias, no routing violation, 350 more diodes, 2 antenna violations left
     - 47 min
   * - Fill, report, GDS
     - SRAM layouts merged, fill on the kit's fill layers
     - 5 min

Sign-off
--------

The verdict was SIGNOFF FAIL, but the layout itself came a long way from r08. Routing, DRC and LVS
passed, and so did slack in both modes at every corner (setup +0.295 ns at ss, hold +0.104 ns at ff), the
bench, coverage, mutants, placement, the grid, constraints, exceptions and macros. The routing, DRC and
LVS rows of the pending list failed only because nothing failed under them any more.

Eight checks never reached a verdict, because Yosys refused the routed netlist::

   ERROR: Cannot add cell `\u_average_u_buffer_0_u_macro_clk0_clock' because a signal with the
   same name was already created at .../final.v:84644.7-84644.46!

The post-tree script named each SRAM clock buffer after the net that it drives. The database allows
that, but Verilog does not, so gatesim, rtl, structure, crossings, equiv, power and ir stopped, and the
project's scan shift and four-state simulations stopped in Icarus on the same 20 names. In the SPEF the
same clash left the NCO table's ``clk1`` net partly unannotated, which failed the parasitics check at
all three corners and stopped the margin script. The buffers are now named apart from their nets.

.. list-table::
   :header-rows: 1

   * - Check
     - r08
     - r09
   * - Routing
     - 2 met4 spacing errors
     - clean
   * - DRC
     - 1 (m4.2), fill on wrong layers
     - clean
   * - LVS
     - fill missing
     - clean
   * - Antenna
     - 5 nets
     - 2 nets
   * - Slew over 0.75 ns at ss
     - 901 pins, worst 1.09 ns
     - 277 pins, worst 1.196 ns
   * - Clock pins over 150 ps at tt
     - 88, worst 375 ps
     - 27, worst 360 ps
   * - Netlist checks
     - passed
     - stopped on duplicate names

Long wires
----------

The routed database held 5,437 antenna diodes. Of the 304 nets with three or more, 58 end on an SRAM
input and carry up to 121 diodes each, on wires of 1.0 to 1.2 mm from point buffers 2 and 3's write
data registers. The other nets are mostly 0.5 to 1.6 mm wires into register data and scan inputs, among
them the NCO table address registers that the placement script had moved to their pins, which left the
long wire on the register's input side. A millimetre of met4 into an SRAM pin (gate area 0.06 um2 in the
run-time LEF) cannot be mended by diodes, since the side-area ratio that the rule allows stops growing
at 11,600, so antenna repair kept adding them until its rounds ran out. The loaded wires then gave 253
diode pins and 24 cell and macro pins over the slew limit::

   u_average/u_buffer_3/u_macro/din0[3]     0.750000    1.196269   -0.446269 (VIOLATED)
   u_average/u_buffer_2/u_macro/din0[12]    0.750000    1.041033   -0.291033 (VIOLATED)

The data path into such a pin has 9.4 ns of setup slack at ss, so a buffer in front of the pin costs
nothing that matters. From commit d36b694 the placement stage runs ``flow/tcl/long_wires.tcl`` after the
first repair. It puts a buffer beside each SRAM input whose driver stands over 50 um from the pin, and a
second ``repair_design`` cuts every signal wire to 400 um. On r09's global placement this gave 190 pin
buffers and 1,794 buffers on 997 long wires, for 0.8% more cell area.

Clock slew
----------

The 27 clock pins over 150 ps at tt were ring port registers 500 to 600 um from their leaf buffer at the
north edge (worst ``u_ring_if/ring_out_data[5]``, 360 ps), and the clock gates of the FIR and sum units,
which the tree builder hangs on trunk wires of 0.4 to 0.5 pF. From d36b694 the post-tree script puts a
clkbuf_8 halfway along each wire that runs over 300 um from its driver to a register's or a gate's clock
pin, shared by sinks within 150 um of each other. Tried on r09's tree, it placed 13 repeaters.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan
     - pass
   * - Hold buffers
     - pass, 1,114 buffers, 1.19% of cell area against 8%
   * - Assertions
     - pass
   * - Scan shift, four-state
     - stopped, Icarus refused the netlist's duplicate names
   * - SRAM clock skew
     - fail, SRAM clock pins up to 0.54 ns late against their registers at ss (limit 0.3), and the
       write registers of FIRs a1, a2 and b2 0.80 to 1.02 ns late
   * - Margin
     - stopped on the unannotated net

The r09 layout is in ``r09-final.png``.
