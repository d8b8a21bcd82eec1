# Clock gate clones

namespace eval ::clones {}
set ::clones::block [ord::get_db_block]
set ::clones::db [ord::get_db]
set ::clones::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Gate loads at the slew aim
# Each gate may drive the lesser of its loads at a slew of 0.21 ns at ss and 0.13 ns at tt, the aims that
# leave room for the wire below the limits of 0.25 ns and 150 ps. A cluster's load is its registers' clock
# pins and its leaf wire at 0.20 fF/um.
array set ::clones::gate_load {
    sky130_fd_sc_hd__sdlclkp_1 0.0119
    sky130_fd_sc_hd__sdlclkp_2 0.0226
    sky130_fd_sc_hd__sdlclkp_4 0.0379
}
set ::clones::gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set ::clones::largest [lindex $::clones::gate_sizes end]
set ::clones::leaf_wire 0.20e-3
set ::clones::leaf_span 140.0

# Fill clusters up to the largest gate's load at the aim
# The estimate of a cluster's load has held once routed: clusters of up to 0.036 pF reached 0.222 ns at ss and
# 130 ps at tt.
set ::clones::cluster_limit $::clones::gate_load($::clones::largest)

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

# Gather a gate's registers into as few clusters as the load and span allow
# Pairs of clusters are joined while any pair fits, the pair whose join adds the least load first. A clone's
# own net toggles only when its gate is enabled, so the leaf wire that a full cluster adds costs far less than
# the gate cell and clock pin that it saves. Cutting the registers by count instead left 684 of 1,968 gate
# cells on fewer than four registers. The leaves of the free registers are gathered the same way.
proc ::clones::gather {items limit span} {
    set clusters [dict create]
    set index 0
    foreach item [lsort -real -index 1 $items] {
        dict set clusters [incr index] [list $item]
    }
    set joins [dict create]
    set reach [expr {$span * $::clones::dbu}]
    for {set first 1} {$first <= $index} {incr first} {
        set x [lindex [dict get $clusters $first] 0 1]
        for {set second [expr {$first + 1}]} {$second <= $index} {incr second} {
            if {[lindex [dict get $clusters $second] 0 1] - $x > $reach} {
                break
            }
            ::clones::try_join joins $clusters $first $second $limit $span
        }
    }
    while {[dict size $joins] > 0} {
        set best {}
        dict for {pair cost} $joins {
            if {$best eq {} || $cost < [lindex $best 1]} {
                set best [list $pair $cost]
            }
        }
        lassign [lindex $best 0] first second
        dict set clusters $first [concat [dict get $clusters $first] [dict get $clusters $second]]
        dict unset clusters $second
        dict for {pair cost} $joins {
            if {[lindex $pair 0] in [list $first $second] || [lindex $pair 1] in [list $first $second]} {
                dict unset joins $pair
            }
        }
        dict for {other members} $clusters {
            if {$other != $first} {
                ::clones::try_join joins $clusters [expr {min($first, $other)}] [expr {max($first, $other)}] $limit $span
            }
        }
    }
    return [::clones::dissolve [dict values $clusters] $limit $span]
}

# Spread the smallest clusters over the others
# A cluster goes where each of its registers fits into another cluster, the one to which it adds the least
# load, and the search starts again from the smallest after every cluster that goes. Joining whole clusters
# alone left 1,647 clusters where this leaves 1,539.
proc ::clones::dissolve {clusters limit span} {
    set spread 1
    while {$spread && [llength $clusters] > 1} {
        set spread 0
        set order [lsort -integer -index 1 [lmap cluster $clusters {list $cluster [llength $cluster]}]]
        foreach entry $order {
            set cluster [lindex $entry 0]
            set index [lsearch -exact $clusters $cluster]
            set others [lreplace $clusters $index $index]
            set fits 1
            foreach item $cluster {
                set best {}
                for {set other 0} {$other < [llength $others]} {incr other} {
                    set joined [concat [lindex $others $other] [list $item]]
                    if {[::clones::span $joined] > $span} {
                        continue
                    }
                    set load [::clones::cluster_load $joined]
                    if {$load > $limit} {
                        continue
                    }
                    set added [expr {$load - [::clones::cluster_load [lindex $others $other]]}]
                    if {$best eq {} || $added < [lindex $best 0]} {
                        set best [list $added $other]
                    }
                }
                if {$best eq {}} {
                    set fits 0
                    break
                }
                lset others [lindex $best 1] [concat [lindex $others [lindex $best 1]] [list $item]]
            }
            if {$fits} {
                set clusters $others
                set spread 1
                break
            }
        }
    }
    return $clusters
}

# Note the load that joining two clusters adds, where the joined cluster fits
proc ::clones::try_join {joins_name clusters first second limit span} {
    upvar 1 $joins_name joins
    set joined [concat [dict get $clusters $first] [dict get $clusters $second]]
    if {[::clones::span $joined] > $span} {
        return
    }
    set load [::clones::cluster_load $joined]
    if {$load > $limit} {
        return
    }
    dict set joins [list $first $second] [expr {$load - [::clones::cluster_load [dict get $clusters $first]] \
        - [::clones::cluster_load [dict get $clusters $second]]}]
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
# and 154 ps at tt after routing, where legalization had spread them.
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
    set clusters [::clones::gather $items $::clones::cluster_limit $::clones::leaf_span]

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
puts [format "clones: %d gates, %d clones added at up to %.4f pF each" [llength $::clones::gates] $::clones::made \
    $::clones::cluster_limit]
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
