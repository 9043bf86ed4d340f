# Well taps

source $::env(FLOW_TCL)/macro_roles.tcl

# Cut the rows around each macro's halo and tap every row at most 14 um apart
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo
