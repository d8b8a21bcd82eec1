# Routing of the spare-cell change

# The release's wires stay as they are. In this scratch session every net that the change does not reroute is
# made special, with its wires as special wires, so that the router takes them as fixed shapes and routes only
# the change's nets.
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

# Pick the segment of each tapped net where its branch starts
# The segment on met1 to met3 nearest to the new loads becomes the pin of a branch net of this session, and the
# net's other wires are held as they are. The splice joins the branch to the net afterwards.
set segments [dict create]
foreach target [dict keys $taps] {
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $taps $target] {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength [dict get $taps $target]]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set wire [[$block findNet $target] getWire]
    if {$wire eq "NULL"} {
        utl::error FLW 79 "tapped net $target has no wire"
    }
    # Segments of 2 um or more leave the branch room beside the net's own vias; a net with none takes its
    # longest.
    set best ""
    set nearest 1e30
    set longest ""
    set longest_length 0
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {met1 met2 met3}} {
            continue
        }
        set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        if {$length > $longest_length} {
            set longest $box
            set longest_length $length
        }
        if {$length < 2000} {
            continue
        }
        set dx [expr {max(0, max([$shape xMin] - $x, $x - [$shape xMax]))}]
        set dy [expr {max(0, max([$shape yMin] - $y, $y - [$shape yMax]))}]
        if {$dx + $dy < $nearest} {
            set nearest [expr {$dx + $dy}]
            set best $box
        }
    }
    if {$best eq ""} {
        set best $longest
    }
    if {$best eq ""} {
        utl::error FLW 79 "tapped net $target has no wire on met1 to met3"
    }
    dict set segments $target $best
}

# Hold every other wire as special wiring
set held 0
set boxes 0
set held_swires {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $new_nets $name] || [dict exists $rerouted $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set skip ""
    if {[dict exists $segments $name]} {
        set skip [dict get $segments $name]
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
            set layer [$shape getTechLayer]
            set box [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$box eq $skip} {
                set skip ""
                continue
            }
            odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco route: $held nets held as $boxes special shapes"

# Make each branch net, with the tapped net's segment as its pin and the new loads
set channel [open $output/branches.txt w]
set number 0
foreach target [lsort [dict keys $taps]] {
    lassign [dict get $segments $target] layer x1 y1 x2 y2
    set branch [odb::dbNet_create $block eco_branch_[incr number]]
    set bterm [odb::dbBTerm_create $branch eco_tap_$number]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    foreach iterm [dict get $taps $target] {
        $iterm connect $branch
    }
    puts $channel "[$branch getName]\t$target\t$layer $x1 $y1 $x2 $y2"
}
close $channel
puts "eco route: $number tapped nets branch from one of their segments"

# Route the change's nets on met1 to met3
# The change can add no diode, so antennas are mended by metal bridges alone.
set_routing_layers -signal met1-met3
global_route -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -bridge_antennas -no_timing \
    -output_drc $output/route_drc.rpt -verbose 1

# Drop the held wiring, which the DEF cannot write as it stands, and keep only the change's routing
foreach swire $held_swires {
    odb::dbSWire_destroy $swire
}
foreach bterm [$block getBTerms] {
    if {[string match eco_tap_* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_def $output/routed.def
puts "eco route: wrote routed.def"
