# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![if_detector after routing and closure, run rel6, cells coloured by unit](runs/rel6-final.png)

Release 1.2 is commit 2ee9e3f, tagged `v1.2`. `make signoff SIGNOFF_FLAGS=--release NUM_CORES=8` at that
commit (run rel8) gave **SIGNOFF PASS** under signoff's release bars for the frozen design `if_detector`
(30 groups) and for the kit-update ECO `if_detector_eco` (31 groups), each in modes func and shift, and
every own check of both passed, the SRAM clock skew check on ports 0 and 1 among them.

rel8 did not start from an empty clone. Its build folder held every stage already built: up to detailed
routing from rel5, an empty clone at c8f864d whose routed database is byte-identical to releases 1.0 and
1.1; the closure stage, the final database and the ECO from rel6 at commit 5e75132. At 2ee9e3f make found
the input hashes of every stage equal, so rel8 ran the views, the two sign-off commands and the own checks
(`runs/r17-release.rst`).

rel9 then built release 1.2 from an empty clone with one `make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`, at 8625ad9, which differs from 2ee9e3f in documents only. The run was cut off once in global
routing and started again with the same command; its first part, up to the clock tree, ran at 91515cb,
which differs from 8625ad9 in one README line. It gave **SIGNOFF PASS** of `if_detector` (30 groups) and
of `if_detector_eco` (31 groups), every own check of both passed, and make ended with exit 0. Its
floorplan, placed, clock tree, routed and final databases and the ECO's final database equal release
1.2's byte for byte (`runs/r18-clean-clone.rst`).

Release 1.2 differs from release 1.1 in the closure stage's SRAM clock trim, which now covers port 1 of
the NCO table (the only SRAM whose port 1 is read), and in the SRAM clock skew check, which now follows
that port. Release 1.1's final database had that port's registers up to 0.633 ns from `clk1` at ss,
against the plan's 0.3 ns; release 1.2's has them within -0.163 to +0.009 ns (`runs/r15-sram-port1.rst`).
The frozen design's sign-off figures stayed as they were; the ECO's setup at ss went from +0.267 to
+0.252 ns, and the setup margin with met1 to met3 capacitance raised from +0.080 to +0.077 ns.

Release 1.1 (commit 6e866d8, tag `v1.1`, run rel3) and release 1.0 (commit b79578a, tag `v1.0`) were
signed off with the SRAM clock skew check on port 0 only (`runs/r14-release.rst`).

The frozen design's final database (rel6) has setup +0.352 ns at ss and hold +0.062 ns at ff, no pin over
its slew or capacitance limit, clock slew 125 ps, taps within 13.8 um, clean DRC and LVS, antennas, the RTL
comparison, 183 mW and IR drop 0.44%, all within 2% of the record in `runs/signoff.csv`. The project's own
checks passed: floorplan and scan chains, scan shift through all eight chains, four-state simulation, hold
buffers (0.80% of cell area), SRAM clock skew on every read port (worst -0.291 ns at ss), the setup margin
for the kit update and the views against the block (6.6 ps).

The kit-update ECO on it (eco8, built in rel6) replaced 5,919 withdrawn instances and changed or added 0.14%
of the instances beyond them. On the updated kit it has setup +0.252 ns at ss and hold +0.062 ns at ff, no
slew or capacitance miss, clean DRC and LVS, 185 mW and IR drop 0.44%, with every own ECO check passing,
SRAM clock skew at -0.299 ns among them (`doc/kit_update.rst`).

## Targets and results

Figures are from rel8's sign-off and own checks (commit 2ee9e3f) on rel6's final database unless another
source is named. rel9 (8625ad9, from an empty clone) rebuilt that database and gave the same figures.
Release 1.1's (run r12e, rebuilt in rel3) were the same where the table gives no other.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | met, +0.352 ns worst setup in func, extracted | signoff slack, rel8 |
| Ring clock 25 MHz, 1 ns uncertainty | met | signoff slack, rel8 |
| Hold 50 ps uncertainty, at ff | met, +0.062 ns in func and shift | signoff slack, rel8 |
| One output per receiver every 64 cycles at R = 32 | 64 (`bench_output_cycles`) | signoff bench, rel8 |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run | signoff bench, which evaluates the assertions (r16), rel8 |
| About 38,000 cells (ceiling 76,000) | 73,807 after synthesis (speed-mapped, MACS = 1) | signoff size, rel8 |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed | signoff, rel8 |
| Outline 3,163 x 2,259 um, frozen with the RTL | 3,163 x 2,259 um, 49.7% utilization after routing | signoff goals, rel8 |
| Routed setup slack of +0.3 ns at ss, and with met1 to met3 capacitance x 1.12 | +0.353 ns with the kit's rules, +0.077 ns with the capacitance raised (release 1.1: +0.353 and +0.080 ns; r12: +0.301 and +0.008 ns) | `scripts/cap_margin.py`, rel8 |
| Static IR drop 3% per rail, SRAMs at 5 mW | 0.44% at tt, 183 mW on the workload | signoff ir and power, rel8 |
| Slew 0.75 ns, pin capacitance | met, worst 0.645 ns (an SRAM address pin) and 26.8 fF against 27.6 (an SRAM output) at ss (r12: 8 pins over, 0.781 ns) | signoff electrical, rel8 |
| Clock slew 150 ps at tt | met, worst 125 ps | signoff clocks, rel8 |
| Taps within 15 um, LVS | met, worst 13.8 um; LVS clean | signoff placement and lvs, rel8 |
| DRC | clean | signoff drc, rel8 |
| SRAM clock within 0.3 ns of its registers | met on every read port: worst -0.291 ns at ss on port 0; port 1 of the NCO table -0.163 to +0.009 ns (capture) and -0.126 to -0.075 ns (launch) at ss, extracted with the kit's rules (release 1.1: -0.633 to -0.481 ns, not met, which its check did not follow) | `scripts/sram_clock_skew.py`, rel8 |
| Hold buffers under 8% of cell area | 0.80% | `scripts/hold_buffers.py`, rel8 |
| Coverage 90% of lines and branches | 98.4% of lines, 96.5% of branches | signoff coverage, rel8 |
| Mutants 85% over all modules, 70% in control | 86.7% and 85.0% | signoff mutants, rel8 |
| Hand-off views match the block's timing within 20 ps | met, largest difference 6.6 ps at ss, 5.2 at tt, 4.3 at ff over 750 arcs each | `make views_check`, rel8 |
| Kit-update ECO: every target on the updated kit, no withdrawn instance, under 8% changed beyond the replacements | 5,919 replaced, 0.14% changed beyond them; setup +0.252 ns at ss, hold +0.062 ns at ff, no slew or capacitance miss, clock slew 121 ps, DRC and LVS clean, 185 mW, IR drop 0.44%; SIGNOFF PASS under the release bars; every own ECO check passed (SRAM clock skew -0.299 ns, hold buffers 0.87%, views 7.4 ps at ss) | ECO sign-off and own checks, eco8 in rel8 at 2ee9e3f (`doc/kit_update.rst`) |

## RTL freeze

The RTL is frozen at commit ce047dc, after the ratio unit's last pipeline change. The outline is frozen with
it: 73,817 synthesized cells of 695,103 um2 and SRAMs of 2,470,081 um2 fill a core of 7,026,619 um2 to 45%,
which gives a die of 3,163 x 2,259 um (7.15 mm2), now a locked goal of the specification.
`scripts/check_floorplan.py` fails on any other die. A later RTL change needs a reason from a report, a
review or a failing test. The checks on the final netlists of r08 to r12 called for none.

## What is open

`signoff/pending` lists what the sign-off command still finds open; it is empty. The project's own
weaknesses follow.

- The empty-clone run of release 1.2 (rel9) was not one uninterrupted process: it was cut off in global
  routing and resumed by the same command, make keeping the stages up to the clock tree, and its two parts
  ran at two commits that differ in one README line. Release 1.2's tagged run (rel8) reused stages built
  by rel5 and rel6, whose input hashes make found equal at 2ee9e3f. Release 1.1's run (rel3) moved its
  clone from a13fe2b to 6e866d8 during detailed routing.
- In a clone outside the project's own folder signoff's lock check has nothing to compare (N/A in rel3
  to rel8); `signoff lock` in the project's folder passes.
- The setup margin for the kit update with met1 to met3 capacitance raised by 12% is thin: +0.077 ns at
  ss on rel6's final database, against +0.353 ns with the kit's rules (0.28 ns lost). The target asks for
  that figure to be recorded, not for a bound on it.
- `runs/signoff.csv`, the record that the release bars compare with, was written by runs r12e (frozen) and r14 (ECO) with
  `--record`; release runs refuse `--record`, and rel8's figures lie within its 2%.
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
`scripts/check_floorplan.py`. It took 16 minutes through `.ci/run` in a clean clone with an empty HOME (commit 023d8ca, 4 threads, beside an 8-thread flow run).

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

`make signoff` builds to GDS from a clean checkout, then runs two parts. The frozen part builds
the views, runs `signoff run signoff/if_detector.toml` (every group, both modes, with `--record`, or with
`--release` for `SIGNOFF_FLAGS=--release`, which compares the figures with the committed record instead) and
the project's own checks: floorplan and scan chains, scan shift simulation, four-state simulation,
hold-buffer area, SRAM clock skew, the capacitance margin of the kit update and the views against the
block's timing. The ECO part builds the kit-update ECO and its views, runs `signoff
run signoff/if_detector_eco.toml` and the ECO's own checks (`doc/kit_update.rst`). The ECO builds beside
the frozen part, and the two parts' sign-off commands and own checks take turns under a lock. Every check
runs even when another fails, and the target fails if any did. At 8 threads the flow took 4 hours to the routed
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
sign-off commands and own checks take turns under a lock, while the ECO builds beside the frozen part. On that machine, in
rel6 the closure stage and final database took 41 minutes and the ECO 1 hour 21 minutes (rounds of 40, 17
and 12 minutes); in rel8, with every stage built, the frozen part took 1 hour 2 minutes (the sign-off
command 38, its own checks 21) and the ECO part then 1 hour 3 minutes (the sign-off command 48, its own
checks 14), 2 hours 4 minutes in all. rel9, from an empty clone on that machine, took 1 hour 25 minutes to
the clock tree, then after a restart 1 hour 52 minutes of global routing, 63 minutes of detailed routing,
49 of closure, report and GDS, 3 for the views, 70 for the frozen part, and 63 for the ECO part after the
ECO's 95-minute build beside the frozen part (`runs/r18-clean-clone.rst`).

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
