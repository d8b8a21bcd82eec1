# tdc_evb floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: standard cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Size the outline
# Utilization counts cells and macros over the core less the keep-out square, whose side is a quarter
# of the die height. With the width at 1.6 times the height, the height is found by bisection.
set utilization 0.45
set ratio 1.6
set margin 5.0
set needed [expr {($cell_area + $macro_area) / $utilization}]
set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
    set height [expr {($low + $high) / 2}]
    set width [expr {$ratio * $height}]
    set keepout_core [expr {pow($height / 4 - $margin, 2)}]
    set free [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $keepout_core}]
    if {$free < $needed} {
        set low $height
    } else {
        set high $height
    }
}

# Hold the hit-buffer row
# The four 512x32 SRAMs stand side by side with 20 um to each core edge and 50 um channels, which sets
# the least width, with 3 um for rows that snap to the site grid. Below it the die widens and
# utilization falls under the plan's figure.
set hits_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set least_width [expr {4.0 * [$hits_master getWidth] / $dbu + 2 * 20.0 + 3 * 50.0 + 3.0 + 2 * $margin}]
if {$ratio * $high < $least_width} {
    set high [expr {$least_width / $ratio}]
    puts "floorplan: the hit-buffer row sets the width"
}

# Round the die to the manufacturing grid
set height [expr {ceil($high * 100) / 100.0}]
set width [expr {ceil($ratio * $height * 100) / 100.0}]
set keepout_core [expr {pow($height / 4 - $margin, 2)}]
set free [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $keepout_core}]
puts [format "floorplan: die %.2f x %.2f um, utilization %.1f%%" $width $height [expr {100 * ($cell_area + $macro_area) / $free}]]

# Make the die, core and rows
initialize_floorplan \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site $::env(PLACE_SITE)

# Make the tracks again for the new die
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Block the keep-out
# The square's south edge moves down to 0.5 um above the nearest row boundary, so that the met1 rail on
# that boundary keeps clear of the routing blockage and the cells below it keep their supply. The square
# then grows by up to one row on every side it has inside the die.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set nominal_y0 [expr {$height - $height / 4}]
set south [expr {$core_y0 + floor(($nominal_y0 - 0.5 - $core_y0) / $row_height) * $row_height + 0.5}]
set side [expr {$height - $south}]
set keepout [list [expr {round(($width - $side) * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach name {li1 met1 met2 met3} {
    odb::dbObstruction_create $block [$tech findLayer $name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}
puts [format "floorplan: keep-out %.2f um square from (%.2f, %.2f), a quarter of the height is %.2f um" \
    $side [expr {$width - $side}] $south [expr {$height / 4}]]

# Cut the rows at the keep-out
# Rows that reach into the square end at its west edge, so neither taps nor rails enter it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} {
        continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set sites [expr {($keep_x0 - [$box xMin]) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
    }
}
