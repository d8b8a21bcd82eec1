# Macro in the keep-out

# Read the placed design
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SETUP_DIR)/*.lef] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move lane 3's hit buffer up against the northeast corner
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {lane\D*3} [$inst getName]]} {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - $width - 20000}] [expr {[$die yMax] - $height - 20000}]
        puts "case: moved [$inst getName] into the keep-out"
    }
}
write_def $::env(BAD_DEF)
