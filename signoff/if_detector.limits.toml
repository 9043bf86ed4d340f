# IF detector limits, from the specification

kind = "block"
kit = "sky130hd"

# about 38,000 cells planned before trial synthesis, and a ceiling of twice that
cells = 76000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

# core clock, ADC sample rate
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# register ring
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# west edge, ADC samples and overrange
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 5.6]

# east edge, stimulus port
[[timing.port]]
name = ["stim_*"]
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

# north edge, result port
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# north edge, register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every port in scan shift, a quarter of the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# one output per receiver every 64 cycles at the smallest decimation
[[goal]]
figure = "bench_output_cycles"
max = 64

# the ten SRAMs, six 512x32 and four 256x32
[[goal]]
figure = "macro_area_um2"
min = 2470000

# outline frozen with the RTL: 3,163 x 2,259 um, 1.4 : 1 at 45% starting utilization
[[goal]]
figure = "die_area_um2"
min = 7145000
max = 7145500

[[goal]]
figure = "die_width_um"
min = 3162.9
max = 3163.1

[[goal]]
figure = "die_height_um"
min = 2258.9
max = 2259.1
