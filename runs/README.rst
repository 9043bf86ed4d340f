Runs
====

Each row is one run of the flow on the full design. Slack is the worst setup slack at ss 1.60 V 100 C in
mode ``func`` with placement parasitics, and hold the worst hold slack at ff before the clock tree. Overflow
and DRC count need global and detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - r01
     - 73e0a3f
     - placement, repair, legalization
     - +2.03
     - 0
     - +0.05
     - not routed
     - not routed
     - 759,572
     - 116,891
     - trial-synthesis.rst
   * - r02
     - before 73e0a3f
     - placement, repair, legalization
     - -1.17
     - -7.93
     - +0.05
     - not routed
     - not routed
     - 683,125
     - 72,052
     - trial-synthesis.rst
   * - ci
     - 4024609
     - global placement without timing, legalization
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 759,572
     - 116,891
     - CI path only, its slack is not meaningful
   * - r03
     - 090a0e8
     - placement, repair, legalization
     - -0.27
     - -0.27
     - +0.05
     - not routed
     - not routed
     - 691,762
     - 73,516
     - speed-mapped-placement.rst

Cells and cell area are after synthesis, before scan replacement and repair.
