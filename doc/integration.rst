Integration notes
=================

The IF detector is delivered as one hard block, ``if_detector``, with a LEF abstract, Liberty timing views
for the slow and fast corners, the gate-level netlist, the SDC of each mode and the GDS. This page tells you
what the ASIC top must provide around it.

Clocks and resets
-----------------

``core_clk`` is the ADC sample clock at 80 MHz and enters on the west edge beside the ADC data. ``ring_clk``
runs at 25 MHz, asynchronous to it, and enters on the north edge. Both must run while either reset is
asserted. Hold each reset low for at least four ``ring_clk`` cycles. The resets may be released in any order
and at any time relative to the clocks, since each is synchronized inside the block.

The port timing in the delivered SDC counts from the mean clock arrival at the block's registers. When you
balance the top's clock tree, take the block's insertion delay from its Liberty view, at each corner.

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

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND`` on the cells and ``vccd1`` and ``vssd1`` on the SRAMs,
joined inside. Connect the top's met5 grid to the block's met5 strap ends on its west and east edges. The
block's own static drop is held to 3% per rail, so the top's grid must keep its own share of the drop within
what remains of the ASIC's budget.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 are clocked by ``core_clk`` and chain 7
by ``ring_clk``. In shift mode hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at 25 MHz. With
``test_mode`` at 1 the clock gates are open and the resets come straight from the pins.
