# sky130 synthesis

# Inputs from the make include
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set setup $::env(SETUP_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
file mkdir $output
set_thread_count $::env(NUM_CORES)

# Read the slow corner and the macros
# The cells' library comes first because it sets the time unit, and the SRAM views come last.
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef -library $lef
}

# Bar the platform's special cells
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Keep every register by its source name
# Equivalence and the register checks of sign-off pair flops by name, and constant or equal flops must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top -ignore_assertions -arrays registers {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Map
synthesize -effort $::env(SYNTH_EFFORT) -stages $output/stages
puts "synthesis: mapped $top"

# Write the netlist and reports
write_netlist $output/$top.v
report_results > $output/results.txt
report_cell_usage -flat > $output/cells.txt
report_design_area > $output/area.txt
report_checks -path_count 20 > $output/paths.txt
report_memories > $output/memories.txt
puts "synthesis: wrote $output/$top.v"

# Report the size
set channel [open $output/cells.txt]
set usage [read $channel]
close $channel
if {![regexp {(\d+)\s+([\d.]+) cells} $usage -> count area]} {
    error "synthesis: no cell count in $output/cells.txt"
}
puts [format "synthesis: %d cells, %.0f um2 with the SRAMs" $count $area]
