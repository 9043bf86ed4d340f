Scan order and SRAM pin edges
=============================

Runs r04 to r06 did not route globally, with overflows of 260,000 to 370,000 that lower placement densities
barely moved. Run r07 found the two causes. Its global placement (density 0.34, commit 6e9305a, 8 threads)
was taken over as it stood, and every later step was run again from it.

Scan chains ordered along one coordinate
----------------------------------------

The legalizer's report in r06 split the wire length by direction::

   Original HPWL          7694866.6 u ( 1705610.5,  5989256.1)
   Final HPWL             7527193.8 u ( 1603687.8,  5923506.0)

Vertical wiring was 3.7 times the horizontal on a die 1.4 times wider than tall. Global placement had ended
at 2.7 m, so the rest came in after it, where the scan chains are stitched. The stitcher's sort put the row
band as the second key instead of the first, so each chain followed its strip by x alone and jumped up and
down the die at every flop. On r07's global placement the mean step between flops was 366 to 551 um, and the
stitched design had 6.30 m of vertical HPWL. Sorted band first, the steps are 17 to 30 um and vertical HPWL
is 1.35 m.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains by x (r06, or as marked)
     - Chains by row band (r07)
   * - HPWL after legalization (m)
     - 7.53
     - 2.98
   * - HPWL of r07's global placement once stitched (m)
     - 7.94
     - 3.02
   * - Chain wiring, flop to flop, all chains (m)
     - not measured
     - 0.21
   * - Port buffering and repair after global placement
     - 45 to 90 min
     - 35 s (204 slew and 2 capacitance fixes)
   * - Worst setup slack after legalization, func, ss (ns)
     - -0.51
     - -0.14
   * - Worst setup slack after the clock tree and repair, ss (ns)
     - +0.11
     - +0.29
   * - Hold buffers after the clock tree
     - 1,562
     - 862
   * - Global routing usage, met1 to met4
     - 59% (probe, 3 iterations)
     - 16.7%

``scripts/check_floorplan.py`` now fails a chain whose mean step between flops is over 50 um. On the old
order it fails all eight chains (366 to 551 um on ``core_clk``, 99 um on ``ring_clk``).

Pins across a routing cell boundary
-----------------------------------

With the chains in order, global routing of r07 still ended with 94 overflows after 30 iterations::

   [INFO GRT-0096] Final congestion report:
   met2            958230        215047           22.44%             0 /  1 / 59
   met3            820048         72431            8.83%             1 /  0 /  8
   met4            519799         27057            5.21%             0 /  1 / 27
   [ERROR GRT-0116] Global routing finished with congestion.

All 70 entries of the congestion report lay in one row of routing cells, from y = 483.0 to 489.9 um, on the
read and write data nets of history SRAMs b1 and b2. Their pins run from 482.74 to 483.80 um, across the
cell boundary at 483.0 um and into a cell that the macro fills::

   violation type: Vertical congestion
        srcs: net:u_front_end/u_fir_b1/u_history/macro_rdata\[9\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (855.6000, 483.0000) - (862.5000, 489.9000) on Layer -

The north row's pins lay wholly in a cell of which 3.5 um were open, and none of them overflowed. The
floorplan had aligned every macro's top edge to the grid, which suits the north row's outer edge but put the
south row's pin edge in the wrong place. With the four south macros moved in the same database so that
their pin edges lie 3.4 um inside a cell, global routing converged after 17 iterations with no overflow.
The floorplan now places each row by its pin edge in this way (commit e8aac14), and the floorplan check holds
every pin edge to it.

What followed
-------------

Run r07 went on into detailed routing with the 94 overflows allowed (``-allow_congestion``), to see the
router's time and errors ahead of a clean run, and is not a candidate for sign-off. The clean run from a new
checkout of e8aac14 is run r08.

Not run on r07: the sign-off command, and the scan, four-state and margin checks.
