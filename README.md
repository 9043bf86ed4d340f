# Tugela IF detector

The IF detector is the measurement core of a vector network analyzer's ASIC. It mixes four 14-bit ADC
streams at 80 MHz against one stimulus-locked NCO, filters and decimates them in four CIC and FIR chains,
forms the two test-over-reference ratios, averages them per point and across sweeps, trims the source level
and paces the sweep. It is one flat hard block, `if_detector`, on sky130hd with ten of the kit's SRAMs.

![if_detector after routing and closure, run r12, cells coloured by unit](runs/r12-final.png)

The design is **not signed off**. The RTL is frozen (commit ce047dc) and passes its bench. The last whole
sign-off, run r12, rebuilt the frozen design from synthesis (scripts of commits c0da4e7 to 76df723, see
`runs/r12-closed.rst`) and gave SIGNOFF FAIL with 28 groups passing. It met setup at ss with +0.299 ns and
hold with +0.091 ns in both modes, the tap check, clock slew and port skew, DRC, LVS, antennas, routing,
equivalence, the RTL comparison, crossings, the bench on both netlists, power (183 mW), IR drop (0.44%)
and the comparison of the committed views with the ones just built. It missed one group, electrical: slew
of 0.781 ns against 0.75 on one clock trunk wire (8 pins), and 49 fF against 27.6 on one SRAM output pin.
The closure stage now buffers such SRAM outputs (commit d638cc2), which no run has signed off yet. A
clock buffer halfway along the trunk wire, tried in run r12b, cost 0.58 ns of hold once extracted and was
taken out again, so the clock wire stays open. The kit-update ECO has run on r11b only, not on r12
(`doc/kit_update.rst`).

## Targets and results

Figures are from run r12 unless another source is named.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80 MHz at ss 1.60 V 100 C, 5% OCV, 0.375 ns setup uncertainty | met, +0.299 ns worst setup in func and shift, extracted | signoff slack, r12 |
| Ring clock 25 MHz, 1 ns uncertainty | met | signoff slack, r12 |
| Hold 50 ps uncertainty, at ff | met, +0.091 ns in func and shift | signoff slack, r12 |
| One output per receiver every 64 cycles at R = 32 | 64 (`bench_output_cycles`) | signoff bench, r12 |
| Leveling path at most 9 cycles | 7, held by an RTL assertion in every bench run | `make assertions`, r12 |
| About 38,000 cells (ceiling 76,000) | 73,807 after synthesis (speed-mapped, MACS = 1) | signoff size, r12 |
| Ten SRAMs, 2,470,081 um2 | 2,470,081 um2 placed | signoff, r12 |
| Outline 3,163 x 2,259 um, frozen with the RTL | 3,163 x 2,259 um, 49.7% utilization after routing | signoff goals, r12 |
| Routed setup slack of +0.3 ns at ss, and with met1 to met3 capacitance x 1.12 | +0.301 ns with the kit's rules, +0.008 ns with the capacitance raised (r11: +0.335 and +0.189 ns) | `scripts/cap_margin.py`, r12 |
| Static IR drop 3% per rail, SRAMs at 5 mW | 0.44% at tt, 183 mW on the workload | signoff ir and power, r12 |
| Slew 0.75 ns, pin capacitance | 8 pins over on one clock trunk wire, worst 0.781 ns; one SRAM output at 49 fF against 27.6 (r11b: 23 pins, 0.788 ns) | signoff electrical, r12 |
| Clock slew 150 ps at tt | met, worst 125 ps | signoff clocks, r12 |
| Taps within 15 um, LVS | met, worst 13.8 um; LVS clean | signoff placement and lvs, r12 |
| DRC | clean | signoff drc, r12 |
| SRAM clock within 0.3 ns of its registers | met, worst -0.291 ns at ss (r11b: +0.455 ns) | `scripts/sram_clock_skew.py`, r12 |
| Hold buffers under 8% of cell area | 0.80% | `scripts/hold_buffers.py`, r12 |
| Coverage 90% of lines and branches | 98.4% of lines, 96.5% of branches | signoff coverage, r12 |
| Mutants 85% over all modules, 70% in control | 86.7% and 85.0% | signoff mutants, r12 |
| Hand-off views match the block's timing within 20 ps | met, largest difference 6.6 ps at ss, 5.2 at tt, 4.3 at ff over 750 arcs each | `make views_check`, r12 |
| Kit-update ECO | not run on r12. On r11b (eco4, two rounds): 6,012 instances replaced, 0.15% changed beyond them, setup +0.238 ns at ss; sign-off FAIL with 27 groups passing, slack, electrical and DRC among them, failed only placement on r11b's own tap fault, rtl and rebuilt open; own checks pass but SRAM clock skew (coefficient SRAM -0.444 ns) | ECO sign-off, r11b (`doc/kit_update.rst`) |

## RTL freeze

The RTL is frozen at commit ce047dc, after the ratio unit's last pipeline change. The outline is frozen with
it: 73,817 synthesized cells of 695,103 um2 and SRAMs of 2,470,081 um2 fill a core of 7,026,619 um2 to 45%,
which gives a die of 3,163 x 2,259 um (7.15 mm2), now a locked goal of the specification.
`scripts/check_floorplan.py` fails on any other die. A later RTL change needs a reason from a report, a
review or a failing test. The checks on the final netlists of r08 to r12 called for none.

## What is open

Every miss of the last whole sign-off run stands in `signoff/pending` with its figure. In short:

- Electrical, the one group that r12 failed: slew on the trunk wire from `clkbuf_1_1_0_core_clk` to two FIR
  gates' clock repeaters 1 mm away (0.781 ns, limit 0.75), and the load on one SRAM output (49 fF, limit
  27.6). The closure stage now buffers SRAM outputs over their limit (commit d638cc2), not yet run in a
  whole flow. A clock buffer halfway along the trunk wire (run r12b) cost 0.58 ns of hold at ss once
  extracted and was taken out; giving each far load its own repeater has not been tried.
- The setup margin for the kit update: +0.301 ns at ss with the kit's rules (target +0.3), but only
  +0.008 ns with met1 to met3 capacitance raised by 12% (r11: +0.189 ns). The target asks for the figure to
  be recorded; it is not read further here.
- The kit-update ECO has not run on r12. On r11b it is not signed off (`doc/kit_update.rst`), and the RTL
  comparison of sign-off fails on every ECO netlist, which the project takes for a fault of the tool, with
  its own equivalence proof standing in.
- `make signoff` has not run as a whole, with the frozen design and the ECO side by side, from a clean
  checkout. r12 ran its frozen half with `make frozen_signoff` after `make views_export`.
- Release 1.0 is not made, since neither configuration is signed off.
- The SRAM clock skew check follows port 0 only, and the plan's review rows DR15 to DR23 name further
  weaknesses of the floorplan and clock tree changes (`doc/design_review.rst`).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks and the bench with assertions,
synthesizes, floorplans and places the
block globally in `build/ci`, then runs `signoff run --early` on that database and
`scripts/check_floorplan.py`. It took 15 minutes in a clean clone with an empty HOME (commit 8d367ee).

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
rules, repairs clock slew at register and SRAM clock pins, trims each SRAM's clock where a port 0 register
stands over 0.25 ns from it, buffers SRAM outputs still over their capacitance limit, repairs slew,
capacitance, setup and hold against the func constraints, legalizes only new and resized cells, reroutes
the changed nets, repairs antennas and fills; a second round runs where the first still misses setup or
hold. On r12 its setup figure came within 2 ps of sign-off's (`runs/r12-closed.rst`).

`make signoff` builds to GDS from a clean checkout, then runs two parts side by side. The frozen part
builds the views, runs `signoff run signoff/if_detector.toml` (every group, both modes, with `--record`)
and the project's own checks: floorplan and scan chains, scan shift simulation, four-state simulation,
hold-buffer area, SRAM clock skew, the capacitance margin of the kit update, the views against the
block's timing and the bench with assertions. The ECO part builds the kit-update ECO and its views, runs
`signoff run signoff/if_detector_eco.toml` and the ECO's own checks (`doc/kit_update.rst`). Every check
runs even when another fails, and the target fails if any did. At 8 threads the flow took 4 hours to the
GDS in r12 (global placement 58 minutes, global routing with its repairs 67, detailed routing 48, closure
11), the views 5 minutes, the sign-off command 32 minutes (DRC most of it) and the project's checks about
15. The ECO took 37 minutes a round on r11b at 4 threads and its sign-off about 45. `make signoff` as a
whole, with both parts, has not yet run from a clean checkout.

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
