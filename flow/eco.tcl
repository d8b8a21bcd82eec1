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
