# Macro roles

# Each line: role, row, orientation, master, instance name pattern.
# Rows list their macros from west to east.
set macro_roles {
  hist_a1    north   R0  sky130_sram_1kbyte_1rw1r_32x256_8  *fir_a1/u_history/*
  hist_a2    north   R0  sky130_sram_1kbyte_1rw1r_32x256_8  *fir_a2/u_history/*
  pbuf0      north   R0  sky130_sram_2kbyte_1rw1r_32x512_8  *average/u_buffer_0/*
  pbuf1      north   R0  sky130_sram_2kbyte_1rw1r_32x512_8  *average/u_buffer_1/*
  hist_b1    south   MX  sky130_sram_1kbyte_1rw1r_32x256_8  *fir_b1/u_history/*
  hist_b2    south   MX  sky130_sram_1kbyte_1rw1r_32x256_8  *fir_b2/u_history/*
  pbuf2      south   MX  sky130_sram_2kbyte_1rw1r_32x512_8  *average/u_buffer_2/*
  pbuf3      south   MX  sky130_sram_2kbyte_1rw1r_32x512_8  *average/u_buffer_3/*
  nco_table  middle  R0  sky130_sram_2kbyte_1rw1r_32x512_8  *nco/u_table/*
  coef       middle  R0  sky130_sram_2kbyte_1rw1r_32x512_8  *coef_store/u_coefficients/*
}

# Floorplan margins in um
set edge_strip 70.0
set channel 60.0
# The channel between the NCO table and the coefficient SRAM holds both macros' side pins. At 60 um its
# mouths were the most crowded gcells of the die, and repair buffers legalized in it drove nets that
# left it by detours of up to 2.5 mm (r10). It is widened, and kept free of cells.
set middle_channel 180.0
set halo 10.0

# Global routing cells are 6.9 um squares from the die origin. Each macro's pin edge is set so that the
# macro covers 3.4 um of the cell row that holds its 1.06 um pins and 3.5 um stay open. Pins across a
# cell boundary reach into a cell that the macro blocks, and global routing then overflows at them.
set row_grid 6.9
set pin_cell_cover 3.4
