# Clock-tree slew check

# Every pin of the clock network is held to the clock-path slew limit of the SDC, at one corner and
# one mode per session. The make target runs it for each.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(CORNER)
set sdc $::env(SDC_FILE)
set mode [file rootname [file tail $sdc]]
array set rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
puts "clock slew: $mode at $corner on $::env(DEF_FILE)"

# Find the limit in the constraints
set channel [open $sdc]
set text [read $channel]
close $channel
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> limit]} {
    puts "clock slew: FAIL $sdc sets no clock-path slew limit"
    exit 1
}

# Read the layout at this corner
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SETUP_DIR)/*.lef] {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(SETUP_DIR)/*.lib] {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $sdc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules($corner).calibre
# Pass the extraction to the timer
# The timer sees extracted parasitics only through a SPEF file. Without it the slews held no wire.
set spef $::env(REPORT_DIR)/clock_slew_${mode}_$corner.spef
write_spef $spef
read_spef $spef

# Walk the clock network from the clock ports
# The walk passes through buffers, inverters and clock gates, and ends at register, latch and SRAM
# clock pins. Each net is taken once.
set block [ord::get_db_block]
set through {__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|s?dlclkp|mux2i?)_\d+$}
# Antenna diodes that the router's repair puts on a clock net are loads like the sinks, and are measured too.
set sinks {__(s?df\w+|s?dl\w+|diode_\d+|sky130_sram_\w+)$}
set tree_pins {}
set queue {}
set failures 0
foreach name {clk_core clk_reg} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        puts "clock slew: FAIL no port $name"
        exit 1
    }
    lappend queue [$port getNet]
}
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lappend tree_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![regexp $through $master]} {
            if {![regexp $sinks $master] && ![string match sky130_sram_* $master]} {
                puts "clock slew: FAIL [$inst getName] ($master) on clock net [$net getName] is neither a tree cell nor a register"
                incr failures
            }
            continue
        }
        # Data inputs of a gate or mux leave the network
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts "clock slew: [dict size $seen] clock nets, [llength $tree_pins] pins"

# Measure every pin
set worst 0.0
set worst_pin ""
set over 0
set unread 0
set report [open $::env(REPORT_DIR)/clock_slew_${mode}_$corner.txt w]
foreach item $tree_pins {
    lassign $item inst_name pin_name
    set pin [get_pins -quiet [list $inst_name/$pin_name]]
    if {[llength $pin] != 1} {
        incr unread
        if {$unread <= 5} {
            puts "clock slew: FAIL cannot find pin $inst_name/$pin_name in the timer"
        }
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
        incr unread
        continue
    }
    puts $report "$slew [get_full_name $pin]"
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
        if {$over <= 10} {
            puts "clock slew: FAIL [get_full_name $pin] [format %.3f $slew] ns over $limit ns"
        }
    }
}
close $report
puts [format "clock slew: worst %.3f ns at %s, limit %s ns, %d pins over, %d unread" $worst $worst_pin $limit $over $unread]
if {$over || $unread || $failures} {
    exit 1
}
puts "clock slew: pass"
