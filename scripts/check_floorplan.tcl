# Floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/sky130hd
set failures 0
proc fail {text} {
    global failures
    puts "floorplan check: FAIL $text"
    incr failures
}
proc note {text} {
    puts "floorplan check: $text"
}

# Buffers and inverters of the library
set repeater {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|bufinv|clkinvlp)_\d+$}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Read the placed design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SETUP_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    upvar #0 dbu dbu
    expr {double($value) / $dbu}
}

# Outline ratio
set ratio [expr {double([$die dx]) / [$die dy]}]
note [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
if {abs($ratio - 1.6) > 0.005} {
    fail [format "outline ratio %.4f is not 1.6" $ratio]
}

# Fixed outline of the flow settings
set channel [open $::env(FLOW_CONFIG)]
set config [read $channel]
close $channel
if {![regexp -line {^export DIE_AREA\s*=\s*0 0 (\S+) (\S+)\s*$} $config -> fixed_width fixed_height]} {
    fail "the flow sets no fixed DIE_AREA"
} elseif {abs([um [$die dx]] - $fixed_width) > 0.005 || abs([um [$die dy]] - $fixed_height) > 0.005} {
    fail [format "die %.2f x %.2f um differs from the fixed outline %s x %s um" \
        [um [$die dx]] [um [$die dy]] $fixed_width $fixed_height]
}

# Keep-out blockages
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    fail "no hard placement blockage at the northeast corner"
    set keepout [odb::Rect]
    $keepout init [$die xMax] [$die yMax] [$die xMax] [$die yMax]
} else {
    set side [um [$keepout dx]]
    note [format "keep-out %.2f x %.2f um" $side [um [$keepout dy]]]
    set quarter [expr {[um [$die dy]] / 4}]
    if {$side < $quarter || $side > $quarter + 3.5 || abs([$keepout dx] - [$keepout dy]) > 10} {
        fail [format "keep-out is no square of a quarter of the die height (%.2f um) to one row more" $quarter]
    }
}
foreach layer {li1 met1 met2 met3} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
            && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no routing blockage on $layer over the keep-out"
    }
}

# Cells and macros clear of the keep-out
set intruders 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        incr intruders
        if {$intruders <= 5} {
            fail "[$inst getName] lies in the keep-out"
        }
    }
}
note "$intruders instances in the keep-out"

# Utilization as the plan defines it
# Cells and macros over the core less the part of the keep-out that lies in it.
set overlap_x [expr {max(0, [$core xMax] - [$keepout xMin])}]
set overlap_y [expr {max(0, [$core yMax] - [$keepout yMin])}]
set free [expr {[um [$core dx]] * [um [$core dy]] - [um $overlap_x] * [um $overlap_y]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $free}]
note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, taps %.0f um2 left out)" \
    $utilization $cell_area $macro_area $tap_area]
note [format "utilization %.1f%% with the spare cells (%.0f um2)" \
    [expr {100 * ($cell_area + $spare_area + $macro_area) / $free}] $spare_area]
# The placed netlist must fit the fixed outline at 45% within 3 points. Scan flops and port buffers add
# about two points between the floorplan and placement. The spare cells are not part of the netlist and
# stay out of this rule.
if {abs($utilization - 45.0) > 3.0} {
    fail [format "utilization %.1f%% is more than 3 points from the starting 45%%" $utilization]
}

# Find the SRAMs by lane
foreach inst [$block getInsts] {
    if {![regexp {lane\D*([0-3])} [$inst getName] -> lane]} {
        continue
    }
    switch -- [[$inst getMaster] getName] {
        sky130_sram_1kbyte_1rw1r_32x256_8 { set pairing($lane) $inst }
        sky130_sram_2kbyte_1rw1r_32x512_8 { set hits($lane) $inst }
    }
}

# Macro orientation and order
foreach lane {0 1 2 3} {
    if {![info exists pairing($lane)] || ![info exists hits($lane)]} {
        fail "lane $lane lacks an SRAM"
        continue
    }
    if {[$pairing($lane) getOrient] ne "MX"} {
        fail "pairing SRAM of lane $lane is [$pairing($lane) getOrient], not MX"
    }
    if {[$hits($lane) getOrient] ne "R0"} {
        fail "hit buffer of lane $lane is [$hits($lane) getOrient], not R0"
    }
    if {$lane > 0 && [[$hits($lane) getBBox] xMin] <= [[$hits([expr {$lane - 1}]) getBBox] xMax]} {
        fail "hit buffers of lanes [expr {$lane - 1}] and $lane are out of order"
    }
    if {$lane > 0 && [[$pairing($lane) getBBox] xMin] <= [[$pairing([expr {$lane - 1}]) getBBox] xMax]} {
        fail "pairing SRAMs of lanes [expr {$lane - 1}] and $lane are out of order"
    }
}

# Hit-buffer insets and channels
if {[info exists hits(0)] && [info exists hits(3)]} {
    set west [um [expr {[[$hits(0) getBBox] xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [[$hits(3) getBBox] xMax]}]]
    note [format "hit-buffer insets %.1f and %.1f um" $west $east]
    if {$west < 20 || $east < 20} {
        fail "an outer hit buffer is closer than 20 um to the core edge"
    }
    for {set lane 1} {$lane < 4} {incr lane} {
        set channel [um [expr {[[$hits($lane) getBBox] xMin] - [[$hits([expr {$lane - 1}]) getBBox] xMax]}]]
        note [format "hit-buffer channel %d-%d %.1f um" [expr {$lane - 1}] $lane $channel]
        if {$channel < 50} {
            fail "hit-buffer channel [expr {$lane - 1}]-$lane is narrower than 50 um"
        }
    }
}

# Pin edges
proc pin_edge {bterm} {
    upvar #0 die die
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} { return south }
        if {[$box yMax] == [$die yMax]} { return north }
        if {[$box xMin] == [$die xMin]} { return west }
        if {[$box xMax] == [$die xMax]} { return east }
    }
    return none
}
set wanted {
    {hit* clk_core} south
    {trg_* reg_* clk_reg rst_reg_n} north
    {out_* rst_core_n test_mode scan_en scan_in* scan_out*} west
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge [pin_edge $bterm]
    set expected none
    foreach {patterns side} $wanted {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$edge ne $expected} {
        fail "pin $name is on the $edge edge, not the $expected edge"
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
            fail "pin $name lies on the keep-out"
        }
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 4} {
                fail "pin $name is above met4"
            }
        }
    }
}

# Hit ports in channel order, each under its lane
set previous_end -1
foreach lane {0 1 2 3} {
    set low inf
    set high -inf
    foreach bterm [$block getBTerms] {
        if {[string match hit${lane}_* [$bterm getName]]} {
            set box [$bterm getBBox]
            set low [expr {min($low, [$box xMin])}]
            set high [expr {max($high, [$box xMax])}]
        }
    }
    if {$low <= $previous_end} {
        fail "hit port $lane is not east of hit port [expr {$lane - 1}]"
    }
    set previous_end $high
    if {[info exists pairing($lane)]} {
        set box [$pairing($lane) getBBox]
        if {$low < [$box xMin] || $high > [$box xMax]} {
            fail "hit port $lane pins leave the span of lane $lane"
        }
    }
    note [format "hit port %d from %.1f to %.1f um" $lane [um $low] [um $high]]
}

# Trace a net back to its clock port
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp $::repeater $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops
# Spare flops are held apart and checked with their groups.
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[regexp {__se?df\w+_\d+$} $master]} {
            lappend spare_flops $inst
            set net [[$inst findITerm CLK] getNet]
            set clock([$inst getName]) [expr {$net eq "NULL" ? "" : [clock_port $net]}]
        }
    } elseif {[regexp {__se?df\w+_\d+$} $master]} {
        lappend scan_flops $inst
        set clock([$inst getName]) [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {__e?df\w+_\d+$} $master]} {
        fail "[$inst getName] is a flop without scan"
    }
}

# Nets reached from a net through buffers and inverters
# Port buffering and placement repair may put either on a chain's links.
proc through_buffers {net} {
    set nets [list $net]
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[regexp $::repeater [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set next [[output_of $inst] getNet]
                if {$next ne "NULL" && $next ni $nets} {
                    lappend nets $next
                    lappend waiting $next
                }
            }
        }
    }
    return $nets
}

# Trace each chain from scan_in[i] to scan_out[i]
array set chained {}
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set members {}
    while {1} {
        set next ""
        foreach reached [through_buffers $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq "" || [info exists chained([$next getName])]} {
            break
        }
        set chained([$next getName]) $chain
        lappend members $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set ends_at_port 0
    foreach reached [through_buffers $net] {
        foreach bterm [$reached getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                set ends_at_port 1
            }
        }
    }
    if {!$ends_at_port || [llength $members] == 0} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\], [llength $members] flops traced"
        continue
    }
    incr chains
    set clocks [lsort -unique [lmap inst $members {set clock([$inst getName])}]]
    note "chain $chain: [llength $members] flops on $clocks"
    if {$chain == 7 && $clocks ne "clk_reg"} {
        fail "chain 7 holds flops on $clocks, not clk_reg alone"
    }
    if {$chain != 7 && "clk_reg" in $clocks} {
        fail "chain $chain holds clk_reg flops"
    }

    # A chain's last flop must not be a synchronizer's first stage
    set last [lindex $members end]
    set driver ""
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        set name [$driver getName]
        if {[regexp {__conb_} [[$driver getMaster] getName]] ||
            ([info exists clock($name)] && $clock($name) ne $clock([$last getName]))} {
            fail "chain $chain ends on [$last getName], a synchronizer's first stage"
        }
    }
}
note "$chains chains stitched"
set loose 0
foreach inst $scan_flops {
    if {![info exists chained([$inst getName])]} {
        incr loose
    }
}
if {$loose} {
    fail "$loose scan flops are on no chain"
}
set reg_flops [llength [lsearch -all [array get clock] clk_reg]]
note "[llength $scan_flops] scan flops, $reg_flops on clk_reg"

# Spare groups
# Each group is placed as one fixed cluster of the cells below. Groups of the north region, above the
# hit buffers, carry four flops.
set spare_kinds {
    inv {sky130_fd_sc_hd__inv_2 2}
    buf {sky130_fd_sc_hd__buf_2 1}
    nand2 {sky130_fd_sc_hd__nand2_2 2}
    nor2 {sky130_fd_sc_hd__nor2_2 2}
    a21oi {sky130_fd_sc_hd__a21oi_2 1}
    o21ai {sky130_fd_sc_hd__o21ai_2 1}
    mux2 {sky130_fd_sc_hd__mux2_2 1}
    xor2 {sky130_fd_sc_hd__xor2_1 1}
    flop {sky130_fd_sc_hd__sdfrtp_1 2}
    clkbuf {sky130_fd_sc_hd__clkbuf_8 1}
    tie {sky130_fd_sc_hd__conb_1 1}
}

# Find the region edges and the macros' halos
if {![regexp -line {^export MACRO_PLACE_HALO\s*=\s*(\S+)\s+(\S+)\s*$} $config -> halo_x halo_y]} {
    fail "the flow sets no MACRO_PLACE_HALO"
    set halo_x 0
    set halo_y 0
}
set halos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend halos [list [$inst getName] [expr {[$box xMin] - round($halo_x * $dbu)}] \
            [expr {[$box yMin] - round($halo_y * $dbu)}] [expr {[$box xMax] + round($halo_x * $dbu)}] \
            [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
}
set hit_bottom inf
set hit_top -inf
set pairing_bottom inf
set pairing_top -inf
foreach lane {0 1 2 3} {
    if {[info exists hits($lane)]} {
        set box [$hits($lane) getBBox]
        set hit_bottom [expr {min($hit_bottom, [$box yMin])}]
        set hit_top [expr {max($hit_top, [$box yMax])}]
    }
    if {[info exists pairing($lane)]} {
        set box [$pairing($lane) getBBox]
        set pairing_bottom [expr {min($pairing_bottom, [$box yMin])}]
        set pairing_top [expr {max($pairing_top, [$box yMax])}]
    }
}
set regions [list north $hit_top "hit-buffer row" $hit_bottom "middle channel" $pairing_top \
    "pairing row" $pairing_bottom "south strip" [$die yMin]]
proc region_of {y} {
    foreach {region bottom} $::regions {
        if {$y >= $bottom} {
            return $region
        }
    }
    return "south strip"
}

# Collect the rows
array set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$box yMax]]
}

# Check each spare cell and sort it into its group
# The keep-out check above already covers the spare cells.
array set group_cells {}
set misplaced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_(\d\d)_([a-z0-9]+)_(\d+)$} $name -> group kind index] || ![dict exists $spare_kinds $kind]} {
        fail "$name is no spare_GG_KIND_K name of a listed kind"
        continue
    }
    lappend group_cells($group) [list $kind $index $inst]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "is [$inst getPlacementStatus], not FIXED"
    }
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo macro x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend problems "lies in $macro or its halo"
        }
    }
    set on_row 0
    if {[info exists row_spans([$box yMin])]} {
        foreach span $row_spans([$box yMin]) {
            lassign $span x0 x1 y1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] == $y1} {
                set on_row 1
            }
        }
    }
    if {!$on_row} {
        lappend problems [format "at (%.2f, %.2f) is outside the core rows" [um [$box xMin]] [um [$box yMin]]]
    }
    foreach problem $problems {
        incr misplaced
        if {$misplaced <= 10} {
            fail "$name $problem"
        }
    }
}
if {$misplaced > 10} {
    fail "[expr {$misplaced - 10}] more placement faults among the spare cells"
}

# Group contents, region and place
set group_count [array size group_cells]
set centres {}
foreach {region bottom} $regions {
    set census($region) {0 0 0 0.0}
}
foreach group [lsort [array names group_cells]] {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    set area 0.0
    set flops 0
    set reference ""
    array unset found
    foreach member $group_cells($group) {
        lassign $member kind index inst
        lappend found($kind) $index
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {$kind eq "flop"} {
            incr flops
        }
        if {$kind eq "clkbuf"} {
            set reference [$box yMin]
        }
        if {[$master getName] ne [lindex [dict get $spare_kinds $kind] 0]} {
            fail "spare_${group}_${kind}_$index is a [$master getName], not a [lindex [dict get $spare_kinds $kind] 0]"
        }
    }
    if {$reference eq ""} {
        set reference [expr {($y0 + $y1) / 2}]
    }
    set region [region_of $reference]
    dict for {kind entry} $spare_kinds {
        set wanted [lindex $entry 1]
        if {$kind eq "flop" && $region eq "north"} {
            set wanted 4
        }
        set indices [expr {[info exists found($kind)] ? [lsort -integer $found($kind)] : {}}]
        set expected {}
        for {set index 0} {$index < $wanted} {incr index} {
            lappend expected $index
        }
        if {$indices ne $expected} {
            fail "group $group in the $region has $kind \[$indices\], not \[$expected\]"
        }
    }
    lappend centres [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    lassign $census($region) groups cells region_flops region_area
    set census($region) [list [incr groups] [expr {$cells + [llength $group_cells($group)]}] \
        [expr {$region_flops + $flops}] [expr {$region_area + $area}]]
}

# Group count and spacing
# Groups stand on a grid of about 200 um, so every group must have a neighbour within 300 um.
note "$group_count spare groups"
if {$group_count < 70 || $group_count > 100} {
    fail "$group_count spare groups, not 70 to 100"
}
set nearest {}
foreach centre $centres {
    lassign $centre group x y
    set best inf
    foreach other $centres {
        lassign $other peer px py
        if {$peer ne $group} {
            set best [expr {min($best, hypot($px - $x, $py - $y))}]
        }
    }
    set best [um $best]
    lappend nearest $best
    if {$best > 300} {
        fail [format "spare group %s has no neighbour within 300 um (nearest %.0f um)" $group $best]
    }
}
if {[llength $nearest]} {
    set nearest [lsort -real $nearest]
    set grid_lines 0
    set previous -inf
    foreach y [lsort -real [lmap centre $centres {um [lindex $centre 2]}]] {
        if {$y - $previous > 60} {
            incr grid_lines
        }
        set previous $y
    }
    note [format "spare grid: %d lines of groups, nearest neighbour %.0f to %.0f um, median %.0f um" $grid_lines \
        [lindex $nearest 0] [lindex $nearest end] [lindex $nearest [expr {[llength $nearest] / 2}]]]
}

# Census by region
note [format "%-16s %6s %6s %6s %9s" region groups cells flops "area um2"]
foreach {region bottom} $regions {
    note [format "%-16s %6d %6d %6d %9.0f" $region {*}$census($region)]
}

# Spare flops off the chains and the clocks
# Each spare flop's clock pin must sit on its group's low tie net.
set loose_spares 0
foreach inst $spare_flops {
    set name [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    set low "[join [lrange [split $name _] 0 1] _]_low"
    if {[info exists chained($name)]} {
        fail "spare flop $name is on chain $chained($name)"
    }
    if {$net eq "NULL" || [$net getName] ne $low} {
        incr loose_spares
        if {$loose_spares <= 5} {
            fail "spare flop $name has its clock on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $low"
        }
    }
}
if {$loose_spares > 5} {
    fail "[expr {$loose_spares - 5}] more spare flops not clocked by their tie cell"
}
note "[llength $spare_flops] spare flops"

# Routing layers of the flow
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer]} {
    fail "the flow sets no MAX_ROUTING_LAYER"
} elseif {$top_layer ne "met4"} {
    fail "MAX_ROUTING_LAYER is $top_layer, not met4"
} else {
    note "signals routed on met1 to $top_layer"
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
