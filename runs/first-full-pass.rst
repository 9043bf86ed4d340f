First pass through the clock tree and global routing
====================================================

Runs r04 and r05 took the full design past placement for the first time: ``make global_route NUM_CORES=12``
from a clean build folder, with scan chains stitched after global placement. Both stopped at global
routing, which did not converge. Run r06 repeated placement at a lower density and reached global routing
with the clock tree closed at ss.

Placement (r04, commit ce047dc)
-------------------------------

Synthesis gave 73,817 cells. The stitcher built seven chains of 1,601 or 1,602 flops on ``core_clk`` and one
of 174 on ``ring_clk``, and ``scripts/check_floorplan.py --stitched`` traced all eight from ``scan_in`` to
``scan_out``. Timing-driven global placement took 46 minutes and repair 45 more.

.. list-table::
   :header-rows: 1

   * - Figure, func
     - After global placement
     - After repair and legalization
   * - Worst setup slack at ss (ns)
     - -0.76
     - -0.45
   * - TNS at ss (ns)
     - -12.80
     - -1.20
   * - Worst hold slack at ff, ideal clocks (ns)
     -
     - +0.05

The FLOOR path of r03 is gone. The worst endpoint is the ratio unit's divider remainder, -0.45 ns.

First clock tree (r04)
----------------------

The stock tree builder split ``core_clk`` into a macro tree and a register tree::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 29 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 9890 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 52 delay buffers

The 29 macro sinks were the 20 SRAM clock pins and the nine clock gates. To match the SRAMs, three delay
buffers (1.6 ns) went in at the root of the register tree, so the gated branches reached their flops
1.35 ns before the free ones. Hold repair then put delay cells on FIR paths from gated to free flops,
and setup at ss fell to -0.82 ns (``u_fir_b2/out_i``). The port itself drove 0.47 pF to the two tree roots,
with 1.97 ns of slew against the 0.75 ns limit. Eight of ten SRAMs were 0.3 to 1.4 ns off their
registers (``scripts/sram_clock_skew.py``).

Second clock tree (r05, commit 8863574)
---------------------------------------

The SRAM clock pins now leave the net while the tree is built and join the leaf net of their capture
registers afterwards, the builder balances levels across the gates (``-balance_levels``), and a root
buffer sits 20 um inside each clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Worst setup slack, func, ss (ns)
     - -0.82
     - +0.12
   * - TNS, func, ss (ns)
     - -7.78
     - 0
   * - Worst hold slack, func, ff (ns)
     - +0.12
     - +0.13
   * - Worst hold slack, shift, ss (ns)
     - -0.80
     - -0.43
   * - Hold buffers
     - 1,768 (1.73% of cell area)
     - 926 (0.92%)
   * - Worst SRAM clock skew at ss (ns)
     - -1.37
     - -0.77

The remaining shift hold misses were removal checks of the reset synchronizers, whose reset comes
straight from the pin in test mode. The shift constraints now treat the reset pins as in func (one
period, no hold check), since they stay deasserted while the chains shift.

The SRAM skew check still fails on seven SRAMs. The capture registers of point buffers 0, 1 and 3 were
placed hundreds of microns from their SRAMs, behind chains of repair buffers, so the SRAM's clock pin
hangs at the end of a long wire from their leaf. The plan puts these registers at the SRAM pins, and
placement does not yet enforce it. A region for each wrapper's registers in front of its SRAM's pin edge
is the next floorplan change.

The netlist of r05's clock tree database (written without tap, decap and fill cells) passed
``scripts/scan_shift.py``: every chain gave its stream back with a delay of exactly its recorded length
(1,601 or 1,602 flops on ``core_clk``, 174 on ``ring_clk``), in 181 s of Icarus. It also passed
``scripts/four_state.py``: no control output was unknown after reset, in 18 s.

A fence for each wrapper's capture registers, in front of the SRAM's port 0 pins, was tried on the
floorplan database with a plain global placement. OpenROAD's global placer took the ten regions, but
diverged at its first iteration (``GPL-0304``) with strips of 16 and of 41 um. The fences are not in
the flow yet.

Global routing (r05)
--------------------

Global routing did not converge. The flow's run was stopped at its 22nd congestion iteration, and a probe
with three iterations on the same database gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            727034        414270           56.98%            15 /  2 / 62685
   met2            767670        632433           82.38%             1 / 32 / 206761
   met3            730224        366017           50.12%            11 /  2 / 37105
   met4            476803        299734           62.86%             1 / 11 / 67313
   Total          2701731       1712454           63.38%            28 / 47 / 373864

Binned by 250 um, the overflow covered the middle band from the west edge to x = 2,500 um, and nothing lay
east of it. At a placement density of 0.60 the units had packed into clusters with the east third of the
band empty, as the picture below shows. Run r06 places at 0.40 and gives global
routing more of met1 and met2 (adjustments 0.40, 0.30, 0.15, 0.15).

Lower density (r06, commit 9d84bde)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure, func
     - r04 and r05 (0.60)
     - r06 (0.40)
   * - Worst setup slack after global placement, ss (ns)
     - -0.76
     - -1.67
   * - Worst setup slack after repair and legalization, ss (ns)
     - -0.45
     - -0.51
   * - Worst setup slack after the clock tree and repair, ss (ns)
     - +0.12
     - +0.11
   * - Worst hold slack after the clock tree, ff (ns)
     - +0.13
     - +0.14
   * - Worst hold slack in shift after the clock tree (ns)
     - -0.43
     - +0.14
   * - Hold buffers
     - 926 (0.92%)
     - 1,562 (1.48%)

The spread cost 0.9 ns before repair, mostly on FIR multiply-accumulate paths, and repair won it back. The
clock tree repair did not reach its +0.3 ns target. Of 162 endpoints under the margin it left one, the FIR
product of receiver a1::

   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |  0 |  88 |  104 |  1 |  27 |  +0.0% |  0.104 |  0.0 |  0.0 |  1 | u_front_end/u_fir_a1/low_product\[22\]$_DFF_P_/D The SRAM clock skew check still fails, now on eight
SRAMs, worst +1.10 ns from a point buffer's write-data registers at ss, because placement still puts the
wrapper's registers where their logic pulls them.

.. image:: r06-clock-tree.png

Cells of r06 after the clock tree, coloured by unit.

Global routing of r06 still overflowed. The same probe of three congestion iterations gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            815302        422616           51.84%            13 /  2 / 31606
   met2            818367        650404           79.48%             2 / 31 / 162038
   met3            730224        320414           43.88%             9 /  1 / 15769
   met4            476803        289160           60.65%             1 /  7 / 52109
   Total          2840696       1682594           59.23%            25 / 41 / 261522

Two thirds of the overflow is vertical, on met2 and met4, over the west two thirds of the band, where
the front ends, FIRs and ratio unit talk to the SRAM rows above and below and no wire can cross an SRAM.
The flow's own global routing of r06 ran its 30 congestion iterations in 77 minutes without clearing the
overflow, then began to strip the clock nets' non-default rules and start again. It was stopped there.

Run r07 places at 0.34, which fills the band to its east end, and reserves 0.30, 0.20, 0.10 and 0.10 of
met1 to met4 for the detailed router. It also moves each SRAM's read-data capture registers to the pins
that feed them after global placement (352 registers in r07). Further levers, not tried yet: the met4
straps stand every 27.14 um, and each crossing with a met1 rail stacks vias through met2 and met3, so a
wider strap pitch frees vertical tracks at the cost of some of the IR drop margin; and the floorplan can
leave wider channels beside the SRAM rows for the vertical wires to the north and south memories.

Not run: detailed routing, fill, GDS, the sign-off run and the scan, four-state and margin checks on a
final netlist.

.. image:: r04-placement.png

Placed cells of r04, coloured by unit (``scripts/layout_picture.py``). The SRAMs are grey blocks, and the
grey cells are repair buffers and cells outside the named units.
