# Spare-cell group procedures

# The flow sources hooks inside a proc, so the procs below find the shared tables in a namespace.
namespace eval ::spares {}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pitch [expr {round(200.0 * $dbu)}]
set reach [expr {round(0.4 * $pitch)}]
foreach name {block dbu core site_width row_height reach} {
    set ::spares::$name [set $name]
}

proc master {name} {
    set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$cell eq "NULL"} {
        utl::error FLW 60 "no master sky130_fd_sc_hd__$name"
    }
    return $cell
}

# Find the design's register master
# The scan swap has already run, so the most common flop with reset is the one that the registers use.
array set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__sdfrtp_\d+$} $name]} {
        incr flops($name)
    }
}
set register_master ""
set most 0
foreach {name number} [array get flops] {
    if {$number > $most} {
        set register_master $name
        set most $number
    }
}
if {$register_master eq ""} {
    utl::error FLW 61 "no scan flop with reset in the design"
}
set ::spares::register_master [regsub {^sky130_fd_sc_hd__} $register_master {}]

# Group contents
# The tie cell keeps a free site on each side, the padding that the later placement steps give conb_1.
set ::spares::logic {inv inv_2 inv inv_2 buf buf_2 nand2 nand2_2 nand2 nand2_2 nor2 nor2_2 nor2 nor2_2
    a21oi a21oi_2 o21ai o21ai_2 mux2 mux2_2 xor2 xor2_1 clkbuf clkbuf_8 tie conb_1}

# Find the macros, their halos and the blockages
# A group keeps out of each SRAM grown by its placement halo, out of the keep-out square and out of the
# channels that carry soft blockages.
# The floorplan stage keeps the halo in the database, since later stages do not see the setting.
set halo_x [odb::dbIntProperty_find $block spare_halo_x]
set halo_y [odb::dbIntProperty_find $block spare_halo_y]
if {$halo_x eq "NULL" || $halo_y eq "NULL"} {
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    odb::dbIntProperty_create $block spare_halo_x $halo_x
    odb::dbIntProperty_create $block spare_halo_y $halo_y
} else {
    set halo_x [$halo_x getValue]
    set halo_y [$halo_y getValue]
}
set ::spares::avoid {}
set hit_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    lappend ::spares::avoid [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        set hit_top [expr {max($hit_top, [$box yMax])}]
    }
}
set ::spares::hit_top $hit_top
if {$hit_top == 0} {
    utl::error FLW 62 "no hit-buffer SRAM to mark the north region"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::spares::avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# Collect the rows and the fixed cells in them
# Taps and spares are fixed. Logic that global placement has spread over the rows moves round them later.
# On a legal placement (::spares::legal set) every placed cell counts, a conb_1 with its padding site on each side.
array set ::spares::segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spares::segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
array set ::spares::taken {}
set legal [expr {[info exists ::spares::legal] && $::spares::legal}]
set ::spares::span_factor [expr {$legal ? 3.0 : 1.6}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    if {!$legal && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        continue
    }
    set box [$inst getBBox]
    set pad [expr {[string match *__conb_1 [[$inst getMaster] getName]] ? $site_width : 0}]
    lappend ::spares::taken([$box yMin]) [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}

# Pack cells into one row
# Each cell takes the first free sites at or after the previous one, stepping over taps, and the row
# fails if it would spread past its limit or into a macro's halo or a blockage.
proc pack_row {y start limit cells} {
    foreach name {segments taken avoid site_width row_height} {
        upvar #0 ::spares::$name $name
    }
    if {![info exists segments($y)]} {
        return {}
    }
    set busy [expr {[info exists taken($y)] ? $taken($y) : {}}]
    set places {}
    set x $start
    foreach cell $cells {
        set width [lindex $cell 2]
        set found 0
        while {$x + $width <= $limit} {
            set segment {}
            foreach candidate $segments($y) {
                if {$x >= [lindex $candidate 0] && $x + $width <= [lindex $candidate 1]} {
                    set segment $candidate
                }
            }
            if {$segment eq "" || [overlaps $x $y [expr {$x + $width}] [expr {$y + $row_height}] $avoid]} {
                return {}
            }
            set clash 0
            foreach interval $busy {
                if {$x < [lindex $interval 1] && [lindex $interval 0] < $x + $width} {
                    set clash [lindex $interval 1]
                }
            }
            if {$clash == 0} {
                set found 1
                break
            }
            set x [expr {[lindex $segment 0] + (($clash - [lindex $segment 0] + $site_width - 1) / $site_width) * $site_width}]
        }
        if {!$found} {
            return {}
        }
        lappend places [list $cell $x $y [lindex $segment 2]]
        lappend busy [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
    return $places
}

# Split a group over two rows
# Cells go widest first into the row that is shorter so far.
proc split_group {cells} {
    set sorted [lsort -decreasing -integer -index 2 $cells]
    set rows {{} {}}
    set width {0 0}
    foreach cell $sorted {
        set row [expr {[lindex $width 0] <= [lindex $width 1] ? 0 : 1}]
        lset rows $row [concat [lindex $rows $row] [list $cell]]
        lset width $row [expr {[lindex $width $row] + [lindex $cell 2]}]
    }
    return [list $rows [expr {max([lindex $width 0], [lindex $width 1])}]]
}

# Find the free spot nearest a grid point
# A spot is two abutting rows with room for both halves of the group, tried outward from the point in
# steps of two rows and of about 3 um.
proc find_spot {cx cy split width} {
    foreach name {segments site_width row_height reach core span_factor} {
        upvar #0 ::spares::$name $name
    }
    set span [expr {round($span_factor * $width) + 10 * $site_width}]
    set base [expr {[$core yMin] + round(double($cy - [$core yMin]) / $row_height) * $row_height}]
    set candidates {}
    for {set dy 0} {$dy * $row_height <= $reach} {incr dy} {
        for {set dx 0} {$dx * 6 * $site_width <= $reach} {incr dx} {
            foreach sy [lsort -unique [list $dy [expr {-$dy}]]] {
                foreach sx [lsort -unique [list $dx [expr {-$dx}]]] {
                    lappend candidates [list [expr {abs($sx) * 6 * $site_width + abs($sy) * $row_height}] $sx $sy]
                }
            }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance sx sy
        set y [expr {$base + $sy * $row_height - $row_height}]
        set x [expr {$cx - $span / 2 + $sx * 6 * $site_width}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set lower [pack_row $y $x [expr {$x + $span}] [lindex $split 0]]
        if {$lower eq ""} {
            continue
        }
        set upper [pack_row [expr {$y + $row_height}] $x [expr {$x + $span}] [lindex $split 1]]
        if {$upper ne ""} {
            return [concat $lower $upper]
        }
    }
    return {}
}


# Cells of one group
# Groups in the north region carry four flops, the others two.
proc group_cells {north} {
    foreach name {site_width logic register_master} {
        upvar #0 ::spares::$name $name
    }
    set cells {}
    foreach {kind name} $logic {
        set width [[master $name] getWidth]
        if {$kind eq "tie"} {
            set width [expr {$width + 2 * $site_width}]
        }
        lappend cells [list $kind $name $width]
    }
    foreach k [lrange {0 1 2 3} 0 [expr {$north ? 3 : 1}]] {
        lappend cells [list flop $register_master [[master $register_master] getWidth]]
    }
    return [split_group $cells]
}

# Create a group's cells and ties at its places
proc create_group {prefix places} {
    foreach name {block site_width} {
        upvar #0 ::spares::$name $name
    }
    # Create the tie cell's nets
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    array unset count
    foreach place $places {
        lassign $place cell left y orient
        lassign $cell kind name width
        set index [expr {[info exists count($kind)] ? $count($kind) : 0}]
        set count($kind) [expr {$index + 1}]
        set inst [odb::dbInst_create $block [master $name] ${prefix}_${kind}_$index]
        $inst setOrient $orient
        $inst setLocation [expr {$kind eq "tie" ? $left + $site_width : $left}] $y
        $inst setPlacementStatus "FIRM"
        lappend ::spares::taken($y) [list $left [expr {$left + $width}]]

        # Tie every input inactive
        # Resets are held high, and every other input, clocks included, low.
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set pin [$mterm getName]
            if {$kind eq "tie"} {
                switch -- $pin {
                    LO { $term connect $low }
                    HI { $term connect $high }
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $term connect [expr {$pin eq "RESET_B" ? $high : $low}]
            }
        }
    }
}

# Report the groups
proc report_spares {} {
    foreach name {block dbu hit_top} {
        upvar #0 ::spares::$name $name
    }
    set groups 0
    set north 0
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        incr cells
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {^(spare_\d+)_clkbuf_0$} $name -> prefix]} {
            lassign [$inst getLocation] x y
            incr groups
            if {$y > $hit_top} {
                incr north
            }
            puts [format "spares: %s at (%.2f, %.2f)%s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {$y > $hit_top ? " north" : ""}]]
        }
    }
    puts [format "spares: %d groups (%d north), %d cells, %.0f um2" $groups $north $cells $area]
}

# Find the spot for a group nearest a point
# The region of the rows that the group takes decides its flops, four in the north region and two elsewhere.
proc find_group_spot {x y} {
    upvar #0 ::spares::hit_top hit_top
    set north [expr {$y > $hit_top}]
    foreach attempt {0 1} {
        lassign [group_cells $north] split width
        set places [find_spot $x $y $split $width]
        if {$places eq ""} {
            return {}
        }
        set lowest [tcl::mathfunc::min {*}[lmap place $places {lindex $place 2}]]
        if {($lowest > $hit_top) == $north} {
            return $places
        }
        set north [expr {!$north}]
    }
    return {}
}
