# Timing repair after the clock trees

# Read the constraints again
# The port delays now count from the mean arrival at the registers, which only a built tree gives.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
puts "cts: before repair, setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# Keep a buffer at every port
# The timing-driven placement can take a port's buffer away (hit2_valid lost its own), and sign-off wants
# one at each port that switches. A missing buffer is put back, and every port buffer is kept.
set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
        continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![regexp {__(buf|clkbuf)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {!$buffered} {
        set name [$bterm getName]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
            -buffer_name port_buffer_[regsub -all {\W} $name _] -net_name port_net_[regsub -all {\W} $name _]
        incr restored
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
puts "cts: $restored port buffers put back"

# Repair setup and hold at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "cts: after repair at $corner, setup [format %.3f [sta::worst_slack -max -corner $corner]] ns, hold [format %.3f [sta::worst_slack -min -corner $corner]] ns"
}
