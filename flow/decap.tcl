# Decap fill

# Decap cells go in before detailed routing, since the router then keeps its pin access clear of them.
# Gaps under three sites stay free for antenna diodes and plain fillers, and the site on each side of a
# conb_1 stays free for its padding.
set block [ord::get_db_block]
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set sizes {12 8 6 4 3}
foreach size $sizes {
    set decap($size) [$db findMaster sky130_fd_sc_hd__decap_$size]
    if {$decap($size) eq "NULL"} {
        utl::error FLW 70 "no master sky130_fd_sc_hd__decap_$size"
    }
}

# Collect the cells of each row
array set cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[string match *__conb_1 [[$inst getMaster] getName]]} {
        set x0 [expr {$x0 - $site_width}]
        set x1 [expr {$x1 + $site_width}]
    }
    lappend cells([$box yMin]) [list $x0 $x1]
}

# Fill each gap of three sites or more, widest cells first
set placed 0
set area 0
array set count {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set orient [$row getOrient]
    set busy {}
    if {[info exists cells($y)]} {
        foreach interval $cells($y) {
            if {[lindex $interval 1] > [$box xMin] && [lindex $interval 0] < [$box xMax]} {
                lappend busy $interval
            }
        }
    }
    set busy [lsort -integer -index 0 $busy]
    lappend busy [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach interval $busy {
        lassign $interval start end
        set start [expr {min($start, [$box xMax])}]
        set free [expr {($start - $x) / $site_width}]
        foreach size $sizes {
            while {$free >= $size} {
                set inst [odb::dbInst_create $block $decap($size) DECAP_[incr placed]]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + $size * $site_width}]
                set free [expr {$free - $size}]
                incr count($size)
            }
        }
        set x [expr {max($x, $end)}]
    }
}
global_connect
foreach size $sizes {
    puts "decap: [expr {[info exists count($size)] ? $count($size) : 0}] decap_$size"
}
puts "decap: $placed cells placed"
