# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![if_detector after routing and closure, run r12e, cells coloured by unit](runs/r12e-final.png)

Release 1.1 is commit 6e866d8, tagged `v1.1`. One `make signoff SIGNOFF_FLAGS=--release` from a clean
clone (run rel3, 8 threads, 5 hours) gave **SIGNOFF PASS** under signoff's release bars for the frozen
design `if_detector` (30 groups) and for the kit-update ECO `if_detector_eco` (31 groups), each in modes
func and shift, and every own check of both passed (the SRAM clock skew check then followed port 0 only). The clone began at commit a13fe2b and was moved to
6e866d8 during detailed routing, so that the sign-off steps would not stop on `--record` under
`--release`; the commits in between change no input of a flow stage (`runs/r14-release.rst`). Release 1.0
(commit b79578a, tag `v1.0`) was handed off before that sign-off, from the same databases.

Two later runs from an empty clone repeated it without moving the clone (`runs/r14-release.rst`). rel4, at
commit c3086c5, reached SIGNOFF PASS of both configurations with every database as rel3's, and was then
cut off by a shutdown of its machine before `make signoff` ended. rel5, at commit c8f864d on a replaced
machine, rebuilt the routed and final databases and the netlist byte for byte, 4 hours 54 minutes to the
final database, gave SIGNOFF PASS of `if_detector` (30 groups) under the release bars, and was stopped
before the frozen design's own checks and the ECO part had ended.

**The head of main is not signed off.** After release 1.1 the SRAM clock skew check was extended to port
1, and it fails on the release databases: the NCO table's port 1 registers stand up to 0.633 ns from
`clk1` at ss, against the plan's 0.3 ns (`runs/r15-sram-port1.rst`). The closure stage's SRAM clock trim
now covers port 1 as well. On a copy of rel5's routed database the changed closure stage (trial6b)
brought that port to -0.164 to +0.008 ns at ss on its final database, extracted, with every SRAM port
inside the window and setup and hold as before, but that database has not been through sign-off, and the
kit-update ECO has not been run on it. Release 1.1 remains the signed-off hand-off.

The frozen design's final database, rebuilt byte for byte in rel3, is r12e's: r12's routed database
through the closure stage (`runs/r12e-closed.rst`). It has setup +0.352 ns at ss and hold +0.062 ns at ff,
no pin over its slew or capacitance limit, clock slew 125 ps, taps within 13.8 um, clean DRC and LVS,
antennas, the RTL comparison, 183 mW and IR drop 0.44%, all within 2% of the record in `runs/signoff.csv`.
The project's own checks passed: floorplan and scan chains, scan shift through all eight chains, four-state
simulation, hold buffers (0.80% of cell area), SRAM clock skew on port 0 (worst -0.291 ns at ss), the setup margin
for the kit update, the views against the block (6.6 ps) and the bench with assertions.

The kit-update ECO (eco7, byte-identical in r14 and rel3) replaced 5,919 withdrawn instances and changed or
added 0.12% of the instances beyond them. On the updated kit it has setup +0.267 ns at ss and hold +0.064 ns
at ff, no slew or capacitance miss, clean DRC and LVS, 185 mW and IR drop 0.44%, with every own ECO check
passing, SRAM clock skew at -0.299 ns among them (`doc/kit_update.rst`).

## Targets and results

Figures are from run r12e (commit 78804b5 for the closure stage, r12's scripts before it) unless another
source is named. rel3 rebuilt r12e's final database byte for byte and its sign-off gave the same figures.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | met, +0.352 ns worst setup in func, extracted | signoff slack, r12e |
| Ring clock 25 MHz, 1 ns uncertainty | met | signoff slack, r12e |
| Hold 50 ps uncertainty, at ff | met, +0.062 ns in func and shift | signoff slack, r12e |
| One output per receiver every 64 cycles at R = 32 | 64 (`bench_output_cycles`) | signoff bench, r12e |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run | signoff bench, which evaluates the assertions (r16), r12e |
| About 38,000 cells (ceiling 76,000) | 73,807 after synthesis (speed-mapped, MACS = 1) | signoff size, r12e |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed | signoff, r12e |
| Outline 3,163 x 2,259 um, frozen with the RTL | 3,163 x 2,259 um, 49.7% utilization after routing | signoff goals, r12e |
| Routed setup slack of +0.3 ns at ss, and with met1 to met3 capacitance x 1.12 | +0.353 ns with the kit's rules, +0.080 ns with the capacitance raised (r12: +0.301 and +0.008 ns) | `scripts/cap_margin.py`, r12e |
| Static IR drop 3% per rail, SRAMs at 5 mW | 0.44% at tt, 183 mW on the workload | signoff ir and power, r12e |
| Slew 0.75 ns, pin capacitance | met, worst 0.645 ns (an SRAM address pin) and 26.8 fF against 27.6 (an SRAM output) at ss (r12: 8 pins over, 0.781 ns) | signoff electrical, r12e |
| Clock slew 150 ps at tt | met, worst 125 ps | signoff clocks, r12e |
| Taps within 15 um, LVS | met, worst 13.8 um; LVS clean | signoff placement and lvs, r12e |
| DRC | clean | signoff drc, r12e |
| SRAM clock within 0.3 ns of its registers | port 0 of every SRAM: met, worst -0.291 ns at ss. Port 1 of the NCO table, which the check follows after release 1.1: **not met**, its registers -0.481 to -0.633 ns from `clk1` at ss (-0.170 to -0.232 at ff) on the release's final database, extracted with the kit's rules | `scripts/sram_clock_skew.py`, r12e (port 0) and rel5's final database (port 1) |
| Hold buffers under 8% of cell area | 0.80% | `scripts/hold_buffers.py`, r12e |
| Coverage 90% of lines and branches | 98.4% of lines, 96.5% of branches | signoff coverage, r12e |
| Mutants 85% over all modules, 70% in control | 86.7% and 85.0% | signoff mutants, r12e |
| Hand-off views match the block's timing within 20 ps | met, largest difference 6.6 ps at ss, 5.2 at tt, 4.3 at ff over 750 arcs each | `make views_check`, r12e |
| Kit-update ECO: every target on the updated kit, no withdrawn instance, under 8% changed beyond the replacements | 5,919 replaced, 0.12% changed beyond them; setup +0.267 ns at ss, hold +0.064 ns at ff, no slew or capacitance miss, clock slew 120 ps, DRC and LVS clean, 185 mW, IR drop 0.44%; SIGNOFF PASS under the release bars; every own ECO check passed (SRAM clock skew -0.299 ns, hold buffers 0.87%, views 7.4 ps) | ECO sign-off and own checks, eco7 in rel3 at 6e866d8 (`doc/kit_update.rst`) |

## RTL freeze

The RTL is frozen at commit ce047dc, after the ratio unit's last pipeline change. The outline is frozen with
it: 73,817 synthesized cells of 695,103 um2 and SRAMs of 2,470,081 um2 fill a core of 7,026,619 um2 to 45%,
which gives a die of 3,163 x 2,259 um (7.15 mm2), now a locked goal of the specification.
`scripts/check_floorplan.py` fails on any other die. A later RTL change needs a reason from a report, a
review or a failing test. The checks on the final netlists of r08 to r12 called for none.

## What is open

`signoff/pending` lists what the sign-off command still finds open; the project's own weaknesses follow.

- rel3 is not strictly one `make signoff` of a single commit: its clone moved from a13fe2b to 6e866d8
  during detailed routing (above). A run of a single commit from an empty clone has not been made.
- In a clone outside the project's own folder signoff's lock check has nothing to compare (N/A in rel3);
  `signoff lock` in the project's folder passes.
- The setup margin for the kit update with met1 to met3 capacitance raised by 12% is thin: +0.080 ns at ss on r12e, against +0.353 ns with the kit's rules (0.27 ns lost). The target asks for that figure to be recorded, not for a bound on it.
- The NCO table's port 1 misses the plan's 0.3 ns window between an SRAM clock and its registers. The
  SRAM clock skew check follows port 1 after release 1.1 (until then it followed port 0 only, and the
  release checks above passed on port 0): on the release's final database its 32 capture and 10 launch
  registers read -0.481 to -0.633 ns from `clk1` at ss. The tree puts `clk1` behind two buffers, one
  beside the capture leaf 493 um from the pin and one at the pin, and the release's closure stage trimmed
  port 0 only. Setup and hold of those paths pass sign-off. `make signoff` at the head of main fails on
  this check until a run with the changed closure stage shows otherwise.
- The closure stage's SRAM clock trim changed after release 1.1: it trims port 1 where read, estimates
  again every net that a trial edit touches (a trial delay cell had dropped a 493 um wire's parasitics,
  so that the trim read 0.21 ns too early), and passes over antenna diodes when it looks for a clock pin's
  buffer chain. It has run only in trial6b, `make final` on a copy of rel5's routed database: on its
  final database the SRAM clock skew check passed on both ports (port 1 worst -0.164 ns at ss,
  extracted). A full `make signoff` with it is the next run.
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
`scripts/check_floorplan.py`. It took 18 minutes through `.ci/run` in a clean clone with an empty HOME (commit c8f864d, 4 threads).

Other targets: `make synth`, `make floorplan`, `make place` (timing-driven placement and repair, about an
hour at 8 threads), `make cts`, `make global_route`, `make route`, `make final` (the closure stage on the
routed database, then the final database, netlist and GDS), `make views` (GDS, abstract LEF, netlists, SPEF
and Liberty by corner, SDC by mode, in `build/if_detector/views`), `make views_check` (each Liberty
abstract's port timing against the block's own), `make views_export` (the LEF and Liberty abstracts into
`views/`), `make eco` (the kit-update ECO on the final database, in `build/if_detector_eco`), `make
eco_views`, `eco_views_check` and `eco_views_export` (the same for the ECO, into `views/kit_update/`),
`make frozen_signoff` and `make eco_signoff` (each half of `make signoff`), `make check`, `make early` and
`make step STEPS=...` (single flow steps in a build folder). `NUM_CORES` sets the thread count (4 by
default; the runs in `runs/` used 4 to 8) and `BUILD` the build folder (`build/if_detector`). Each stage
runs again only when the content of its inputs changes.

The closure stage (`flow/tcl/eco.tcl` without a kit update) extracts the routed wiring with the kit's
rules, repairs clock slew at register and SRAM clock pins, splits a clock net over the slew limit
onto twin drivers for its far loads, trims each SRAM port's clock (port 0, and port 1 where read) where one of its registers stands over 0.25 ns
from it, buffers SRAM outputs still over their capacitance limit, repairs slew, capacitance, setup (to
+0.35 ns at ss) and hold against the func constraints, sizes up the drivers of pins still over 80% of the
slew limit or buffers their far loads halfway, legalizes only new and resized cells, reroutes the changed
nets, repairs antennas and fills; a second round runs where the first still misses setup or hold or leaves
a standard-cell pin over the slew limit. On r12e its setup figure came within 1 ps of sign-off's
(`runs/r12e-closed.rst`).

`make signoff` builds to GDS from a clean checkout, then runs two parts side by side. The frozen part builds
the views, runs `signoff run signoff/if_detector.toml` (every group, both modes, with `--record`, or with
`--release` for `SIGNOFF_FLAGS=--release`, which compares the figures with the committed record instead) and
the project's own checks: floorplan and scan chains, scan shift simulation, four-state simulation,
hold-buffer area, SRAM clock skew, the capacitance margin of the kit update and the views against the
block's timing. The ECO part builds the kit-update ECO and its views, runs `signoff
run signoff/if_detector_eco.toml` and the ECO's own checks (`doc/kit_update.rst`). Every check runs even
when another fails, and the target fails if any did. At 8 threads the flow took 4 hours to the routed
database in r12 (global placement 58 minutes, global routing with its repairs 67, detailed routing 48), and
the closure stage two rounds of 24 and 15 minutes in r12e; the views took 10 minutes, the sign-off command
32 to 50 minutes (DRC most of it) and the project's checks about 20. In r14 at 8 threads the ECO part took 1
hour 47 minutes from the final database: synthesis with the updated Liberty 4 minutes, rounds of 32, 12 and
11 minutes (21,206, 142 and 16 nets rerouted), the report and GDS 4, the views 2, the sign-off command 33
and the own checks 9. In rel3, `make signoff` from a clean clone took 4 hours 59 minutes: 3 hours 8 minutes
to the final database (placement 54 minutes, global routing 48, detailed routing 40, closure 34), then the
frozen part, about an hour, beside the ECO part's 1 hour 51 minutes. Machines differ: on the machine of
rel5 the same 8-thread flow took 4 hours 54 minutes to the final database (placement 77 minutes, clock tree
11, global routing 100, detailed routing 58, closure 44), so a whole `make signoff` there needs about 8
hours, more than one working session. At one reading in rel3 the frozen
sign-off and the ECO held 27 GB of memory between them, so leave no other large run beside them (a third
sign-off beside them was killed for memory in r14). With every stage already built, the two sign-off
commands ran side by side, and the kernel killed the ECO's for memory (rel7); since then the two parts'
sign-off commands and own checks take turns under a lock, while the ECO builds beside the frozen part.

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
| `signoff/` | Sign-off configuration, locked limits and the open items |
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
