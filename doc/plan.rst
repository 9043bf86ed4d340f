IF detector plan
================

The IF detector is the measurement core of the analyzer's ASIC. It takes four 14-bit ADC streams at 80 MHz,
mixes each against one stimulus-locked NCO, filters and decimates the products, forms the two
test-over-reference ratios, averages them per point and across sweeps, and returns one result pair per point.
It also trims the source level and paces the sweep. The block is hardened flat as one level, ``if_detector``,
on sky130hd with the kit's SRAM macros. This page is its specification. The ports and registers are in the
interface guide.

Receivers
---------

The receivers are named as the analyzer names its waves. Reference receivers ``a1`` and ``a2`` see the
incident waves, and test receivers ``b1`` and ``b2`` see the reflected and transmitted waves. The active
reference ``a`` is ``a1`` in a forward sweep and ``a2`` in a reverse sweep (``CTRL.reverse``). The ratios are
``b1/a`` (ratio 0) and ``b2/a`` (ratio 1).

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Work
   * - NCO
     - ``nco``
     - 1
     - 32-bit phase, quarter-wave table, sine and cosine of 16 bits
   * - Mixer
     - ``mixer``
     - 4
     - Sample times cosine and minus sine, rounded to 18-bit I and Q
   * - CIC
     - ``cic``
     - 4
     - Three stages, R = 2^k with k = 5 to 12, 16-bit I and Q out
   * - FIR
     - ``fir``
     - 4
     - Decimate by two, T taps, one multiply-accumulate unit shared by I and Q, 24-bit I and Q out
   * - Coefficient store
     - ``coef_store``
     - 1
     - Four sets of 256 coefficients, one read feeds all four FIRs in lockstep
   * - Ratio
     - ``ratio``
     - 1
     - ``b x conj(a) / abs(a)^2`` for both ratios, one reciprocal shared
   * - Averaging
     - ``average``
     - 1
     - Mean of 2^m outputs per point, exponential average across sweeps, four point buffers
   * - Leveling
     - ``level``
     - 1
     - Integrates the error of abs(a)^2 into the trim word
   * - Settle detector
     - ``settle``
     - 1
     - Phase slope of ``a`` by CORDIC, settled after K outputs within the threshold
   * - Point sequencer
     - ``sequencer``
     - 1
     - Step, lock, flush, settle, acquire, emit, next point, next sweep
   * - Result queue
     - ``result_fifo``
     - 1
     - Eight 68-bit entries to the north port
   * - Registers
     - ``regs``
     - 1
     - Control, status and windows onto the SRAMs
   * - Ring interface
     - ``ring_if``
     - 1
     - Frame parser and forwarder in the ring domain
   * - Ring bridge
     - ``ring_bridge``
     - 1
     - Four-phase handshake between the ring and core domains

The sizing parameter ``MACS``, the multiply-accumulate units per FIR, is 1. At R = 32 each receiver then
has 32 taps and gives one output every 64 cycles, which is the throughput that the specification asks for.
Ratio, settle detector and leveling loop each get one event per 2R cycles, so each finishes its work in
64 cycles.

In the formulas below, ``floor`` rounds toward minus infinity, ``x >> n`` is ``floor(x / 2^n)``, and
``sat_n(x)`` clips x to the range from -(2^(n-1) - 1) to 2^(n-1) - 1.

NCO
~~~

The phase advances by ``NCO_FTW`` every cycle. The sample at the ADC pins in cycle t is mixed with phase
``theta(t) = (t - t_s) x NCO_FTW mod 2^32``, where t_s is the last cycle in which ``stim_sync`` was high at
its pin. Before the first sync after a core reset the phase starts from an arbitrary value. While
``CTRL.nco_halt`` is 1 the phase and the table reads stop, and the mixers see the last sine and cosine.

The table holds 512 words w[i] = {S[i], D[i]}, with the level S[i] in bits [31:16] (unsigned, 0 to 32,767)
and the difference D[i] in bits [15:0] (signed). For a phase theta, the quadrant is theta[31:30], the index
i is theta[29:21] and the fraction f is theta[20:13]. In quadrants 1 and 3 (theta[30] = 1) the 17 bits
{i, f} are inverted, which mirrors the position in the quarter wave. The magnitude is
``M = S[i] + ((D[i] x f) >> 8)``, clipped to 0 to 32,767, and the sine is M, negated when theta[31] is 1.
The cosine is the sine of theta + 2^30. Port 0 of the table reads the sine address and port 1 the cosine
address, every cycle.

The standard table, which the reference model writes into tests/cases, is
``S[i] = round(32767 sin(pi/2 x (i + 1/512) / 512))`` and ``D[i] = S[i+1] - S[i]``, with S[512] = 32,767.
The offset of half a fraction step centres the error of the mirrored quadrants. Its peak error against an
ideal sine is below 2 LSB.

Mixer
~~~~~

``I = (x C + 2^10) >> 11`` and ``Q = (-x S + 2^10) >> 11``, where x is the 14-bit sample and S and C are the
sine and cosine for its phase. The product x C lies within plus and minus 8,192 x 32,767, less than 2^28, so
the rounded result lies within plus and minus 131,068 and fits 18 signed bits. The product is registered
before the first integrator.

CIC and its output scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three integrators run at 80 MHz and three combs with a delay of one once per R cycles. The comb output c is
the exact response of the filter, whose gain at DC is R^3 = 2^3k, so the integrators need 18 + 3k bits, 54 at
k = 12, in two's complement with wrap. Because the impulse response is not negative,
``y = c >> 3k`` never exceeds the largest input, 131,068, and fits 18 bits.

The output is ``out = sat_16((3 y + 4) >> 3)``, that is y times 3/8, rounded. A tone at the IF of full ADC
scale (amplitude 8,191) mixed with the LO of amplitude 32,767 gives a baseband level of 8,191 x 32,767 / 2 /
2^11 = 65,526 in y, or 24,572 at the output. That sets bit 14, the top magnitude bit of the history word, so
no bit of dynamic range is lost. A square wave of full scale at the IF has a fundamental 4/pi larger, 31,286,
which still fits. Only an input with a large component at the LO frequency itself beyond that of a full-scale
square wave (a signal at DC with the NCO at 0, for example) reaches the saturation at 32,767. The shift of
3/8 costs one adder at the decimated rate, where a pure power-of-two shift would either waste a bit or
overflow on the square wave.

The integrators are split into three 18-bit slices with registered carries. Each slice runs one cycle behind
the one below it, every stage keeps that skew, and the combs take each slice in its own cycle. The decimation
counters of all four receivers run together. A write to ``FILTER`` restarts them.

FIR
~~~

Each FIR decimates by two and gives one complex output every 2R cycles:
``acc = sum over j = 0 .. T-1 of h[j] x[n-j]`` for I and for Q alike, where x[n] is the newest CIC output and
T = min(R x MACS, 256). The coefficients are Q1.15. The accumulator has 40 bits, and its magnitude stays
below 256 x 2^15 x 2^15 = 2^38. The output is ``sat_24((acc + 2^6) >> 7)``, so a filter whose coefficients
sum to 1.0 gives its input times 256. The one multiply-accumulate unit takes the I and Q of each tap in two
cycles, so 2T cycles per output, which is 2R at MACS = 1.

Coefficient set c holds h[2i] in bits [15:0] and h[2i + 1] in bits [31:16] of word 128 c + i.
``FILTER`` bits [5:4] select the set.

The history SRAM of each receiver is a ring of the last 256 CIC outputs {I in [31:16], Q in [15:0]}. Port 0
writes one word per R cycles and reads one word per two cycles, oldest tap first. Port 1 is tied off at
MACS = 1.

Ratio
~~~~~

On each filter output, with ``aI``, ``aQ``, ``bI`` and ``bQ`` the 24-bit outputs of the active reference
and of a test receiver:

#. ``den = aI^2 + aQ^2`` (48 bits, unsigned).
#. The reference is weak when ``den[47:16] < FLOOR`` or ``den = 0``. Both ratios are then 0, the weak
   mark is set and the saturated mark is clear.
#. s is the number of leading zeros of den in 48 bits, ``dn = (den << s)[47:24]``, and
   ``recip = floor(2^48 / dn)``, at most 2^25. This is the one reciprocal, shared by both ratios.
#. ``nI = bI aI + bQ aQ`` and ``nQ = bQ aI - bI aQ`` (49 bits, signed).
#. ``nn = (n x 2^s) >> 24``, clipped to 33 signed bits.
#. ``r = sat_32((nn x recip) >> 24)``, in Q8.24. The saturated mark of the ratio is set when either step
   clips a component.

The clip in step 5 only acts where step 6 saturates anyway, since recip is at least 2^24.

Averaging
~~~~~~~~~

For each point the four components of 2^m filter outputs are summed in 40 bits, and the mean is
``sum >> m``. The point is weak when one of its outputs was weak. The point buffers are then updated per
component, with the old value v and the mean u:

.. list-table::
   :header-rows: 1

   * - Case
     - Stored value
   * - Weak point, first sweep
     - 0x80000000, the empty marker
   * - Weak point, later sweep
     - v, unchanged
   * - Valid point, first sweep, or v is the empty marker
     - u
   * - Valid point, later sweep
     - ``v + ((u - v) >> s)``

Each point is emitted with its stored values. A weak output therefore never enters the average, and the
first valid sweep of a point replaces the marker. With ``CTRL.hold`` the same point is updated again and
again, the first acquisition counting as the first sweep.

Leveling
~~~~~~~~

On each filter output, with leveling enabled:

#. ``p = aI[23:8]^2 + aQ[23:8]^2`` (32 bits, unsigned).
#. ``e = LEVEL_TARGET - p`` (33 bits, signed).
#. ``trim = clamp(trim + (e >> g), low, high)`` with the clamps of ``LEVEL_CLAMP``, where clamp(x, low, high)
   is low for x < low, else high for x > high, else x.

The path from the active reference's FIR output register to the ``stim_trim`` pins takes seven cycles, two
fewer than the nine that the source's loop gain allows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - FIR output register
   * - 1, 2
     - Transport across the die
   * - 3, 4
     - Squares and their sum
   * - 5
     - Error against the target, gain shift, and the clamp margins, registered with the trim word and the
       clamps that the update uses
   * - 6
     - Integration and clamp
   * - 7
     - Port register at the east pins

Settle detector
~~~~~~~~~~~~~~~

On each filter output the phase of ``a`` is found by an iterative CORDIC on bits [23:4] of I and Q, in units
of 2^-16 turn, within 4 units. The slope is the difference of successive phases, wrapped to 16 signed bits.
An output is within the threshold when the magnitude of its slope is at most ``SETTLE[15:0]``.

Point sequencer
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
   * - Idle
     - ``CTRL.run`` is written 1. Point and sweep counts start at 0
   * - Step
     - The four-phase step handshake has finished its first half (request high, then acknowledge high, then
       request low)
   * - Lock
     - ``stim_lock`` is high
   * - Flush
     - T/2 + 2 filter outputs have been discarded, enough for the FIR window (T/2 outputs) and the CIC
       (three CIC outputs) to hold only samples taken after the lock. They are counted from the first
       output whose FIR output register is loaded in or after the first cycle in which ``stim_lock`` is
       high at its pin, counting from the last cycle in which ``stim_step_req`` is high there
   * - Settle
     - K outputs in a row were within the threshold, or ``TIMEOUT`` outputs have passed since the flush
       ended (counted in ``STATUS``)
   * - Acquire
     - 2^m outputs have been accumulated
   * - Emit
     - The point buffers are updated and both beats are queued. This waits for two free queue entries
       first. After a wait the next state begins 14 cycles after the cycle of the transfer on the result
       port that frees the second entry, or up to 16 when a ring read of a point buffer is served first

After Emit the sequencer moves to the next point, or at the last point to point 0 of the next sweep, and
starts with Step. When the sweep count is reached it clears ``CTRL.run`` and returns to Idle. With
``CTRL.hold`` set when ``CTRL.run`` is written 1, the sequencer skips Step, Lock, Flush and Settle and
acquires the current point again and again, going from Emit straight back to Acquire. The sequencer reads ``CTRL.hold`` only when it leaves Idle.
Outputs that arrive outside Acquire are not accumulated. An output arrives when its ratio is ready, 49
cycles after its FIR output register is loaded. The filters never stall.

The flush closes a gap that K alone leaves. At R = 4096 and T = 256 the filter spans 128 outputs. If only
the settle count guarded acquisition, the phase of the previous point would still dominate the window, its
slope would be small, and the old point's ratio would be stored under the new one.

Overrange
~~~~~~~~~

Each receiver's overrange input starts a count of (T + 3) R cycles, the span of its CIC and FIR. A filter
output is marked when the count is running. A point carries the overrange mark when one of its accumulated
outputs was marked for ``a`` or for the ratio's test receiver. A count that runs when ``FILTER`` is written
keeps its length.

Memories
--------

Every SRAM sits behind a wrapper, ``sram_512x32`` or ``sram_256x32``. Read data leaves the macro after the
falling clock edge, so each wrapper's read data goes straight into a capture register at the macro's pins,
with no logic in front of it. Address, data and control pins are driven from registers placed within 100 um
of the pins. Writes are whole words, so ``wmask0`` is tied high.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Port schedule
   * - NCO table
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Port 0 sine, port 1 cosine, every cycle. The ring uses port 0 only while the NCO is halted
   * - History a1, a2, b1, b2
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Port 0 one write per R cycles and one read per two cycles. Port 1 tied off
   * - Coefficients
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Port 0 one read per four cycles. The ring uses a free cycle while the sequencer is stopped
   * - Point buffers 0 to 3
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Port 0 read-modify-write once per point. The ring reads in a cycle that averaging leaves free

The ten SRAMs cover 6 x 683.1 x 416.54 + 4 x 479.78 x 397.5 = 2,470,081 um2. Their Liberty is typical only,
so timing through them is an estimate and carries a 10% derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup / hold uncertainty
   * - ``core_clk``
     - 12.5 ns
     - 40 ns
     - 0.375 / 0.05 ns
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - 1.0 / 0.05 ns

The clocks are asynchronous, and the ring bridge is the one data crossing. The ring side raises a request
level while it holds command, address and write data stable. The core side synchronizes the request in two
flops, performs the access, holds the read data and status and raises an acknowledge. The ring side
synchronizes the acknowledge, takes the data, and drops the request. The core then drops the acknowledge.
Both halves return to idle with request and acknowledge low, so a reset of either half leaves a state that
the other half recognizes.

Each half is cleared by its own reset, asynchronously, and by the other domain's reset, brought across as a
level through a two-flop synchronizer and applied synchronously. The payload registers are not reset, so a
reset of one domain never changes a signal that the other domain samples. After any clear, the core half
performs nothing until it has seen the request low. The ring side answers NOT_READY while it sees the core
in reset.

The minimum reset length follows from this. The other domain's two-flop synchronizer must see the level,
which takes up to three of its cycles. At four ring cycles (160 ns) both domains see every reset, because the
ring is the slower clock. The step handshake needs no reset length of its own, since the sequencer waits for
``stim_step_ack`` low after a reset.

``core_rst_n`` and ``ring_rst_n`` are released through a reset synchronizer in their own domain. Every
crossing and reset synchronizer uses the wrapper ``sync_bit``, reset synchronizers ``reset_sync``, and every
clock gate the wrapper ``clock_gate`` around ``sky130_fd_sc_hd__sdlclkp``.

Clock gates sit on each FIR's multiply-accumulate unit and history datapath, and on the averaging unit. Scan
is full, in eight chains, chains 0 to 6 on ``core_clk`` and chain 7 on ``ring_clk``, stitched by
placement. ``test_mode`` forces the clock gates open and takes the resets straight from the pins. No chain
ends on the first stage of a synchronizer. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and mode
``shift`` holds both at 1 with both clocks at 40 ns.

The chains are stitched after global placement. The ``core_clk`` flops are cut by position into seven
vertical strips of equal count, one for each chain. A chain climbs the west half of its strip and comes back
down the east half, in bands 40 um tall that it crosses in alternate directions, so that both its ends lie
near the scan pins on the south edge. A step from one flop to the next is then about 20 um, and the floorplan
check fails a chain whose mean step is over 50 um.
Chain 7 takes the 174 ``ring_clk`` flops of the ring interface and the ring half of the bridge. Where a chain
would end on a synchronizer's first stage, that flop changes places with the last flop before it that is not
one. The stitcher writes the order of every chain to ``scan_chains.txt`` beside the final netlist, and the
scan shift simulation flushes a pattern through each chain against that order.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the west edge and ``ring_clk`` on the north edge, and each drives a root buffer 20 um
inside its pin, so that the port sees one short load. The tree builder balances latency across the nine
clock gates with delay buffers. The SRAMs stay off the net while the tree is
built, because the builder would give them a tree of their own and delay the register tree to match it.
Each SRAM clock pin then gets a clock buffer of its own beside the leaf buffer of the registers that
capture that port's read data (port 0's where the port's read data is not registered), fed from the net
above that leaf buffer, so that it arrives with them without loading their leaf. Where that leaf buffer
stands over 400 um from the pin, a second buffer beside the pin ends the long wire on a standard cell. The
builder's delay buffers made the FIR history gates' branches late: in run r10 the history write registers
clocked 0.85 to 1.83 ns after their SRAMs at ss. Each gate whose registers write an SRAM therefore takes its
clock from the point of its delay chain that brings their mean arrival nearest to the SRAM clock pin, in
passes over all four gates until none moves, since each move loads the chain that the others hang on, and
delay buffers left without a load are removed. On the routed database, the closure stage resizes an SRAM's
clock buffer, puts a delay cell ahead of it or, where the SRAM's clock lags, takes its buffer chain's
input one tree level up, wherever one of a port's registers still stands more than 0.25 ns from its
clock at ss. A clock wire of over 300 um from its driver to a register
or clock gate gets a repeater at its sinks. Each SRAM's clock must
reach it within 0.3 ns of its capture and launch registers at both corners, which keeps most of the read
path's 5 ns and leaves the write side's hold to the repair margin. ``scripts/sram_clock_skew.py`` checks
this on the clock tree and the final database, for port 0 of every SRAM and for port 1 wherever its read
data is captured, which is the NCO table's. After the tree is built, the constraints are read again
so that port delays count from its mean arrival, and setup is repaired to +0.3 ns at ss and hold to
+0.15 ns at ff.

Pin timing
----------

External delays count from the mean clock arrival at the registers. Every data port is registered at the
boundary.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Inside budget
   * - ADC samples and overrange (west)
     - 5.6 ns input
     - 12.5 - 5.6 - 0.375 = 6.5 ns
   * - Stimulus port (east)
     - 8.1 ns input and output
     - 12.5 - 8.1 - 0.375 = 4.0 ns
   * - Result port (north)
     - 5.0 ns input and output
     - 12.5 - 5.0 - 0.375 = 7.1 ns
   * - Ring (north)
     - 20 ns input and output
     - 40 - 20 - 1.0 = 19 ns
   * - Every port in shift mode
     - 10 ns
     - 30 ns less uncertainty

Drivers are ``sky130_fd_sc_hd__buf_4`` and loads 20 fF.

Timing budgets
--------------

At ss, 1.60 V and 100 C a register-to-register stage has about 10.5 ns for logic and wire, once 0.375 ns of
uncertainty, about 0.6 ns of derate, the scan flop's setup and the clock-to-output are taken out. Placement
aims at a worst slack above -0.6 ns. The routed design keeps at least +0.3 ns of setup slack at ss, because
the kit update slows wire-loaded gates by 3 to 6%. A buffered wire costs about 0.7 ns per mm, so a crossing
of the 3 mm core gets a register stage of its own.

The last repair is made on the routed design. The closure stage extracts the routed wiring with the kit's
rules at ss and ff, repairs slew, capacitance, setup to +0.35 ns at ss and hold to +0.05 ns against the func
constraints, legalizes only the new and resized cells, reroutes the nets whose pins changed, repairs
antennas and fills the rows and metal again. Setup is repaired 50 ps beyond the +0.3 ns kept for the kit
update, since rerouting costs a few picoseconds (run r12c: +0.302 ns before, +0.299 ns after). A clock net
whose loads read over the slew limit gets its loads over 300 um from the driver on twins of the
driver, fed from its input and sized for the loads' arrival before the split; repair leaves clock nets
alone, and a clock net's loads are clock buffers and gates whose branches the tree builder balanced. After
repair, the drivers of standard-cell pins still over the slew limit less repair's 20% margin are sized up
to the next drive. Where its result still misses setup or hold, a second round
runs on it. On run r10 one round took setup at ss from -0.243 to +0.047 ns by its own extraction, with 21
cells resized and 73 added.

A useful-skew stage follows the closure. Where the closure leaves a register's endpoint under +0.35 ns at
ss, the stage puts one ``clkbuf_2`` at that register's clock pin, which delays its clock edge, and keeps
it only where the endpoint gains, the paths that the register launches keep +0.35 ns at ss, the paths that
it captures keep +0.05 ns of hold at ss and ff, and its clock pin stays under the closure's 0.22 ns of
clock slew at ss. It then reroutes the nets that a kept buffer touches. The stage serves an endpoint that
no size or buffer on its data path mends, such as the end of a carry chain of ``maj3`` cells into a scan
flop with an enable, whose setup time is 0.93 ns at ss.

The kit-update ECO may change or add under 8% of the instances beyond the replacements of withdrawn cells.
The 8% are counted over the frozen database's placed standard cells, fill, decap and well taps left out
(89,867 on run r11b), and a change is a resized, added, moved or removed cell; the split of an ``a222oi``
counts as its replacement. ``make own_eco_changes`` (``scripts/check_eco.py``) measures it.

An SRAM read leaves the macro after the falling edge, so the path to the capture register has
6.25 - 0.53 x 1.1 - 0.375 - setup, about 5 ns.

The known risks are met in the RTL as follows.

#. The CIC integrators are split into three 18-bit slices with registered carries, and the mixer product is
   registered before the first integrator.
#. The coefficient word is captured at its SRAM, registered once at the centre and once beside each FIR. The
   history read goes into its capture register alone.
#. The leveling path takes seven of its nine cycles, as the table above shows.

Floorplan
---------

The die is a rectangle 1.4 wide by 1 tall. The core is sized so that the synthesized standard cells, before
scan and repair, and the SRAMs fill 45% of it. The first estimate of 0.45 mm2 of cells gave about 6.5 mm2,
or 3.0 by 2.15 mm. The full RTL synthesizes to about twice the estimate of 38,000 cells, so the die grows.
SRAMs block met1 to met4, so no signal crosses them.

The RTL is frozen at commit ce047dc, and the outline with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (speed-mapped, MACS = 1)
     - 73,817
   * - Synthesized cell area, before scan and repair
     - 695,103 um2
   * - SRAM area
     - 2,470,081 um2
   * - Core area at 45%
     - 7,026,619 um2 (10 um margin on every side)
   * - Die
     - 3,163 x 2,259 um, 7,145,217 um2

The floorplan script still derives the outline from the synthesized areas, and the floorplan check fails
when the result is not the frozen die. A later RTL change needs a reason from a report, a review or a
failing test, and keeps this outline.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - North macro row, R0, pins facing south
     - History a1, history a2, point buffers 0 and 1 at the east end
   * - South macro row, MX, pins facing north
     - History b1, history b2, point buffers 2 and 3 at the east end
   * - Strips of about 70 um between each row and the die edge
     - North and south pins, port registers, ring interface at the north centre, result queue near the north
       pins at the east
   * - West strip, full height
     - Four mixer and CIC front ends in pin order a1, a2 (north half), b1, b2 (south half), ADC pins beside
       them
   * - Middle band, west
     - NCO and its table, about equally far from the four front ends
   * - Middle band, centre
     - Coefficient SRAM, between the north and south FIRs
   * - Middle band, east
     - Ratio, settle detector, averaging, and at the east edge leveling, sequencer and stimulus port
       registers

After global placement, each read-data capture register is moved in front of the SRAM pin that feeds it,
in two staggered rows just outside the halo, since the placer pulls these registers towards their logic
and the read path then crosses the band. Each register that drives nothing but an SRAM input is moved in
front of that pin too, a row further out, because a long wire into the macro's small gate area breaks the
antenna rule. Legalization settles them.

Each SRAM's data, address and clock pins lie along its pin edge and reach 1.06 um into the macro. Global
routing works on cells of 6.9 um from the die origin, and a cell that a macro covers has no capacity. Each
row is therefore placed so that its pin edge lies 3.4 um inside a cell, and the pins and 3.5 um of open
tracks share that cell. With the south row's pins across a cell boundary, global routing kept 94
overflows at them after 30 iterations (run r07).

Channels between SRAMs are at least 60 um wide. The channel between the NCO table and the coefficient SRAM
holds the side pins of both, the table's port 1 address and select and the coefficient SRAM's port 0 address,
clock, select and write enable. At 60 um its mouths were the most crowded routing cells of the die, and
repair buffers legalized inside it drove nets that left it by detours of up to 2.5 mm (run r10). That
channel is 180 um wide, with the coefficient SRAM 120 um east of the centre that a 60 um channel gives, and
no cell stands in it over the macros' height. After global placement a strip 15 um wide opens along each group
of side pins, and the launch registers of those pins are moved into it beside them. The well taps under the
blockage are removed, and each stretch of a row between blockages that holds cells gets a tap of its own.
Each FIR's multiply-accumulate unit sits at the pin edge of
its history SRAM. The NCO's sine and cosine and the coefficient word are registered at the source and again
beside each consumer.

Power
-----

Rails are on met1. Straps run upright on met4 over standard cells only, and across on met5 over everything. A
macro grid joins met5 to each SRAM's met4 rings. The cell grid stops 2 um short of every macro, so that no
met4 strap passes within spacing of an SRAM pin on the macro's edge. The block is fed at the west and east ends of its met5
straps, which are its supply pins. Static drop is held to 3% per rail with every SRAM taken at 5 mW. At about
100 mW in total the estimate is under 1.5%.
