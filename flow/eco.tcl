# Timing ECO on the routed design

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# Read both corners and the routed design
define_corners slow fast
foreach lib [concat $kit/sky130_fd_sc_hd__ss_100C_1v60.lib [glob $::env(SETUP_DIR)/*.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib [glob $::env(SETUP_DIR)/*.lib]] {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use [list sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]

# Extract the slow corner with the maximum rules and the fast one with the minimum rules
proc extract_corners {stage} {
    global rules
    foreach {corner model} {slow max fast min} {
        extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$model.calibre
        write_spef $::env(REPORT_DIR)/eco_${stage}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORT_DIR)/eco_${stage}_$corner.spef
    }
    foreach corner {slow fast} {
        puts "eco: $stage, $corner setup [format %.3f [sta::worst_slack -max -corner $corner]] ns, hold [format %.3f [sta::worst_slack -min -corner $corner]] ns"
    }
}
extract_corners before

# Note each cell's size and place before the repair
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair what fails
# Only what fails is repaired, since a repair call that finds nothing to mend still resizes cells for area.
# Slew and capacitance keep 10% in hand, because sign-off derates nets by 5% on its own extraction. The scan
# enable is freed for this repair: held at 0 by the functional constraints its nets carry no slew in the timer,
# while sign-off judges them, and one scan_en branch read 1.593 ns there against the 1.5 ns limit.
global_route -start_incremental

# Trim the clock tree on the extracted routing
# The tree stage balances its buffers on the placement estimate. Once routed and extracted, the latest south-west
# branches came about 0.1 ns later against the north-east leaves than the estimate gave, and the skew grew from
# 0.37 to 0.46 ns (run 052). Here the earliest and the latest register are taken in turn on the slow corner's
# extraction: the lowest clock buffer above the earliest that can takes the next size down, and the lowest above
# the latest the next size up, until the skew is within 0.37 ns or neither can move. A size is kept only where the
# slew on the buffer's net and on the net that feeds it stays within 0.22 ns, which leaves room under the 0.25 ns
# limit for the 5% by which sign-off derates the wires, and where no register of the buffer then comes before the
# earliest or after the latest. A larger size must fit in the free sites beside the buffer, because one that did
# not was placed 780 um away. The arrivals here carry the constraints' 5% derate.
namespace eval ::trim {}
set ::trim::block $block
set ::trim::db [ord::get_db]
set ::trim::buffer_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

proc ::trim::loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc ::trim::arrival {iterm} {
    get_property [get_pins [$iterm getName /]] arrival_max_rise
}

proc ::trim::worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max_rise])}]
    }
    return $worst
}

proc ::trim::sink_arrivals {net} {
    set arrivals {}
    foreach iterm [::trim::loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdlclkp_* $master]} {
            lappend arrivals {*}[::trim::sink_arrivals [[$inst findITerm GCLK] getNet]]
        } elseif {[string match *__clkbuf_* $master]} {
            lappend arrivals {*}[::trim::sink_arrivals [[$inst findITerm X] getNet]]
        } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
            lappend arrivals [::trim::arrival $iterm]
        }
    }
    return $arrivals
}

proc ::trim::clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return {}
}

# Find the room beside a cell in its row, decap cells counted as free
proc ::trim::room {inst} {
    set box [$inst getBBox]
    set left [[$::trim::block getCoreArea] xMin]
    set right [[$::trim::block getCoreArea] xMax]
    foreach other [$::trim::block getInsts] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin] || [string match DECAP_* [$other getName]]} {
            continue
        }
        if {[$other_box xMax] <= [$box xMin]} {
            set left [expr {max($left, [$other_box xMax])}]
        } elseif {[$other_box xMin] >= [$box xMax]} {
            set right [expr {min($right, [$other_box xMin])}]
        }
    }
    return [list $left $right]
}

# Size a buffer one step and keep it where the checks pass
proc ::trim::try_size {buffer step earliest latest} {
    set master [[$buffer getMaster] getName]
    set index [expr {[lsearch -exact $::trim::buffer_sizes $master] + $step}]
    if {$index < 0 || $index >= [llength $::trim::buffer_sizes]} {
        return 0
    }
    set cell [$::trim::db findMaster [lindex $::trim::buffer_sizes $index]]
    lassign [$buffer getLocation] x y
    if {$step > 0} {
        lassign [::trim::room $buffer] left right
        if {$right - $left < [$cell getWidth]} {
            return 0
        }
    }
    $buffer setDoNotTouch 0
    $buffer swapMaster $cell
    if {$step > 0} {
        set site [[[lindex [$::trim::block getRows] 0] getSite] getWidth]
        set fit [expr {min($x, $right - [$cell getWidth])}]
        $buffer setLocation [expr {$fit - ($fit - $left) % $site}] $y
    }
    set output [[$buffer findITerm X] getNet]
    set arrivals [::trim::sink_arrivals $output]
    if {[::trim::worst_slew $output] <= 0.22 && [::trim::worst_slew [[$buffer findITerm A] getNet]] <= 0.22
            && [tcl::mathfunc::min {*}$arrivals] >= $earliest && [tcl::mathfunc::max {*}$arrivals] <= $latest} {
        $buffer setDoNotTouch 1
        return 1
    }
    $buffer swapMaster [$::trim::db findMaster $master]
    $buffer setLocation $x $y
    $buffer setDoNotTouch 1
    return 0
}

# Size the lowest buffer above a register that can move it
proc ::trim::move_register {iterm step earliest latest} {
    set driver [::trim::clock_driver $iterm]
    while {$driver ne {} && ![string match clk_core_*_rib [$driver getName]]} {
        set master [[$driver getMaster] getName]
        if {[string match *__clkbuf_* $master] && [::trim::try_size $driver $step $earliest $latest]} {
            return 1
        }
        set driver [::trim::clock_driver [$driver findITerm [expr {[string match *__sdlclkp_* $master] ? "CLK" : "A"}]]]
    }
    return 0
}

set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sky130_fd_sc_hd__* $cell] && ![string match spare_* [get_full_name $pin]]
            && [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] >= 0} {
        lappend registers $pin
    }
}
set moved 0
set late_fixed 0
for {set step 0} {$step < 100} {incr step} {
    set order [lsort -real -index 1 [lmap pin $registers {list $pin [get_property $pin arrival_max_rise]}]]
    lassign [lindex $order 0] first earliest
    lassign [lindex $order end] last latest
    if {$latest - $earliest <= 0.37 * 1.05} {
        break
    }
    set late [expr {!$late_fixed && [::trim::move_register [sta::sta_to_db_pin $last] 1 $earliest $latest]}]
    if {!$late} {
        set late_fixed 1
    }
    set early [::trim::move_register [sta::sta_to_db_pin $first] -1 $earliest $latest]
    incr moved [expr {$late + $early}]
    if {!$late && !$early} {
        break
    }
}
puts [format "eco: clock trim, %d buffers sized, registers at %.3f to %.3f ns with the derates" $moved $earliest $latest]

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
if {[sta::worst_slack -max] < 0.05} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
}
if {[sta::worst_slack -min] < 0.05} {
    repair_timing -hold -hold_margin 0.05
}

# Place the new and resized cells
# The cells that the repair left as they were are locked, so only the changed ones move. The repair also moves
# tie cells nearer to the SRAM pins that they feed, and those are legalized too: locked where the repair put
# them, two conb_1 abutted taps and failed the padding check.
set locked {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend locked [list $name [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    } else {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        incr moved
    }
}

# Free the tie cells whose padding is broken
# The router's antenna repair can put a load cell against a conb_1, whose padding it does not see, and the
# padding check then failed on a layout that the repair left as it was.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set row_cells {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
        lappend row_cells([[$inst getBBox] yMin]) $inst
    }
}
set freed 0
foreach row [array names row_cells] {
    foreach tie $row_cells($row) {
        if {![string match *__conb_1 [[$tie getMaster] getName]]} {
            continue
        }
        set box [$tie getBBox]
        foreach other $row_cells($row) {
            set other_box [$other getBBox]
            if {$other ne $tie && [$other_box xMax] > [$box xMin] - $site_width
                    && [$other_box xMin] < [$box xMax] + $site_width} {
                $tie setPlacementStatus PLACED
                incr freed
                incr moved
                break
            }
        }
    }
}
puts "eco: $freed tie cells without their padding freed"
puts "eco: $moved new, resized or moved cells free to move"

# Clear decap cells beside the changed cells
# Decap cells stand in every wider gap since routing, so the changed cells get room within 20 um of where the
# repair put them, and plain fillers close that room after routing.
set window [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set changed {}
set decaps {}
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        lappend decaps $inst
    } elseif {[$inst getPlacementStatus] ne "LOCKED"} {
        lappend changed [$inst getBBox]
    }
}
set cleared 0
foreach decap $decaps {
    set other [$decap getBBox]
    foreach box $changed {
        if {abs([$other yMin] - [$box yMin]) <= [$box dy] && [$other xMax] > [$box xMin] - $window &&
            [$other xMin] < [$box xMax] + $window} {
            odb::dbInst_destroy $decap
            incr cleared
            break
        }
    }
}
puts "eco: $cleared decap cells cleared beside them"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach item $locked {
    lassign $item name status
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

# Route what the changes touched
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
check_antennas

# Save the database before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
extract_corners after
