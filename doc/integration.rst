Integration notes
=================

The IF detector is delivered as one hard block, ``if_detector``, 3,163 um wide and 2,259 um tall. Its views
are written by ``make views`` from the routed database: the GDS, a LEF abstract, the logical netlist and the
netlist for LVS with its supply connections, the parasitics of each corner, a Liberty timing view of each
corner and the SDC of each mode. ``make views_export`` copies the abstract and the three Liberty views into
``views/`` in this repository, each under a first line that says so.

The views in ``views/`` and every figure on this page come from run r10. That run is not signed off: its
sign-off verdict was SIGNOFF FAIL, on setup slack at ss (-0.244 ns), on slew and on clock slew. The views
will be rebuilt from the signed-off database, and the figures will change with them. Use r10 to plan the
top, not to sign it off.

Pins and edges
--------------

Every data port is registered at the boundary. Signal pins sit on met3 on the west and east edges
(1 x 0.3 um) and on met2 on the north and south edges (0.28 x 1 um). The abstract blocks every layer from
nwell to met5 over the whole block, so no wire of the top may cross it, on met5 either, since the block's
density fill also lies on met5 between its straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (r10 abstract)
   * - West
     - ``core_clk``, ``core_rst_n``
     - y = 1,134.6 and 1,124.4 um
   * - West
     - ``adc_a1_*``, ``adc_a2_*``, ``adc_b1_*``, ``adc_b2_*`` (14 data bits and overrange each)
     - y = 1,927 to 2,027, 1,362 to 1,462, 797 to 897 and 232 to 332 um
   * - East
     - ``stim_lock``, ``stim_sync``, ``stim_step_ack``, ``stim_step_req``, ``stim_trim_valid``,
       ``stim_trim[15:0]``
     - y = 1,069 to 1,190 um
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - x = 1,542 to 1,622 um
   * - North
     - ``res_valid``, ``res_ready``, ``res_tag[3:0]``, ``res_data[63:0]``
     - x = 2,277 to 2,910 um
   * - South
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - x = 188 to 2,976 um, the enables at 1,577 and 1,586 um

The ports and their meaning are listed in the interface guide.

Clocks and resets
-----------------

``core_clk`` is the ADC sample clock at 80 MHz and enters on the west edge beside the ADC data. ``ring_clk``
runs at 25 MHz, asynchronous to it, and enters on the north edge. Each drives one root buffer 20 um inside
its pin. Both clocks must run while either reset is asserted. Hold each reset low for at least four
``ring_clk`` cycles. The resets may be released in any order and at any time relative to the clocks, since
each is synchronized inside the block.

The Liberty views give the insertion delay from the clock pin to the block's registers as a minimum and a
maximum clock tree path. Balance the top's tree against them at each corner. The block's own timing, with
its on-chip variation derates, spreads further, as the second pair of columns shows.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - View, earliest register (ns)
     - View, latest register (ns)
     - Block, early derate (ns)
     - Block, late derate (ns)
   * - ``core_clk``
     - ss
     - 3.757
     - 5.859
     - 3.569
     - 6.152
   * - ``core_clk``
     - tt
     - 2.104
     - 3.284
     - 1.999
     - 3.448
   * - ``core_clk``
     - ff
     - 1.393
     - 2.156
     - 1.323
     - 2.264
   * - ``ring_clk``
     - ss
     - 1.327
     - 2.103
     - 1.261
     - 2.208
   * - ``ring_clk``
     - tt
     - 0.753
     - 1.217
     - 0.715
     - 1.278
   * - ``ring_clk``
     - ff
     - 0.510
     - 0.821
     - 0.485
     - 0.863

These are rising-edge arrivals of r10. The wide ``core_clk`` spread comes from the delay chains of the FIR
history clock gates, which the plan describes under Clock tree.

Port budgets
------------

External delays count from the mean clock arrival at the block's registers, and the delivered SDC names, for
each clock, the register whose clock arrives nearest that mean. In r10 sign-off the mean ``core_clk``
arrival was 4.27 ns at ss, 2.42 ns at tt and 1.62 ns at ff, and the mean ``ring_clk`` arrival 1.53, 0.87 and
0.59 ns. The constraints assume ``sky130_fd_sc_hd__buf_4`` drivers and 20 fF loads.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` input / output delay, max (ns)
     - ``shift`` input / output delay, max (ns)
   * - ``adc_*``
     - ``core_clk``
     - 5.6 / -
     - 10 / -
   * - ``stim_*``
     - ``core_clk``
     - 8.1 / 8.1
     - 10 / 10
   * - ``res_*``
     - ``core_clk``
     - 5.0 / 5.0
     - 10 / 10
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20 / 20
     - 10 / 10
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 3.125 / 3.125
     - 10 / 10
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 10 / 10
     - 10 / 10

Every minimum delay is 0 ns. The clock periods are 12.5 ns for ``core_clk`` and 40 ns for ``ring_clk`` in
``func``, and 40 ns for both in ``shift``, with setup uncertainties of 0.375 and 1.0 ns. The resets have an
input delay of 0 ns and must reach the reset synchronizers within one ``core_clk`` period, 12.5 ns in
``func``, without a hold check. ``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift`` holds both at 1.

Timing views
------------

Each Liberty view was written in an OpenROAD session of its own, with only that corner's cells and
parasitics loaded, from the ``func`` constraints with propagated clocks and without their driving cells. The
script stops when a second corner is loaded or a driving cell remains. Inputs carry scalar setup and hold
constraints against their clock pin, outputs a clock-to-output table against load, and the clock pins the
clock tree paths above. ``scan_en`` and ``test_mode`` have no arcs, because ``func`` holds them constant.
``VDD`` and ``VSS`` appear as plain input pins. The ff view holds fast values: its ``res_data``
clock-to-output is 2.02 to 2.34 ns against 5.44 to 6.43 ns at ss.

The views leave out the block's on-chip variation. They are written without the constraints' derates
(0.95 and 1.05 on cells and wires, 0.90 and 1.10 on the SRAMs), and each clock-to-output table serves both
the minimum and the maximum delay. Against the block's own derated timing the r10 views therefore differ as
follows, in ns, view minus block.

.. list-table::
   :header-rows: 1

   * - Arcs
     - ss
     - tt
     - ff
   * - ``core_clk`` inputs, setup and hold
     - -0.37
     - -0.21
     - -0.14
   * - ``ring_clk`` inputs, setup and hold
     - -0.20
     - -0.11
     - -0.07
   * - Outputs, late clock-to-output
     - -0.30
     - -0.16
     - -0.10
   * - Outputs, early clock-to-output
     - +0.39
     - +0.22
     - +0.15

A negative setup or hold difference is optimistic, and so are both clock-to-output rows. Until the views
carry the variation, add these figures as margin at the top, or time the block flat from its netlist and
parasitics for sign-off. Without the derates, the views' setup, hold and clock tree values equal the
block's to within 1 ps. Their clock-to-output tables, read at the pin's own capacitance plus 20 fF as
OpenSTA reads them at a top, lie up to 75 ps above the block's own timing at ss, 45 ps at tt and 33 ps at
ff. The block's own timing of ``res_data[0]`` at ss did not change between 0 and 20 fF of load, while the
view adds the load in full.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Inside, they are ``VPWR`` and ``VGND`` on the cells and
``vccd1`` and ``vssd1`` on the SRAMs. The rails are on met1, with met4 straps over the cells and met5 straps
across the whole block. The supply pins are the ends of the met5 straps, 10 um long and 1.6 um wide, at the
west and east edges: 82 for each net, every 27.2 um, with the first ``VSS`` strap at y = 23.68 um and the
first ``VDD`` strap at 37.28 um. Connect the top's met5 grid to these ends on both edges.

The block's static drop is held to 3% per rail, with every SRAM taken at 5 mW, so the top's grid must keep
its own share of the drop within what remains of the ASIC's budget. In r10 sign-off, fed at the strap ends,
the block drew 184 mW and dropped 0.46% (8.2 mV) on ``VDD``.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are clocked by ``core_clk`` and hold
1,601 or 1,602 flops each in r10, and chain 7 is clocked by ``ring_clk`` and holds 174. In shift mode hold
``test_mode`` and ``scan_en`` at 1 and run both clocks at 25 MHz, so one load of the longest chain takes
1,602 cycles. With ``test_mode`` at 1 the clock gates are open and the resets come straight from the pins.

SRAMs
-----

The ten SRAMs, ``sky130_sram_2kbyte_1rw1r_32x512_8`` and ``sky130_sram_1kbyte_1rw1r_32x256_8``, have a
typical Liberty view only. Every corner's session, and so every corner's view, times them from that view
with a derate of 0.90 early and 1.10 late, so timing through them at ss and ff is an estimate. No port
reaches an SRAM without a register in between, so the views' port timing does not pass through them.

Start-up
--------

After power-up the SRAM contents are undefined, and the NCO is halted by its reset value. Configure the
block over the ring in this order:

#. Write the NCO table (512 words) while ``CTRL.nco_halt`` is 1.
#. Write the coefficient sets that you use.
#. Write ``NCO_FTW``, ``FILTER``, ``SWEEP``, ``AVERAGE``, ``SETTLE``, ``TIMEOUT``, ``FLOOR`` and the leveling
   registers.
#. Write ``CTRL`` with ``nco_halt`` 0, and then with ``run`` 1.

The first result comes after the first point has been stepped, locked, flushed, settled and acquired.

Source controller
-----------------

The source controller sits at the far side of the die beside the RF front end, so the east port leaves it
8.1 ns of the 12.5 ns cycle. It must follow the four-phase step handshake in the interface guide, hold
``stim_lock`` low from the step until its loop has locked, and pulse ``stim_sync`` only between points. Its
level loop assumes that ``stim_trim`` follows the reference's filter output within nine core cycles. The
block takes seven.

What the views were checked against
-----------------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Check run on r10
     - Result
   * - Liberty, three corners
     - ``make views_check``: each port's setup, hold, clock-to-output and clock tree value against the
       block's own timing of the routed database with that corner's parasitics and the ``func`` constraints,
       with a tolerance of 20 ps
     - Fail, by the differences in the table above
   * - Liberty, each corner
     - One corner loaded and no driving cell left, checked in the session that writes it
     - Pass
   * - Parasitics, each corner
     - Every driven net with a load is annotated when the timing view reads them
     - Pass, 1,556 drivers without parasitics, none with a load
   * - SDC, both modes
     - The constraints are read on the layout with all three corners, and any warning stops the writing
     - Pass
   * - LEF, netlists, GDS
     - None beyond their writing
     - Not checked
