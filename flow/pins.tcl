# tdc_evb pin placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    upvar dbu dbu
    expr {double($value) / $dbu}
}

# Find the SRAMs and the keep-out
foreach inst [$block getInsts] {
    if {[regexp {lane\D*([0-3])} [$inst getName] -> lane]} {
        switch -- [[$inst getMaster] getName] {
            sky130_sram_1kbyte_1rw1r_32x256_8 { set pairing($lane) [$inst getBBox] }
            sky130_sram_2kbyte_1rw1r_32x512_8 { set hits($lane) [$inst getBBox] }
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout $box
    }
}

# Spread pins along one edge
# Each pin asks for a place, and pins that come closer than the pitch are pushed apart in order.
proc place_edge {edge layer requests pitch low high} {
    upvar die die
    set placed {}
    set last -inf
    foreach request [lsort -real -index 1 $requests] {
        lassign $request pin wanted
        set position [expr {max($wanted, $last + $pitch, $low)}]
        lappend placed [list $pin $position]
        set last $position
    }
    set overshoot [expr {$last - $high}]
    if {$overshoot > 0} {
        set placed [lmap item $placed {list [lindex $item 0] [expr {[lindex $item 1] - $overshoot}]}]
        if {[lindex $placed 0 1] < $low} {
            utl::error FLW 20 "$edge edge has no room for [llength $requests] pins between $low and $high um"
        }
    }
    foreach item $placed {
        lassign $item pin position
        switch -- $edge {
            south { set location [list $position [expr {[$die yMin] / 1000.0}]] }
            north { set location [list $position [expr {[$die yMax] / 1000.0}]] }
            west { set location [list [expr {[$die xMin] / 1000.0}] $position] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    }
    puts [format "pins: %d on the %s edge from %.1f to %.1f um" [llength $placed] $edge \
        [lindex $placed 0 1] [lindex $placed end 1]]
}

proc bus {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

proc spread {pins centre pitch} {
    set first [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
    set requests {}
    foreach pin $pins {
        lappend requests [list $pin $first]
        set first [expr {$first + $pitch}]
    }
    return $requests
}

# Hit ports and clk_core on the south edge
# Each port's pins sit under its lane's pairing SRAM, port 0 at the west end. clk_core enters below the
# channel between pairing SRAMs 1 and 2, so that the root buffer reaches the trunk buffer in the middle channel
# with one net.
set requests {}
foreach lane {0 1 2 3} {
    set pins [concat hit${lane}_valid [bus hit${lane}_data 25] hit${lane}_ready]
    set centre [um [expr {([$pairing($lane) xMin] + [$pairing($lane) xMax]) / 2}]]
    lappend requests {*}[spread $pins $centre 6.0]
}
lappend requests [list clk_core [um [expr {([$pairing(1) xMax] + [$pairing(2) xMin]) / 2}]]]
place_edge south met2 $requests 2.0 [um [$core xMin]] [um [$core xMax]]

# Trigger and register ports on the north edge
# They stay west of the keep-out, the trigger in the middle of the die and the register port west of it.
set north_end [expr {[um [$keepout xMin]] - 20.0}]
set trigger [concat trg_valid [bus trg_cmd 2]]
set register [concat clk_reg rst_reg_n reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set requests [spread $trigger [expr {[um [$die xMax]] / 2}] 6.0]
lappend requests {*}[spread $register [expr {[um [$die xMax]] / 2 - 400.0}] 6.0]
place_edge north met2 $requests 2.0 [um [$core xMin]] $north_end

# West edge
# rst_core_n enters at the middle channel, the output stream beside the north region, and each scan chain's
# ports at the height of its band. rst_core_n keeps the place that it had beside clk_core, 5 um below the
# channel's centre line.
set middle [expr {([um [$pairing(0) yMax]] + [um [$hits(0) yMin]]) / 2}]
set requests [list [list rst_core_n [expr {$middle - 5.0}]]]
set north_middle [expr {([um [$hits(0) yMax]] + [um [$die yMax]]) / 2}]
lappend requests {*}[spread [concat out_valid [bus out_data 32] out_ready] $north_middle 6.0]
lappend requests {*}[spread {test_mode scan_en} [expr {$middle - 60.0}] 10.0]
set band [expr {[um [$core dy]] / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
    set centre [expr {[um [$core yMin]] + ($chain + 0.5) * $band}]
    lappend requests {*}[spread [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $centre 6.0]
}
lappend requests {*}[spread {scan_in[7] scan_out[7]} [expr {[um [$die yMax]] - 40.0}] 6.0]
place_edge west met3 $requests 2.0 [um [$core yMin]] [um [$core yMax]]
