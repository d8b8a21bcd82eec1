# Taps

# Cut the rows 5 um clear of each SRAM and place taps
# The halo keeps cells off the SRAM edges and leaves at least 14 um of rows beside the outer hit buffers.
tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x 5 \
    -halo_width_y 5
