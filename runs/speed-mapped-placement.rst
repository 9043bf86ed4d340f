Speed-mapped placement
======================

Run r03 placed commit 090a0e8 with ABC's speed script (``ABC_AREA = 0``), after the settle detector's CORDIC
and the ratio unit were spread over more cycles. It was made by ``make place NUM_CORES=8``: synthesis,
floorplan with scan replacement, timing-driven global placement, repair and legalization, then
``flow/tcl/check_place.tcl`` in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (before the fix)
     - r03
   * - Cells after synthesis
     - 72,052
     - 73,516
   * - Cell area after synthesis (um2)
     - 683,125
     - 691,762
   * - Die (um)
     - 3,157 x 2,255
     - 3,162 x 2,258
   * - Placed instances, with taps
     - 137,062
     - 138,552
   * - Worst setup slack, func, ss (ns)
     - -1.17
     - -0.27
   * - TNS, func, ss (ns)
     - -7.93
     - -0.27
   * - Worst setup slack, shift (ns)
     - 0.00 or better
     - 0.00 or better
   * - Worst hold slack before the tree (ns)
     - +0.05
     - +0.05

The settle detector no longer appears among the worst paths. One endpoint fails::

   u_ratio/floor_above_low$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   11.18   11.45   -0.27 (VIOLATED)
   u_ratio/numerator[1][48]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   11.17   11.14    0.03 (MET)

Its start is ``u_regs/reference_floor[0]``. The registers were placed in the north band and the ratio unit in
the south band, so the FLOOR word crosses the middle band and the coefficient SRAM in the same cycle as the
comparison. FLOOR is static during a measurement, so a copy registered beside the ratio unit removes the
path without changing behaviour. The numerator sums keep only 0.03 ns, which routing will not leave, so
they need the same treatment as the pair sums got. Both are the next RTL changes, ahead of the clock tree.

The worst slack is within the placement aim of -0.6 ns. 27 SRAM address pins still show 0.37 to 0.43 ns of
slew against the flow's 0.15 ns, since repair does not place their drivers at the pins.

.. image:: speed-mapped-placement.png

Not run: clock tree, routing and sign-off.
