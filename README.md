# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![if_detector after routing, closure and the useful-skew stage, run r19 at 1f0dc18, cells coloured by unit](runs/r19-final.png)

The RTL changed at commit 75ef4d9, in the leveling unit alone, so that a `TRIM` or `LEVEL_CLAMP` write that
meets a leveling update neither loses the update nor mixes two settings (`runs/leveling-writes.rst`). Run
r19 lays the block out again from synthesis at that RTL, with the outline, the SRAM placement and the pins
as before, and builds the kit-update ECO on it (`runs/r19-relayout.rst`). The closure stage left one
endpoint under the setup margin that the plan keeps for the kit update, and a useful-skew stage after it
(1f0dc18) took setup at ss from +0.264 to +0.406 ns with one clock buffer.

Both configurations are signed off. `signoff run signoff/if_detector.toml` gave **SIGNOFF PASS** for
`if_detector` (29 groups, modes func and shift) at commit f661b27 on r19's final database, and `signoff run
signoff/if_detector_eco.toml` gave **SIGNOFF PASS** for `if_detector_eco` (30 groups) at commit e5bd925 on
the kit-update ECO built on that database (`make eco` at 3e81d88). Every own check passed on each, and
no sign-off item is pending (there is no `signoff/pending`).

The bench has gained three tests since, at commit 9000807, with no RTL change: an exact lower bound on
the outputs that a point takes, a start of all ones in the saturation run, and FLOOR at the edge of the
weak mark (`runs/bench-and-mutants.rst`). At that commit signoff's lock, design, bench, coverage and
mutant groups pass, and gatesim passes on the synthesized netlist. The first five pass again at 9a51162,
which changes one failure message of the bench. Gatesim on the final netlists of r19
and its ECO has not been run with the new bench.

Release 1.2 (commit 2ee9e3f, tag `v1.2`), on the leveling RTL before 75ef4d9, was signed off under
signoff's release bars in runs rel8 and rel9 (`runs/r17-release.rst`, `runs/r18-clean-clone.rst`); the
table gives its figures beside r19's.

## Targets and results

The r19 column gives the sign-off and own checks of r19's final database and of its kit-update ECO, each
with its run and commit. The release 1.2 column gives rel8's at commit 2ee9e3f on rel6's final database.

| Target (specification) | Current RTL (r19) | Release 1.2 (rel8, leveling RTL before 75ef4d9) |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | met, +0.405 ns worst setup in func, extracted (signoff slack, r19 at f6c88be) | met, +0.352 ns worst setup in func, extracted (signoff slack) |
| Ring clock 25 MHz, 1 ns uncertainty | met (signoff slack, r19) | met (signoff slack) |
| Hold 50 ps uncertainty, at ff | met, +0.062 ns in func and shift (signoff slack, r19) | met, +0.062 ns in func and shift (signoff slack) |
| One output per receiver every 64 cycles at R = 32 | 64 (signoff bench, r19) | 64 (signoff bench) |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run, also against aimed register writes (signoff bench, r19) | 7, held by the same assertion (signoff bench, which evaluates the assertions, `runs/r16-bench-assertions.rst`) |
| About 38,000 cells, ceiling 76,000 (`size_ratio` 1.0) | 68,879 logic cells of 73,497 synthesized (signoff size at a ceiling of 76,000, r19) | 73,807 after synthesis (signoff size, then at a ceiling of 1.5 times 76,000) |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed (signoff goals, r19) | 2,470,081 um2 placed (signoff) |
| Outline 3,163 x 2,259 um, frozen with the RTL | 3,163 x 2,259 um, 49.7% utilization after routing (signoff goals and placement, r19) | 3,163 x 2,259 um, 49.7% utilization after routing (signoff goals) |
| Routed setup slack of +0.3 ns at ss, and with met1 to met3 capacitance x 1.12 | met, +0.406 ns with the kit's rules; +0.131 ns with the capacitance raised (`scripts/cap_margin.py`, r19) | +0.353 ns with the kit's rules, +0.077 ns with the capacitance raised (`scripts/cap_margin.py`) |
| Static IR drop 3% per rail, SRAMs at 5 mW | 0.44% at tt, 183.5 mW on the workload (signoff ir and power, r19) | 0.44% at tt, 183 mW on the workload (signoff ir and power) |
| Slew 0.75 ns, pin capacitance | met, worst 0.308 ns at ss (an SRAM address pin), no pin over its capacitance limit (signoff electrical, r19) | met, worst 0.645 ns (an SRAM address pin) and 26.8 fF against 27.6 (an SRAM output) at ss (signoff electrical) |
| Clock slew 150 ps at tt | met, worst 123 ps (signoff clocks, r19) | met, worst 125 ps (signoff clocks) |
| Taps within 15 um, LVS | met, worst 13.8 um; LVS clean (signoff placement and lvs, r19) | met, worst 13.8 um; LVS clean (signoff placement and lvs) |
| DRC | clean (signoff drc, r19) | clean (signoff drc) |
| SRAM clock within 0.3 ns of its registers | met on every read port, worst -0.162 ns (capture, averaging buffer 0) and +0.224 ns (launch, averaging buffer 3) at ss (`scripts/sram_clock_skew.py`, r19) | met on every read port: worst -0.291 ns at ss on port 0; port 1 of the NCO table -0.163 to +0.009 ns (capture) and -0.126 to -0.075 ns (launch) at ss (`scripts/sram_clock_skew.py`) |
| Hold buffers under 8% of cell area | 0.83% (`scripts/hold_buffers.py`, r19) | 0.80% (`scripts/hold_buffers.py`) |
| Coverage 90% of lines and branches | 98.45% of lines, 96.5% of branches (signoff coverage, r19) | 98.4% of lines, 96.5% of branches (signoff coverage) |
| Mutants 85% over all modules, 70% in control | 86.7% and 85.0% (signoff mutants, r19); 86.7% and 90.0% with the bench of 9000807 (signoff mutants at 9000807 and 9a51162) | 86.7% and 85.0% (signoff mutants) |
| Hand-off views match the block's timing within 20 ps | met, largest difference 7.4 ps at ss, 6.3 at tt, 4.7 at ff over 750 arcs each (`make views_check`, r19) | met, largest difference 6.6 ps at ss, 5.2 at tt, 4.3 at ff over 750 arcs each (`make views_check`) |
| Kit-update ECO: every target on the updated kit, no withdrawn instance, under 8% changed beyond the replacements | met: 5,869 replaced, 108 changed beyond them (0.12%); setup +0.339 ns at ss and hold +0.057 ns at ff (signoff slack); port skew 0.263 ns at ss; clock slew 126 ps at tt; worst slew 0.160 ns at ss, no slew or capacitance miss; DRC and LVS clean; 185.8 mW, IR drop 0.44%; SIGNOFF PASS, 30 groups; every own ECO check passed (SRAM clock skew -0.172 ns, hold buffers 0.91%, views 5.4 ps) (r19 ECO, built at 3e81d88, signed off at e5bd925, `doc/kit_update.rst`) | 5,919 replaced, 0.14% changed beyond them; setup +0.252 ns at ss, hold +0.062 ns at ff, no slew or capacitance miss, clock slew 121 ps, DRC and LVS clean, 185 mW, IR drop 0.44%; SIGNOFF PASS under the release bars; every own ECO check passed (SRAM clock skew -0.299 ns, hold buffers 0.87%, views 7.4 ps at ss) (eco8, `doc/kit_update.rst`) |

## RTL freeze

The RTL is frozen at commit ce047dc, after the ratio unit's last pipeline change. The outline is frozen with
it: 73,817 synthesized cells of 695,103 um2 and SRAMs of 2,470,081 um2 fill a core of 7,026,619 um2 to 45%,
which gives a die of 3,163 x 2,259 um (7.15 mm2), now a locked goal of the specification.
`scripts/check_floorplan.py` fails on any other die. A later RTL change needs a reason from a report, a
review or a failing test. There has been one: the leveling change of 75ef4d9, for the write sweep that
fails without it (`runs/leveling-writes.rst`). The die stays as frozen.

## What is open

No sign-off item is pending. The project's own weaknesses follow.

- Hold at ff in the kit-update ECO is +0.057 ns by sign-off, on `u_ring_if/node[1]` to `node[0]`, 7 ps
  above the 50 ps of hold uncertainty that the specification already takes off; the frozen design's is
  +0.062 ns on the same path.
- The ECO's repeater step sizes the clock twin that the rounds' clock split put beside
  `clkbuf_1_1_0_core_clk`, 930 um from FIR b2's MAC gate, up to `clkbuf_16`, and gives its net the double
  spacing of the tree net that feeds it. The twin's far end then reads 0.514 ns of slew at ss by the step's
  own extraction; a net that sizing does not bring under the limit gets a repeater, which adds a stage to
  one branch of the tree, and the step checks no port skew itself: sign-off's clocks group judges it.
- The rtl check of sign-off needs a `[[retimed]]` entry in both sign-off configurations for registers that
  synthesis removes: `u_ring_if.response_last`, whose bits 0 and 1 fold into constants since no reset sets
  them and every load writes 1 or 5, and nine bits of the ratio unit's partial-product registers. On r19,
  without the entry, the check found no partner for three of them and failed on the 17 registers that
  they feed; with it, all compare points but one (`u_ring_bridge.held_status[2]`, on 20,000 random
  cycles) were proved. Release 1.2's sign-off passed rtl without the entry on the same ring and ratio
  RTL; what made the difference was not found.
- The useful-skew stage delays `u_ratio/pair_low[24]`'s clock by one `clkbuf_2` (0.14 ns at ss); the
  paths that it launches keep +0.65 ns and its captured paths +0.29 ns of hold at ff by the stage's own
  timing. The buffer stands outside the clock tree builder's balance.
- The useful-skew stage and the ECO's repeater step repeat the closure stage's code that legalizes new
  cells, reroutes their nets and fills again (about 50 lines, found by the `duplicates` tool). One
  procedure file for the three changes the inputs of the closure, the useful-skew stage and the ECO, so
  it waits for the next layout.
- The write sweep sees every mix of two leveling settings but one: an update that took the old lowest
  trim with the new highest would give the same word as the old setting at a step of -1
  (`runs/leveling-writes.rst`).
- Six mutants survive the bench of 9000807, within the bars; `runs/bench-and-mutants.rst` gives each
  with its reason.
- One fault of the ratio unit, clip marks of ratio 1 that are never written, shows only from a start in
  which a mark is one, so only the saturation run, which starts from all ones, can catch it. No RTL run
  starts from random values (`runs/bench-and-mutants.rst`).
- In a clone outside the project's own folder signoff's lock check has nothing to compare (N/A in rel3
  to rel8 and in r19); `signoff lock` in the project's folder passes.
- The setup margin for the kit update with met1 to met3 capacitance raised by 12% is thin: +0.131 ns at
  ss on r19's final database, against +0.406 ns with the kit's rules (0.275 ns lost). The target asks for
  that figure to be recorded, not for a bound on it.
- `runs/signoff.csv`, the record that the release bars compare with, holds r19's figures, written with
  `--record` by the frozen sign-off at f661b27 and the ECO's at e5bd925. No release run has compared with
  it yet.
- The plan's review rows DR15 to DR23 name further weaknesses of the floorplan and clock tree changes
  (`doc/design_review.rst`).
- The closure stage splits a clock net over the slew limit, and its twins reach their loads 0.25 to
  0.33 ns earlier than the driver they stand beside did (placement estimate); on r12e that moved the
  MAC gates of FIRs a2 and b2 and the sum gate of the averaging unit, with hold at ff left at +0.062 ns.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench (which evaluates the RTL's assertions), coverage and mutant checks,
synthesizes, floorplans and places the
block globally in `build/ci`, then runs `signoff run --early` on that database and
`scripts/check_floorplan.py`. It took 28 minutes through `.ci/run` in a clean clone with an empty HOME
(commit 232bc75, beside the ECO's sign-off run).

Other targets: `make synth`, `make floorplan`, `make place` (timing-driven placement and repair, about an
hour at 8 threads), `make cts`, `make global_route`, `make route`, `make closure` (the closure stage on the
routed database), `make final` (the useful-skew stage on the closure's result, then the final database,
netlist and GDS), `make views` (GDS, abstract LEF, netlists, SPEF
and Liberty by corner, SDC by mode, in `build/if_detector/views`), `make views_check` (each Liberty
abstract's port timing against the block's own), `make views_export` (the LEF and Liberty abstracts into
`views/`), `make eco` (the kit-update ECO on the final database, in `build/if_detector_eco`), `make
eco_views`, `eco_views_check` and `eco_views_export` (the same for the ECO, into `views/kit_update/`),
`make frozen_signoff` and `make eco_signoff` (each half of `make signoff`), `make check`, `make early` and
`make step STEPS=...` (single flow steps in a build folder). `NUM_CORES` sets the thread count (4 by
default; the runs in `runs/` used 4 to 12) and `BUILD` the build folder (`build/if_detector`). Each stage
runs again only when the content of its inputs changes.

The closure stage (`flow/tcl/eco.tcl` without a kit update) extracts the routed wiring with the kit's
rules, repairs clock slew at register and SRAM clock pins, splits a clock net over the slew limit
onto twin drivers for its far loads, trims each SRAM port's clock (port 0, and port 1 where read) where one of its registers stands over 0.25 ns
from it, buffers SRAM outputs still over their capacitance limit, repairs slew, capacitance, setup (to
+0.35 ns at ss) and hold against the func constraints, sizes up the drivers of pins still over 80% of the
slew limit or buffers their far loads halfway, legalizes only new and resized cells, reroutes the changed
nets, repairs antennas and fills; a second round runs where the first still misses setup or hold or leaves
a standard-cell pin over the slew limit. On r12e its setup figure came within 1 ps of sign-off's
(`runs/r12e-closed.rst`). The useful-skew stage (`flow/tcl/useful_skew.tcl`) then gives each register that
captures an endpoint still under +0.35 ns at ss one `clkbuf_2` at its clock pin, kept only where the
register's launch paths keep +0.35 ns, its captured paths +0.05 ns of hold and its clock pin the closure's
clock slew limit, and reroutes the nets that the buffer touches.

`make signoff` builds to GDS from a clean checkout, then runs two parts. The frozen part builds
the views, runs `signoff run signoff/if_detector.toml` (every group, both modes, with `--record`, or with
`--release` for `SIGNOFF_FLAGS=--release`, which compares the figures with the committed record instead) and
the project's own checks: floorplan and scan chains, scan shift simulation, four-state simulation,
hold-buffer area, SRAM clock skew, the capacitance margin of the kit update and the views against the
block's timing. The ECO part builds the kit-update ECO and its views, runs `signoff
run signoff/if_detector_eco.toml` and the ECO's own checks (`doc/kit_update.rst`). The ECO builds beside
the frozen part, and the two parts' sign-off commands and own checks take turns under a lock. Every check
runs even when another fails, and the target fails if any did.

A whole `make signoff` from an empty clone takes 5 to 8 hours at 8 threads, depending on the machine:
rel3 took 4 hours 59 minutes, rel9 about 7 hours 30 minutes (placement 71 minutes, global routing 112,
detailed routing 63, closure 49, the frozen part 70 beside the ECO's 95-minute build, then the ECO part
63; `runs/r18-clean-clone.rst`). In r19, at 12 threads, timing-driven global placement took 93 minutes, with a
quarter of its processor time in the kernel, and two of six samples of its main thread found it yielding
inside the timer's delay calculation, so r19 went on at 8 threads from the clock tree. The frozen sign-off and the ECO held 27 GB between
them at one reading (rel3), and the two sign-off commands side by side were killed for memory (rel7),
hence the lock; leave no other large run beside them.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench, twelve runs |
| `model/` | Bit-exact reference model of the data path (Python) |
| `tests/` | `gen_cases.py` and the vectors it writes to `tests/cases/` |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's variant |
| `flow/` | Flow settings by stage and the Tcl scripts of each stage |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | Sign-off configuration and locked limits (open items, when there are any, in `signoff/pending`) |
| `doc/` | Plan (the specification), interface guide, integration notes, design review |
| `runs/` | Run table and records |

## Tools

- `signoff` 1.6d, the project's sign-off command. Only its SIGNOFF PASS counts as signed off. Its bench
  check evaluates the RTL's assertions: its Verilator build has no `--assert`, but Verilator 5.046
  evaluates them without it, and a changed assertion failed the check (`runs/r16-bench-assertions.rst`).
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD 26Q2 and Yosys 0.69 with `read_slang`.
- Verilator 5.046 (bench), Icarus Verilog 13 (scan shift and four-state simulations of the netlist), KLayout 0.30 with its Python module
  in `$PYTHON_EXE` (layout picture), Python 3.
- The sky130A kit in `$PDK_ROOT`: sky130_fd_sc_hd and sky130_sram_macros.
