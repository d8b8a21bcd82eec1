# Clock gate clones

namespace eval ::clones {}
set ::clones::block [ord::get_db_block]
set ::clones::db [ord::get_db]
set ::clones::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Gate loads at the slew aim
# Each gate may drive the lesser of its loads at a slew of 0.21 ns at ss and 0.13 ns at tt, the aims that
# leave room for the wire below the limits of 0.25 ns and 150 ps. A register counts with its clock pin and
# about 13 um of leaf wire at 0.20 fF/um, and the largest pin (sdfrtp, 2.34 fF) sets the count.
array set ::clones::gate_load {
    sky130_fd_sc_hd__sdlclkp_1 0.0119
    sky130_fd_sc_hd__sdlclkp_2 0.0226
    sky130_fd_sc_hd__sdlclkp_4 0.0379
}
set ::clones::gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set ::clones::largest [lindex $::clones::gate_sizes end]
set ::clones::leaf_wire 0.20e-3
set ::clones::leaf_span 140.0
set ::clones::per_clone [expr {int($::clones::gate_load($::clones::largest) / (2.34e-3 + 13 * $::clones::leaf_wire))}]

# Estimate a cluster's wire
# A rectilinear Steiner tree over n pins in a w x h box is taken as 0.75 sqrt(n w h) plus a quarter of the half
# perimeter, and never less than the half perimeter.
proc ::clones::wire_length {points} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($::clones::dbu)}]
    set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($::clones::dbu)}]
    set count [llength $points]
    return [expr {max($width + $height, 0.75 * sqrt($count * $width * $height) + 0.25 * ($width + $height))}]
}

# Sum pin load and leaf wire of items {iterm x y capacitance} driven from their centre
proc ::clones::cluster_load {items} {
    set centre [::clones::centre $items]
    set points [list $centre]
    set capacitance 0.0
    foreach item $items {
        lappend points [lrange $item 1 2]
        set capacitance [expr {$capacitance + [lindex $item 3]}]
    }
    return [expr {$capacitance + $::clones::leaf_wire * [::clones::wire_length $points]}]
}

proc ::clones::centre {items} {
    set count [llength $items]
    return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count)}] \
        [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count)}]]
}

proc ::clones::span {items} {
    set xs [lsort -real [lmap item $items {lindex $item 1}]]
    set ys [lsort -real [lmap item $items {lindex $item 2}]]
    return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) / double($::clones::dbu)}]
}

# Cut items into a given number of clusters
# The items are cut across their longer side, each part taking its share of the clusters, and a cluster that
# still exceeds the load or the span is cut in two.
proc ::clones::cut {items parts limit span} {
    if {$parts == 1} {
        if {[llength $items] == 1 || ([::clones::cluster_load $items] <= $limit && [::clones::span $items] <= $span)} {
            return [list $items]
        }
        set parts 2
    }
    set by_x [lsort -real -index 1 $items]
    set by_y [lsort -real -index 2 $items]
    set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
    set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set sorted [expr {$width >= $height ? $by_x : $by_y}]
    set low_parts [expr {$parts / 2}]
    set boundary [expr {max(1, min([llength $items] - 1, round([llength $items] * $low_parts / double($parts))))}]
    return [concat [::clones::cut [lrange $sorted 0 [expr {$boundary - 1}]] $low_parts $limit $span] \
        [::clones::cut [lrange $sorted $boundary end] [expr {$parts - $low_parts}] $limit $span]]
}

proc ::clones::pin_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::clones::pin_load($name)]} {
        set ::clones::pin_load($name) [get_property [lindex [get_lib_pins */$name] 0] capacitance]
    }
    return [list $iterm $x $y $::clones::pin_load($name)]
}

# Take the smallest gate that drives a load at the slew aim
# The choice keeps a fifth of the load in hand: an sdlclkp_1 sized for three registers reached 0.253 ns at ss
# and 154 ps at tt after routing, where legalization had spread them. A cluster keeps a tenth in hand, since
# one of seven registers on an sdlclkp_4 reached 0.252 ns.
proc ::clones::gate_for_load {load} {
    foreach cell $::clones::gate_sizes {
        if {1.2 * $load <= $::clones::gate_load($cell)} {
            return $cell
        }
    }
    return $::clones::largest
}

# Place a gate at a cluster's centre
proc ::clones::place {inst centre} {
    set master [$inst getMaster]
    $inst setLocation [expr {int([lindex $centre 0] - [$master getWidth] / 2)}] \
        [expr {int([lindex $centre 1] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Find the scan enable's tile buffers
set ::clones::tile_buffers {}
foreach inst [$::clones::block getInsts] {
    if {[string match scan_en_tile_buffer_* [$inst getName]]} {
        lappend ::clones::tile_buffers [list $inst {*}[$inst getLocation]]
    }
}

# Take the test-enable net of the tile buffer nearest a point
proc ::clones::tile_net {x y} {
    set nearest {}
    set gap inf
    foreach entry $::clones::tile_buffers {
        lassign $entry inst tile_x tile_y
        set distance [expr {abs($tile_x - $x) + abs($tile_y - $y)}]
        if {$distance < $gap} {
            set nearest $inst
            set gap $distance
        }
    }
    return [[$nearest findITerm X] getNet]
}

# Split every gate
set ::clones::gates {}
foreach inst [$::clones::block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend ::clones::gates $inst
    }
}
set ::clones::made 0
set ::clones::all {}
array set ::clones::sizes {}
foreach gate $::clones::gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    $output setSigType CLOCK
    set items [lmap sink [$output getITerms] {expr {[$sink isInputSignal] ? [::clones::pin_item $sink] : [continue]}}]
    if {[llength $items] == 0} {
        continue
    }
    set parts [expr {int(ceil([llength $items] / double($::clones::per_clone)))}]
    set clusters [::clones::cut $items $parts [expr {$::clones::gate_load($::clones::largest) / 1.1}] $::clones::leaf_span]

    # Keep the first cluster on the gate and give each other cluster a clone
    set index 0
    foreach cluster $clusters {
        set load [::clones::cluster_load $cluster]
        set cell [::clones::gate_for_load $load]
        if {$index == 0} {
            set clone $gate
            if {[[$gate getMaster] getName] ne $cell} {
                $gate swapMaster [$::clones::db findMaster $cell]
            }
        } else {
            set name [$gate getName]_clone_$index
            set clone [odb::dbInst_create $::clones::block [$::clones::db findMaster $cell] $name]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }

            # Feed the test enable from the tile's own scan enable buffer
            # On their gate's test-enable net, up to 26 clones hung on one tile buffer across the packer, and
            # shift mode missed setup by 1.8 ns at ss through the buffers that the repair strung on that net.
            if {[llength $::clones::tile_buffers] > 0} {
                [$clone findITerm SCE] disconnect
                [$clone findITerm SCE] connect [::clones::tile_net {*}[::clones::centre $cluster]]
            }
            set net [odb::dbNet_create $::clones::block ${name}_gclk]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach item $cluster {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            incr ::clones::made
        }
        ::clones::place $clone [::clones::centre $cluster]
        lappend ::clones::all $clone
        incr ::clones::sizes($cell)
        incr index
    }
}
puts "clones: [llength $::clones::gates] gates, $::clones::made clones added at up to $::clones::per_clone registers each"
puts "clones: gate sizes [lsort -stride 2 [array get ::clones::sizes]]"

# Legalize the gates at their clusters
detailed_placement

# Repair the enables that now drive several clones
# A packer gate's enable reached 26 clones and a slew of 6 ns on its nor2_1, so the enable and test-enable nets
# get buffers before the tree is built. The gates are kept at their sizes, which the repair had changed.
foreach clone $::clones::all {
    $clone setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
foreach clone $::clones::all {
    $clone setDoNotTouch 0
}
detailed_placement
