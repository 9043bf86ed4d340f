# Placement padding

# Keep tie cells one site from their neighbours, since some abutments break the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
