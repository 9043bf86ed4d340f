include = "signoff/if_detector.limits.toml"
design = "design.json"

# 140,000 placed instances: gate-level runs and extraction take several times the default time-outs
patience = 4

[vars]
build = "build/if_detector_eco"
frozen = "build/if_detector"

# The ECO changes no RTL. The frozen design's synthesis holds withdrawn cells, which the updated
# Liberty lacks, so the netlist checks read the same RTL synthesized with the updated Liberty.
[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[corner]]
name = "ss_100C_1v60"
lib = ["$build/kit_update/kit/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "$build/kit_update/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["$build/kit_update/kit/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx = "$build/kit_update/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["$build/kit_update/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "$build/kit_update/kit/rules.openrcx.sky130A.min.calibre"

# What the ECO keeps of the frozen layout. Placement is left out, because resized cells are
# legalized and may shift; the ECO script stops if an SRAM moves. Logic is left out, because each
# a222oi, which has no drive-2 twin, becomes an a22o and an a21oi; equiv proves the function.
# The clock tree is left out, because the start holds cells that the updated Liberty lacks: the
# withdrawn clock loads on the leaves then read as drivers, and every sink on those leaves differs.
[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run-time LEF copies of the frozen build give every input pin a gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$frozen/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$frozen/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM Liberty asks for 0.04 ns on address and mask pins, which no cell of the kit meets; they are held to the SDC's limit and their drivers are placed at the pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

# Registers that synthesis removes. u_ring_if.response_last has no reset, every load writes 1 or 5, and
# the node reaches its send state only after a load, so synthesis folds bits 0 and 1 into constants.
# Synthesis also removes nine bits of the ratio unit's partial-product registers. On r19 the rtl check
# found no partner for response_last[0], partial[0][20] and partial[1][19] (Yosys's names), and failed on
# the 17 registers that they feed; with this entry every compare point but one was proved.
[[retimed]]
registers = ["u_ring_if.response_last", "u_ratio.partial"]
reason = "synthesis folds u_ring_if.response_last[0] and [1], which no reset sets and every load sets to 1 and 0, into constants, and removes nine bits of the ratio unit's partial-product registers"

# Crossings of the ring bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.acknowledge", "u_ring_bridge.request"]
reason = "four-phase handshake levels, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_release.first_stage", "u_ring_reset_sync.u_release.q"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_release.first_stage", "u_core_reset_sync.u_release.q"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_release.q", "u_ring_reset_sync.u_release.q"]
reason = "each domain's reset crosses as a level through a two-flop synchronizer and clears the other half of the bridge synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.command", "u_ring_if.access_wdata", "u_ring_if.access_address"]
to = ["u_ring_bridge.host_write", "u_ring_bridge.host_wdata", "u_ring_bridge.host_address"]
reason = "command, address and write data are held by the ring side while its request is high, and the core captures them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_status", "u_ring_bridge.held_rdata"]
to = ["u_ring_bridge.access_status", "u_ring_bridge.access_rdata"]
reason = "status and read word are held by the core while its acknowledge is high, and the ring side takes them after the synchronized acknowledge"

# Scan pins in func, at a quarter of each clock's period outside, as the func constraints give them
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]

# Hand-off views, built by make eco_views before sign-off
[[rebuilt]]
committed = "views/kit_update/if_detector.lef"
built = "$build/views/if_detector.lef"

[[rebuilt]]
committed = "views/kit_update/if_detector_*.lib"
built = "$build/views/if_detector_*.lib"
