# tdc_evb clock trees

# The flow sources this file inside a procedure, so the procedures below share these through ::tree
namespace eval ::tree {}
set ::tree::block [ord::get_db_block]
set ::tree::db [ord::get_db]
set ::tree::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffer figures at the slow corner
# Loads at which each buffer's output slew reaches 0.21 ns at ss, and the wire between buffers at 0.155 fF/um.
# A clkbuf_16 then reaches 730 um of wire with one input pin at the far end ("tdc_evb floorplan and
# clocking", section "Clocking").
array set ::tree::aim_load {
    sky130_fd_sc_hd__clkbuf_4 0.040
    sky130_fd_sc_hd__clkbuf_8 0.071
    sky130_fd_sc_hd__clkbuf_16 0.121
}
set ::tree::buffer_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set ::tree::buffer sky130_fd_sc_hd__clkbuf_16
set ::tree::buffer_pin 0.0075
set ::tree::trunk_wire 0.155e-3

# Find the macro rows and the channel above the pin
# The pairing SRAMs are the 1 kB macros and the hit buffers the 2 kB ones.
set pairing {}
set hits {}
foreach inst [$::tree::block getInsts] {
    switch -- [[$inst getMaster] getName] {
        sky130_sram_1kbyte_1rw1r_32x256_8 { lappend pairing [$inst getBBox] }
        sky130_sram_2kbyte_1rw1r_32x512_8 { lappend hits [$inst getBBox] }
    }
}
if {[llength $pairing] != 4 || [llength $hits] != 4} {
    utl::error FLW 40 "expected four SRAMs in each row, found [llength $pairing] and [llength $hits]"
}
set pairing [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $pairing]
set pairing_top [tcl::mathfunc::max {*}[lmap box $pairing {$box yMax}]]
set hits_bottom [tcl::mathfunc::min {*}[lmap box $hits {$box yMin}]]
set hits_top [tcl::mathfunc::max {*}[lmap box $hits {$box yMax}]]
set trunk_y [expr {($pairing_top + $hits_bottom) / 2}]
set centre_x [expr {([[lindex $pairing 1] xMax] + [[lindex $pairing 2] xMin]) / 2}]

# Split the clock gates into clones
source [file join $::env(FLOW_SCRIPTS) gate_clones.tcl]

proc ::tree::add_buffer {name x y {master {}}} {
    if {$master eq {}} {
        set master $::tree::buffer
    }
    set cell [$::tree::db findMaster $master]
    set buffer [odb::dbInst_create $::tree::block $cell $name]
    set output [odb::dbNet_create $::tree::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x - [$cell getWidth] / 2)}] [expr {int($y - [$cell getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc ::tree::point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc ::tree::distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::tree::dbu)}
}

proc ::tree::loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Estimate a net's wire over its pins, as a Steiner tree in their box
# A tree over n pins in a w x h box is taken as 0.75 sqrt(n w h) plus a quarter of the half perimeter, and
# never less than the half perimeter.
proc ::tree::wire_length {points} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($::tree::dbu)}]
    set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($::tree::dbu)}]
    set count [llength $points]
    if {$count <= 3} {
        return [expr {$width + $height}]
    }
    return [expr {max($width + $height, 0.75 * sqrt($count * $width * $height) + 0.25 * ($width + $height))}]
}

# Sum a net's pin loads and wire
proc ::tree::net_load {net} {
    set points {}
    set load 0.0
    foreach iterm [$net getITerms] {
        lappend points [::tree::point $iterm]
        if {[$iterm isInputSignal]} {
            set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {![info exists ::tree::pin_load($name)]} {
                set ::tree::pin_load($name) [get_property [lindex [get_lib_pins */$name] 0] capacitance]
            }
            set load [expr {$load + $::tree::pin_load($name)}]
        }
    }
    return [list [::tree::wire_length $points] [expr {$load + $::tree::trunk_wire * [::tree::wire_length $points]}]]
}

# Size a hand-placed buffer to the smallest that drives its net at the slew aim
proc ::tree::size_buffer {buffer {margin 1.0}} {
    set net [[$buffer findITerm X] getNet]
    lassign [::tree::net_load $net] wire load
    set cell [lindex $::tree::buffer_sizes end]
    foreach size $::tree::buffer_sizes {
        if {$load * $margin <= $::tree::aim_load($size)} {
            set cell $size
            break
        }
    }
    if {[[$buffer getMaster] getName] ne $cell} {
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        $buffer swapMaster [$::tree::db findMaster $cell]
        $buffer setDoNotTouch $kept
    }
    return [format "%-32s %2d loads %5.0f um %.3f pF %s" [$net getName] [llength [::tree::loads $net]] $wire $load \
        [string range $cell 16 end]]
}

# Find the clk_core sinks
set clock_net [$::tree::block findNet clk_core]
set sinks [::tree::loads $clock_net]
set macro_sinks {}
set cell_sinks {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend macro_sinks $iterm
    } else {
        lappend cell_sinks $iterm
    }
}

# Place the root beside the pin and the trunk buffer in the middle channel
# The root drives the trunk buffer alone, about 700 um north.
set pin_box [[lindex [$clock_net getBTerms] 0] getBBox]
set core [$::tree::block getCoreArea]
set root [::tree::add_buffer clk_core_root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[$core yMin] + 4 * $::tree::dbu}]]
foreach iterm $sinks {
    $iterm disconnect
}
[$root findITerm A] connect $clock_net
set trunk [::tree::add_buffer clk_core_trunk $centre_x $trunk_y]
[$trunk findITerm A] connect [[$root findITerm X] getNet]
set trunk_net [[$trunk findITerm X] getNet]
set trunk_point [list $centre_x $trunk_y]
set upper [list $root $trunk]

# Cut the sinks into regions
# The cells north and south of the middle of the hit-buffer row are each cut at the pin's channel into a west
# and an east region of 0.3 to 0.4 mm2, so that the trunk buffer sees about the same wire to every region.
set regions {}
foreach region {south_west south_east north_west north_east} {
    set region_sinks($region) {}
    set macro_pins($region) {}
}
foreach iterm $cell_sinks {
    lassign [::tree::point $iterm] x y
    set row [expr {$y < ($hits_bottom + $hits_top) / 2 ? "south" : "north"}]
    lappend region_sinks(${row}_[expr {$x < $centre_x ? "west" : "east"}]) $iterm
}
foreach region {south_west south_east north_west north_east} {
    if {[llength $region_sinks($region)] > 0} {
        lappend regions $region
    }
}

# Place each tap at the centre of its region's sinks
# The SRAM clock pins go to the region of the nearest tap.
foreach region $regions {
    set points [lmap iterm $region_sinks($region) {::tree::point $iterm}]
    set count [llength $points]
    set tap_point($region) [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}
foreach iterm $macro_sinks {
    set point [::tree::point $iterm]
    set nearest [lindex [lsort -real -index 1 [lmap region $regions {list $region \
        [::tree::distance $point $tap_point($region)]}]] 0 0]
    lappend macro_pins($nearest) $iterm
}

# Place a rib for each tap
# A rib stands beside the trunk buffer where its tap lies within one buffer's reach. A farther tap's rib moves
# toward it, north up the channel above the trunk buffer first and then along the row, until the tap is in reach.
# The rib also drives the buffer of its region's SRAM pins beside the tap, which the reach counts. A north rib
# stands above the hit-buffer row rather than in the channel, where global routing overflowed at the
# channel's north end.
set taps {}
foreach region $regions {
    lassign $tap_point($region) tap_x tap_y
    set loads [expr {[llength $macro_pins($region)] > 0 ? 2 : 1}]
    set reach [expr {($::tree::aim_load($::tree::buffer) - $loads * $::tree::buffer_pin) / $::tree::trunk_wire}]
    set over [expr {max(0.0, [::tree::distance $trunk_point $tap_point($region)] - $reach) * $::tree::dbu}]
    set rise [expr {min($over, abs($tap_y - $trunk_y))}]
    if {$rise > 0 && $tap_y > $hits_top} {
        set rise [expr {max($rise, $hits_top + 10 * $::tree::dbu - $trunk_y)}]
    }
    set rib_y [expr {$trunk_y + ($tap_y > $trunk_y ? $rise : -$rise)}]
    set rib_x [expr {$centre_x + ($tap_x > $centre_x ? 1 : -1) * max(0, $over - $rise)}]
    set rib [::tree::add_buffer clk_core_${region}_rib $rib_x $rib_y]
    [$rib findITerm A] connect $trunk_net
    set tap [::tree::add_buffer clk_core_${region}_tap $tap_x $tap_y]
    [$tap findITerm A] connect [[$rib findITerm X] getNet]
    foreach iterm $region_sinks($region) {
        $iterm connect [[$tap findITerm X] getNet]
    }
    lappend taps $tap
    lappend upper $rib $tap
    if {[llength $macro_pins($region)] > 0} {
        set macro_tap_of($region) [::tree::add_buffer clk_core_${region}_macros $tap_x [expr {$tap_y + 10 * $::tree::dbu}]]
        [$macro_tap_of($region) findITerm A] connect [[$rib findITerm X] getNet]
    }
    puts [format "cts: %-10s %5d sinks and %2d SRAM pins, tap at (%.0f, %.0f), rib at (%.0f, %.0f)" $region \
        [llength $region_sinks($region)] [llength $macro_pins($region)] [expr {$tap_x / $::tree::dbu}] \
        [expr {$tap_y / $::tree::dbu}] [expr {$rib_x / $::tree::dbu}] [expr {$rib_y / $::tree::dbu}]]
}

# Group each region's free registers under leaf buffers
# The builder put a clkbuf_4 in front of the clones in three regions of four, one level more than in the fourth,
# so the leaves are made here and the builder sees only leaf buffers and clones. A leaf takes the smallest buffer
# that drives its registers at 0.20 ns at ss and 0.12 ns at tt, over at most 140 um, as the registers' slew
# limits of 0.25 ns and 150 ps leave room for the leaf's wire.
array set leaf_load {
    sky130_fd_sc_hd__clkbuf_4 0.036
    sky130_fd_sc_hd__clkbuf_8 0.0625
    sky130_fd_sc_hd__clkbuf_16 0.102
}
set leaves 0
foreach region $regions {
    set tap_net [[[$::tree::block findInst clk_core_${region}_tap] findITerm X] getNet]
    set items {}
    foreach iterm [::tree::loads $tap_net] {
        if {![string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
            lappend items [::clones::pin_item $iterm]
        }
    }
    if {[llength $items] == 0} {
        continue
    }
    foreach cluster [::clones::gather $items $leaf_load($::tree::buffer) 140.0] {
        set load [::clones::cluster_load $cluster]
        set cell $::tree::buffer
        foreach size $::tree::buffer_sizes {
            if {$load <= $leaf_load($size)} {
                set cell $size
                break
            }
        }
        set leaf [::tree::add_buffer clk_core_${region}_leaf_[incr leaves] {*}[::clones::centre $cluster] $cell]
        foreach item $cluster {
            [lindex $item 0] disconnect
            [lindex $item 0] connect [[$leaf findITerm X] getNet]
        }
        [$leaf findITerm A] connect $tap_net
    }
}
puts "cts: $leaves leaf buffers"

# Legalize the upper buffers and keep them and the gates through the tree builder
detailed_placement
foreach inst [$::tree::block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [string match clk_core_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Build the trees below the taps and the clk_reg pin
# The slew aim of 0.20 ns at the registers keeps them inside 150 ps at tt after routing (run 037). Each new
# buffer drives at most 11% of its Liberty limit, the load at about 0.20 ns at ss for each size, since a
# builder's net of 0.144 pF reached 0.267 ns after routing. The skew bound keeps the tree builder from spending
# skew on data slack.
proc ::tree::build {nets size diameter} {
    clock_tree_synthesis -clk_nets $nets -max_skew 0.4 -max_slew 0.20 -sink_buffer_max_cap_derate 0.11 \
        -sink_clustering_size $size -sink_clustering_max_diameter $diameter \
        -root_buf sky130_fd_sc_hd__clkbuf_16 \
        -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
}

# Remove the builder's buffer below a tap
# The builder puts one buffer below the net that it is given, which adds a stage to every sink. The tap drives
# that buffer's loads itself where they lie within its reach, from its own place or else from the builder's
# buffer's place, where the rib still reaches it there.
proc ::tree::merge_root {tap} {
    set tap_net [[$tap findITerm X] getNet]
    set loads [::tree::loads $tap_net]
    set single [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match *__clkbuf_* [[$single getMaster] getName]]} {
        return
    }
    set below [[$single findITerm X] getNet]
    set moved [::tree::loads $below]
    set load_points [lmap iterm $moved {::tree::point $iterm}]
    set pin_load [expr {$::tree::buffer_pin * [llength $moved]}]
    set aim $::tree::aim_load($::tree::buffer)
    if {$::tree::trunk_wire * [::tree::wire_length [concat [list [::tree::point [$tap findITerm X]]] $load_points]] \
            + $pin_load > $aim} {
        set rib_net [[$tap findITerm A] getNet]
        set rib_points [lmap iterm [$rib_net getITerms] {expr {$iterm eq [$tap findITerm A] ? [continue] : [::tree::point $iterm]}}]
        lappend rib_points [::tree::point [$single findITerm A]]
        set rib_load [expr {$::tree::trunk_wire * [::tree::wire_length $rib_points] \
            + $::tree::buffer_pin * ([llength $rib_points] - 1)}]
        set load [expr {$::tree::trunk_wire * [::tree::wire_length [concat [list [::tree::point [$single findITerm X]]] \
            $load_points]] + $pin_load}]
        if {$load > $aim || $rib_load > $aim} {
            puts [format "cts: [$tap getName] keeps the builder's buffer, it would drive %.3f pF without it" $load]
            return
        }
        $tap setLocation {*}[$single getLocation]
    }
    odb::dbInst_destroy $single
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $tap_net
    }
    odb::dbNet_destroy $below
}

# Count the levels below a tap
# A clone counts as a level, as does a buffer.
proc ::tree::depth {net} {
    set levels 0
    foreach iterm [::tree::loads $net] {
        set inst [$iterm getInst]
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            set levels [expr {max($levels, 1)}]
        } elseif {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
            set levels [expr {max($levels, 1 + [::tree::depth [[$inst findITerm X] getNet]])}]
        }
    }
    return $levels
}

proc ::tree::buffer_count {net} {
    set count 0
    foreach iterm [::tree::loads $net] {
        set inst [$iterm getInst]
        if {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
            incr count [expr {1 + [::tree::buffer_count [[$inst findITerm X] getNet]]}]
        }
    }
    return $count
}

# Build each region with the cluster setting that gives it the fewest levels
# The builder's levels below a tap changed with the sink clusters alone, by one level in a region between two
# settings, so each region is built with each setting in turn and kept with the one that gives it the fewest
# levels, and of those the fewest buffers.
set settings {{40 160} {36 150} {32 140} {30 120}}
::tree::build clk_reg {*}[lindex $settings 0]
foreach tap $taps {
    set tap_net [[$tap findITerm X] getNet]
    set best {}
    foreach setting $settings {
        ::tree::build [list [$tap_net getName]] {*}$setting
        ::tree::merge_root $tap
        set score [list [::tree::depth $tap_net] [::tree::buffer_count $tap_net]]
        puts "cts: [$tap getName] with clusters of $setting: [lindex $score 0] levels, [lindex $score 1] buffers"
        if {$best eq {} || [lindex $score 0] < [lindex $best 0 0]
                || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
            set best [list $score $setting]
        }
    }
    # Build again until a setting gives the fewest levels
    # The builder does not repeat itself exactly, so a setting is built again until one matches the best.
    set levels($tap) [lindex $score 0]
    foreach setting [concat [list [lindex $best 1]] $settings] {
        if {$levels($tap) <= [lindex $best 0 0]} {
            break
        }
        ::tree::build [list [$tap_net getName]] {*}$setting
        ::tree::merge_root $tap
        set levels($tap) [::tree::depth $tap_net]
        puts "cts: [$tap getName] built again with clusters of $setting: $levels($tap) levels"
    }
}
set depth [tcl::mathfunc::max {*}[lmap tap $taps {set levels($tap)}]]
puts "cts: the builder put [lsort -integer [lmap tap $taps {set levels($tap)}]] levels below the taps"

# Size the builder's buffers down
# The builder took a clkbuf_8 for 78 nets of 152, and a clkbuf_16 for 40 of 141, that a smaller size drives at
# the slew aim, and a buffer's internal power grows with its size. Each takes the smallest size that drives its
# net with a fifth of the load in hand, never a larger one than the builder's, and the loads are sized first.
# The flow's own leaves keep their sizes.
proc ::tree::downsize {net} {
    set sized 0
    foreach iterm [::tree::loads $net] {
        set inst [$iterm getInst]
        if {![string match *__clkbuf_* [[$inst getMaster] getName]] || [string match clk_core_* [$inst getName]]} {
            continue
        }
        incr sized [::tree::downsize [[$inst findITerm X] getNet]]
        set before [[$inst getMaster] getName]
        lassign [::tree::net_load [[$inst findITerm X] getNet]] wire load
        foreach size $::tree::buffer_sizes {
            if {$size eq $before} {
                break
            }
            if {1.2 * $load <= $::tree::aim_load($size)} {
                $inst setDoNotTouch 0
                $inst swapMaster [$::tree::db findMaster $size]
                incr sized
                break
            }
        }
    }
    return $sized
}
foreach tap $taps {
    puts "cts: [::tree::downsize [[$tap findITerm X] getNet]] buffers below [$tap getName] sized down"
}

# Size the hand-placed buffers
foreach buffer $upper {
    puts "cts: [::tree::size_buffer $buffer]"
}


# Time the trees at the slow corner
proc ::tree::arrival {iterm} {
    get_property [get_pins [$iterm getName /]] arrival_max_rise
}

proc ::tree::register_pins {net} {
    set pins {}
    foreach iterm [::tree::loads $net] {
        set inst [$iterm getInst]
        set output [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
        if {$output eq "NULL"} {
            lappend pins $iterm
        } else {
            lappend pins {*}[::tree::register_pins [$output getNet]]
        }
    }
    return $pins
}

proc ::tree::time_regions {regions} {
    estimate_parasitics -placement
    foreach region $regions {
        set arrivals [lsort -real [lmap iterm [::tree::register_pins \
            [[[$::tree::block findInst clk_core_${region}_tap] findITerm X] getNet]] {::tree::arrival $iterm}]]
        set ::tree::mean($region) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "cts: %-10s %5d registers at %.3f to %.3f ns, mean %.3f ns" $region [llength $arrivals] \
            [lindex $arrivals 0] [lindex $arrivals end] $::tree::mean($region)]
    }
}
set_propagated_clock [all_clocks]
::tree::time_regions $regions

# Pad the regions that come early
# A region with half the sinks of the others got one level fewer below its tap, so a region whose registers
# come more than 0.2 ns before the latest region's, on their mean, gets a buffer between its tap and the
# builder's tree for every 0.3 ns. Three pads for 0.67 ns added 0.71 ns, each with the tap then driving it
# alone. The regions are then timed again, for two rounds at most.
for {set round 0} {$round < 2} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap region $regions {set ::tree::mean($region)}]]
    set padded 0
    foreach region $regions {
        set early [expr {$latest - $::tree::mean($region)}]
        if {$early <= 0.2} {
            continue
        }
        set tap [$::tree::block findInst clk_core_${region}_tap]
        lassign [$tap getLocation] x y
        for {set pad 0} {$pad < max(1, round($early / 0.3))} {incr pad} {
            set tap_net [[$tap findITerm X] getNet]
            set buffer [::tree::add_buffer clk_core_${region}_pad_$round$pad [expr {$x + (10 + 10 * $pad) * $::tree::dbu}] $y]
            foreach iterm [::tree::loads $tap_net] {
                $iterm disconnect
                $iterm connect [[$buffer findITerm X] getNet]
            }
            [$buffer findITerm A] connect $tap_net
            ::tree::size_buffer $buffer
            incr padded
        }
        puts [format "cts: %s %.3f ns early, %d pads below its tap" $region $early [expr {max(1, round($early / 0.3))}]]
        ::tree::size_buffer $tap
    }
    if {$padded == 0} {
        break
    }
    detailed_placement
    ::tree::time_regions $regions
}

# Speed up the region that comes late
# A region more than 0.1 ns behind the others' mean, too little for a pad, gets a clkbuf_16 for its tap, which
# the smallest size at the slew aim had slowed.
set others {}
set latest [lindex [lsort -real -decreasing -index 1 [lmap region $regions {list $region $::tree::mean($region)}]] 0 0]
set others [lmap region $regions {expr {$region eq $latest ? [continue] : $::tree::mean($region)}}]
set tap [$::tree::block findInst clk_core_${latest}_tap]
if {$::tree::mean($latest) - [tcl::mathop::+ {*}$others] / [llength $others] > 0.1
        && [[$tap getMaster] getName] ne $::tree::buffer} {
    $tap setDoNotTouch 0
    $tap swapMaster [$::tree::db findMaster $::tree::buffer]
    $tap setDoNotTouch 1
    puts "cts: [$tap getName] takes a clkbuf_16, its region being the latest"
    ::tree::time_regions $regions
}

# Trim the buffers below the taps toward the registers' mean
# A pad moves a region by about 0.24 ns at ss, too coarse for the spread left within and between the regions,
# so a buffer whose registers come on their mean more than 0.05 ns from the mean of all registers takes the
# next size up or down, which moves them by 0.05 to 0.1 ns. On each branch the highest such buffer is sized,
# and only down where the smaller size drives its net at the slew aim with a tenth of the load in hand.
array set ::tree::leaf_load [array get leaf_load]
proc ::tree::subtree {net} {
    set sum 0.0
    set count 0
    foreach iterm [::tree::loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdlclkp_* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match *__clkbuf_* $master]} {
            set output [$inst findITerm X]
        } else {
            set sum [expr {$sum + [::tree::arrival $iterm]}]
            incr count
            continue
        }
        lassign [::tree::subtree [$output getNet]] below_sum below_count
        set sum [expr {$sum + $below_sum}]
        incr count $below_count
        set ::tree::subtree_arrivals([$inst getName]) [list $below_sum $below_count]
    }
    return [list $sum $count]
}

proc ::tree::trim {net target} {
    set sized 0
    foreach iterm [::tree::loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match *__clkbuf_* $master]} {
            continue
        }
        lassign $::tree::subtree_arrivals([$inst getName]) sum count
        set offset [expr {$count > 0 ? $sum / $count - $target : 0.0}]
        set index [lsearch -exact $::tree::buffer_sizes $master]
        set size {}
        if {$offset > 0.05 && $index < [llength $::tree::buffer_sizes] - 1} {
            set size [lindex $::tree::buffer_sizes [expr {$index + 1}]]
        } elseif {$offset < -0.05 && $index > 0} {
            set smaller [lindex $::tree::buffer_sizes [expr {$index - 1}]]
            lassign [::tree::net_load [[$inst findITerm X] getNet]] wire load
            set aim [expr {[string match clk_core_*_leaf_* [$inst getName]] ? $::tree::leaf_load($smaller) \
                : $::tree::aim_load($smaller)}]
            if {1.1 * $load <= $aim} {
                set size $smaller
            }
        }
        if {$size eq {}} {
            incr sized [::tree::trim [[$inst findITerm X] getNet] $target]
            continue
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$::tree::db findMaster $size]
        $inst setDoNotTouch $kept
        incr sized
    }
    return $sized
}

for {set round 0} {$round < 3} {incr round} {
    set sum 0.0
    set count 0
    foreach tap $taps {
        lassign [::tree::subtree [[$tap findITerm X] getNet]] tap_sum tap_count
        set sum [expr {$sum + $tap_sum}]
        incr count $tap_count
    }
    set target [expr {$sum / $count}]
    set sized 0
    foreach tap $taps {
        incr sized [::tree::trim [[$tap findITerm X] getNet] $target]
    }
    puts [format "cts: trim round %d, registers' mean %.3f ns, %d buffers sized" $round $target $sized]
    if {$sized == 0} {
        break
    }
    detailed_placement
    ::tree::time_regions $regions
}

# Find a path around the SRAMs and the keep-out
# A breadth-first search on a grid of 10 um cells gives a shortest Manhattan path between two points. The
# points move to the nearest free cell first, since an SRAM clock pin lies on the macro's edge.
set ::tree::grid [expr {10 * $::tree::dbu}]
set ::tree::columns [expr {[$core xMax] / $::tree::grid + 1}]
set ::tree::rows [expr {[$core yMax] / $::tree::grid + 1}]
set obstacles {}
foreach inst [$::tree::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend obstacles [$inst getBBox]
    }
}
foreach blockage [$::tree::block getBlockages] {
    if {![$blockage isSoft]} {
        lappend obstacles [$blockage getBBox]
    }
}
set margin [expr {5 * $::tree::dbu}]
for {set column 0} {$column < $::tree::columns} {incr column} {
    for {set row 0} {$row < $::tree::rows} {incr row} {
        set x [expr {($column + 0.5) * $::tree::grid}]
        set y [expr {($row + 0.5) * $::tree::grid}]
        foreach box $obstacles {
            if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin
                    && $y < [$box yMax] + $margin} {
                set ::tree::blocked($column,$row) 1
                break
            }
        }
    }
}

proc ::tree::cell_of {point} {
    set column [expr {int([lindex $point 0] / $::tree::grid)}]
    set row [expr {int([lindex $point 1] / $::tree::grid)}]
    for {set ring 0} {$ring < 20} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                set cell [expr {$column + $dx}],[expr {$row + $dy}]
                if {![info exists ::tree::blocked($cell)]} {
                    return $cell
                }
            }
        }
    }
    utl::error FLW 45 "no free place near ($point)"
}

proc ::tree::grid_path {from to} {
    set start [::tree::cell_of $from]
    set goal [::tree::cell_of $to]
    array set parent [list $start {}]
    set queue [list $start]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set cell [lindex $queue $head]
        if {$cell eq $goal} {
            break
        }
        lassign [split $cell ,] column row
        foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
            set next_column [expr {$column + $dx}]
            set next_row [expr {$row + $dy}]
            set next $next_column,$next_row
            if {$next_column < 0 || $next_row < 0 || $next_column >= $::tree::columns || $next_row >= $::tree::rows
                    || [info exists parent($next)] || [info exists ::tree::blocked($next)]} {
                continue
            }
            set parent($next) $cell
            lappend queue $next
        }
    }
    if {![info exists parent($goal)]} {
        utl::error FLW 46 "no path from ($from) to ($to)"
    }
    set path {}
    for {set cell $goal} {$cell ne {}} {set cell $parent($cell)} {
        lassign [split $cell ,] column row
        set path [linsert $path 0 [list [expr {($column + 0.5) * $::tree::grid}] [expr {($row + 0.5) * $::tree::grid}]]]
    }
    return $path
}

# Drive the SRAM clock pins
# The SRAM clock pins lie up to 1,500 um from their taps, and with them the builder gave every register of a
# region one more level. Below the buffer of each region's SRAM pins beside the tap, each pin gets a chain of as
# many buffers as the builder put below the deepest tap, at equal steps along a path around the macros.
set chains {}
foreach region $regions {
    if {[llength $macro_pins($region)] == 0} {
        continue
    }
    lassign $tap_point($region) tap_x tap_y
    set macro_tap $macro_tap_of($region)
    foreach iterm $macro_pins($region) {
        set path [::tree::grid_path [list $tap_x $tap_y] [::tree::point $iterm]]
        set steps [expr {[llength $path] - 1}]
        set length($iterm) [expr {$steps * $::tree::grid / double($::tree::dbu)}]
        set feed [[$macro_tap findITerm X] getNet]
        set name clk_core_[regsub -all {\W+} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]
        set chain {}
        for {set stage 0} {$stage < $depth} {incr stage} {
            set buffer [::tree::add_buffer ${name}_$stage {*}[lindex $path [expr {$steps * $stage / $depth}]]]
            [$buffer findITerm A] connect $feed
            set feed [[$buffer findITerm X] getNet]
            lappend chain $buffer
        }
        $iterm connect $feed
        lappend chains [list $iterm $region $name $chain]
    }
}
detailed_placement

# Size the SRAM chains
# A chain's last buffer reaches its pin around the macro's corner, and two chain ends of 0.03 pF on clkbuf_4
# reached 0.27 and 0.29 ns at ss after routing, so chain buffers keep a third of their load in hand.
foreach region [array names macro_tap_of] {
    puts "cts: [::tree::size_buffer $macro_tap_of($region)]"
}
foreach entry $chains {
    foreach buffer [lindex $entry 3] {
        puts "cts: [::tree::size_buffer $buffer 1.5]"
    }
}
estimate_parasitics -placement

# Pad the SRAM pins that come early
# A short chain's light stages take about 0.2 ns each where the builder's take 0.35 ns, so each pin more than
# 0.1 ns ahead of its region's registers gets a clkbuf_4 for every 0.25 ns, beside the pin. The aim lies
# 0.05 ns behind the registers' mean and 0.08 ns more for each mm of chain, since routing slowed the leaves
# more than the chains' long hops: the 1.3 mm chain to lane 3's read clock matched its registers at the tree
# stage and came 0.11 ns before the earliest of them once routed.
set padded 0
foreach entry $chains {
    lassign $entry iterm region name chain
    set early [expr {$::tree::mean($region) + 0.05 + 0.08 * $length($iterm) / 1000.0 - [::tree::arrival $iterm]}]
    set pads [expr {$early > 0.1 ? max(1, round($early / 0.25)) : 0}]
    lassign [split [::tree::cell_of [::tree::point $iterm]] ,] column row
    for {set pad 0} {$pad < $pads} {incr pad} {
        set last [lindex $chain end]
        set buffer [::tree::add_buffer ${name}_pad_$pad [expr {($column + 0.5) * $::tree::grid}] \
            [expr {($row + 0.5) * $::tree::grid}] sky130_fd_sc_hd__clkbuf_4]
        $iterm disconnect
        [$buffer findITerm A] connect [[$last findITerm X] getNet]
        $iterm connect [[$buffer findITerm X] getNet]
        lappend chain $buffer
        incr padded
    }
    lset chains [lsearch -exact -index 0 $chains $iterm] 3 $chain
}
detailed_placement
estimate_parasitics -placement
foreach entry $chains {
    lassign $entry iterm region name chain
    puts [format "cts: %-46s %.3f ns, %d buffers below the tap's, region mean %.3f ns" [$iterm getName /] \
        [::tree::arrival $iterm] [llength $chain] $::tree::mean($region)]
}
puts "cts: $padded pads before SRAM clock pins"

# Keep the trees through timing repair
# The repairs could otherwise resize clock cells as data cells, so every driver of a clock net is kept.
set kept 0
foreach net [$::tree::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr kept
        }
    }
}
puts "cts: $kept clock cells kept"

# Report the trees
foreach clock {clk_core clk_reg} {
    report_clock_skew -clock $clock
}
