# Global routing set-up

# Keep tracks free for the detailed router
# The lower layers lose part of their capacity to pin access and the grid's vias. Larger cuts on met1
# to met3 (0.45, 0.35 and 0.2) left up to 218 overflowed edges at the SRAM pin faces, and these
# values leave none.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Pad the tie cells
# A conb_1 that abuts some cells breaks the npc spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
