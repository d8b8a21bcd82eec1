# Spare-cell groups

source [file join $::env(FLOW_SCRIPTS) spares_setup.tcl]

# Place the groups on the grid
# The grid divides the core evenly into tiles of about 200 um, and each tile's group stands at the free
# spot nearest its centre. A tile without a spot for a group within 80 um of its centre gets none. A trial
# layout can take fewer groups (SPARE_GROUPS).
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set tile_x [expr {[$core dx] / $columns}]
set tile_y [expr {[$core dy] / $lines}]
set most_groups [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : $columns * $lines}]
set group 0
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns && $group < $most_groups} {incr i} {
        set cx [expr {[$core xMin] + $i * $tile_x + $tile_x / 2}]
        set cy [expr {[$core yMin] + $j * $tile_y + $tile_y / 2}]
        set places [find_group_spot $cx $cy]
        if {$places eq ""} {
            puts [format "spares: no room near (%.1f, %.1f)" [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
            continue
        }
        create_group [format "spare_%02d" $group] $places
        incr group
    }
}
report_spares
