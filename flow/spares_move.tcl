# Spare groups near the clock

# A later change feeds a group's clkbuf_8 from a clk_core branch within 200 um. Branches lie where the
# tree's sinks are (registers, clock gates and SRAM clock pins). On the first layouts every group with at least
# 20 sinks within 100 um and 60 within 200 um of its clkbuf_8 found a branch with slew in hand, while groups with
# fewer often found none or only fully loaded leaves. Groups short of sinks therefore move, once the first
# global placement shows where the sinks lie and before the tree is built, to the nearest spot that has them
# and stands 120 um clear of every other group.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spacing [expr {120 * $dbu}]

# Count the sinks in bins of 20 um
namespace eval ::spares {}
set ::spares::bin [expr {20 * $dbu}]
array set ::spares::bins {}
foreach iterm [[$block findNet clk_core] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr ::spares::bins([expr {$x / $::spares::bin}],[expr {$y / $::spares::bin}])
}

proc sinks_near {x y reach} {
    upvar #0 ::spares::bins bins ::spares::bin bin
    set count 0
    set span [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron]) / $bin}]
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    for {set i -$span} {$i <= $span} {incr i} {
        set rest [expr {$span - abs($i)}]
        for {set j -$rest} {$j <= $rest} {incr j} {
            set key [expr {$bx + $i}],[expr {$by + $j}]
            if {[info exists bins($key)]} {
                incr count $bins($key)
            }
        }
    }
    return $count
}

proc near_enough {x y} {
    expr {[sinks_near $x $y 100] >= 20 && [sinks_near $x $y 200] >= 60}
}

# Take out the groups short of sinks
set kept {}
set moving {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_clkbuf_0$} [$inst getName] -> prefix]} {
        continue
    }
    lassign [$inst getLocation] x y
    set count [sinks_near $x $y 200]
    if {[near_enough $x $y]} {
        lappend kept [list $x $y]
    } else {
        lappend moving [list $prefix $x $y $count]
    }
}
foreach entry $moving {
    set prefix [lindex $entry 0]
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net {low high} {
        odb::dbNet_destroy [$block findNet ${prefix}_$net]
    }
}
puts "spares: [llength $kept] groups kept, [llength $moving] short of clk_core sinks to move"

# Place each moved group at the nearest spot with sinks
source [file join $::env(FLOW_SCRIPTS) spares_setup.tcl]
set step [expr {40 * $dbu}]
set points {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        if {[near_enough $x $y]} {
            lappend points [list $x $y]
        }
    }
}
set dropped 0
foreach entry $moving {
    lassign $entry prefix from_x from_y count
    set order [lsort -real -index 0 [lmap point $points {list \
        [expr {abs([lindex $point 0] - $from_x) + abs([lindex $point 1] - $from_y)}] {*}$point}]]
    set moved 0
    foreach candidate $order {
        lassign $candidate distance x y
        set clear 1
        foreach other $kept {
            if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $spacing} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        set places [find_group_spot $x $y]
        if {$places eq ""} {
            continue
        }
        create_group $prefix $places
        set clkbuf [$block findInst ${prefix}_clkbuf_0]
        lassign [$clkbuf getLocation] new_x new_y
        lappend kept [list $new_x $new_y]
        puts [format "spares: %s moved %.0f um from (%.1f, %.1f), %d sinks near, to (%.1f, %.1f), %d sinks near" \
            $prefix [expr {$distance / double($dbu)}] [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
            $count [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] [sinks_near $new_x $new_y 200]]
        set moved 1
        break
    }
    if {!$moved} {
        incr dropped
        puts "spares: $prefix dropped, no spot with clk_core sinks clear of the other groups"
    }
}
report_spares
