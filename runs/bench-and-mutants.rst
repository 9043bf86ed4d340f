Bench, coverage and mutants
===========================

The bench was run by ``signoff run signoff/if_detector.toml --only lock,design,bench,coverage,mutants`` on
the RTL of commit 73e0a3f with the bench of 5e94d47. All twelve runs pass in 18 s of simulation, and the
workload prints ``FIGURE output_cycles 64``, one output per receiver every 64 cycles at R = 32.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
     - Bar
   * - Lines covered
     - 98.4%
     - 98.4%
     - 90%
   * - Branches covered
     - 96.0%
     - 96.0%
     - 90%
   * - Mutants caught, all modules
     - 22 of 30
     - 24 of 30
     - 26
   * - Mutants caught, control logic
     - 14 of 20
     - 18 of 20
     - 14

First survivors and the tests they led to
-----------------------------------------

The first run left eight survivors over all modules and six in control logic. Each was read against the
specification, and the bench was changed where a test at the ports could see it.

* A comb delay bit in a1's CIC (bit 44 of the Q channel) survived because a1's tone had almost no Q in the
  scaling run. Every receiver now gets a tone or square wave with I and Q both large, at R = 32 and
  R = 4096, forward and reverse, and each ratio is checked exactly.
* A stuck group in the ratio's leading-zero count survived because no reference level put the top bit of
  abs(a)^2 in that byte. The saturation run now sweeps 30 reference levels, one for each bit position from
  16 to 45, with exact ratios.
* A stuck index in the saturation marks survived because both components of a ratio saturated together. Four
  points now saturate one component of one ratio each, with both signs.
* Two settle detector conditions survived because the settle runs only had a still reference. The settle run
  now turns the reference by 2,000 phase units per output at three amplitudes, with thresholds inside and
  outside that slope, and checks the settle count, the time-out count and the step count exactly.

Remaining survivors
-------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports sees it
   * - ``u_sequencer.timeouts[10]`` stuck at 0
     - The time-out counter's bit 10 needs 1,024 time-outs, about 13 s of simulation. A long counter
   * - Clock gate enable of ``u_fir_b2``'s history gate stuck at 1
     - The gated register copies the CIC output, which holds its value for R cycles around the write, so
       the extra loads take the same value
   * - ``u_settle.leading_zeros`` bit 0 stuck at 0
     - A bit-exact model of the CORDIC over 200,000 random vectors moves the phase by one unit in 0.12% of
       them, and both versions stay within 0.82 unit of the true phase. The specification allows 4 units
   * - ``u_fir_b1.write_pending`` stuck at 0, ``u_fir_b2.write_pending`` never reset
     - In steady state a waiting history write never meets a second read, since CIC outputs come on odd
       slots and reads on even ones. The flag is cleared by the first clock edge in reset
   * - ``u_fir_b2.output_load`` inverted in the overrange path
     - The FIR output is never loaded in the cycle after a CIC output (the gap is nine cycles for every k),
       so the overrange mark taken is the same

The prover that replaces equivalent mutants did not settle these within its time on a design of this size,
so they count as survivors, and the all-modules figure stays below its bar. It is listed as open in
signoff/pending. Control-logic survivors are a ring interface write-data capture that only a malformed
frame could reach, and a FIR start register cleared in the first clock edge of reset.

Draw on the pipelined ratio unit
--------------------------------

The ratio unit's pair sums gained a register stage and FLOOR a local copy in commit ce047dc, which changes the
RTL and so the mutant draw. ``signoff run signoff/if_detector.toml --only lock,design,bench,coverage,mutants
-j 6`` on commit a465331 passed lock, design, bench (16 of 16 items, ``bench_output_cycles`` 64) and coverage
(98.4% of lines, 96.3% of branches). Mutants caught 26 of 30 over all modules (86.7%, bar 85%) and 17 of 20
in control logic (85%, bar 70%), so the open row for all modules was removed. The survivors of this draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - ``u_sequencer.timeouts[10]`` stuck at 0
     - As above, 1,024 time-outs are out of reach of a bench run
   * - ``u_fir_b1.write_pending`` stuck at 0, ``u_fir_b2.write_pending`` never reset
     - As above
   * - ``u_fir_b2.output_load`` inverted in the overrange path
     - As above
   * - ``u_ring_if`` write-data capture condition stuck at 1 (control)
     - Only a malformed frame, longer than the write frame, reaches the changed condition
   * - ``u_fir_a2.start_local`` never reset (control)
     - The register is loaded in the first clock edge of reset, before any output is taken
   * - ``u_sequencer.hold_mode`` never reset (control)
     - Every bench run writes the mode before it starts a sweep, so the reset value is never read

Two tests were then added for them. Run ``handshake`` now starts a sweep straight after a core reset with
``CTRL`` at its reset value plus ``run``, and checks one stepped sweep, the status and the position. Run
``load`` sends write frames of 9, 12, 16 and 40 bytes and checks BAD_FRAME, an unchanged register and a
correct write after each. Both pass on the design and fail on a broken bench copy, but the mutant run
after them gave the same 26 of 30 and 17 of 20 with the same survivors. A start reloads the hold mode, the
ring interface takes no data from an over-long frame, and the first FIR result after a reset needs a full
filter window, so the reset values of ``hold_mode`` and ``start_local`` and the changed capture condition
never reach the ports in about 1,800 random sequences of writes, frames and resets that were tried. That
rests on those trials only; the prover did not settle the three.

The leveling change of 75ef4d9 and the write sweep of 9ec88f0 left the result as it was. ``.ci/run`` at
9ec88f0, in a clean clone with an empty HOME, gave coverage of 98.5% of lines and 96.5% of branches and
caught 26 of 30 mutants over all modules and 17 of 20 in control logic, with the same seven survivors. It
took 25 minutes beside a 12-thread flow run.

Three one-line faults
---------------------

Each of the three faults below fails a run of the bench at commit 9000807, and the RTL as it is passes
every run. The bench was built with signoff's Verilator options on a copy of the RTL with one fault.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test that shows it
     - Result on the fault
   * - ``u_sequencer`` starts the count of settle outputs at 1 when it enters a state, so Settle times out
       one output early
     - The count of filter outputs from a step's lock to its point's first beat must reach
       T/2 + 2 + min(K, TIMEOUT) + 2^m, with no margin below it, since every output that the sequencer
       counts has its trim pulse after the lock and before the result
     - ``sweep`` fails with 21 outputs of 22 (TIMEOUT 3), ``settle`` with 24 of 25 (TIMEOUT 6)
   * - ``u_ratio`` never writes the clip marks of ratio 1's numerators (the step bound
       ``STEP_SHIFT_LAST - 1``)
     - Run ``saturation`` starts with every register and memory at one (``+verilator+rand+reset+1``). The
       marks have no reset, so a mark that is never written keeps its power-up value of one and tags every
       ratio-1 beat as saturated
     - ``saturation`` fails at its first ratio-1 beat, with tag 3 for 1
   * - ``u_ratio`` compares FLOOR's high half as 17 bits (``floor_copy[31:15]``)
     - Cases ``floor_at`` and ``floor_over`` of run ``saturation`` set FLOOR to bits [47:16] of abs(a1)^2,
       which is not weak, and to one above, which is weak and returns the empty marker. The low halves of
       FLOOR and abs(a1)^2 decide both
     - ``saturation`` fails at ``floor_at`` with the weak tag and the empty marker

From a start of zeros no output shows the second fault. A numerator that clips at 33 bits means a ratio
of at least 256 in magnitude, because the normalized divisor is below 2^24 and its reciprocal at least
2^24. The scaled ratio then saturates too, and its own mark tags the beat. The bench starts both reset
pins high and asserts them at time 0, because an asynchronous reset that starts low makes no edge in
simulation and would leave the registers at their start values until the first clock edge.

``signoff run signoff/if_detector.toml --only lock,design,bench,coverage,mutants`` passed all five groups at
9000807, and with the same figures at 9a51162, which changes one failure message of the bench. The bench
passed 16 of 16 items in 26 s at 9000807. Coverage reached 98.45% of lines and 96.5% of branches. Mutants
caught 26 of 30 over all modules (86.7%) and 18 of 20 in control logic (90%). Six survivors are those of the
draw on the pipelined ratio unit. The seventh of that draw, ``u_sequencer.hold_mode`` never reset, was found
equivalent by the prover in this run and replaced by a mutant that was caught. ``signoff run
signoff/if_detector.toml --only gatesim`` at 9000807 passed all twelve runs on the netlist that ``make
synth`` built from the same RTL, each from three random starts and from all ones. The command adds its start
arguments after the run's, so they replace the saturation run's start of ones there. The final netlists of
r19 and of its kit-update ECO were not in this checkout, and gatesim on them has not been run with this
bench. ``make ci`` at 9000807 passed in 12 minutes in the project's folder, not through ``.ci/run`` in a
clean clone.

Known weaknesses of the bench
-----------------------------

* Within a point the 2^m accumulated outputs are equal, so the rounding of the mean is not exercised.
* The closed leveling loop is checked against a rest band, not exact values. Exact words are checked only
  with a step of -1, in the sweep of register writes against updates (``runs/leveling-writes.rst``).
* Points that mix weak, saturated and overrange outputs within one point are not tested.
* The ring clock runs at 40 ns with a fixed offset, apart from the single stretched low phases with which
  the ``level`` run aims its writes, so clock-phase variety comes only from the reset sweeps and those.
* Ratios of a turning reference are checked to 1/64 of their magnitude, because their exact value depends
  on the decimation phase.
* Only run ``saturation`` starts from all ones, and the other runs start from zeros. No RTL run starts
  from random values. Where a reset synchronizer's output starts low, its reset makes no edge in
  simulation, the registers behind it keep their random values until the first clock edge, and the bench's
  checks during reset fail (run ``saturation`` by hand from random values with seed 7). signoff's gatesim runs the netlists from random
  starts.
