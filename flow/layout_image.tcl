# Layout picture

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SETUP_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros and signal wires, without the grid and fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Rows" visible false
# Save the die alone, so that the spare marks can be placed on it
set die [ord::get_db_block]
set box [$die getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -width 800 $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
