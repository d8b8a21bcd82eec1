# Placed timing at the slow and fast corners

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams [glob $::env(SETUP_DIR)/*.lib]

# Read the corners
define_corners slow fast
foreach lib [concat $kit/sky130_fd_sc_hd__ss_100C_1v60.lib $srams] {
    read_liberty -corner slow $lib
}
foreach lib [concat $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib $srams] {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# Summaries
foreach corner {slow fast} {
    puts "timing: $corner setup WNS [format %.3f [sta::worst_slack -max -corner $corner]] ns, TNS [format %.3f [sta::total_negative_slack -corner $corner -max]] ns"
    puts "timing: $corner hold WNS [format %.3f [sta::worst_slack -min -corner $corner]] ns"
}

# Worst paths
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -format full_clock_expanded > $::env(REPORT_DIR)/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 > $::env(REPORT_DIR)/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.rpt
puts "timing: reports in $::env(REPORT_DIR)"
