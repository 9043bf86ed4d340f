# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![if_detector after routing and closure, run r11b, cells coloured by unit](runs/r11b-final.png)

The design is **not signed off**. The RTL is frozen (commit ce047dc) and passes its bench. The last whole
`make signoff`, run r11b, took the routed database of run r11 (new middle channel and clock tree fixes,
commit 213f197) through the closure stage of commit fbdc77d. It met setup at ss with +0.335 ns and hold
with +0.026 ns in both modes, clock slew, DRC, LVS, antennas, routing, equivalence, the RTL comparison,
crossings, structure, the bench on the final netlist, power (184 mW) and IR drop, 26 groups in all. It
missed the tap check on two cells just below the middle channel (26 um from a tap, limit 15 um) and slew on
one clock wire, the coefficient SRAM's `clk1` (23 pins at up to 0.788 ns, limit 0.75 ns). The scripts now
carry a fix for each, which has not yet run on a routed design (`runs/r11-channel.rst`). The kit-update
ECO ran on r11b in one round with 0.08% of instances changed beyond 6,012 replacements. Its sign-off passed
setup and hold on the updated kit and LVS, and failed taps, slew and the RTL comparison of the netlist
synthesized with the updated Liberty (`doc/kit_update.rst`).

## Targets and results

Figures are from run r11b (placement to routing from commit 213f197, closure from fbdc77d) unless another
source is named.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | met, +0.335 ns worst setup in func, extracted (r10 -0.244 ns) | signoff slack, r11b |
| Ring clock 25 MHz, 1 ns uncertainty | met | signoff slack, r11b |
| Hold 50 ps uncertainty, at ff | met, +0.026 ns in func and shift | signoff slack, r11b |
| One output per receiver every 64 cycles at R = 32 | 64 (`bench_output_cycles`) | signoff bench, r11b |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run | `make assertions`, r10 |
| About 38,000 cells (ceiling 76,000) | 73,807 after synthesis (speed-mapped, MACS = 1) | signoff size, r11b |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed | r11b |
| Outline 3,163 x 2,259 um, frozen with the RTL | 3,163 x 2,259 um, 45.0% at the floorplan | signoff goals, r11b |
| Routed setup slack of +0.3 ns at ss, and with met1 to met3 capacitance x 1.12 | r11: +0.335 ns with the kit's rules, +0.189 ns with the capacitance raised | `scripts/cap_margin.py`, r11 |
| Static IR drop 3% per rail, SRAMs at 5 mW | 0.44% at tt, 184 mW on the workload | signoff ir and power, r11 |
| Slew 0.75 ns | 23 pins over at ss, worst 0.788 ns, all on the coefficient SRAM's `clk1` wire (r10: 178, worst 1.95 ns) | signoff electrical, r11b |
| Clock slew 150 ps at tt | met, worst 120 ps (r10: 430 ps) | signoff clocks, r11b |
| Taps within 15 um, LVS | 2 cells 26 um from a tap; LVS clean | signoff placement and lvs, r11b |
| DRC | clean | signoff drc, r11b |
| SRAM clock within 0.3 ns of its registers | met for every SRAM but the history write registers of FIRs a1 and a2, +0.455 ns at ss (r10: +1.83 ns) | `scripts/sram_clock_skew.py`, r11b |
| Hold buffers under 8% of cell area | 0.88% | `scripts/hold_buffers.py`, r11b |
| Coverage 90% of lines and branches | passed, in CI | signoff coverage, r11b |
| Mutants 85% over all modules, 70% in control | passed | signoff mutants, r11b |
| Kit-update ECO | on r11b: 6,012 instances replaced, 0.08% changed beyond them; sign-off passed slack, clocks, equivalence and frozen, failed taps (r11b's cells), slew (82 pins, worst 1.208 ns) and the RTL comparison of its new synthesis (17 registers); DRC and LVS clean, SIGNOFF FAIL with 26 groups passing. On r10c: DRC and LVS clean, setup -0.072 ns | ECO sign-off, r11b and r10c (`doc/kit_update.rst`, `runs/eco-trial.rst`) |

## RTL freeze

The RTL is frozen at commit ce047dc, after the ratio unit's last pipeline change. The outline is frozen with
it: 73,817 synthesized cells of 695,103 um2 and SRAMs of 2,470,081 um2 fill a core of 7,026,619 um2 to 45%,
which gives a die of 3,163 x 2,259 um (7.15 mm2), now a locked goal of the specification.
`scripts/check_floorplan.py` fails on any other die. A later RTL change needs a reason from a report, a
review or a failing test. The checks on the final netlists of r08 to r11 called for none.

## What is open

Every miss of the last whole sign-off run stands in `signoff/pending` with its figure. In short:

- Taps: two cells in the row below the middle channel stand 26 um from a tap, since the staggered taps of
  the row above were removed under the channel's blockage. Placement now moves each removed tap into the
  next free row.
- Slew on the coefficient SRAM's `clk1` wire, which took port 0's capture leaf 928 um away. The clock tree
  script now takes the nearest leaf of the register tree for such a pin.
- Both fixes change placement and the clock tree, so they need a run from global placement (about four
  hours to the GDS and one more for sign-off), which this commit has not had.
- SRAM clock skew (the project's own check): the history write registers of FIRs a1 and a2 are +0.44 and
  +0.46 ns late at ss against 0.3 ns, since the history gate's clock moves up the tree builder's delay
  chain in whole delay buffers of about 0.5 ns.
- The kit-update ECO's sign-off on r11b, and `make signoff` does not yet build and sign off the ECO.
- The hand-off views: the Liberty abstracts of r10 carry no on-chip-variation derate, so
  `make views_check` fails them by up to 0.37 ns at ss (`doc/integration.rst`). They are not yet built
  from r11b or the ECO, and release 1.0 is not made.
- The SRAM clock skew check follows port 0 only, and the plan's review rows DR15 to DR23 name further
  weaknesses of the floorplan and clock tree changes (`doc/design_review.rst`).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks and the bench with assertions,
synthesizes, floorplans and places the
block globally in `build/ci`, then runs `signoff run --early` on that database and
`scripts/check_floorplan.py`. It took 16 minutes in a clean clone with an empty HOME (commit 4ee7908).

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
