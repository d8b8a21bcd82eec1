# Abstract of the routed block

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_file $::env(LEF_FILE)

proc microns {value} {
    string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .
}

# Find the keep-out
# The floorplan obstructs li1 to met3 over the square, so its met3 obstruction gives the square.
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met3"} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    utl::error FLW 60 "handoff: no met3 obstruction marks the keep-out"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
puts [format "handoff: keep-out from (%s, %s) to (%s, %s) um" [microns $keep_x0] [microns $keep_y0] \
    [microns $keep_x1] [microns $keep_y1]]

# Collect the block's met4 and met5 shapes over the keep-out
set drawn(met4) {}
set drawn(met5) {}
proc add_shape {layer x0 y0 x1 y1} {
    global drawn keep_x0 keep_y0 keep_x1 keep_y1
    if {![info exists drawn($layer)]} {
        return
    }
    set x0 [expr {max($x0, $keep_x0)}]
    set y0 [expr {max($y0, $keep_y0)}]
    set x1 [expr {min($x1, $keep_x1)}]
    set y1 [expr {min($y1, $keep_y1)}]
    if {$x0 < $x1 && $y0 < $y1} {
        lappend drawn($layer) [list $x0 $y0 $x1 $y1]
    }
}
proc add_via {via x y} {
    foreach box [$via getBoxes] {
        add_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    add_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            } else {
                add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            # Place the via by its box, since the shape gives only the box of all its layers.
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set extent [$via getBBox]
            add_via $via [expr {[$shape xMin] - [$extent xMin]}] [expr {[$shape yMin] - [$extent yMin]}]
        } else {
            add_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}

# Merge them into rectangles
proc merged {rects} {
    if {![llength $rects]} {
        return {}
    }
    set union [odb::newSetFromRect {*}[lindex $rects 0]]
    foreach rect [lrange $rects 1 end] {
        set union [odb::orSet $union [odb::newSetFromRect {*}$rect]]
    }
    lmap rect [odb::getRectangles $union] {
        list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}
foreach layer {met4 met5} {
    set keepout_obs($layer) [merged $drawn($layer)]
    puts "handoff: [llength $drawn($layer)] $layer shapes over the keep-out,\
        [llength $keepout_obs($layer)] rectangles merged"
}

# Write the abstract
# Every layer in use is first obstructed over the whole die.
set raw_file $lef_file.raw
write_abstract_lef -bloat_occupied_layers $raw_file
set channel [open $raw_file]
set lines [split [read $channel] "\n"]
close $channel
file delete $raw_file

# Replace the obstructions
# The rest of the die stays obstructed on every layer in use. Over the keep-out only the met4 and met5 shapes
# that the block draws there stay obstructed, so that the chip can place and route its trim fuses below met4.
set die [$block getDieArea]
set rest [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    [odb::newSetFromRect {*}$keepout]]
set rest_rects [lmap rect [odb::getRectangles $rest] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }]
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
    utl::error FLW 61 "handoff: no obstruction section in the written abstract"
}
set obstructions [list "  OBS"]
foreach line [lrange $lines $start $end] {
    if {![regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        continue
    }
    lappend obstructions "    LAYER $layer ;"
    set rects $rest_rects
    if {[info exists keepout_obs($layer)]} {
        lappend rects {*}$keepout_obs($layer)
    }
    foreach rect $rects {
        lappend obstructions "     RECT  [join [lmap value $rect { microns $value }]] ;"
    }
}
lappend obstructions "  END"
set lines [lreplace $lines $start $end {*}$obstructions]
set channel [open $lef_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "handoff: wrote [file tail $lef_file]"
