Design review
=============

The plan was reviewed twice by readers who had only the requirements and the plan, and who worked concrete
cases through it to break it. Each row below is a case that held against the plan, with the fix that went
into the specification and the bench run that covers it. Bench runs are named by their ``+test`` argument,
and the bench prints the case's identifier with each check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - After an odd number of bridge accesses both toggles of a toggle handshake are 1. A reset of the
       core alone clears its side and then repeats the last write. A reset of the ring alone hides the
       next request. A core reset during an access is refused on the ring but performed after release.
     - high
     - The bridge uses a four-phase level handshake whose idle state is all low. Either reset clears both
       halves, the ring answers NOT_READY while it sees the core in reset, and after any clear the core
       performs nothing until it has seen the request low. The minimum reset length is four ring cycles.
     - ``resets``: each reset alone after odd and even access counts, in every ring cycle of an access in
       flight, an access in the first cycle after each reset, both resets together from random starts
   * - DR2
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets, so the electrical
       check fails on over a hundred pins.
     - high
     - ``wmask0`` is tied high. The address pins are listed as macro pins with a reason, the SDC sets their
       maximum transition, repair uses a run-time Liberty copy without the limit, and the drivers are placed
       at the pins.
     - Placed-design slew report at those pins, and the electrical check of the routed design
   * - DR3
     - The NCO reads its table on both ports every cycle, so a ring access to the table during a sweep
       either hangs the bridge or corrupts the LO of all four mixers.
     - medium
     - A halt bit stops the NCO. Table accesses are performed only while it is halted, coefficient
       accesses only while the sequencer is stopped, and both are REFUSED otherwise.
     - ``load``: accesses while running are refused and the results stream on unchanged, accesses while
       halted are performed and read back
   * - DR4
     - With ``res_ready`` registered like the other ports, the sink takes one entry and the block still
       shows it valid in the next cycle, so the entry is taken twice.
     - medium
     - ``res_ready`` enables the result output register directly, within the north budget.
     - ``backpressure``: ready held, toggled every cycle and random, each beat exactly once and in order
   * - DR5
     - Q8.24 holds ratios below 128. With b at -6 dBFS and a at -50 dBFS the ratio wraps and enters the
       average with its sign flipped.
     - medium
     - Each component saturates at plus or minus (2^31 - 1), and the result tag marks it.
     - ``saturation``: the saturated value and the tag for that case, positive and negative, each component
       of each ratio saturated alone, and exact ratios with abs(a)^2 at every bit position from 16 to 45
   * - DR6
     - A frame that starts one ring cycle after the ring reset is released loses its first bytes in the
       reset synchronizer, and a data byte is taken as the header.
     - medium
     - ``ring_in_frame`` is high for every byte of a frame, and after a ring reset nothing is decoded or
       forwarded until the strobe has been seen low.
     - ``resets``: frames starting 0 to 3 ring cycles after the release, and a frame in progress at the
       release
   * - DR7
     - At two multiply-accumulate units per FIR, the second reads the history through port 1, about
       0.9 mm from the first, and misses the lockstep schedule.
     - medium
     - Port 1's registers sit in the edge strip with a transport stage each way. MACS is 1, so port 1 is
       tied off and the case does not arise.
     - Does not arise at MACS = 1
   * - DR8
     - Routing to zero setup slack leaves nothing for the kit update, which slows wire-loaded gates by 3 to
       6%.
     - medium
     - The routed design keeps +0.3 ns of setup slack at ss, checked once with met1 to met3 capacitance
       scaled by 1.12.
     - A run record of the routed slack with the frozen and the scaled capacitance
   * - DR9
     - Keeping 18 bits of a product below 2^28 and then scaling the CIC by 2^-3k leaves a full-scale tone at
       half the history range.
     - low
     - The plan derives the bits kept and scales the CIC output by 3/8, so a full-scale tone sets the top
       magnitude bit and a full-scale square wave still fits.
     - ``scaling``: full-scale tone and square wave at R = 32 and R = 4096
   * - DR10
     - At R = 4096 and T = 256 the FIR window spans 128 outputs. A source that locks within one output
       and a K of 8 let the detector report settled on the old point's phase, and the old ratio is stored
       under the new point.
     - high
     - After lock the sequencer discards T/2 + 2 outputs before it counts the K settled ones.
     - ``settle``: a new point with a different amplitude at R = 256, whose result is the new point's, and
       points whose reference turns inside and outside the slope threshold
   * - DR11
     - A reset of one domain clears bridge flops asynchronously while running logic in the other domain
       samples them, so a register write can land with part of its address or data cleared.
     - high
     - The other domain's reset crosses as a synchronized level and clears each half synchronously. The
       payload registers are not reset.
     - ``resets``: a reset in every ring cycle of an access in flight, with the configuration checked after
       each
   * - DR12
     - A zero ratio from a weak reference is stored in the first sweep and pulls later averages down after
       its mark has gone.
     - medium
     - A weak point leaves the buffer unchanged. In the first sweep it stores the empty marker 0x80000000,
       which the next valid sweep replaces.
     - ``sweep``: a point with a weak reference in the first sweep and good ones after
   * - DR13
     - The overrange bits enter the block and are used by no unit, so a clipped receiver gives a wrong
       ratio that is averaged as valid.
     - medium
     - Each receiver's overrange marks the outputs within the span of its CIC and FIR, and the result tag
       carries the mark.
     - ``sweep`` and ``reverse``: overrange on a test receiver and on the reference
   * - DR14
     - A core reset during a source step can pair the old acknowledge with a new request, so the source and
       the sequencer disagree on the point.
     - medium
     - The step handshake is four-phase, and the sequencer raises a request only while the acknowledge is
       low.
     - ``handshake``: core resets around each phase of the step handshake with a slow source
