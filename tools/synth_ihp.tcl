# IHP SG13G2 reference synthesis

# Inputs from the make include
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
file mkdir $output
set_thread_count $::env(NUM_CORES)

# Read the slow corner and the macros
# The cells' library comes first because it sets the time unit, and the SRAM views come last.
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers for wire estimates
# Without the technology LEF the library's wire load model applies, which overstates every net on this kit.
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $srams/lef/$macro.lef
}

# Bar the kit's special cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Free the clock gate with test enable, which the library bars, since the wrapper instantiates it.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register by its source name
# Both kits then hold the same registers under their source names, so constant and equal flops stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Map
synthesize -effort $::env(SYNTH_EFFORT)
puts "synthesis: mapped $top for IHP SG13G2"

# Write the netlist and reports
write_netlist $output/${top}_ihp.v
report_results > $output/results.txt
report_cell_usage -flat > $output/cells.txt
report_design_area > $output/area.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 > $output/paths.txt
report_memories > $output/memories.txt
puts "synthesis: wrote $output/${top}_ihp.v"
