Closure stage on r10's routed database (r10c)
============================================

The closure stage (``flow/tcl/eco.tcl`` without a kit update, in the final stage of the Makefile) was run
once on r10's routed database before fill, with 4 threads, at commit 59693c3's scripts. It extracted the
routed wiring with the kit's OpenRCX rules at ss and ff, repaired against the func constraints,
legalized only the new and resized cells, rerouted the 201 nets whose pins changed, repaired antennas
once and filled. The flow's own report and GDS steps followed, then ``signoff run`` on the result
(``-j 6``, no ``--record``).

The first attempt timed the flow's constraints, in which ``scan_en`` and ``test_mode`` are free. There the
worst setup path was the core reset synchronizer's first stage at -1.46 ns, with the scan enables at
-0.10 ns, on paths that no mode has, so it was stopped and the stage now times ``constraints/func.sdc`` as
sign-off does.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns), func
     - setup ss
     - hold ss
     - setup ff
     - hold ff
   * - r10 routed, the stage's extraction
     - -0.243
     - +0.385
     - +3.028
     - +0.096
   * - after repair, before legalization
     - +0.307
     - +0.385
     - +3.028
     - +0.096
   * - after rerouting, the stage's extraction
     - +0.047
     - +0.386
     - +3.028
     - +0.097
   * - sign-off on the result
     - +0.046
     - 
     - 
     - +0.096

The stage's slack came within 1 ps of sign-off's at ss and ff. It resized 21 cells and added 73 (61
slew buffers, 5 setup buffers, 2 hold buffers and the splits of repair), 0.10% of 89,752 instances, in
32 minutes. Detailed routing of the changed nets took 14 minutes, one antenna round another 13, and left
no routing or antenna violation.

Sign-off
--------

SIGNOFF FAIL with 26 groups passing. Setup passed at +0.046 ns, so the slack group failed only on the
pending row that no longer had a miss under it, and the record group on the change of the recorded setup
figure (-0.244 ns). DRC, LVS, antennas and routing passed. Left open:

.. list-table::
   :header-rows: 1

   * - Check
     - r10
     - r10c
   * - Setup at ss, func
     - -0.244 ns
     - +0.046 ns
   * - Hold at ff
     - +0.094 ns
     - +0.096 ns
   * - Slew over 0.75 ns at ss
     - 178 pins, worst 1.95 ns
     - 159 pins, worst 1.454 ns at the NCO table's ``clk1``
   * - Clock pins over 150 ps at tt
     - 7, worst 430 ps
     - 7, worst 430 ps

The stage's slew repair does not touch clock nets, so the NCO table's ``clk1`` wire (1.44 mm, 110
diodes) and the ring port registers' clock stay as r10 left them. Its own count of slew misses (218 after
the stage) is against the run-time Liberty of the SRAMs, whose address pins it holds to 0.15 ns, and is
not sign-off's figure. Those causes are fixed in the clock tree script of run r11.
