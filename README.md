# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![if_detector after routing, run r08, cells coloured by unit](runs/r08-final.png)

The design is **not signed off**. The RTL is frozen (commit ce047dc) and passes its bench. Run r08, a
`make signoff` in a new clone, reached the GDS and a sign-off verdict in both modes: SIGNOFF FAIL. Setup and
hold passed in both modes at all three corners with extracted parasitics, and so did equivalence, the
bench on the final netlist, crossings, structure, power and IR drop. It missed on one met4 spacing error,
five antenna violations, slew on diode-loaded nets, clock slew at tt, one scan output without a port
buffer and metal fill on the wrong GDS layers (`runs/first-gds.rst`). Each of these has a fix at its cause
in the current tree, which run r09 takes from a new clone. The kit-update ECO has not run on a routed
database.

## Targets and results

Figures are from run r08 (commits e8aac14 to 723957a) unless another source is named.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | +0.276 ns worst setup, func, extracted | signoff slack, r08 |
| Ring clock 25 MHz, 1 ns uncertainty | met, within the same figure | signoff slack, r08 |
| Hold 50 ps uncertainty, at ff | +0.114 ns in func and shift, extracted | signoff slack, r08 |
| Scan shift at 25 MHz | +17.56 ns setup at ss, +0.114 ns hold at ff | signoff slack, r08 |
| One output per receiver every 64 cycles at R = 32 | 64 (`bench_output_cycles`) | signoff bench, r08 |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run | `make assertions`, r08 |
| About 38,000 cells (ceiling 76,000) | 73,817 after synthesis (speed-mapped, MACS = 1), 85,824 logic cells after routing | r08 |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed | r08 |
| Outline 1.4 : 1 at 45% starting utilization | 3,163 x 2,259 um die, 45.0%, frozen with the RTL | r08, `scripts/check_floorplan.py` |
| Routed setup slack of +0.3 ns at ss, and with met1 to met3 capacitance x 1.12 | +0.277 ns with the kit's rules (0.023 ns short), -0.053 ns with the capacitance raised | r08, `scripts/cap_margin.py` |
| Static IR drop 3% per rail, SRAMs at 5 mW | passed (0.68% in the flow's own analysis) | signoff ir, r08 |
| Hold buffers under 8% of cell area | 1.09% (993 buffers) | r08, `scripts/hold_buffers.py` |
| Coverage 90% of lines and branches | passed, in CI | signoff coverage, r08 |
| Mutants 85% over all modules, 70% in control | passed | signoff mutants, r08 |
| Kit-update ECO | not run on a routed database | |

## RTL freeze

The RTL is frozen at commit ce047dc, after the ratio unit's last pipeline change. The outline is frozen with
it: 73,817 synthesized cells of 695,103 um2 and SRAMs of 2,470,081 um2 fill a core of 7,026,619 um2 to 45%,
which gives a die of 3,163 x 2,259 um (7.15 mm2). `scripts/check_floorplan.py` fails on any other die. A
later RTL change needs a reason from a report, a review or a failing test. The checks on the final netlist
of r08 (equivalence, the RTL comparison, crossings, structure, the bench on netlists) called for none.

## What is open

Every miss of the last whole sign-off run stands in `signoff/pending` with its figure. In short:

- Routing and DRC: one met4 spacing error at a tied SRAM pin beside a power strap (r08). The cell grid now
  stops 2 um short of every macro.
- Antenna: five point-buffer data nets (r08). Registers that drive only an SRAM input now move to its pins.
- Slew: 901 pins over 0.75 ns at ss, mostly antenna diodes added after the last repair (r08). Repair now
  aims at half the limit.
- Clock slew at tt: 88 clock pins over 150 ps (r08). Each SRAM clock pin now has its own buffer; the ring
  port registers' leaves are unchanged and may still miss.
- LVS and DRC: metal fill on the wrong GDS layers (r08). The GDS writer now gets the kit's fill layers.
- SRAM clock skew (the project's own check): the history write registers of FIRs a1, a2 and b2 are clocked
  up to 1.56 ns after their SRAM, because the tree builder's latency balancing delays those clock gate
  branches. A scripted correction was tried and not kept (`runs/first-gds.rst`).
- Setup margin for the kit update: +0.277 ns at ss against the +0.3 ns that the plan keeps, and -0.053 ns
  with met1 to met3 capacitance raised by 12%, so the ECO must recover about 0.05 ns.
- The kit-update ECO and the hand-off views of a routed design.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks and the bench with assertions,
synthesizes, floorplans and places the
block globally in `build/ci`, then runs `signoff run --early` on that database and
`scripts/check_floorplan.py`. It took 16 minutes in a clean clone with an empty HOME (commit bf4c365).

Other targets: `make synth`, `make floorplan`, `make place` (timing-driven placement and repair, 56
minutes at 8 threads in r08), `make cts`, `make global_route`, `make route`, `make final` (fill, final
database, netlist and GDS), `make views` (abstract LEF, netlists, SPEF and Liberty by corner, SDC by mode),
`make check`, `make early` and `make step STEPS=...` (single flow steps in a build folder). `NUM_CORES`
sets the thread count (4 by default; the runs in `runs/` used 8) and `BUILD` the build folder
(`build/if_detector`). Each stage runs again only when the content of its inputs changes.

`make signoff` builds to GDS from a clean checkout, then runs `signoff run signoff/if_detector.toml`
(every group, both modes, with `--record`) and the project's own checks: floorplan and scan chains, scan
shift simulation, four-state simulation, hold-buffer area, SRAM clock skew, the capacitance margin of the
kit update and the bench with assertions. Every check runs even when another fails, and the target fails
if any did. In r08 at 8 threads the flow took about two hours to the GDS (global placement 53 minutes,
detailed routing 44), the sign-off command about 45 minutes (its DRC 40) and the project's checks about 15.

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
