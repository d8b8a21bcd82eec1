# Global routing set-up

# Keep tracks free for the detailed router
# The lower layers lose more of their capacity to pin access and the grid's vias.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1

# Pad the tie cells
# A conb_1 that abuts some cells breaks the npc spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
