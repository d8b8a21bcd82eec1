# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place the cells once to learn where the flops lie
# The pins are fixed already, so the flow's own first placement is skipped and this one stands in.
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Move the spare groups that lie far from the clock's sinks
source [file join $::env(FLOW_SCRIPTS) spares_move.tcl]

# Trace a net back through buffers, inverters and clock gates to a port
proc source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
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
            set next [$inst findITerm CLK]
        } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|bufinv|clkinvlp)_\d+$} $master]} {
            set next [$inst findITerm A]
        } else {
            return ""
        }
        set net [$next getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Driver of a net behind buffers
proc data_driver {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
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
        if {![regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Sort the scan flops by clock
# The spare flops stay out of every chain, with their inputs tied.
set flops(clk_core) {}
set flops(clk_reg) {}
foreach inst [$block getInsts] {
    if {![regexp {__se?df\w+_\d+$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        utl::error FLW 30 "[$inst getName] is clocked from '$clock', not from clk_core or clk_reg"
    }
    lappend flops($clock) $inst
    set domain([$inst getName]) $clock
}
puts "scan: [llength $flops(clk_core)] clk_core flops, [llength $flops(clk_reg)] clk_reg flops"

# Find the synchronizers' first stages
# A first stage takes its data from a flop of the other clock or from a constant. No chain may end on one.
set first_stages {}
foreach clock {clk_core clk_reg} {
    foreach inst $flops($clock) {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [data_driver $net]
        if {$driver eq ""} {
            continue
        }
        set name [$driver getName]
        if {[regexp {__conb_} [[$driver getMaster] getName]] ||
            ([info exists domain($name)] && $domain($name) ne $clock)} {
            lappend first_stages [$inst getName]
        }
    }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# Order flops in a serpentine
# The flops are cut into strips by height, run east in even strips and west in odd ones, so a chain with
# an even number of strips starts and ends at the west edge beside its ports.
proc serpentine {insts strips} {
    set by_height [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]}]]
    set size [expr {int(ceil([llength $by_height] / double($strips)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $by_height [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $direction -index 2 $part] {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

# Cut the clk_core flops into seven bands by height
set chains {}
set core_flops [lsort -integer -index 1 [lmap inst $flops(clk_core) {list $inst [lindex [$inst getLocation] 1]}]]
set band [expr {int(ceil([llength $core_flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
    set members [lmap item [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]] {lindex $item 0}]
    lappend chains [serpentine $members 8]
}
lappend chains [serpentine $flops(clk_reg) 2]

# Keep synchronizer first stages off the chain ends
set ordered {}
foreach chain $chains {
    set spot [expr {[llength $chain] - 1}]
    while {$spot > 0 && [[lindex $chain $spot] getName] in $first_stages} {
        incr spot -1
    }
    set last [lindex $chain end]
    set chain [lreplace $chain end end [lindex $chain $spot]]
    lappend ordered [lreplace $chain $spot $spot $last]
}

# Output net of a flop, made if the flop's output is unused
proc output_net {inst} {
    upvar block block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# Stitch scan_in[i] through the chain to scan_out[i]
# The RTL ties each scan_out low, so the tie is removed and a buffer drives the port from the last flop.
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $ordered $chain]
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous $input_net
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[regexp {__conb_} [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set clock [expr {$chain == 7 ? "clk_reg" : "clk_core"}]
    puts "scan: chain $chain on $clock, [llength $members] flops, ends on [[lindex $members end] getName]"
}

# Buffer scan_en by location
# scan_en is constant in both timing modes, so repair would leave its fanout of every flop alone.
# A tile buffer drives the loads of each 150 um tile and a region buffer each 4 x 4 tiles.
set scan_en [$block findNet scan_en]
set tile [expr {150 * $dbu}]
array set tile_loads {}
foreach iterm [$scan_en getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend tile_loads([expr {$x / $tile}],[expr {$y / $tile}]) $iterm
}
set tile_master [$db findMaster sky130_fd_sc_hd__buf_4]
set region_master [$db findMaster sky130_fd_sc_hd__buf_8]
array set region_loads {}
set count 0
foreach key [lsort [array names tile_loads]] {
    lassign [split $key ,] column row
    set net [odb::dbNet_create $block scan_en_tile_$count]
    set buffer [odb::dbInst_create $block $tile_master scan_en_tile_buffer_$count]
    set sum_x 0
    set sum_y 0
    foreach iterm $tile_loads($key) {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    set loads [llength $tile_loads($key)]
    $buffer setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend region_loads([expr {$column / 4}],[expr {$row / 4}]) [$buffer findITerm A]
    incr count
}
set regions 0
foreach key [lsort [array names region_loads]] {
    set net [odb::dbNet_create $block scan_en_region_$regions]
    set buffer [odb::dbInst_create $block $region_master scan_en_region_buffer_$regions]
    set sum_x 0
    set sum_y 0
    foreach iterm $region_loads($key) {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm connect $net
    }
    set loads [llength $region_loads($key)]
    $buffer setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_en
    incr regions
}

# Keep the tree through the flow's buffer removal
foreach inst [$block getInsts] {
    if {[string match scan_en_*_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "scan: scan_en drives $regions region buffers and $count tile buffers"

# Join the new buffers to the supplies
global_connect
