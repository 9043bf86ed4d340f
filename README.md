# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![Placed if_detector, cells coloured by unit](runs/speed-mapped-placement.png)

The design is **not signed off**. The RTL is complete and passes its bench, and the flow reaches
placement, where the worst setup slack at ss is -0.27 ns (run r03). Clock tree, routing, sign-off and the kit-update ECO have not been run.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | Placed: -0.27 ns, one endpoint (r03, speed-mapped); the placement aim is -0.6 ns | run r03, commit 090a0e8 |
| Ring clock 25 MHz, 1 ns uncertainty | Placed: no ring path below 0 ns | run r03 |
| One output per receiver every 64 cycles at R = 32 | 64 (`FIGURE output_cycles 64`) | bench, commit 090a0e8 |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run | `make assertions`, commit 090a0e8 |
| About 38,000 cells (ceiling 76,000) | 73,516 after synthesis (speed-mapped, MACS = 1) | r03, commit 090a0e8 |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed | r03 floorplan |
| Outline 1.4 : 1 at 45% starting utilization | 3,162 x 2,258 um die, 45.0% | r03 floorplan |
| Routed setup slack of +0.3 ns at ss, hold at ff | not routed | |
| Static IR drop 3% per rail, SRAMs at 5 mW | not run | |
| Hold buffers under 8% of cell area | no clock tree yet | |
| Coverage 90% of lines and branches | 98.4% lines, 96.0% branches | signoff coverage, commit 5e94d47 |
| Mutants 85% over all modules, 70% in control | 80% (24 of 30), 90% (18 of 20) | signoff mutants, commit 5e94d47 |
| Kit-update ECO | not started | |

## What is open

Every miss of a whole sign-off run stands in `signoff/pending` with its reason. In short:

- Mutants over all modules: 24 of 30 caught against a bar of 26. The six survivors and why no test at the
  ports sees them are in `runs/bench-and-mutants.rst`.
- No clock tree, routing, GDS, power or IR figures yet, so no whole sign-off run.
- Scan chains are not stitched. Every flop is a scan flop from the floorplan on.
- 27 SRAM address pins miss the flow's slew limit at placement.
- Cell count: the specification estimated about 38,000 cells, and the full RTL synthesizes to 73,516 cells and
  0.69 mm2, recorded in `runs/trial-synthesis.rst`. It passes signoff's size check.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks and the bench with assertions,
synthesizes, floorplans and places the
block globally in `build/ci`, then runs `signoff run --early` on that database and
`scripts/check_floorplan.py`. It took 17 minutes in a clean clone with an empty HOME.

Other targets: `make synth`, `make floorplan`, `make place` (timing-driven placement and repair, about
55 minutes), `make check` and `make early`. `NUM_CORES` sets the thread count (4 by default) and `BUILD`
the build folder (`build/if_detector`). Each stage runs again only when the content of its inputs changes.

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
- Verilator 5.046 (bench), Icarus Verilog 13 (planned four-state check), KLayout 0.30 with its Python module
  in `$PYTHON_EXE` (layout picture), Python 3.
- The sky130A kit in `$PDK_ROOT`: sky130_fd_sc_hd and sky130_sram_macros.
