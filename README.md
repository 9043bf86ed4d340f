# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![if_detector after routing, run r11, cells coloured by unit](runs/r11-final.png)

The design is **not signed off**. The RTL is frozen (commit ce047dc) and passes its bench. The last whole
`make signoff`, run r11 (new floorplan and clock tree fixes from commit 213f197, closure stage of fe254a2),
met setup at ss with +0.33 ns in both modes, and passed DRC, antennas, routing, equivalence, the RTL
comparison, crossings, structure, the bench on the final netlist, power and IR drop. It failed the tap
check and LVS (16 launch registers in the new pin strips of the middle channel stand on a well without a
tap, so their n-well floats), slew on 55 pins, all on four coefficient SRAM address nets that the closure
stage had buffered from the channel's mouth, and clock slew on 8 ring and register clock pins
(`runs/r11-channel.rst`). Run r11b, which takes r11's routed database through the corrected closure stage,
is not finished at this commit. The kit-update ECO reached a GDS on r10c with DRC and LVS clean and missed
setup by 0.072 ns (`runs/eco-trial.rst`).

## Targets and results

Figures are from run r11 (placement from commit 213f197, closure from fe254a2) unless another source is
named.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | met, +0.33 ns worst setup in func, extracted (r10 -0.244 ns) | signoff slack, r11 |
| Ring clock 25 MHz, 1 ns uncertainty | met | signoff slack, r11 |
| Hold 50 ps uncertainty, at ff | met in func and shift, +0.09 ns by the closure stage's extraction | closure stage, r11 |
| One output per receiver every 64 cycles at R = 32 | 64 (`bench_output_cycles`) | signoff bench, r11 |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run | `make assertions`, r10 |
| About 38,000 cells (ceiling 76,000) | 73,807 after synthesis (speed-mapped, MACS = 1) | signoff size, r11 |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed | r11 |
| Outline 3,163 x 2,259 um, frozen with the RTL | 3,163 x 2,259 um, 45.0% at the floorplan | signoff goals, r11 |
| Routed setup slack of +0.3 ns at ss, and with met1 to met3 capacitance x 1.12 | +0.33 ns with the kit's rules; the check with capacitance raised had not run at this commit | closure stage, r11 |
| Static IR drop 3% per rail, SRAMs at 5 mW | passed | signoff ir, r11 |
| Slew 0.75 ns | 55 pins over at ss, all on four coefficient SRAM address nets (r10: 178) | signoff electrical, r11 |
| Clock slew 150 ps at tt | 8 register clock pins over, worst 218 ps (r10: 430 ps) | signoff clocks, r11 |
| Taps on every well, LVS | 16 cells in the pin strips without a tap, VDD in three pieces | signoff placement and lvs, r11 |
| DRC | clean | signoff drc, r11 |
| Hold buffers under 8% of cell area | 1.17% (r10) | `scripts/hold_buffers.py`, r10 |
| Coverage 90% of lines and branches | passed, in CI | signoff coverage, r11 |
| Mutants 85% over all modules, 70% in control | passed | signoff mutants, r11 |
| Kit-update ECO | on r10c: 6,156 instances replaced, 0.21% changed beyond them, DRC and LVS clean, setup -0.072 ns at ss | ECO sign-off, r10c (`runs/eco-trial.rst`, `doc/kit_update.rst`) |

## RTL freeze

The RTL is frozen at commit ce047dc, after the ratio unit's last pipeline change. The outline is frozen with
it: 73,817 synthesized cells of 695,103 um2 and SRAMs of 2,470,081 um2 fill a core of 7,026,619 um2 to 45%,
which gives a die of 3,163 x 2,259 um (7.15 mm2), now a locked goal of the specification.
`scripts/check_floorplan.py` fails on any other die. A later RTL change needs a reason from a report, a
review or a failing test. The checks on the final netlists of r08 to r11 called for none.

## What is open

Every miss of the last whole sign-off run stands in `signoff/pending` with its figure. In short:

- Taps and LVS in the middle channel's pin strips (r11). The taps under the channel's blockage are removed
  before legalization, and some strip rows kept none. The closure stage now taps every row stretch
  between blockages that holds cells, and placement does the same for later runs; r11b checks it.
- Slew on four coefficient SRAM address nets (r11), made by the closure stage's own repair, whose buffers
  could only be legalized at the channel's mouth. The stage now leaves nets into SRAM inputs as placed.
- Clock slew on 8 register clock pins at tt (r11). The closure stage now sizes up their clock buffer and
  puts repeaters at the pins still over the limit.
- SRAM clock skew (the project's own check) and the setup margin with met1 to met3 capacitance x 1.12:
  not yet measured on r11.
- The kit-update ECO on the signed-off database, and its sign-off. On r10c it missed setup by 0.072 ns
  after two rounds, since rerouted nets come out longer than their estimates; it now repairs to +0.4 ns.
- The hand-off views: the Liberty abstracts of r10 carry no on-chip-variation derate, so
  `make views_check` fails them by up to 0.37 ns at ss (`doc/integration.rst`). They are not yet built
  from r11 or the ECO.
- The SRAM clock skew check follows port 0 only, and the plan's review rows DR15 to DR23 name further
  weaknesses of the floorplan and clock tree changes (`doc/design_review.rst`).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks and the bench with assertions,
synthesizes, floorplans and places the
block globally in `build/ci`, then runs `signoff run --early` on that database and
`scripts/check_floorplan.py`. It took 18 minutes in a clean clone with an empty HOME (commit 40f71b1).

Other targets: `make synth`, `make floorplan`, `make place` (timing-driven placement and repair, about an
hour at 8 threads), `make cts`, `make global_route`, `make route`, `make final` (the closure stage on the
routed database, then the final database, netlist and GDS), `make views` (abstract LEF, netlists, SPEF and
Liberty by corner, SDC by mode), `make views_check` (each Liberty abstract's port timing against the
block's own), `make views_export` (the LEF and Liberty abstracts into `views/`), `make eco` (the kit-update
ECO on the final database, in `build/if_detector_eco`, not yet part of `make signoff`), `make check`, `make
early` and `make step STEPS=...` (single flow steps in a build folder). `NUM_CORES` sets the thread count (4
by default; the runs in `runs/` used 6 or 8) and `BUILD` the build folder (`build/if_detector`). Each stage
runs again only when the content of its inputs changes.

The closure stage (`flow/tcl/eco.tcl` without a kit update) extracts the routed wiring with the kit's
rules, repairs clock slew, slew, capacitance, setup and hold against the func constraints, legalizes only
new and resized cells, reroutes the changed nets, repairs antennas and fills; a second round runs where
the first still misses setup or hold. On r10c its setup figure came within 1 ps of sign-off's
(`runs/r10c-closure.rst`).

`make signoff` builds to GDS from a clean checkout, then runs `signoff run signoff/if_detector.toml`
(every group, both modes, with `--record`) and the project's own checks: floorplan and scan chains, scan
shift simulation, four-state simulation, hold-buffer area, SRAM clock skew, the capacitance margin of the
kit update and the bench with assertions. Every check runs even when another fails, and the target fails
if any did. At 8 threads the flow took about four hours to the GDS in r11 (global placement 62 minutes,
global routing with its repairs 64, detailed routing 54, closure 30), and the sign-off command about 50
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
