# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![if_detector after routing, run r10, cells coloured by unit](runs/r10-final.png)

The design is **not signed off**. The RTL is frozen (commit ce047dc) and passes its bench. The last
`make signoff`, run r10 (layout from commit 950608f, on the global placement of r09), gave SIGNOFF FAIL
in both modes. Routing, DRC, LVS, antennas, parasitics, equivalence, the RTL comparison, crossings,
structure, the bench on the final netlist, power and IR drop passed. It missed setup at ss by 0.244 ns on
17 endpoints of the NCO table address, slew on 178 pins at ss and clock slew on 7 ring port registers at
tt (`runs/r10-pin-buffers.rst`). Run r09 had met setup (+0.295 ns) but its netlist could not be read
(`runs/r09-long-wires.rst`). The kit-update ECO has not run on a routed database of this version.

## Targets and results

Figures are from run r10 (commit 950608f) unless another source is named.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | -0.244 ns worst setup, func, extracted, 17 endpoints (NCO table address); r09 +0.295 ns | signoff slack, r10 |
| Ring clock 25 MHz, 1 ns uncertainty | met | signoff slack, r10 |
| Hold 50 ps uncertainty, at ff | +0.094 ns in func and shift, extracted | signoff slack, r10 |
| Scan shift at 25 MHz | +17.97 ns setup at ss, +0.094 ns hold at ff | signoff slack, r10 |
| One output per receiver every 64 cycles at R = 32 | 64 (`bench_output_cycles`) | signoff bench, r10 |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run | `make assertions`, r10 |
| About 38,000 cells (ceiling 76,000) | 73,817 after synthesis (speed-mapped, MACS = 1) | r10 |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed | r10 |
| Outline 1.4 : 1 at 45% starting utilization | 3,163 x 2,259 um die, 45.0%, frozen with the RTL | `scripts/check_floorplan.py`, r10 |
| Routed setup slack of +0.3 ns at ss, and with met1 to met3 capacitance x 1.12 | -0.243 ns with the kit's rules, -0.647 ns with the capacitance raised (r09 stopped, r08 +0.277 and -0.053) | `scripts/cap_margin.py`, r10 |
| Static IR drop 3% per rail, SRAMs at 5 mW | 0.46% (8.3 mV), 184 mW at tt on the workload | signoff ir, r10 |
| Slew 0.75 ns, clock slew 150 ps at tt | 178 pins over at ss (worst 1.95 ns); 7 clock pins over at tt (worst 430 ps) | signoff electrical and clocks, r10 |
| Hold buffers under 8% of cell area | 1.17% (1,119 buffers) | `scripts/hold_buffers.py`, r10 |
| Coverage 90% of lines and branches | passed, in CI | signoff coverage, r10 |
| Mutants 85% over all modules, 70% in control | passed | signoff mutants, r10 |
| Kit-update ECO | `make eco`: on r09, every withdrawn cell replaced with 0.09% of instances changed, setup -0.167 ns before detailed routing (flow constraints); not run to GDS or sign-off | `runs/eco-trial.rst` |

## RTL freeze

The RTL is frozen at commit ce047dc, after the ratio unit's last pipeline change. The outline is frozen with
it: 73,817 synthesized cells of 695,103 um2 and SRAMs of 2,470,081 um2 fill a core of 7,026,619 um2 to 45%,
which gives a die of 3,163 x 2,259 um (7.15 mm2). `scripts/check_floorplan.py` fails on any other die. A
later RTL change needs a reason from a report, a review or a failing test. The checks on the final netlists
of r08 and r10 (equivalence, the RTL comparison, crossings, structure, the bench on netlists) called for
none.

## What is open

Every miss of the last whole sign-off run stands in `signoff/pending` with its figure. In short:

- Setup at ss: -0.244 ns on 17 NCO table address registers. The placement script moves those launch
  registers to the table's side pins, which leaves a 1.2 mm wire on their data input, and in r10 the
  buffers that cut it stood in the 60 um channel between the NCO table and the coefficient SRAM, whose
  wires left it by detours of up to 1.9 mm.
- Slew at ss: 178 pins over 0.75 ns, 166 of them antenna diodes. The worst are buffers of the long-wire
  repair in the same channel, and the `clk1` wires of the NCO table and coefficient SRAMs, whose buffers
  now stand beside the capture leaf buffer, 1.4 mm from the pin, with 110 diodes on one of them.
- Clock slew at tt: 7 ring port registers north of point buffer 0, whose repeater was placed halfway,
  south of the SRAM, so its wire runs 1.2 mm round it.
- SRAM clock skew (the project's own check): the capture registers now sit within 0.15 ns of their SRAM
  clock at ss, but the history write registers of the four FIRs are 0.85 to 1.83 ns late, behind the tree
  builder's latency balancing of their clock gate branches and now also the repeaters on those gates.
- Setup margin for the kit update: -0.243 ns at ss with the kit's rules and -0.647 ns with met1 to met3
  capacitance raised by 12%, against +0.3 ns.
- The kit-update ECO to GDS and sign-off (`runs/eco-trial.rst`), and the hand-off views of a routed design.

Each cause is in `runs/r10-pin-buffers.rst`. The floorplan's channels between side-by-side SRAMs take
logic and repair buffers, and global routing needed 100 rounds and a smaller met2 to met4 reserve to clear
their mouths in r10.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks and the bench with assertions,
synthesizes, floorplans and places the
block globally in `build/ci`, then runs `signoff run --early` on that database and
`scripts/check_floorplan.py`. It took 18 minutes in a clean clone with an empty HOME (commit 40f71b1).

Other targets: `make synth`, `make floorplan`, `make place` (timing-driven placement and repair, 56
minutes at 8 threads), `make cts`, `make global_route`, `make route`, `make final` (fill, final
database, netlist and GDS), `make views` (abstract LEF, netlists, SPEF and Liberty by corner, SDC by mode), `make eco` (the
kit-update ECO on the final database, in `build/if_detector_eco`; not yet part of `make signoff`),
`make check`, `make early` and `make step STEPS=...` (single flow steps in a build folder). `NUM_CORES`
sets the thread count (4 by default; the runs in `runs/` used 8) and `BUILD` the build folder
(`build/if_detector`). Each stage runs again only when the content of its inputs changes.

`make signoff` builds to GDS from a clean checkout, then runs `signoff run signoff/if_detector.toml`
(every group, both modes, with `--record`) and the project's own checks: floorplan and scan chains, scan
shift simulation, four-state simulation, hold-buffer area, SRAM clock skew, the capacitance margin of the
kit update and the bench with assertions. Every check runs even when another fails, and the target fails
if any did. At 8 threads the flow takes about two and a half hours to the GDS (r10: global placement 56
minutes in r09, global routing with its repairs 27, detailed routing 48), the sign-off command about 45
minutes (its DRC most of it) and the project's checks about 15.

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
