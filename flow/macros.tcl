# tdc_evb macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the SRAMs by master and lane
# The lane number is the digit that follows "lane" in the instance path.
array set pairing {}
array set hits {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {lane\D*([0-3])} [$inst getName] -> lane]} {
        continue
    }
    switch -- $master {
        sky130_sram_1kbyte_1rw1r_32x256_8 { set pairing($lane) $inst }
        sky130_sram_2kbyte_1rw1r_32x512_8 { set hits($lane) $inst }
    }
}
foreach lane {0 1 2 3} {
    if {![info exists pairing($lane)] || ![info exists hits($lane)]} {
        utl::error FLW 1 "lane $lane lacks its pairing or hit-buffer SRAM"
    }
}

proc snap {value origin step} {
    expr {$origin + round(double($value - $origin) / $step) * $step}
}

# Place one SRAM on the site grid
proc place_sram {inst x y orient} {
    upvar site_width site_width row_height row_height core core
    set x [snap $x [$core xMin] $site_width]
    set y [snap $y [$core yMin] $row_height]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "macros: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# Row heights from the south
# The south strip holds the hit pins, the input registers and the pairing SRAMs' read port. The middle
# channel holds the derandomizers, engines and hit-buffer writers between both SRAM rows.
set south_strip [expr {round(140.0 * $dbu)}]
set middle_channel [expr {round(320.0 * $dbu)}]
set pairing_master [$pairing(0) getMaster]
set hits_master [$hits(0) getMaster]
set pairing_y [expr {[$core yMin] + $south_strip}]
set hits_y [expr {$pairing_y + [$pairing_master getHeight] + $middle_channel}]

# Align the SRAM top edges
# Both rows carry pins on their top edges. These SRAMs have routed with the top edge 0.8 um above a
# multiple of 6.9 um and overflowed at 2.5 um and 3.6 um above one, so each row moves by up to five rows
# to the row position nearest that offset.
proc align_top {y height} {
    upvar core core row_height row_height dbu dbu
    set best $y
    set best_error inf
    for {set step -5} {$step <= 5} {incr step} {
        set candidate [expr {$y + $step * $row_height}]
        set offset [expr {fmod(($candidate + $height) / double($dbu), 6.9)}]
        set error [expr {abs($offset - 0.8) + abs($step) * 0.01}]
        if {$error < $best_error} {
            set best $candidate
            set best_error $error
        }
    }
    return $best
}
set pairing_y [align_top [snap $pairing_y [$core yMin] $row_height] [$pairing_master getHeight]]
set hits_y [align_top [snap $hits_y [$core yMin] $row_height] [$hits_master getHeight]]

# Hit-buffer columns
# Their side faces carry pins, so the outer macros keep 20 um from the core edges and the channels
# between them 50 um. Of the width left over, each edge gets an eighth and each channel a quarter.
set spare [expr {[$core dx] - 4 * [$hits_master getWidth] - (2 * 20 + 3 * 50) * $dbu}]
if {$spare < 0} {
    utl::error FLW 2 [format "hit-buffer row is %.1f um too wide for the core" [expr {-$spare / double($dbu)}]]
}
set inset [expr {20 * $dbu + $spare / 8}]
set channel [expr {50 * $dbu + $spare / 4}]
puts [format "macros: hit-buffer inset %.1f um, channels %.1f um" [expr {$inset / double($dbu)}] [expr {$channel / double($dbu)}]]

# Place each lane
# A pairing SRAM is mirrored about the x axis, so its write port faces the middle channel, and centred
# on its hit buffer, which stands upright with its read port facing the north region.
foreach lane {0 1 2 3} {
    set hits_x [expr {[$core xMin] + $inset + $lane * ([$hits_master getWidth] + $channel)}]
    place_sram $hits($lane) $hits_x $hits_y R0
    set centre [expr {$hits_x + [$hits_master getWidth] / 2}]
    place_sram $pairing($lane) [expr {$centre - [$pairing_master getWidth] / 2}] $pairing_y MX
}

# Keep logic out of the hit-buffer channels
# The channels and their mouths carry the trunk's north branches and the readout toward the packer, and
# global routing overflowed there by a track when cells filled them. Soft blockages keep the placer out
# and still let buffers in.
set mouth [expr {20 * $dbu}]
foreach lane {0 1 2} {
    set west [[$hits($lane) getBBox] xMax]
    set east [[$hits([expr {$lane + 1}]) getBBox] xMin]
    set box [$hits($lane) getBBox]
    set blockage [odb::dbBlockage_create $block $west [expr {[$box yMin] - $mouth}] $east [expr {[$box yMax] + $mouth}]]
    $blockage setSoft
}

# Check the keep-out
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$blockage isSoft] || [$keepout xMax] != [$die xMax] || [$keepout yMax] != [$die yMax]} {
        continue
    }
    foreach lane {0 1 2 3} {
        foreach inst [list $pairing($lane) $hits($lane)] {
            set box [$inst getBBox]
            if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
                utl::error FLW 3 "[$inst getName] overlaps the keep-out"
            }
        }
    }
    puts [format "macros: %.1f um between hit buffer 3 and the keep-out" \
        [expr {([$keepout yMin] - [[$hits(3) getBBox] yMax]) / double($dbu)}]]
}
