# Clock arrival report

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set failures 0
proc fail {text} {
    global failures
    puts "clock report: FAIL $text"
    incr failures
}

# Read the layout
set database $::env(CLOCK_DB)
if {![file exists $database]} {
    puts "clock report: FAIL no layout $database"
    exit 1
}
if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [glob $::env(SETUP_DIR)/*.lef] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
puts "clock report: $database at the $corner corner"

# Read the corner's libraries
set libraries(slow) $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
set libraries(typical) $kit/sky130_fd_sc_hd__tt_025C_1v80.lib
set libraries(fast) $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [concat $libraries($corner) [glob $::env(SETUP_DIR)/*.lib]] {
    read_liberty $lib
}

# Read the functional constraints with propagated clocks
set sdc_file $::env(SDC_FILE)
set ::clock_tree_built 1
read_sdc $sdc_file

# Name a clock-path slew limit, which the clock-tree slew check measures at every tree pin
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
if {[regexp -line {^\s*set_max_transition\s.*-clock_path\s+([0-9.]+)} $constraints -> limit]} {
    puts "clock report: $sdc_file limits clock-path slew to $limit ns, which this report does not judge"
}

# Report arrivals without the variation derates
unset_timing_derate

# Extract the routing, or estimate from placement where there is none
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The extraction reaches the timer only through a SPEF file.
set rules(slow) max
set rules(typical) nom
set rules(fast) min
if {$routed} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules($corner).calibre
    set spef [file rootname $::env(REPORT_FILE)].spef
    write_spef $spef
    read_spef $spef
    puts "clock report: parasitics extracted from the routing with the kit's $rules($corner) rules"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "clock report: no routed clock net, parasitics estimated from placement"
}

# Arrivals at every register and SRAM clock pin, by clock
# The spare groups' flops have their clocks tied low until a change uses them, so they are counted apart.
set unclocked 0
set spares 0
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 && [string match spare_*_flop_*/CLK [get_full_name $pin]]} {
        incr spares
        continue
    }
    if {[llength $clocks] == 0} {
        incr unclocked
        if {$unclocked <= 5} {
            fail "[get_full_name $pin] has no clock"
        }
        continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match sky130_fd_sc_hd__* $cell] ? "registers" : "SRAMs"}]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    foreach clock $clocks {
        lappend arrivals([get_name $clock],$kind) [list $arrival $slew [get_full_name $pin]]
    }
}
if {$unclocked} {
    fail "$unclocked register or SRAM clock pins have no clock"
}
puts "clock report: $spares spare flops with their clocks tied low, left out"

# Summaries by domain
proc summary {items} {
    set sorted [lsort -real -index 0 $items]
    set sum 0.0
    set slew 0.0
    foreach item $items {
        set sum [expr {$sum + [lindex $item 0]}]
        set slew [expr {max($slew, [lindex $item 1])}]
    }
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {$sum / [llength $items]}]
    return [list [llength $items] [lindex $low 0] [lindex $high 0] $mean [expr {[lindex $high 0] - [lindex $low 0]}] \
        $slew [lindex $low 2] [lindex $high 2]]
}
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-7s %-9s %-9s %6s %9s %9s %9s %9s %9s" corner clock sinks count min_ns max_ns mean_ns skew_ns \
    slew_ns]
foreach clock {clk_core clk_reg} {
    set all {}
    foreach kind {registers SRAMs} {
        if {![info exists arrivals($clock,$kind)]} {
            set arrivals($clock,$kind) {}
        }
        set all [concat $all $arrivals($clock,$kind)]
    }
    if {[llength $arrivals($clock,registers)] == 0} {
        fail "no register clock pin on $clock"
        continue
    }
    foreach kind {registers SRAMs all} {
        set items [expr {$kind eq "all" ? $all : $arrivals($clock,$kind)}]
        if {[llength $items] == 0} {
            continue
        }
        lassign [summary $items] count low high mean skew slew earliest latest
        set line [format "%-7s %-9s %-9s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $corner $clock $kind $count $low $high \
            $mean $skew $slew]
        puts $report $line
        puts "clock report: $line"
        if {$kind eq "all"} {
            puts "clock report:   earliest $earliest, latest $latest"
        }
    }
}
close $report

if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
puts "clock report: written to $::env(REPORT_FILE)"
