# Flow checks on the placed design

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set failures 0
proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

# Read the views and the design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SETUP_DIR)/*.lef] {
    read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(SETUP_DIR)/*.lib] {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check every supply pin
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        fail "$name has no block pin"
    }
}
puts "check: $open_supplies supply pins off the grid nets"

# Check the macros
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    fail "no hard placement blockage at the northeast corner"
}
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        fail "$name is off the placement grid"
    }
    if {$keepout ne "" && [$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        fail "$name lies in the keep-out"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "check: [llength $macros] macros"

# Check the constraints
# Names that match nothing are caught from the log, since the timer only warns of them.
read_sdc $::env(SDC_FILE)
set mode [file tail $::env(SDC_FILE)]

# Excuse the ports that carry no data in this mode
# Their paths are false by a written exception, so the endpoints behind them count as constrained.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
set excused {}
foreach {line side patterns} [regexp -all -inline -line {^set_false_path -(from|to) \[get_ports (.+)\]$} $text] {
    foreach port [get_ports [string trim $patterns "{}"]] {
        if {$side eq "to"} {
            dict set excused [get_full_name $port] 1
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            dict set excused [get_full_name $pin] 1
        }
    }
}
puts "check: $mode excuses [dict size $excused] endpoints behind false ports"

# Excuse the spare flops' clock pins
# A spare flop's clock stays on its group's tie-low net until a change uses it. Any other net fails.
set spares 0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_flop_\d+$} [$inst getName] -> group]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
        fail "[$inst getName] has its clock on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${group}_low"
        continue
    }
    dict set excused [$inst getName]/CLK 1
    incr spares
}
puts "check: $mode excuses the clock pins of $spares spare flops, tied low"

# Look for unconstrained endpoints, unclocked registers and loops
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set heading ""
set findings 0
foreach line [split $report \n] {
    if {[string match Warning* $line]} {
        set heading $line
    } elseif {[string trim $line] ne "" && ![dict exists $excused [string trim $line]]} {
        incr findings
        if {$findings <= 20} {
            fail "$mode: $heading [string trim $line]"
        }
    }
}
puts "check: check_setup on $mode left $findings findings"

# Check the grid
# Cells are not yet on their rows after global placement, so they are taken off for the check and only the
# taps and SRAMs must join every supply shape.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus UNPLACED
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid is broken: $message"
    } else {
        puts "check: $net grid connected"
    }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: pass"
