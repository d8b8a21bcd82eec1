# Spare groups beside a clock branch

# The clock reach check of the built tree names each group without a clk_core branch that keeps the slew
# limits with the added load. Such a group moves into free sites beside the nearest branch that serves another
# group. The spares are on no clock net, so the tree stands as it was built.
read_db $::env(DATABASE)
namespace eval ::spares {}
set ::spares::legal 1
source [file join $::env(FLOW_SCRIPTS) spares_setup.tcl]

# Read the check's table
set failing {}
set serving {}
set channel [open $::env(TABLE)]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\d+)\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+\S+\s+(PASS|FAIL)} $line -> group branch driver verdict]} {
        continue
    }
    if {$verdict eq "PASS"} {
        lappend serving $branch
    } else {
        lappend failing spare_$group
    }
}
close $channel
set serving [lsort -unique $serving]
if {[llength $serving] == 0} {
    utl::error FLW 80 "no branch in $::env(TABLE) serves a group"
}

# Collect the pins of the serving branches
set pins {}
foreach name $serving {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 81 "no net $name"
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend pins [list $x $y $name]
        }
    }
}

# Move each failing group
set moved 0
foreach prefix $failing {
    set clkbuf [$block findInst ${prefix}_clkbuf_0]
    if {$clkbuf eq "NULL"} {
        utl::error FLW 82 "no group $prefix"
    }
    lassign [$clkbuf getLocation] from_x from_y
    set order [lsort -integer -index 0 [lmap pin $pins {list \
        [expr {abs([lindex $pin 0] - $from_x) + abs([lindex $pin 1] - $from_y)}] {*}$pin}]]
    set places {}
    foreach candidate $order {
        lassign $candidate distance x y branch
        set places [find_group_spot $x $y]
        if {$places ne ""} {
            break
        }
    }
    if {$places eq ""} {
        utl::error FLW 83 "no free spot beside a serving branch for $prefix"
    }
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net {low high} {
        odb::dbNet_destroy [$block findNet ${prefix}_$net]
    }
    create_group $prefix $places
    lassign [[$block findInst ${prefix}_clkbuf_0] getLocation] x y
    puts [format "spares: %s moved from (%.1f, %.1f) to (%.1f, %.1f) beside %s" $prefix [expr {$from_x / double($dbu)}] \
        [expr {$from_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $branch]
    incr moved
}
check_placement
puts "spares: $moved groups moved beside a serving branch"
write_db $::env(DATABASE)
