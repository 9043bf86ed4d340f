Integration notes
=================

The IF detector is delivered as one hard block, ``if_detector``, 3,163 um wide and 2,259 um tall. Its views
are written by ``make views`` from the routed database: the GDS, a LEF abstract, the logical netlist and the
netlist for LVS with its supply connections, the parasitics of each corner, a Liberty timing view of each
corner and the SDC of each mode. ``make views_export`` copies the abstract and the three Liberty views into
``views/`` in this repository, each under a first line that says so. The kit-update ECO has views of its own,
which ``make eco_views`` and ``make eco_views_export`` write and copy into ``views/kit_update/``, as described
under Kit-update views.

To write the views of a database that the flow did not make in its build folder, set ``BUILD`` (``ECO_BUILD``
for the ECO) to a folder that holds it, and set ``VIEW_DONE`` (``ECO_VIEW_DONE``) empty. Otherwise make
checks the flow's stamps first, and may run the flow or the ECO again.

The views in ``views/`` come from run r19, on the final database of the useful-skew stage (1f0dc18),
copied as ``make views_export`` copies them (c23d2ea); r19's sign-off compared them with the ones it had
just built (rebuilt) and passed (``runs/r19-relayout.rst``). The LEF abstract is unchanged from release 1.2's.
Figures on this page that name no other run are from run r10 and will change with the next database; the
ports, pins and abstract are those of r12, whose abstract later runs left as it was. The kit-update ECO's
views in ``views/kit_update/`` come from r19's ECO on that final database (``doc/kit_update.rst``);
``make eco_views`` writes the ECO's (Kit-update views, below).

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
input delay of 0 ns. In ``func`` they must reach the reset synchronizers within one ``core_clk`` period,
12.5 ns, without a hold check. In ``shift`` they must reach every resettable flop within 40 ns, without a
removal check, under the rule for the resets given under Scan. ``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift`` holds both at 1.

Timing views
------------

Each Liberty view is written in an OpenROAD session of its own, with only that corner's cells and parasitics
loaded, since with several corners loaded the fast view would get the slow corner's delays. The session reads
the ``func`` constraints with propagated clocks, but without their driving cells and output loads, because
``write_timing_model`` counts both into the view. A clock port's driving cell goes into every arc, and put
r11's clock-to-output 75 ps high at ss. An output's load counts twice, since the model takes the output's
arrival with the load in place and then adds the load again along the table. On r11 that put the
clock-to-output tables 12 to 106 ps high at ss. The script stops when a second corner is loaded, when a
driving cell or a load remains, and when a cell of the database has no Liberty view.

Inputs carry scalar setup and hold constraints against their clock pin, outputs a clock-to-output table
against load, and the clock pins the clock tree paths above. ``scan_en`` and ``test_mode`` have no arcs,
because ``func`` holds them constant. ``VDD`` and ``VSS`` appear as plain input pins. The ff view holds fast
values. On r11 its ``res_data`` clock-to-output is 1.99 to 2.42 ns, against 5.36 to 6.70 ns at ss.

On-chip variation
~~~~~~~~~~~~~~~~~

The views carry no on-chip variation. ``write_timing_model`` leaves out the constraints' derates (0.95 and
1.05 on cells and wires, 0.90 and 1.10 on the SRAMs). On r11 at ss, a view written with the derates in force
was the same file, byte for byte, as one written without them. Apply your own derates at the top. OpenSTA
derates the views' clock-to-output arcs like any cell's arcs, and on r11 the clock-to-output times 1.05 (late)
or 0.95 (early) came within 8 ps of the block's own derated timing at every corner.

OpenSTA does not derate setup and hold constraints, so the views' input checks leave out the block's own
variation on its internal data and clock paths. Add it to the setup and hold budget of each input at the top.
The table gives its range over all inputs, in ns. The check's report lists it for each group of ports.

.. list-table::
   :header-rows: 1

   * - Corner
     - Input checks, r11
     - Input checks, r11 ECO
   * - ss
     - 0.12 to 0.39
     - 0.13 to 0.41
   * - tt
     - 0.07 to 0.22
     - 0.07 to 0.23
   * - ff
     - 0.05 to 0.14
     - 0.05 to 0.15

Checking the views
~~~~~~~~~~~~~~~~~~

``make views_check`` (``make eco_views_check`` for the ECO) times the block in OpenROAD at each corner, in a
session of its own with the view's parasitics and the ``func`` constraints without driving cells. It compares
every arc of the view with that timing: the setup and hold of each input, the clock-to-output of each output
read at the pin's capacitance plus the 20 fF load, as OpenSTA reads it at a top, and the clock tree paths.
The block is timed without derates, because that is what the view holds and what a top derates. The derated
timing appears in the report as variation and is not judged.

The tolerance is 20 ps on every arc. Setup, hold and clock tree values agree within 0.1 ps. A clock-to-output
table drives a lumped load where the block drives its output wire, and a top reads it linearly between load
points about four times apart, so on r11 it lay up to 7.2 ps below the block. The 20 ps leave room for that on
the next database and still catch the errors that the check is for. On r11 an output load counted twice gave
up to 106 ps at ss and 49 ps at ff, and a driving cell 75 ps at ss. Another corner's delays are nanoseconds
off.

.. list-table:: Largest difference, view minus block (ps)
   :header-rows: 1

   * - Views
     - ss
     - tt
     - ff
     - Result
   * - r19, in ``views/`` (checked in r19)
     - -7.4
     - -6.3
     - -4.7
     - Pass
   * - rel6 (release 1.2, checked in rel8)
     - -6.6
     - -5.2
     - -4.3
     - Pass
   * - r12e
     - -6.6
     - -5.2
     - -4.3
     - Pass
   * - r12
     - -6.6
     - -5.2
     - -4.3
     - Pass
   * - r11
     - -6.3
     - -4.8
     - -4.2
     - Pass
   * - r19 ECO, in ``views/kit_update/`` (checked in r19)
     - -5.3
     - -5.4
     - -4.4
     - Pass
   * - rel6 ECO (eco8, release 1.2, checked in rel8)
     - -7.4
     - -4.6
     - -4.0
     - Pass
   * - r14 ECO (eco7)
     - -7.4
     - -4.6
     - -4.0
     - Pass
   * - r12e ECO (eco6)
     - -7.4
     - -4.6
     - -4.0
     - Pass
   * - r11 ECO
     - -7.2
     - -4.4
     - -3.5
     - Pass
   * - r10, written with the output loads
     - +75.1
     - +44.8
     - +32.6
     - Fail

Kit-update views
~~~~~~~~~~~~~~~~

``make eco_views`` reads the ECO's database, which already holds the updated technology LEF, and times it
with the Liberty and extraction rules in ``kit_update/kit`` of the ECO's build folder. The SRAM views stay
those of the frozen build, as in the ECO itself. The views go into ``views/`` of the ECO's build folder, and
``make eco_views_export`` copies the abstract and the Liberty views into ``views/kit_update/``. On r11 the
ECO's abstract was the same file as the frozen design's, since the ECO keeps the ports and the outline. A
withdrawn cell left in a database stops the timing view. The frozen r11 database, timed with the updated
Liberty, stops on 22 of them.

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
1,602 cycles. With ``test_mode`` at 1 the clock gates are open and the resets come straight from the pins
to the asynchronous reset of every resettable flop.

In test mode, assert and release ``core_rst_n`` and ``ring_rst_n`` only while both clocks are stopped, and
keep both released while the chains shift and capture. The shift constraints make no removal check from the
reset pins, because a release with the clocks running would let flops leave reset on different edges.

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
     - Check
     - Result
   * - Liberty, three corners
     - ``make views_check`` and ``make eco_views_check``: each port's setup, hold, clock-to-output and clock
       tree value against the block's own timing without derates, from the routed database with that
       corner's parasitics and the ``func`` constraints, with a tolerance of 20 ps
     - Pass on r19 (``views/``), rel6, r12e, r12, r11, r19's ECO (``views/kit_update/``, checked in r19), the rel6, r14 and r12e ECOs and the r11
       ECO. The r10 views failed, by the output load counted
       twice
   * - Liberty, each corner
     - One corner loaded, no driving cell or output load left and a Liberty cell for every cell, checked in
       the session that writes it
     - Pass on r11 and on the r11 ECO
   * - Parasitics, each corner
     - Every driven net with a load is annotated when the timing view reads them
     - Pass on r11 and on the r11 ECO, 1,571 drivers without parasitics, none with a load
   * - SDC, both modes
     - The constraints are read on the layout with all three corners, and any warning stops the writing
     - Pass on r11 and on the r11 ECO
   * - LEF, netlists, GDS
     - None beyond their writing
     - Not checked
