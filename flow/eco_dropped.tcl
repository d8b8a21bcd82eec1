# Trailer flag change on the routed release database

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set output $::env(ECO_OUTPUT)
file mkdir $output

# Read both corners and the release database
define_corners slow fast
foreach lib [concat $kit/sky130_fd_sc_hd__ss_100C_1v60.lib [glob $::env(SETUP_DIR)/*.lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib [glob $::env(SETUP_DIR)/*.lib]] {
    read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure the clock tree's slew at ss on the release layout, as the clock slew check does
# The timer sees extracted parasitics only through a SPEF file.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $output/release_slow.spef
read_spef -corner slow $output/release_slow.spef
set branch_slew [dict create]
foreach net [$block getNets] {
    if {![string match clknet_*_clk_core_trunk_net [$net getName]] || [string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {[llength $pin] == 1} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    dict set branch_slew [$net getName] $worst
}
puts "eco: slew of [dict size $branch_slew] clock branches read at ss"

proc save {step} {
    global output
    write_db $output/eco_$step.odb
    puts "eco: saved eco_$step.odb"
}

# Note every start cell and its place
# The filler cells are taken out for the change and put back by location afterwards.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}
puts "eco: [dict size $start_cells] start cells without fillers"
global_route -start_incremental

# Apply the netlist change
# The edit list names the cells of the changed cones, the new registers, their connections to the start
# nets, the register inputs to rewire and the start gates left without loads.
# The database keeps the brackets of a name escaped, as the netlist reader stores them. A name without the
# escapes is read back from the DEF as a bus bit, and the extraction then loses the pins of its nets.
proc escaped {name} {
    regsub -all {([][])} $name {\\\1} name
    return $name
}

proc eco_net {target} {
    global block db
    if {[string match new:* $target]} {
        set name [escaped eco_[string range $target 4 end]]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    if {[string match constant:* $target]} {
        utl::error FLW 30 "constant $target must be expanded before connecting"
    }
    set net [$block findNet $target]
    if {$net eq "NULL"} {
        utl::error FLW 31 "no net $target in the start database"
    }
    return $net
}

set new_cells {}
set new_registers {}
set removed {}
set rewired {}
set tie_count 0
set channel [open $::env(EDITS)]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend new_cells $inst
        }
        register {
            # New flops take the scan twin, as the release's flops do
            lassign $fields - name master
            regsub {__(df\w+)$} $master {__s\1} twin
            set master_object [$db findMaster $twin]
            if {$master_object eq "NULL"} {
                utl::error FLW 32 "no scan twin $twin for $name"
            }
            set inst [odb::dbInst_create $block $master_object [escaped $name]]
            lappend new_cells $inst
            lappend new_registers $inst
        }
        connect - reconnect {
            lassign $fields kind name pin target
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin]
            if {$kind eq "reconnect"} {
                $iterm disconnect
                lappend rewired $name/$pin
            }
            if {[string match constant:* $target]} {
                # A tie cell for each constant input, placed beside its load later
                set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] eco_tie_[incr tie_count]]
                lappend new_cells $tie
                set net [odb::dbNet_create $block eco_tie_net_$tie_count]
                [$tie findITerm [string range $target 9 end]] connect $net
                $iterm connect $net
            } else {
                $iterm connect [eco_net $target]
            }
        }
        remove {
            lassign $fields - name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 33 "no start cell $name to remove"
            }
            lappend removed $name
            odb::dbInst_destroy $inst
        }
        default {
            utl::error FLW 34 "unknown edit: $line"
        }
    }
}
close $channel

# Remove the nets that the removed gates leave without pins
set empty 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them registers, [llength $removed] removed,\
    [llength $rewired] register inputs rewired, $empty empty nets removed"
set channel [open $output/removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
save 1_netlist

# Place and clock source of a cell
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set next [expr {[regexp {__s?dlclkp_} [[$driver getMaster] getName]] ? "CLK" : "A"}]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [[$driver findITerm $next] getNet]
    }
    return ""
}

# Place the new cells next to their fan-in and fan-out
# Each starts at the mean place of the start cells on its nets (nets of many pins, such as resets and
# the scan enable, do not count), and cells tied only to new cells take the mean of those.
set new_names [lmap inst $new_cells {$inst getName}]
proc neighbours {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst} {
                lappend places $neighbour
            }
        }
        foreach bterm [$net getBTerms] {
            lappend places $bterm
        }
    }
    return $places
}

array set estimate {}
foreach inst $new_cells {
    set estimate([$inst getName]) ""
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach neighbour [neighbours $inst] {
            if {[string match *dbBTerm* $neighbour]} {
                set box [$neighbour getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[info exists estimate([$neighbour getName])]} {
                if {$estimate([$neighbour getName]) eq ""} {
                    continue
                }
                lassign $estimate([$neighbour getName]) x y
            } else {
                lassign [location $neighbour] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            set estimate([$inst getName]) [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
# A cell whose nets reach no placed cell, such as one behind a gate of many loads, takes the mean of the others
set known [lmap inst $new_cells {expr {$estimate([$inst getName]) ne "" ? $estimate([$inst getName]) : [continue]}}]
if {[llength $known] == 0} {
    utl::error FLW 35 "no new cell has a placed neighbour"
}
set mean_x [expr {int([tcl::mathop::+ {*}[lmap item $known {lindex $item 0}]] / [llength $known])}]
set mean_y [expr {int([tcl::mathop::+ {*}[lmap item $known {lindex $item 1}]] / [llength $known])}]
foreach inst $new_cells {
    if {$estimate([$inst getName]) eq ""} {
        set estimate([$inst getName]) [list $mean_x $mean_y]
    }
    lassign $estimate([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Legalize the new cells with every start cell locked
proc legalize {movable} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $movable && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach item $locked {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
            utl::error FLW 36 "start cell $name moved"
        }
    }
}

legalize $new_names
set moved 0.0
set farthest 0.0
foreach inst $new_cells {
    lassign [location $inst] x y
    lassign $estimate([$inst getName]) ex ey
    set distance [expr {(abs($x - $ex) + abs($y - $ey)) / double($dbu)}]
    set moved [expr {$moved + $distance}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco: new cells legalized %.1f um from their estimates on average, %.1f um at most" \
    [expr {$moved / [llength $new_cells]}] $farthest]
save 2_place

# Join the scan chains
# The new flops join the chain at the clk_core scan flop nearest to their centre, in order of x, and take
# their scan enable from that flop's branch of the scan_en tree.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {__sdf\w+_\d+$} [[$inst getMaster] getName]] && [$inst getName] ni $new_names
        && [clock_source $inst] eq "clk_core"} {
        lappend scan_flops $inst
    }
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap inst $new_registers {lindex [location $inst] 0}]] / [llength $new_registers]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap inst $new_registers {lindex [location $inst] 1}]] / [llength $new_registers]}]
set best ""
set best_distance 1e30
foreach inst $scan_flops {
    lassign [location $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
    }
}
set scan_enable [[$best findITerm SCE] getNet]
set previous [[$best findITerm SCD] getNet]
[$best findITerm SCD] disconnect
set order [lsort -integer -index 1 [lmap inst $new_registers {list $inst [lindex [location $inst] 0]}]]
foreach item $order {
    set inst [lindex $item 0]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
}
[$best findITerm SCD] connect $previous
puts [format "eco: %d new flops joined the scan chain before %s, %.0f um from their centre" \
    [llength $new_registers] [$best getName] [expr {$best_distance / double($dbu)}]]

# Give the new flops clock buffers of their own
# The flops are grouped as the tree's leaves are, at most 12 within 120 um, and each group gets a buffer on the
# branch above the nearest leaf, so that no existing leaf takes their load and their insertion is a leaf's.
# Only a branch whose slew at ss is within the tree's 0.22 ns aim is taken, each takes one new buffer at most,
# and the buffer stands beside that leaf, so that the branch gains one short stub. The buffers are clkbuf_16, as
# the tree's leaves are: clkbuf_8 left 12 flops at 0.270 ns at ss. A first layout with the buffers at the groups'
# centres took two of them onto one branch with 224 um and 111 um of wire, and that branch reached 0.260 ns of
# slew at ss against the 0.25 ns limit; one clkbuf_16 beside its leaf still gave 0.257 ns, since that branch
# stood at 0.231 ns before the change.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_core_trunk_net [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [$iterm getInst]
            }
        }
    }
}
set reach [expr {60 * $dbu}]
set waiting [lsort -integer -index 1 [lmap inst $new_registers {list $inst {*}[location $inst]}]]
set groups {}
while {[llength $waiting] > 0} {
    lassign [lindex $waiting 0] first x0 y0
    set members {}
    set rest {}
    foreach item $waiting {
        lassign $item inst x y
        if {[llength $members] < 12 && abs($x - $x0) <= 2 * $reach && abs($y - $y0) <= 2 * $reach} {
            lappend members $item
        } else {
            lappend rest $item
        }
    }
    lappend groups $members
    set waiting $rest
}
set clock_buffers {}
set branches_used {}
set number 0
foreach members $groups {
    set group_x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / [llength $members]}]
    set group_y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]
    set nearest ""
    set nearest_distance 1e30
    foreach leaf $leaves {
        set branch [[$leaf findITerm A] getNet]
        if {[$branch getName] in $branches_used || ![dict exists $branch_slew [$branch getName]]
            || [dict get $branch_slew [$branch getName]] > 0.22} {
            continue
        }
        lassign [location $leaf] x y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 37 "no clock branch with slew in hand for [llength $members] new flops"
    }
    set branch [[$nearest findITerm A] getNet]
    lappend branches_used [$branch getName]
    set size 16
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_$size] eco_clock_buffer_$number]
    set net [odb::dbNet_create $block eco_clock_net_$number]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    foreach item $members {
        [[lindex $item 0] findITerm CLK] connect $net
    }
    lassign [location $nearest] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    lappend clock_buffers $buffer
    puts [format "eco: clkbuf_%d %d for %d flops on %s (%.3f ns at ss before) beside leaf %s, %.0f um from the flops" \
        $size $number [llength $members] [$branch getName] [dict get $branch_slew [$branch getName]] \
        [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
    incr number
}
set clock_names [lmap buffer $clock_buffers {$buffer getName}]
legalize $clock_names
set_dont_touch [get_cells $clock_names]
lappend new_cells {*}$clock_buffers
check_placement -verbose
save 3_clock_scan

# Repair the new nets and paths
# Every start cell is held as it is, so the repair can only size the new cells and buffer nets. A layout without
# this step left the new inverter of drop_arrive driving 435 fF and a path into drop_valid 13.7 ns short at ss,
# since legalizing moved some new cells up to 188 um from their fan-in. Slew and capacitance keep 10% in hand
# and the scan enable is freed, as in the release's timing ECO.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
foreach inst $held {
    $inst setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [$inst getName] ni $new_names && $inst ni $clock_buffers} {
        lappend repaired [$inst getName]
    }
}
legalize [concat $new_names $repaired]
check_placement -verbose
puts [format "eco: repair added %d cells; placement estimate: setup %.3f ns, hold %.3f ns" [llength $repaired] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
save 4_repair

# Route the changed nets
global_route -end_incremental
repair_antennas -ratio_margin 30
detailed_route -output_drc $output/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
save 5_route

# Repair again on the routed wiring
# The placement estimate left a path into drop_valid 1.55 ns short at ss and 29 pins over the slew limit once
# routed, since the new cones span up to 1.3 mm. The routed wires are extracted at both corners, the start
# cells are held again, and what the repair changes is routed once more.
foreach inst $held {
    $inst setDoNotTouch 1
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner model} {slow max fast min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$model.calibre
    write_spef $output/routed_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $output/routed_$corner.spef
}
puts [format "eco: routed, before the second repair: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
# Hold is repaired only where it fails: with a margin this round put 117 buffers on release paths that sign-off
# passes at ff.
repair_timing -hold -hold_margin 0.0
foreach inst $held {
    $inst setDoNotTouch 0
}
set second {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [$inst getName] ni $new_names && $inst ni $clock_buffers
        && [$inst getName] ni $repaired} {
        lappend second [$inst getName]
    }
}
legalize [concat $new_names $repaired $second]
check_placement -verbose
puts [format "eco: second repair added %d cells; setup %.3f ns, hold %.3f ns on the routed wiring" [llength $second] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -end_incremental
detailed_route -output_drc $output/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
save 6_reroute

# Repair the antenna faults that the rerouted nets bring
for {set round 1} {$round <= 3} {incr round} {
    set faults [check_antennas]
    puts "eco: antenna check round $round: $faults nets with faults"
    if {$faults == 0} {
        break
    }
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $output/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
save 7_antenna

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
save 8_fill
write_db $::env(OUTPUT_DB)
