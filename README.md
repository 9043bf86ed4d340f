# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![if_detector after the clock tree of run r06, cells coloured by unit](runs/r06-clock-tree.png)

The design is **not signed off**. The RTL is frozen (commit ce047dc) and passes its bench. The flow reaches
the clock tree, where setup at ss is +0.11 ns and hold at ff +0.14 ns in both modes (run r06). Global
routing does not converge: it overflowed by 373,864 at a placement density of 0.60 (r05) and by 261,522 at
0.40 (r06), mostly on the vertical layers. Run r07 places at 0.34. Detailed routing, GDS, the sign-off run
and the kit-update ECO have not been run.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | After the clock tree: +0.11 ns setup, TNS 0 (placement parasitics) | run r06, commit 9d84bde |
| Ring clock 25 MHz, 1 ns uncertainty | After the clock tree: no ring path below 0 ns | run r06 |
| Hold 50 ps uncertainty, at ff | After the clock tree: +0.14 ns in func and shift | run r06 |
| One output per receiver every 64 cycles at R = 32 | 64 (`bench_output_cycles`) | signoff bench, commit a465331 |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run | `make assertions` |
| About 38,000 cells (ceiling 76,000) | 73,817 after synthesis (speed-mapped, MACS = 1) | r04, commit ce047dc |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed | r04 floorplan |
| Outline 1.4 : 1 at 45% starting utilization | 3,163 x 2,259 um die, 45.0%, frozen with the RTL | r04 floorplan |
| Routed setup slack of +0.3 ns at ss, checked with met1 to met3 capacitance x 1.12 | not routed | |
| Static IR drop 3% per rail, SRAMs at 5 mW | not run | |
| Hold buffers under 8% of cell area | 1.48% after the clock tree (1,562 buffers) | run r06, `scripts/hold_buffers.py` |
| Coverage 90% of lines and branches | 98.4% lines, 96.3% branches | signoff coverage, commit a465331 |
| Mutants 85% over all modules, 70% in control | 86.7% (26 of 30), 85% (17 of 20) | signoff mutants, commit a465331 |
| Kit-update ECO | not started; `scripts/kit_update.py` writes the updated views | |

## RTL freeze

The RTL is frozen at commit ce047dc, after the ratio unit's last pipeline change. The outline is frozen with
it: 73,817 synthesized cells of 695,103 um2 and SRAMs of 2,470,081 um2 fill a core of 7,026,619 um2 to 45%,
which gives a die of 3,163 x 2,259 um (7.15 mm2). `scripts/check_floorplan.py` fails on any other die. A
later RTL change needs a reason from a report, a review or a failing test. The checks on the final netlist
(equivalence, crossings, structure, the bench on netlists) have not run yet, so they may still call for one.

## What is open

Every miss of a whole sign-off run stands in `signoff/pending` with its figure. In short:

- Global routing overflowed by 373,864 at a placement density of 0.60 (r05) and 261,522 at 0.40 (r06),
  two thirds of it vertical, over the west two thirds of the middle band. Run r07 places at 0.34 and
  reserves less of each layer for the detailed router. If that is not enough, the next levers are the
  floorplan (room for vertical wires beside the SRAM rows) and the met4 power straps.
- No detailed routing, GDS, power or IR figures yet, so no whole sign-off run. `make signoff` exists but
  has not been run to its end.
- SRAM clock skew: eight SRAMs are beyond 0.3 ns of their registers after the clock tree (worst +1.10 ns,
  r06), because placement does not keep each wrapper's registers at its SRAM's pins. A placement fence for
  them made the global placer diverge in a trial.
- The scan shift and four-state simulations passed on the netlist after the clock tree (r05), not yet on
  a final netlist.
- The setup repair after the clock tree stops at +0.11 ns, short of the +0.3 ns that the kit update needs.
- Cell count: the specification estimated about 38,000 cells, and the full RTL synthesizes to 73,817. It
  passes signoff's size check.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks and the bench with assertions,
synthesizes, floorplans and places the
block globally in `build/ci`, then runs `signoff run --early` on that database and
`scripts/check_floorplan.py`. It took 18 minutes in a clean clone with an empty HOME (commit e8dc03d).

Other targets: `make synth`, `make floorplan`, `make place` (timing-driven placement and repair, about
95 minutes at 12 threads), `make cts`, `make global_route`, `make route`, `make final` (fill, final
database, netlist and GDS), `make check` and `make early`. `NUM_CORES` sets the thread count (4 by
default) and `BUILD` the build folder (`build/if_detector`). Each stage runs again only when the content of
its inputs changes.

`make signoff` builds to GDS from a clean checkout, then runs `signoff run signoff/if_detector.toml`
(every group, both modes, with `--record`) and the project's own checks: floorplan and scan chains, scan
shift simulation, four-state simulation, hold-buffer area, SRAM clock skew, the capacitance margin of the
kit update and the bench with assertions. Every check runs even when another fails, and the target fails
if any did. No run of it has reached its end yet; placement, clock tree and global routing alone took over
two hours at 12 threads.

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
  check builds without Verilator's `--assert`, so the RTL's assertions are run by `make assertions`
  (`scripts/assertion_bench.py`) instead.
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD 26Q2 and Yosys 0.69 with `read_slang`.
- Verilator 5.046 (bench), Icarus Verilog 13 (scan shift and four-state simulations of the netlist), KLayout 0.30 with its Python module
  in `$PYTHON_EXE` (layout picture), Python 3.
- The sky130A kit in `$PDK_ROOT`: sky130_fd_sc_hd and sky130_sram_macros.
