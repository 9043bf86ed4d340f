Register writes against leveling updates
========================================

The leveling loop must give one trim update per filter output, seven core cycles after the active
reference's FIR output, each from one consistent setting, while the ring may write ``TRIM`` or
``LEVEL_CLAMP`` at any time. The bench's ``level`` run had no write that met an update, and two faults of
``rtl/level.sv`` stayed hidden. A ``TRIM`` write one cycle before an update's integrator stage made the
integrator skip that update, and a ``LEVEL_CLAMP`` write between the margin and integrator stages mixed
margins taken from the old clamps with the new clamps.

Test
----

``level_write_sweep``, at the end of the ``level`` run, sets ``LEVEL_TARGET`` = 0 and ``LEVEL_GAIN`` = 31
on a steady tone, so that every step is exactly -1, and aims one write at each core cycle from 8 before an
update's pulse to 3 after it. A stretched ring low phase puts each frame's first byte 3 ns after a chosen
``core_clk`` edge, so the landing is exact to the cycle, and the ``TRIM`` write's own pulse confirms it.
``TRIM`` = 17024 is written at 12 landings; ``LEVEL_CLAMP`` switches between 0xFFFF7530 and 0x733C0000 both
ways at 12 landings. Every trial checks an update pulse on every 64-cycle grid point, exactly one extra
pulse with the written word, and each update's word against clamp(word of the previous pulse - 1) with the
clamps from before or after the write. The sweep adds 95 us of simulated time (level run 1.955 to 2.173 s
of walltime).

Before and after
----------------

On the leveling RTL of 6e7ccaf the ``level`` run fails. Verilator stops at the RTL assertion in the trial
aimed at landing -1::

   [1223031000] %Error: if_detector.sv:306: Assertion failed in if_detector_tb.dut.level_latency: 'assert' failed.

Run again with ``+verilator+error+limit+1000``, for diagnosis only, the bench's own verdict is::

   miss TRIM write of 17024 landing at -1: no update pulse in cycle 0 of the met update, next pulse in cycle +64 (pulses 17024@-1 17023@+64)
   miss TRIM write of 17024 landing at 0: update in cycle 0 gives 17024, expected 17021 (pulses 17024@0)
   miss LEVEL_CLAMP write of 733c0000 landing at 0: update in cycle 0 gives 0, expected 30000 or 29500 (pulses 0@0)
   BENCH FAIL: leveling against writes: 3 of 36 trials missed; ...

At 75ef4d9 the margin stage registers the trim word that the update starts from and both clamps, and a
``TRIM`` write in the integrator cycle is performed one cycle later. The run passes::

   ok   TRIM write of 17024 landing at -1: pulses 17024@-1 17023@0 17022@+64
   ok   TRIM write of 17024 landing at 0: pulses 17021@0 17024@+1 17023@+64
   ok   LEVEL_CLAMP write of 733c0000 landing at 0: pulses 30000@0 29500@+64
   ok   leveling against writes: 0 of 36 trials missed
   ok   LEVEL_CLAMP: the met update takes the new clamps up to landing -1, the old ones after (8, 8)
   BENCH PASS

The test also passed with ``+ring_ns=37.3`` and ``+ring_ns=43.1``. A mix of the old lowest trim with the
new highest one would give the old word with a step of -1, so that one mix is not seen by this test.
