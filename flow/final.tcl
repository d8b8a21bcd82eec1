# Final database, DEF and netlist

read_db $::env(DATABASE)
global_connect

# Write the database and views
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/6_final.v
puts "final: wrote 6_final.odb, .def and .v in $::env(RESULTS_DIR)"
