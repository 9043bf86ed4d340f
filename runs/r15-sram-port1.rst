SRAM port 1 clock skew (rel5, trial6)
=====================================

The plan holds each SRAM's clock within 0.3 ns of its capture and launch registers at both corners.
Until release 1.1, ``scripts/sram_clock_skew.py`` and the closure stage's trim followed port 0 only, and
review row DR22 listed port 1 of the NCO table, which reads the cosine every cycle, as not covered.

The check
---------

The check now follows port 1 wherever its read data is captured: the ``dout1`` capture registers and
the ``addr1`` and ``csb1`` launch registers against ``clk1``. Nine SRAMs tie port 1 off and are passed
over; the check fails where fewer than one SRAM has port 1 read (``--port1``). Run on rel5's clock tree
database with placement estimates, it found port 1 of the NCO table only, and failed on it::

   u_front_end/u_nco/u_table/u_macro   port 1  clock 5.204  capture 32  -0.693 -0.517  launch 10  -0.736 -0.633
   FAIL slow: 32 capture registers of u_front_end/u_nco/u_table/u_macro port 1 exceed the limit, worst ...rdata1[26]... at -0.693 ns
   FAIL slow: 10 launch registers of u_front_end/u_nco/u_table/u_macro port 1 exceed the limit, worst ...table_addr1[6]... at -0.736 ns

(ss; at ff the same registers read -0.194 to -0.285 ns, inside the window). With ``--port1 2`` it failed on
the count at both corners, and with ``--limit 1.0`` it passed. The same database has port 0 misses of up
to +0.388 ns, which the closure stage trims on the routed database (r12e: worst -0.291 ns after it).

The cause
---------

The clock tree stage hangs ``clk1`` on a clkbuf_8 beside the leaf buffer of its capture registers, fed
from the net above that leaf, and, since that leaf stands 493 um from the pin, on a second clkbuf_4
beside the pin. On the clock tree database the chain's input arrives at 4.334 ns and ``clk1`` at
5.204 ns at ss: 0.50 ns across the first buffer and its 493 um wire and 0.37 ns across the second,
against the single buffer that a register's leaf has.

The closure stage's trim (``flow/tcl/sram_clock_trim.tcl``) already moves an SRAM clock chain one tree
level up where the SRAM's clock lags, but only for ``clk0``. A probe on the clock tree database moved the
chain's input of ``clk1`` one level up, to ``clknet_5_12_0_core_clk_regs``: ``clk1`` then arrived at
4.759 ns, 0.445 ns earlier, with its slew unchanged at 0.109 ns.

A second fault of the trim
--------------------------

A probe put a trial delay cell ahead of the pin buffer of ``clk1`` and took it away again. The chain's
493 um wire then read 0.21 ns faster than before (``clk1`` at 4.865 against 5.204 ns), and an
estimate of every net restored 5.204 ns: connecting or disconnecting a pin, and changing a cell's master,
drops the parasitics of its nets, and the trim read the next trials on a wire without them. With port 1
added but without a fix for this, the trim kept a choice for ``clk1`` that it read at +0.104 ns and that
read -0.441 ns once every net was estimated again. The trim now estimates the nets that each trial
touches. On the clock tree database, trim and a fresh estimate then agreed for every SRAM trimmed:

.. list-table::
   :header-rows: 1

   * - SRAM port, ss, placement estimates
     - Before the trim
     - Trim's own reading
     - After a fresh estimate
   * - average buffer 0, port 0
     - +0.388
     - -0.248
     - -0.248
   * - average buffer 2, port 0
     - +0.313
     - +0.256
     - +0.256
   * - NCO table, port 1 (one level up)
     - -0.693
     - -0.221
     - -0.221

The release databases' closure stage ran the trim with that fault, on port 0; their final check of
port 0 passed with sign-off's extraction (r12e: worst -0.291 ns).

The release database
--------------------

rel5 rebuilt the release's final database byte for byte (``runs/r14-release.rst``). Extracted at both
corners with the kit's rules, as the closure stage extracts, and checked with the port 1 check::

   u_front_end/u_nco/u_table/u_macro   port 1  ss: clock 4.800  capture -0.633 -0.481  launch -0.597 -0.545
                                               ff: clock 1.824  capture -0.232 -0.170  launch -0.220 -0.197
   FAIL slow: 32 capture registers of u_front_end/u_nco/u_table/u_macro port 1 exceed the limit, worst ...rdata1[26]... at -0.633 ns
   FAIL slow: 10 launch registers of u_front_end/u_nco/u_table/u_macro port 1 exceed the limit, worst ...table_addr1[8]... at -0.597 ns

Port 0 read as sign-off's extraction read it on r12e: worst -0.291 ns at ss (average buffer 0). Setup and
hold of the port 1 paths pass sign-off (setup +0.352 ns at ss and hold +0.062 ns at ff over the block), so
the miss costs read margin against the plan's window, not a timing fault.

The closure stage with port 1 (trial6)
--------------------------------------

trial6 ran the closure stage (``make final``, 7 threads) with the port 1 trim on a copy of rel5's routed
database, byte-identical to the release's. It is a trial, not a release run.

In its first try the trim found no chain for ``clk1`` and left it at -0.633 ns: on the routed database the
pin buffer's net carries an antenna diode besides ``clk1``, and the chain search took the diode for a
second load. The search now passes over antenna diodes. In the second try (trial6b), round 1 of the
closure read::

   u_front_end/u_nco/u_table/u_macro/clk1: 34 registers, worst -0.633 ns, ..._clk1_pin_clkbuf as sky130_fd_sc_hd__clkbuf_8 after none, tapped one level up on clknet_5_12_0_core_clk_regs, worst now -0.267 ns

and trimmed average buffers 0 and 2 on port 0 as the release's closure did (-0.269 and +0.186 ns, against
-0.274 and +0.225 ns there). The trim reads moved nets with placement estimates; its -0.267 ns is inside
the plan's 0.3 ns but outside the trim's own 0.25 ns goal.

Round 1 left setup +0.353 ns at ss and hold +0.062 ns at ff in the closure's reading, and two pins over
the slew limit for round 2, as the release's round 1 did (+0.353, +0.062, two pins). Its database
(``closure_round1.odb``), extracted with the kit's rules and checked with the port 1 check, passed::

   u_front_end/u_nco/u_table/u_macro   port 1  ss: clock 4.330  capture -0.164 +0.008  launch -0.127 -0.076
                                               ff: clock 1.639  capture -0.048 +0.021  launch -0.035 -0.013
   PASS: 0 faults

with port 0 as on the release database (worst -0.291 ns at ss, average buffer 0). Extracted, the tapped
chain reads 0.10 ns earlier than the trim's estimate.

Round 2 then left setup +0.353 ns at ss, hold +0.062 ns at ff and no pin over its slew or capacitance
limit in the closure's reading, as the release's round 2 did, and the stage wrote the final database,
netlist and GDS (``make final`` exit 0, 46 minutes beside rel5's sign-off). The final database, extracted
the same way, passed the check with the same figures as round 1 (port 1 -0.164 to +0.008 ns at ss,
-0.048 to +0.021 ns at ff; port 0 worst -0.291 ns at ss).

trial6b did not run sign-off, the other own checks or the kit-update ECO. rel6 to rel8 ran them with
the changed stage, whose final database came out byte-identical to trial6b's, and rel8 signed both
configurations off (``runs/r17-release.rst``).
