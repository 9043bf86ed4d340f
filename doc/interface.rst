IF detector interface
=====================

The IF detector takes four 14-bit ADC streams on its west edge, returns one pair of averaged complex ratios
per measurement point on its north edge, steers the source on its east edge and is configured over a byte
ring on its north edge. This page gives everything that is seen at the ports and in the registers, so that
you can drive and check the block from it. Formats of the data path are derived in the plan.

Ports
-----

All data ports are registered at the boundary. The one exception is ``res_ready``, which enables the result
output register directly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Clock
     - Meaning
   * - West
     - ``core_clk``
     - in
     -
     - Core clock, 80 MHz, the ADC sample clock
   * - West
     - ``core_rst_n``
     - in
     -
     - Core reset, active low, asserted asynchronously
   * - West
     - ``adc_a1_data[13:0]``, ``adc_a2_data[13:0]``, ``adc_b1_data[13:0]``, ``adc_b2_data[13:0]``
     - in
     - ``core_clk``
     - ADC samples, two's complement, one every cycle
   * - West
     - ``adc_a1_ovr``, ``adc_a2_ovr``, ``adc_b1_ovr``, ``adc_b2_ovr``
     - in
     - ``core_clk``
     - ADC overrange, high with each clipped sample
   * - East
     - ``stim_trim[15:0]``
     - out
     - ``core_clk``
     - Source level word, unsigned
   * - East
     - ``stim_trim_valid``
     - out
     - ``core_clk``
     - High for one cycle with each new ``stim_trim``
   * - East
     - ``stim_step_req``
     - out
     - ``core_clk``
     - Step request, four-phase with ``stim_step_ack``
   * - East
     - ``stim_step_ack``
     - in
     - ``core_clk``
     - Step acknowledge
   * - East
     - ``stim_sync``
     - in
     - ``core_clk``
     - Source sync pulse, restarts the NCO phase
   * - East
     - ``stim_lock``
     - in
     - ``core_clk``
     - Source locked, level
   * - North
     - ``res_data[63:0]``
     - out
     - ``core_clk``
     - Result word, one complex ratio
   * - North
     - ``res_tag[3:0]``
     - out
     - ``core_clk``
     - Result tag
   * - North
     - ``res_valid``
     - out
     - ``core_clk``
     - Result valid
   * - North
     - ``res_ready``
     - in
     - ``core_clk``
     - Result ready
   * - North
     - ``ring_clk``
     - in
     -
     - Ring clock, 25 MHz, asynchronous to ``core_clk``
   * - North
     - ``ring_rst_n``
     - in
     -
     - Ring reset, active low, asserted asynchronously
   * - North
     - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - Ring input byte and frame strobe
   * - North
     - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - Ring output byte and frame strobe
   * - South
     - ``scan_en``, ``test_mode``
     - in
     - both
     - Scan shift enable, test mode. Hold both low in functional use
   * - South
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - Scan chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``

Pin timing is given in the plan. The outputs ``res_valid``, ``stim_trim_valid`` and ``stim_step_req`` are low
while ``core_rst_n`` is asserted. ``ring_out_frame`` is low while ``ring_rst_n`` is asserted.

Result port
-----------

A beat is transferred on a rising edge of ``core_clk`` at which ``res_valid`` and ``res_ready`` are both high.
``res_data`` and ``res_tag`` hold their value while ``res_valid`` is high and ``res_ready`` is low. You may
hold ``res_ready`` low for any time. Each point gives two beats in this order: ratio 0 (``b1/a``), then
ratio 1 (``b2/a``). Each entry of the result queue is taken exactly once and in order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``res_data[63:32]``
     - Real part of the averaged ratio, signed Q8.24
   * - ``res_data[31:0]``
     - Imaginary part of the averaged ratio, signed Q8.24
   * - ``res_tag[0]``
     - Ratio index, 0 for ``b1/a`` and 1 for ``b2/a``
   * - ``res_tag[1]``
     - Saturated: a component of this ratio was clipped in an output accumulated for this point
   * - ``res_tag[2]``
     - Weak reference: an output accumulated for this point had a reference below the floor
   * - ``res_tag[3]``
     - Overrange: an output accumulated for this point was marked by the overrange of ``a`` or of this
       ratio's test receiver

A point with the weak mark leaves its point buffer unchanged, and the beat carries the stored value. In the
first sweep such a point stores and returns the empty marker, 0x80000000 in both components. Saturation never
produces this value, since components saturate at plus or minus (2^31 - 1).

The queue holds eight beats, the one at ``res_data`` included. The sequencer emits a point only when two entries are free. While it waits,
filter outputs are not accumulated. When ``core_rst_n`` is asserted the queue is emptied and ``res_valid``
falls.

Stimulus port
-------------

The step handshake is four-phase. The sequencer raises ``stim_step_req`` only while ``stim_step_ack`` is low,
keeps it high until ``stim_step_ack`` is high, then drops it and does not raise it again until
``stim_step_ack`` has fallen. The source makes one step for each rising edge of ``stim_step_req`` that it
acknowledges. Dropping the request before the acknowledge rises cancels it only if the source has not
acknowledged it yet. A core reset drops ``stim_step_req`` at once. After the reset the sequencer waits for
``stim_step_ack`` low before it raises a new request, so a late acknowledge of an old request is never taken
for a new one.

``stim_lock`` is sampled as a level. The sequencer waits for it after each step. ``stim_sync`` is a pulse
of one or more cycles. The sample that is at the ADC pins in the last cycle in which ``stim_sync`` is high at
its pin is mixed with phase 0. The source must not pulse ``stim_sync`` during an acquisition.

``stim_trim`` changes only together with a one-cycle pulse of ``stim_trim_valid``, except that a core reset
clears it to 0 without one. With leveling enabled, it is updated once per filter output, seven core cycles
after the active reference's FIR output, and ``stim_trim_valid`` pulses even if the value is unchanged. A
write to the ``TRIM`` register loads the word and pulses ``stim_trim_valid`` once.

Register writes may come while leveling runs. Each update starts from the word of the pulse before it, so an
update whose pulse follows a ``TRIM`` write's pulse starts from the written word. A ``TRIM`` write whose
pulse would come in the same cycle as an update's pulse is delayed by one cycle. The update's word then comes
first, from the trim before the write, and the written word follows in the next cycle with its own pulse. An
update takes ``LEVEL_TARGET``, ``LEVEL_GAIN`` and both halves of ``LEVEL_CLAMP`` as they stand in one cycle,
three cycles before its pulse, so a write to any of them gives each update either the old setting or the
new one.

Register ring
-------------

The ring carries frames of bytes. ``ring_in_frame`` is high for every byte of a frame, and frames are
separated by at least one cycle with the strobe low. Every node passes a frame that is not for it to its
output. The ring carries one transaction at a time: the host sends a request only after it has received the
response to the previous one, or after a time-out of 1,000 ring cycles.

Request frame
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Bit 7 is 0 for a request. Bits 6 to 0 are the hop count. A node takes a request with hop count 0,
       and forwards any other request with the hop count decreased by one
   * - 1
     - Command: 0x01 read, 0x02 write
   * - 2, 3
     - Word address, most significant byte first
   * - 4 to 7
     - Write data, most significant byte first. Writes only

Response frame
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0x80. Bit 7 marks a response, and every node forwards a response unchanged
   * - 1
     - Status, see below
   * - 2 to 5
     - Read data, most significant byte first. Only for a read with status OK

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0x00
     - OK
     - Performed
   * - 0x01
     - NOT_READY
     - The core or the bridge is in reset. Nothing was performed, and it never will be
   * - 0x02
     - REFUSED
     - The resource is in use (NCO table while the NCO runs, coefficients or a point buffer write while the
       sequencer runs). Nothing was performed
   * - 0x03
     - BAD_ADDRESS
     - No register at this address, or a write to a read-only register
   * - 0x04
     - BAD_FRAME
     - Unknown command, or a frame of the wrong length for its command

A forwarded frame leaves ``ring_out_*`` two ring cycles after it arrives on ``ring_in_*``, byte for byte.
The response to a request for this node starts after the request frame has ended and its access has been
performed. For a register read its first byte leaves 10 ring cycles after the last byte of the request
arrives. A request for this node that arrives while an earlier access is still in progress is dropped
without a response. A frame whose first byte arrives from one ring cycle before the response's first byte to one before its last byte is dropped whole. A response waits for the
end of a frame that is being forwarded.

Ring resets
~~~~~~~~~~~

While ``ring_rst_n`` is asserted, nothing is forwarded and ``ring_out_frame`` is low. After it is released,
the ring interface decodes and forwards nothing until it has seen ``ring_in_frame`` low, so a frame that is
in progress at the release, or starts in the first two ring cycles after it, is dropped whole. One that starts in the
third may be dropped too, and later frames are handled. While the core
is in reset, and for up to six ring cycles after ``core_rst_n`` rises, a request for this node is answered
NOT_READY and nothing is performed.

Resets
------

Each reset must be held low for at least four ``ring_clk`` cycles (160 ns) while both clocks run. Either
reset alone leaves the other domain running. Each reset clears both halves of the ring bridge, so an access
in flight is either performed whole or not at all, and its response is lost. A request that has been
answered NOT_READY or REFUSED is never performed later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Core registers return to their reset values, the sequencer stops, the result queue empties, the
       step request drops. The ring keeps forwarding and answers NOT_READY
   * - ``ring_rst_n`` alone
     - The ring interface drops its frames and stops forwarding. The core keeps measuring, and the
       configuration registers keep their values
   * - Both
     - Both of the above

The SRAM contents are not cleared by a reset, and are undefined after power-up. Load the NCO table and the
coefficients after power-up, before you start the sequencer.

Registers
---------

Addresses are word addresses. Every register is 32 bits wide. Unused bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x49464431
     - Block identifier
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x00000010
     - [0] run, [1] hold, [2] reverse, [3] level_en, [4] nco_halt
   * - 0x0002
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] running, the sequencer is not idle, [1] the last Settle ended within the threshold, not by
       time-out, [2] result queue full, [6:4] sequencer state,
       [31:16] settle time-outs since reset, saturating
   * - 0x0003
     - ``NCO_FTW``
     - RW
     - 0x00000000
     - NCO frequency word. The LO frequency is ``NCO_FTW`` / 2^32 times 80 MHz
   * - 0x0004
     - ``FILTER``
     - RW
     - 0x00000005
     - [3:0] k, decimation R = 2^k, [5:4] coefficient set
   * - 0x0005
     - ``SWEEP``
     - RW
     - 0x00010000
     - [8:0] last point (points per sweep minus one), [31:16] sweeps, 0 for endless
   * - 0x0006
     - ``AVERAGE``
     - RW
     - 0x00000000
     - [3:0] m, 2^m outputs per point, [6:4] s, sweep weight 2^-s
   * - 0x0007
     - ``SETTLE``
     - RW
     - 0x00010000
     - [15:0] slope threshold in phase units, [23:16] K, outputs in a row within the threshold
   * - 0x0008
     - ``TIMEOUT``
     - RW
     - 0x00000000
     - [15:0] settle time-out in outputs, 0 for none
   * - 0x0009
     - ``FLOOR``
     - RW
     - 0x00000000
     - Reference floor, compared with bits [47:16] of abs(a)^2
   * - 0x000A
     - ``LEVEL_TARGET``
     - RW
     - 0x00000000
     - Target for abs(a)^2 of the top 16 bits of I and Q
   * - 0x000B
     - ``LEVEL_GAIN``
     - RW
     - 0x00000000
     - [4:0] g, the loop's right shift
   * - 0x000C
     - ``LEVEL_CLAMP``
     - RW
     - 0xFFFF0000
     - [15:0] lowest trim, [31:16] highest trim
   * - 0x000D
     - ``TRIM``
     - RW
     - 0x00000000
     - [15:0] trim word. A write loads it and pulses ``stim_trim_valid``. A read returns the word now
       at the pins
   * - 0x000E
     - ``POSITION``
     - RO
     - 0x00000000
     - [8:0] current point, [31:16] completed sweeps, modulo 2^16. The register reads 0 in hold mode.
       After the last sweep it holds point 0 and the sweep count.
   * - 0x1000 to 0x11FF
     - NCO table
     - RW
     - undefined
     - {sine, first difference}. Performed only while ``nco_halt`` is 1, else REFUSED
   * - 0x2000 to 0x21FF
     - Coefficients
     - RW
     - undefined
     - Set c, word i at 0x2000 + 128 c + i. Performed only while the sequencer is stopped, else REFUSED
   * - 0x3000 to 0x37FF
     - Point buffers
     - RW
     - undefined
     - Buffer n (0: ratio 0 real, 1: ratio 0 imaginary, 2: ratio 1 real, 3: ratio 1 imaginary), point p
       at 0x3000 + 512 n + p. Reads are always performed. Writes are performed only while the
       sequencer is stopped, else REFUSED

With ``CTRL.hold`` the sequencer ignores the sweep count and acquires point 0 until ``CTRL.run`` is
written 0.

``FILTER.k`` takes values 5 to 12. A write of a smaller value stores 5, and of a larger one 12. ``AVERAGE.m``
above 8 stores 8. ``SETTLE.K`` of 0 stores 1. A write to ``FILTER`` restarts the decimation of all four
receivers in the cycle it is performed, so the first output after it comes after a full filter window.

The sequencer states in ``STATUS[6:4]`` are 0 idle, 1 step, 2 lock, 3 flush, 4 settle, 5 acquire,
6 emit.

Shared resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Ring access to the NCO table while the NCO runs
     - REFUSED. The NCO output is not disturbed
   * - Ring access to the coefficients while the sequencer runs
     - REFUSED. While it is stopped, the access takes a cycle that the filters leave free, and the filter
       outputs that use the changed word are not defined until a full filter window has passed
   * - Ring read of a point buffer while averaging uses it
     - Performed in the next cycle that averaging leaves free. The word read is the value before or after
       the point's update, whichever came first. The order is free
   * - Ring write of a point buffer while the sequencer runs
     - REFUSED
   * - Write of ``CTRL.run`` = 0 during a point
     - The sequencer finishes a step handshake that is in progress and stops. The point gives no result
   * - Result port with a full queue
     - The sequencer waits, outputs are not accumulated, and no result is lost
   * - Step handshake and a core reset
     - See the stimulus port above
