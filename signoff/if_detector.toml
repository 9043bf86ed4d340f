include = "signoff/if_detector.limits.toml"
design = "design.json"

# 140,000 placed instances: gate-level runs and extraction take several times the default time-outs
patience = 4

[vars]
build = "build/if_detector"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run-time LEF copies give every input pin a gate area, so that antenna repair protects it
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM Liberty asks for 0.04 ns on address and mask pins, which no cell of the kit meets; they are held to the SDC's limit and their drivers are placed at the pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"
