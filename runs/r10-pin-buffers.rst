Pin buffers, clock repeaters and the SRAM channels (r10)
=======================================================

Run r10 took r09's global placement in the same clone and ran again from the first repair, with the
fixes that r09's sign-off called for (``r09-long-wires.rst``): SRAM clock buffers named apart from their
nets, a buffer at each SRAM input on a top or bottom edge whose driver stands over 50 um away, wires cut
to 400 um by a second ``repair_design``, and a repeater halfway along each clock wire of over 300 um to a
register or clock gate. It ran with ``NUM_CORES=8``. The final layout comes from commit 950608f.

Attempts
--------

Several attempts stopped before detailed routing, each restarted at the stage that its fix changed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped at
     - Cause and fix
   * - d36b694
     - clock tree
     - ``insert_buffer`` stopped on EST-0104 after the SRAM clock edits, for want of a parasitics
       estimate; one is now made before the repeaters (653db6d)
   * - 653db6d
     - global route, 141 overflows after 30 rounds
     - still falling (1,956, 475, 287, 130, 116, 80 every five rounds), so the router gets 100 rounds
       (fd89c3b)
   * - fd89c3b
     - stopped by hand in global routing
     - the SRAM clock buffers stood at the pins and loaded the net above the capture leaf with the long
       wire (0.41 pF, 0.62 ns of slew at ss in r09), so they now stand beside the capture leaf buffer
       (6685d3f), and the run went back to the tree
   * - 6685d3f
     - stopped by hand at round 66, 55 overflows
     - a pin's box reaches 1 um into the macro, so the pin-side test took bottom-edge pins for top-edge
       ones and side-edge pins for either; their buffers stood across the SRAM, up to 400 um from the
       pins, and their wires crossed the channel between the NCO table and the coefficient SRAM.
       Side-edge pins, which face the 60 um channels, now get no buffer (9aa8062, whose test was still
       wrong and was stopped in the tree) and the side test is fixed (df0868a). On r09's placement the
       162 buffers then stood at most 16.5 um from their pins.
   * - df0868a
     - global route, 20 overflows after 100 rounds
     - single tracks at the mouths of that channel; a region adjustment with less reserve in the
       channels left every gcell there without capacity (912 overflows at round 30, e36818d, taken out
       in bd762ef)
   * - bd762ef
     - stopped by hand, one overflow from round 30 to 69
     - met2 and met3 reserve 0.15 and 0.05 (from 0.20 and 0.10); one vertical track at the channel's
       north mouth stayed over, so met4 reserves 0.05 and the router may end with a few such tracks
       (950608f)
   * - 950608f
     - ran to the end
     - global routing ended with no overflow

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Repair, long wires, legalization
     - 776 buffers in the first repair; 160 SRAM pin buffers; 957 buffers on 810 long wires
     - 4 min
   * - Clock tree and repair
     - 14 clock repeaters for 25 clock pins, setup +0.308 ns at ss and hold +0.149 ns at ff on placement
       parasitics, 791 hold buffers (r09: 1,048)
     - 2.5 min
   * - Global routing, repair, antennas
     - no overflow after 100 rounds, 16.7% of met1 to met4 used, 180 more hold buffers, 1,635 diodes
       (r09: 5,479)
     - 27 min
   * - Detailed routing, three antenna rounds
     - 3.90 m of wire, 679,368 vias, no routing violation, 112 more diodes, no antenna violation left
     - 48 min
   * - Fill, report, GDS
     - SRAM layouts merged, fill on the kit's fill layers
     - 5 min

Sign-off
--------

The verdict was SIGNOFF FAIL. With the SRAM clock buffers named apart from their nets, every check on
the netlist ran again and passed: gatesim, rtl, structure, crossings, equiv, power and ir, and the
parasitics of all three corners. Routing, DRC, LVS and antennas passed as well.

.. list-table::
   :header-rows: 1

   * - Check
     - r09
     - r10
   * - Setup at ss, func
     - +0.295 ns
     - -0.244 ns, 17 endpoints, 1.31 ns in all
   * - Hold at ff
     - +0.104 ns
     - +0.094 ns
   * - Antenna
     - 2 nets
     - clean
   * - Slew over 0.75 ns at ss
     - 277 pins, worst 1.196 ns
     - 178 pins, worst 1.95 ns
   * - Clock pins over 150 ps at tt
     - 27, worst 360 ps
     - 7, worst 430 ps
   * - Netlist checks, parasitics
     - stopped on duplicate names
     - passed
   * - Diodes in the layout
     - 5,437
     - 1,747

What r10 shows
--------------

The pin buffers did what they were for: no SRAM input breaks the antenna rule, and the layout holds
1,747 diodes against r09's 5,437. SRAM input nets carry 219 of them on 43 nets, 110 on the NCO table's
``clk1`` wire (below) and most of the rest on side-edge pins, which get no buffer. The long-wire repair
did not do what it was for. Of its 957 buffers, those that landed in
the channel between the NCO table and the coefficient SRAM drive nets that leave the channel by long
detours, since its mouths are the most crowded gcells of the die::

   net32350              wire32351 (1344, 1153) in the channel to wire34339 (928, 1352)   1,881 um routed
   u_regs/net32034       wire32035 (1374, 1102) in the channel to wire32034 (1822, 908)   2,410 um routed
   u_sequencer/net29813  place29814 (1375, 1053) in the channel to wire32573 (1763, 903)  2,482 um routed

The first is on the worst setup path, which runs from the NCO phase accumulator to the table address
registers that the placement script had moved to the table's side pins::

     1  352.6772  0.2195  0.3434  14.3484 v wire32351/X (sky130_fd_sc_hd__clkbuf_16)
     1  223.5323  0.1963  1.1728  15.5211 v wire34339/X (sky130_fd_sc_hd__buf_16)
     1   52.4088  0.0864  0.5325  16.0537 v wire32350/X (sky130_fd_sc_hd__buf_8)
                  0.0909  0.0157  16.0693 v u_front_end/u_nco/table_addr[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                  -0.2444   slack (VIOLATED)

The third gives the worst slew (1.95 ns at ss). Two further causes came from the fixes themselves. The
``clk1`` buffers of the SRAMs now stand beside the leaf buffer of the port-0 capture registers, at the
far side of the macro from ``clk1``, so the NCO table's ``clk1`` wire is 1.44 mm long with 110 diodes. The
ring port registers' repeater went halfway between leaf buffer and registers, which put it south of
point buffer 0 while the registers sit north of it, and its wire runs 1,164 um round the SRAM (430 ps of
clock slew at tt).

For the next run these point to three changes: keep repair buffers out of the channels between
side-by-side SRAMs (soft blockages from global placement on, as the placer also fills them with logic),
drive each ``clk1`` pin from a buffer of its own near the pin, and place each clock repeater next to its
sinks. The launch registers at the NCO table's side pins would stay with their logic, now that the pin
buffers serve the SRAM inputs.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, scan shift, four-state, assertions
     - pass (the netlist reads again)
   * - Hold buffers
     - pass, 1,119 buffers, 1.17% of cell area against 8%
   * - SRAM clock skew
     - fail. The capture registers sit within 0.15 ns of their SRAM clock at ss (r09: up to 0.42 ns
       early), and the launch registers within 0.3 ns, except the history write registers of the four
       FIRs, 0.85 to 1.83 ns late at ss and up to 0.62 ns at ff. Their clock gates now carry repeaters,
       which add to the tree builder's latency balancing of those branches.
   * - Margin
     - fail, -0.243 ns at ss with the kit's rules and -0.647 ns with met1 to met3 capacitance x 1.12

The r10 layout is in ``r10-final.png``.
