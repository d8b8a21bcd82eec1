# tdc_evb clock trees

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Find the middle channel
# It lies between the top of the pairing row and the foot of the hit-buffer row.
set pairing_top 0
set hits_bottom inf
set hits_west inf
set hits_east 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch -- [[$inst getMaster] getName] {
        sky130_sram_1kbyte_1rw1r_32x256_8 {
            set pairing_top [expr {max($pairing_top, [$box yMax])}]
        }
        sky130_sram_2kbyte_1rw1r_32x512_8 {
            set hits_bottom [expr {min($hits_bottom, [$box yMin])}]
            set hits_west [expr {min($hits_west, [$box xMin])}]
            set hits_east [expr {max($hits_east, [$box xMax])}]
        }
    }
}
if {$pairing_top == 0 || $hits_east == 0} {
    utl::error FLW 40 "no SRAM rows found"
}
set trunk_y [expr {($pairing_top + $hits_bottom) / 2}]
set centre_x [expr {($hits_west + $hits_east) / 2}]

# Place one clock buffer on a new net
# The buffer is kept through the repairs and the tree builder, which builds below it.
proc add_buffer {name master_name input_net x y} {
    upvar block block db db
    set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    return $output
}

# Build the clk_core trunk
# A root buffer at the west pin drives the trunk east along the middle channel to a buffer at the
# centre of the die. The tree builder then branches from there, north and south through the macro
# channels. A trunk of four levels with a branch buffer for each lane and region was tried and left
# the gated registers 2.7 ns apart.
set clock_net [$block findNet clk_core]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set core [$block getCoreArea]
set root_net [add_buffer clk_core_root sky130_fd_sc_hd__clkbuf_16 $clock_net [expr {[$core xMin] + 10 * $dbu}] $port_y]
set trunk_net [add_buffer clk_core_trunk sky130_fd_sc_hd__clkbuf_16 $root_net $centre_x $trunk_y]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trunk_net
}
global_connect
puts [format "cts: clk_core trunk from (%.1f, %.1f) to (%.1f, %.1f) um, %d sinks" \
    [expr {([$core xMin] + 10 * $dbu) / double($dbu)}] [expr {$port_y / double($dbu)}] \
    [expr {$centre_x / double($dbu)}] [expr {$trunk_y / double($dbu)}] [llength $sinks]]

# Build both trees
# The skew bound keeps the tree builder from spending skew on data slack. The gated branches, the
# SRAM clock pins and their capture registers are balanced with the rest of the tree. Only the kit's
# clock buffers are offered, whose rise and fall delays match, and whose slew meets the clock-path limit
# at the slow corner.
clock_tree_synthesis -max_skew 0.4 \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Keep the trees through timing repair
# With a skew bound the repair may resize clock cells as data cells. It once left a gated tree with an
# inv_2 driving 25 inv_16 leaves and a slew of 6.4 ns, so every driver of a clock net is kept.
set kept 0
foreach net [$block getNets] {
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
