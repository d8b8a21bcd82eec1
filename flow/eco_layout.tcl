# Database of the spare-cell change

set platform $::env(FLOW_HOME)/platforms/sky130hd
set output $::env(ECO_OUTPUT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SETUP_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)

# Check the wiring, the routing rules and the antennas
# The change may add no diode, so an antenna violation here must be mended by the route's own layer changes.
set faults [check_wiring -verbose]
if {$faults > 0} {
    utl::error FLW 80 "the change's layout has $faults wiring faults"
}
set_thread_count $::env(NUM_CORES)
detailed_route -check_only -output_drc $output/layout_drc.rpt -verbose 0
set channel [open $output/layout_drc.rpt]
set marks [regexp -all {violation type} [read $channel]]
close $channel
if {$marks > 0} {
    utl::error FLW 82 "the router's rules find $marks violations in the change's layout"
}
set violations [check_antennas -verbose -report_file $output/antennas.rpt]
if {$violations > 0} {
    utl::error FLW 81 "the change's layout has $violations antenna violations"
}

write_db $::env(OUTPUT_DB)
puts "eco layout: no wiring fault, routing violation or antenna violation; wrote $::env(OUTPUT_DB)"
