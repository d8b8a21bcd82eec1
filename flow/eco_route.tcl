# Routing of the spare-cell change

# The release's wires stay as they are. In this scratch session every net that the change neither reroutes nor
# taps is made special, with its wires as special wires, so that the router takes them as fixed shapes and
# routes only the change's nets.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set output $::env(ECO_OUTPUT)
file mkdir $output

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SETUP_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(START_DEF)

set block [ord::get_db_block]
set db [ord::get_db]

# Apply the edits
set new_nets [dict create]
set rerouted [dict create]
set taps [dict create]
set spares {}

proc new_net {name} {
    global block new_nets
    set net [$block findNet eco_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_$name]
        dict set new_nets [$net getName] 1
    }
    return $net
}

proc pin {inst_name pin_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 70 "no cell $inst_name in the start layout"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 71 "no pin $pin_name on $inst_name"
    }
    return $iterm
}

set channel [open $::env(EDITS)]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] kind name pin_name target
    switch $kind {
        spare {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match spare_* $name] || [[$inst getMaster] getName] ne $pin_name} {
                utl::error FLW 72 "$name is no spare of type $pin_name"
            }
            lappend spares $name
        }
        connect {
            if {$name ni $spares} {
                utl::error FLW 73 "$name is connected before it is listed as a spare"
            }
            set iterm [pin $name $pin_name]
            set tie [$iterm getNet]
            if {$tie eq "NULL" || ![regexp {^spare_\d+_(low|high)$} [$tie getName]]} {
                utl::error FLW 74 "$name/$pin_name is not on its tie net"
            }
            dict set rerouted [$tie getName] tie
            $iterm disconnect
            if {[string match new:* $target]} {
                $iterm connect [new_net [string range $target 4 end]]
            } else {
                set net [$block findNet $target]
                if {$net eq "NULL"} {
                    utl::error FLW 75 "no net $target in the start layout"
                }
                dict lappend taps $target $iterm
            }
        }
        drive {
            set iterm [pin $name $pin_name]
            if {[$iterm getNet] ne "NULL"} {
                utl::error FLW 76 "$name/$pin_name already drives [[$iterm getNet] getName]"
            }
            $iterm connect [new_net [string range $target 4 end]]
        }
        rewire {
            set iterm [pin $name $pin_name]
            set old [$iterm getNet]
            dict set rerouted [$old getName] cut
            $iterm disconnect
            $iterm connect [new_net [string range $target 4 end]]
        }
        default {
            utl::error FLW 77 "unknown edit: $line"
        }
    }
}
close $channel

# A tapped net that is rerouted anyway takes its new loads directly
foreach target [dict keys $taps] {
    if {[dict exists $rerouted $target]} {
        set net [$block findNet $target]
        foreach iterm [dict get $taps $target] {
            $iterm connect $net
        }
        dict unset taps $target
    }
}
puts "eco route: [llength $spares] spares, [dict size $new_nets] new nets, [dict size $taps] tapped nets,\
    [dict size $rerouted] nets rerouted"

# Note the upper layers of the nets that are rerouted
# Their wires are taken away, so a via3 or met4 among them would change a held mask.
set held_layers {via3 met4 via4 met5}
set channel [open $output/rerouted.txt w]
foreach name [lsort [dict keys $rerouted]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set upper 0
    if {$wire ne "NULL"} {
        set itr [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $held_layers} {
                    incr upper
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    puts $channel "$name\t[dict get $rerouted $name]\t[llength [$net getITerms]] pins\t$upper upper shapes"
    if {$upper > 0} {
        utl::error FLW 78 "rerouted net $name had $upper shapes on via3 or above"
    }
}
close $channel

# Hang each tapped net's new loads on it
# The net stays a plain net with its wires, which the router loads as they stand and extends to the new loads.
# The splice checks afterwards that none of them moved.
set channel [open $output/branches.txt w]
foreach target [lsort [dict keys $taps]] {
    set net [$block findNet $target]
    foreach iterm [dict get $taps $target] {
        $iterm connect $net
    }
    puts $channel $target
}
close $channel

# Hold every other wire as special wiring
set held 0
set boxes 0
set held_swires {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $new_nets $name] || [dict exists $rerouted $name] || [dict exists $taps $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    lappend held_swires $swire
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco route: $held nets held as $boxes special shapes, [dict size $taps] tapped nets left to the router with their wires"

# Block met4 and via3 but for the tapped nets' own shapes there
# The detailed router keeps a net's wires only up to its top layer, which must be met4 for the tapped nets that
# have met4 wires, and it does not keep new wires to the global routes' layers. Obstructions therefore cover
# met4 and via3 but for a gap of twice the layer's spacing around each shape of a tapped net there, too narrow
# for a new wire or via. They also cover the held nets' shapes, which the router then reports against them; the
# splice takes no other violation.
proc block_layer {layer holes} {
    global block
    set die [$block getDieArea]
    set edges [list [$die xMin] [$die xMax]]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set count 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole x1 y1 x2 y2
            if {$x1 < $right && $x2 > $left} {
                lappend spans [list $y1 $y2]
            }
        }
        set bottom [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 > $bottom} {
                odb::dbObstruction_create $block $layer $left $bottom $right $y1
                incr count
            }
            set bottom [expr {max($bottom, $y2)}]
        }
        if {$bottom < [$die yMax]} {
            odb::dbObstruction_create $block $layer $left $bottom $right [$die yMax]
            incr count
        }
    }
    return $count
}

set tech [$db getTech]
set upper_layers {met4 via3}
set holes [dict create met4 {} via3 {}]
foreach target [dict keys $taps] {
    set wire [[$block findNet $target] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        set boxes {}
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
            lassign $box name x1 y1 x2 y2
            if {$name in $upper_layers} {
                set margin [expr {2 * [[$tech findLayer $name] getSpacing]}]
                dict lappend holes $name [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                    [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
            }
        }
    }
}
foreach name $upper_layers {
    set count [block_layer [$tech findLayer $name] [dict get $holes $name]]
    puts "eco route: $name blocked by $count obstructions around [llength [dict get $holes $name]] shapes of tapped nets"
}

# Route the change's nets on met1 to met3
# Both routers reach met4 for the tapped nets' sake, since the detailed router routes anew the wires that lie
# outside a net's guides or above its top layer; the obstructions keep the new wires off met4. The change can
# add no diode, so antennas are mended by metal bridges alone.
set_routing_layers -signal met1-met4
global_route -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas -no_timing \
    -output_drc $output/route_drc.rpt -verbose 1

# Drop the held wiring, which the DEF cannot write as it stands, and keep only the change's routing
foreach swire $held_swires {
    odb::dbSWire_destroy $swire
}
write_def $output/routed.def
puts "eco route: wrote routed.def"
