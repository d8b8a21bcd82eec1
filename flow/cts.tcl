# tdc_evb clock trees

# Share the settings with the procedures below
# The flow sources this file inside a procedure.
global block db dbu slew_load register_wire pin_load
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Tree figures at the slow corner
# Loads at which each cell's output slew reaches 0.21 ns, and wire capacitance per micron from the extracted
# release 1.0 layout. doc/floorplan.rst, section "Clocking", derives them. A trunk hop of 743 um at 0.23 ns
# reached 0.252 ns at the far pin, so the trunk keeps the same aim as the rest.
array set slew_load {
    sky130_fd_sc_hd__clkbuf_4 0.040
    sky130_fd_sc_hd__clkbuf_8 0.071
    sky130_fd_sc_hd__clkbuf_16 0.121
    sky130_fd_sc_hd__sdlclkp_1 0.012
    sky130_fd_sc_hd__sdlclkp_2 0.021
    sky130_fd_sc_hd__sdlclkp_4 0.036
}
set buffer_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set register_wire 0.20e-3
set trunk_wire 0.155e-3
set trunk_reach [expr {($slew_load(sky130_fd_sc_hd__clkbuf_16) - 0.0075) / $trunk_wire}]

# Find the middle channel
# It lies between the top of the pairing row and the foot of the hit-buffer row.
set pairing_top 0
set hits_bottom inf
set hits_west inf
set hits_east 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch -- [[$inst getMaster] getName] {
        sky130_sram_1kbyte_1rw1r_32x256_8 {
            set pairing_top [expr {max($pairing_top, [$box yMax])}]
        }
        sky130_sram_2kbyte_1rw1r_32x512_8 {
            set hits_bottom [expr {min($hits_bottom, [$box yMin])}]
            set hits_west [expr {min($hits_west, [$box xMin])}]
            set hits_east [expr {max($hits_east, [$box xMax])}]
        }
    }
}
if {$pairing_top == 0 || $hits_east == 0} {
    utl::error FLW 40 "no SRAM rows found"
}
set trunk_y [expr {($pairing_top + $hits_bottom) / 2}]
set centre_x [expr {($hits_west + $hits_east) / 2}]

proc add_buffer {name master_name x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Estimate a net's wire from its pins
# A rectilinear Steiner tree over n pins in a w x h box is taken as 0.75 sqrt(n w h) plus a quarter of the
# half perimeter, and never less than the half perimeter.
proc wire_length {points} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($::dbu)}]
    set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
    set count [llength $points]
    return [expr {max($width + $height, 0.75 * sqrt($count * $width * $height) + 0.25 * ($width + $height))}]
}

# Sum the pin load and wire of items {iterm x y capacitance} driven from a point
proc net_load {items driver} {
    set capacitance 0.0
    set points [list $driver]
    foreach item $items {
        lappend points [lrange $item 1 2]
        set capacitance [expr {$capacitance + [lindex $item 3]}]
    }
    return [expr {$capacitance + $::register_wire * [wire_length $points]}]
}

proc pin_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::pin_load($name)]} {
        set ::pin_load($name) [get_property [lindex [get_lib_pins */$name] 0] capacitance]
    }
    return [list $iterm $x $y $::pin_load($name)]
}

# Split registers into leaves that one buffer at each leaf's centre can drive
proc group_registers {items {limit 0}} {
    if {$limit == 0} {
        set limit $::slew_load(sky130_fd_sc_hd__clkbuf_16)
    }
    set count [llength $items]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count)}] \
        [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count)}]]
    set load [net_load $items $centre]
    if {$load <= $limit || $count == 1} {
        return [list [list $items $centre $load]]
    }
    set by_x [lsort -real -index 1 $items]
    set by_y [lsort -real -index 2 $items]
    set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set half [expr {$count / 2}]
    return [concat [group_registers [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [group_registers [lrange $sorted $half end] $limit]]
}

# Take the smallest cell of a list that drives a load at the slew aim
proc cell_for_load {cells load} {
    foreach cell $cells {
        if {$load <= $::slew_load($cell)} {
            return $cell
        }
    }
    return [lindex $cells end]
}

# Build the clk_core trunk
# A root buffer at the west pin drives the trunk east along the middle channel to a buffer at the centre of the
# die, with a repeater wherever the wire is longer than one buffer's reach.
set clock_net [$block findNet clk_core]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + 10 * $dbu}]
set distance [expr {(abs($centre_x - $root_x) + abs($trunk_y - $port_y)) / double($dbu)}]
set repeaters [expr {int(ceil($distance / $trunk_reach)) - 1}]
set feed $clock_net
set stages [list [list clk_core_root $root_x $port_y]]
for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {$index / ($repeaters + 1.0)}]
    lappend stages [list clk_core_repeater_$index [expr {$root_x + ($centre_x - $root_x) * $share}] \
        [expr {$port_y + ($trunk_y - $port_y) * $share}]]
}
lappend stages [list clk_core_trunk $centre_x $trunk_y]
foreach stage $stages {
    lassign $stage name x y
    set buffer [add_buffer $name sky130_fd_sc_hd__clkbuf_16 $x $y]
    [$buffer findITerm A] connect $feed
    set feed [[$buffer findITerm X] getNet]
}
set trunk_net $feed
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trunk_net
}
puts [format "cts: clk_core trunk of %.0f um with %d repeaters at a reach of %.0f um, %d sinks" $distance \
    $repeaters $trunk_reach [llength $sinks]]

# Drive the registers behind each clock gate
# A gate takes the smallest size that drives its registers at the slew aim. Where even the largest cannot,
# the registers are grouped under leaf buffers, each of the smallest size that drives its leaf, and the leaves
# under further buffers until the gate can drive them. The tree builder sees the gates' delay and balances
# their branches with the rest.
set gate_buffers 0
array set gate_cells {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set items [lmap sink [$gated getITerms] {expr {[$sink isInputSignal] ? [pin_item $sink] : [continue]}}]
    set output [lrange [pin_item [$inst findITerm GCLK]] 1 2]
    set level 0
    set repeaters 0
    while {[net_load $items $output] > $slew_load([lindex $gate_sizes end])} {
        set groups [group_registers $items]

        # Bring a straggler halfway to its nearest neighbour
        # A register placed far from the rest of its gate's registers shares a leaf with none of them, and the
        # levels above would never merge it, so a repeater halves the gap until it can join a leaf. A last
        # buffer too far for the gate to drive is brought halfway to the gate the same way.
        if {[llength $groups] == [llength $items]} {
            if {[incr repeaters] > 8} {
                utl::error FLW 43 "[$inst getName] has registers that 8 repeaters cannot bring together"
            }
            set count [llength $items]
            set centre_x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count)}]
            set centre_y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count)}]
            set far [lindex [lsort -real -decreasing -index 0 [lmap item $items {list \
                [expr {abs([lindex $item 1] - $centre_x) + abs([lindex $item 2] - $centre_y)}] $item}]] 0 1]
            set near [list {} {*}$output 0.0]
            set gap inf
            foreach item $items {
                set distance [expr {abs([lindex $item 1] - [lindex $far 1]) + abs([lindex $item 2] - [lindex $far 2])}]
                if {$item ne $far && $distance < $gap} {
                    set near $item
                    set gap $distance
                }
            }
            set buffer [add_buffer [$inst getName]_leaf_[incr gate_buffers] sky130_fd_sc_hd__clkbuf_16 \
                [expr {([lindex $far 1] + [lindex $near 1]) / 2}] [expr {([lindex $far 2] + [lindex $near 2]) / 2}]]
            [lindex $far 0] disconnect
            [lindex $far 0] connect [[$buffer findITerm X] getNet]
            [$buffer findITerm A] connect $gated
            set items [lreplace $items [lsearch -exact $items $far] [lsearch -exact $items $far] \
                [pin_item [$buffer findITerm A]]]
            continue
        }
        if {[incr level] > 6} {
            utl::error FLW 41 "[$inst getName] needs more than 6 levels of buffers"
        }
        set parents {}
        foreach group $groups {
            lassign $group members centre load
            set buffer [add_buffer [$inst getName]_leaf_[incr gate_buffers] [cell_for_load $buffer_sizes $load] \
                {*}$centre]
            foreach member $members {
                [lindex $member 0] disconnect
                [lindex $member 0] connect [[$buffer findITerm X] getNet]
            }
            [$buffer findITerm A] connect $gated
            lappend parents [pin_item [$buffer findITerm A]]
        }
        set items $parents
    }
    set cell [cell_for_load $gate_sizes [net_load $items $output]]
    if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster [$db findMaster $cell]
    }
    incr gate_cells($cell)
    incr gate_cells(levels$level)
}
puts "cts: $gate_buffers buffers behind clock gates, gates and their levels: [array get gate_cells]"

# Build the trees below the trunk and the clk_reg pin
# The slew aim at the registers sets the leaves' size. A leaf of 27 registers over 190 um reached 151 ps at tt,
# over sign-off's 150 ps at register pins, so leaves span at most 140 um. At an aim of 0.22 ns a leaf of 31
# registers over 95 um still reached 153 ps at tt after routing, behind a parent at 0.242 ns at ss, so the aim
# is 0.20 ns. The skew bound keeps the tree builder from spending skew on data slack.
clock_tree_synthesis -clk_nets [list [$trunk_net getName] clk_reg] -max_skew 0.4 -max_slew 0.20 \
    -sink_clustering_max_diameter 140 \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Remove the builder's buffer below the trunk
# The trunk drives one buffer that adds a stage to every register. It is removed where the trunk can drive the
# buffers below it, by the wire of the register leaves: a level-2 buffer 380 um north of the trunk left the
# trunk's net at 0.253 ns at ss after routing, although the trunk's own wire figure gave it room.
set merged 0
foreach iterm [$trunk_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set single [$iterm getInst]
    if {[llength [$trunk_net getITerms]] != 2 || ![string match *__clkbuf_* [[$single getMaster] getName]]} {
        break
    }
    set below [[$single findITerm X] getNet]
    set moved [lmap sink [$below getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
    set trunk_point [lrange [pin_item [lindex [lmap term [$trunk_net getITerms] \
        {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]] 1 2]
    set load [net_load [lmap sink $moved {pin_item $sink}] $trunk_point]
    if {$load > $slew_load(sky130_fd_sc_hd__clkbuf_16)} {
        puts [format "cts: builder's buffer below the trunk kept, the trunk would drive %.3f pF" $load]
        break
    }
    odb::dbInst_destroy $single
    foreach sink $moved {
        $sink disconnect
        $sink connect $trunk_net
    }
    odb::dbNet_destroy $below
    incr merged
}
puts "cts: $merged single buffers below the trunk removed, trunk drives [expr {[llength [$trunk_net getITerms]] - 1}]"

# Keep the trees through timing repair
# The repairs could otherwise resize clock cells as data cells, so every driver of a clock net is kept.
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr kept
        }
    }
}
puts "cts: $kept clock cells kept"

# Report the trees
foreach clock {clk_core clk_reg} {
    report_clock_skew -clock $clock
}
