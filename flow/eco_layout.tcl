# Database of the spare-cell change

set platform $::env(FLOW_HOME)/platforms/sky130hd
set output $::env(ECO_OUTPUT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SETUP_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(SPLICED_DEF)

# Check the wiring and the antennas
# The change may add no diode, so a violation here must be mended by the route's own layer changes.
set faults [check_wiring -verbose]
if {$faults > 0} {
    utl::error FLW 80 "the change's layout has $faults wiring faults"
}
set violations [check_antennas -verbose -report_file $output/antennas.rpt]
if {$violations > 0} {
    utl::error FLW 81 "the change's layout has $violations antenna violations"
}

write_db $::env(OUTPUT_DB)
puts "eco layout: no wiring fault and no antenna violation; wrote $::env(OUTPUT_DB)"
