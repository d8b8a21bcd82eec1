# Timing repair after the clock trees

# Read the constraints again
# The port delays now count from the mean arrival at the registers, which only a built tree gives.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
puts "cts: before repair, setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# Repair setup and hold at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "cts: after repair at $corner, setup [format %.3f [sta::worst_slack -max -corner $corner]] ns, hold [format %.3f [sta::worst_slack -min -corner $corner]] ns"
}
