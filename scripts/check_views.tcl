# Port timing of the block or of its Liberty

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set side $::env(SIDE)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

proc say {text} {
    puts "views: $text"
}

# Read one corner only
# The cells and SRAMs are read on both sides, since the constraints name their library cells.
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(SETUP_DIR)/*.lib] {
    read_liberty $lib
}
if {$side eq "block"} {
    read_db $views/tdc_evb.odb
} else {
    read_liberty $views/tdc_evb_$corner.lib
    read_verilog $::env(WRAPPER)
    link_design tdc_evb_wrapper
}

# Read the parasitics ahead of the constraints
# The constraints pick their budget reference by the clock arrivals, which must include the wires.
if {$side eq "block"} {
    read_spef $views/tdc_evb_$corner.spef
}
set ::clock_tree_built 1
read_sdc $views/tdc_evb_views.sdc

# Report the budget reference of each clock
# The constraints refer the port budgets to the register nearest the mean clock arrival. The wrapper holds no
# register, so its budgets refer to the clock pin, and the block's reference arrival is set there as a negative
# latency, the early arrival for late paths through the pin and the late one for early paths.
proc reference_arrival {clock} {
    set found [at_mean_arrival $clock]
    if {[llength $found] != 4} {
        return "$clock none"
    }
    set pin [lindex $found 3]
    set name [get_full_name $pin]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return "$clock $name unread"
    }
    return [format "%s %s %.6f %.6f" $clock $name $early $late]
}

if {$side eq "block"} {
    foreach clock {clk_core clk_reg} {
        say "reference [reference_arrival $clock]"
    }
} else {
    foreach {clock early late} $::env(REFERENCE) {
        set pin [get_pins u_block/$clock]
        set_clock_latency -min [expr {-$late}] $pin
        set_clock_latency -max [expr {-$early}] $pin
        say [format "latency %s %.6f %.6f" $clock [expr {-$late}] [expr {-$early}]]
    }
}

# Find the worst slack of each port group
set groups {
    hit_in {hit*_valid hit*_data[*]} in
    hit_out {hit*_ready} out
    trigger_in {trg_valid trg_cmd[*]} in
    stream_in {out_ready} in
    stream_out {out_valid out_data[*]} out
    register_in {reg_req reg_write reg_addr[*] reg_wdata[*]} in
    register_out {reg_ack reg_rdata[*]} out
}
proc worst_slack {ports direction delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst none
    foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    format %.4f $worst
}

# Time each group with and without the reconvergence credit
# Where the reference register and a port's own register share the block's clock trunk, the block takes a credit
# for that common path. At the chip the reference is a chip register, whose clock leaves the chip's tree at the
# block's pin, so the Liberty carries no such credit and is compared with the block's slack without it.
foreach {group patterns direction} $groups {
    set ports($group) [get_ports $patterns]
    set own($group) "[worst_slack $ports($group) $direction max] [worst_slack $ports($group) $direction min]"
}
set sta_crpr_enabled 0
foreach {group patterns direction} $groups {
    set setup [worst_slack $ports($group) $direction max]
    set hold [worst_slack $ports($group) $direction min]
    lassign $own($group) own_setup own_hold
    say "slack $corner $side $group [llength $ports($group)] ports setup $own_setup $setup hold $own_hold $hold"
}
say "done $corner $side"
