# Power grid

# Connect the supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid: met1 rails, met4 straps upright over the cells, met5 straps across the die
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid: the met5 straps onto each macro's met4 supply pins
# The halo keeps the cell grid's met4 straps 2 um short of each macro, since a strap that ran up to
# a pin edge left a met4 pin (a tied address of port 1) 0.2 um from VSS, which no route could reach.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -grid_over_boundary -halo {2 2 2 2} \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
add_pdn_connect -grid sram_grid -layers {met4 met5}
