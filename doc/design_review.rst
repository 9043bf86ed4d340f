Design review
=============

The plan was reviewed twice by readers who had only the requirements and the plan, and who worked concrete
cases through it to break it. Each row below is a case that held against the plan, with the fix that went
into the specification and the bench run that covers it. Bench runs are named by their ``+test`` argument,
and the bench prints the case's identifier with each check. Rows DR15 to DR23 concern the floorplan and clock tree
after run r10. Where their fix is not yet made, the row says so under Covered by.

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
   * - DR15
     - The coefficient SRAM now spans x 1,510 to 2,193 um, and its centre lies 270 um east of the core
       centre, while the FIRs stand at their history SRAMs between x 646 and 1,666 um. Of its 683 um
       width, 466 um lie between point buffers 0 and 2, and it no longer sits between the north and south
       FIRs as the region table says. The coefficient word is registered once "at the centre", but the
       core centre lies inside this SRAM and the centre of the four FIRs inside the NCO table. The longer
       wires cost little at 12.5 ns. The farthest FIR is about 2 mm from the capture registers over two
       register stages, about 0.7 ns of buffered wire each against 10.5 ns, and the move adds about 0.08 ns.
     - low
     - The region table gives the SRAM's actual place (middle band, east of the NCO channel, between point
       buffers 0 and 2), and the plan says where the middle register of the coefficient word stands.
     - not yet covered
   * - DR16
     - No cell may stand in the NCO channel over the macros' height, and the launch registers of its side
       pins stand at its mouths. The coefficient SRAM's port 0 address pins (``addr0[2]`` to ``addr0[8]``)
       lie 141 to 185 um above its bottom edge, and their registers at the south mouth stand about 180 to
       230 um from them. Those of the NCO table's port 1 address pins (68 to 97 um up) stand about 105 to
       135 um away. The plan drives every address pin from a register within 100 um. With a register's
       output diffusion of 0.43 um2, the antenna side-area rule lets only about 100 um of met3 or met4
       reach a pin of 0.06 um2 gate area, so these nets need diodes, which the blockage also pushes to the
       mouths.
     - medium
     - After global placement the blockage opens a strip 15 um wide along each group of side pins in the
       channel, and the launch registers of those pins are moved into it beside their pins. Legalization
       settles them there. Repair buffers can still take a free site in a strip.
     - Placement log of each run (pin strips and moved registers), and the antenna check of sign-off
   * - DR17
     - The select and write enable pins in the channel (``csb0`` and ``web0`` of the coefficient SRAM,
       ``csb1`` of the NCO table) are driven through an inverter, because the wrappers drive them with
       ``~cs``, ``~we`` and ``~cs1``. The move of launch registers follows buffers only. Neither the
       register nor the inverter of these three pins is moved to a mouth, and the length of their wires
       is left to global placement.
     - low
     - The move follows inverters as well, as the SRAM clock skew check does, and places the register and
       every buffer and inverter behind the pin at the pin.
     - Placement log of each run, and the slew and antenna checks of sign-off
   * - DR18
     - The floorplan check holds only channels narrower than 120 um to the 60 um minimum, and it looks for
       cells only in the 10 um halos. A middle channel narrowed again below 180 um, or a cell inside it,
       passes the check. The plan does not say whether the channel's rows keep their well taps.
     - low
     - The plan says whether well taps stand in the channel. The floorplan check holds the channel to
       180 um and fails on any other instance inside it over the macros' height.
     - not yet covered
   * - DR19
     - The re-tap picks the net of the delay chain that brings the write registers' mean arrival nearest to
       the SRAM clock pin, but the 0.3 ns window holds for each register at both corners. The tap moves in
       whole delay buffers, and in run r04 three of them gave 1.6 ns at ss, about 0.53 ns each. A branch
       whose mean is 0.85 ns late can then reach only +0.32 or -0.21 ns, and one 1.83 ns late only +0.24
       or -0.29 ns. A register more than 0.06 or 0.09 ns beyond its branch's mean, on the side of that
       residue, then stays outside the window although the rule was followed. The rule names no corner, while in run r10 the same branches were
       up to 1.83 ns late at ss and 0.62 ns at ff. The script also passes over a gate without a report
       when it finds no delay chain.
     - medium
     - The rule chooses the tap that minimizes the largest offset of any of the port's launch and capture
       registers at ss and at ff, as the SRAM clock skew check measures them. It trims the remainder with
       a clock buffer on the gate's input, not with a delay cell, which the kit update withdraws. The step
       reports each gate's result and stops with an error when a register stays outside 0.3 ns or a gate
       that clocks write registers has no chain.
     - not yet covered
   * - DR20
     - The re-tap runs after the repeater pass. The pass shares one repeater among far sinks within 150 um
       of each other (the history and multiply-accumulate gates of one FIR on one net, for example), and
       where a gate's repeater serves other clock pins too, the script moves the gate's own clock pin. The
       gate is then fed over more than 300 um from a net of the chain with no repeater. In run r09 such
       wires left clock gates and far registers over 150 ps at tt (worst 360 ps). The upper nets of the
       chain also take the moved wire, and no slew repair or check follows before sign-off.
     - medium
     - A gate that shares a repeater gets one of its own before its input is moved. The repeater pass runs
       again on the nets that the re-tap changed, and the step ends with a clock slew check against
       150 ps at tt on the placement estimate.
     - not yet covered
   * - DR21
     - With each clock repeater at its sinks' centre, the whole long wire hangs on the driver's net and
       ends at the repeater's input, which the repeater rule leaves alone. The ring port registers north
       of point buffer 0 have their leaf buffer south of it. The route round the SRAM that gave 430 ps at
       tt from a clkbuf_8 in run r10 now runs from that leaf buffer to the repeater's input. The slew moves
       from the registers to a pin of the clock tree, and the leaf's own registers carry the wire's load.
     - medium
     - A clock wire whose route round an SRAM is longer than 300 um gets a repeater about every 300 um
       along that route, the last at the sinks. The plan states that the 150 ps limit holds at every pin
       of the clock tree, buffer inputs included.
     - not yet covered
   * - DR22
     - The SRAM clock skew check follows port 0 only (``clk0``, ``dout0`` and the port 0 inputs). The NCO
       table reads the cosine on port 1 every cycle. Under the changed rule its ``clk1`` has a buffer of
       its own at the port 1 capture leaf on the top edge, while the port 1 launch registers stand at the
       top and bottom edges and at both channel mouths, up to 417 um apart. None of them is held to the
       0.3 ns window.
     - medium
     - The check also follows port 1 wherever it is used, which is the NCO table only, with the ``dout1``
       capture registers and the ``addr1`` and ``csb1`` launch registers against ``clk1``.
     - ``scripts/sram_clock_skew.py`` follows port 1 where its read data is captured. On run rel5's clock
       tree database (placement estimates) the NCO table's port 1 registers read -0.517 to -0.736 ns from
       ``clk1`` at ss, outside the window; the release databases were built without a fix
   * - DR23
     - Port 1 is tied off on nine SRAMs, but the wrappers connect its ``clk1`` to the clock. By the
       changed rule each such pin takes its buffer at port 0's capture leaf on the pin edge, while
       ``clk1`` lies on the opposite edge, at least 513 um away on the 256-word macro and 541 um on the
       512-word one. Nine clock wires of over half a millimetre then run round the macros with 18 buffers
       for ports that never read. The Liberty gives ``clk1`` the same internal energy per edge whether
       ``csb1`` is high or low.
     - low
     - Where port 1 is tied off, the wrapper ties ``clk1`` low, once the macro is known to need no clock
       on a deselected port. Until then such a pin is fed from the clock leaf nearest to it, since its
       arrival does not matter.
     - not yet covered
