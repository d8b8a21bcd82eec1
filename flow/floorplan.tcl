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

# Report the utilization
# The outline is fixed. Utilization counts cells and macros over the core less the keep-out square, as the
# plan defines it, and the floorplan check holds it near 45%.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set side $::env(KEEPOUT_SIDE)
set keepout_core [expr {($side - ($width - $core_x1)) * ($side - ($height - $core_y1))}]
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_core}]
puts [format "floorplan: die %.2f x %.2f um, utilization %.1f%%" $width $height [expr {100 * ($cell_area + $macro_area) / $free}]]

# Block the keep-out
# The square's side is fixed with the outline. Its south edge lies 0.5 um above a row boundary, so that the
# met1 rail on that boundary keeps clear of the routing blockage and the cells below it keep their supply.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set south [expr {$height - $side}]
set offset [expr {fmod($south - 0.5 - $core_y0, $row_height)}]
if {abs($offset) > 0.001 && abs($offset - $row_height) > 0.001} {
    utl::error FLW 41 [format "keep-out edge %.2f um is not 0.5 um above a row boundary" $south]
}
if {$side < $height / 4} {
    utl::error FLW 42 [format "keep-out side %.2f um is under a quarter of the height" $side]
}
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
