include = "signoff/if_detector.limits.toml"
design = "design.json"

[files]
synth = "build/if_detector/synth.v"
odb = "build/if_detector/final.odb"
gds = "build/if_detector/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
