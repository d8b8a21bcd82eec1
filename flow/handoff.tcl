# Hand-off views of one corner

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner $::env(CORNER)
set output $::env(OUTPUT_DIR)
array set rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Read one corner only
# With several corners in one session the fast view takes the slow clock-to-output delays.
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(SETUP_DIR)/*.lib] {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Extract and write the parasitics
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc($corner).calibre
write_spef $output/tdc_evb_$corner.spef
read_spef $output/tdc_evb_$corner.spef

# Write the timing model
write_timing_model -library_name tdc_evb_$corner $output/tdc_evb_$corner.lib
puts "handoff: wrote tdc_evb_$corner.spef and .lib"
