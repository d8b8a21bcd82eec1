# sky130 run-time set-up

# Usage: tclsh flow/setup_sky130.tcl OUTPUT_FOLDER
if {[llength $argv] != 1} {
    puts stderr "usage: tclsh setup_sky130.tcl OUTPUT_FOLDER"
    exit 2
}
set output [lindex $argv 0]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
file mkdir $output

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

foreach macro $macros {
    puts "setup: $macro"

    # Drop the 0.04 ns pin slew limits
    # No standard cell drives an address or mask pin that fast, so the limit would stop repair at the slow corner.
    # The constraints set their own max transition instead, and the library default of 0.5 ns still applies.
    set liberty [read_file $kit/lib/${macro}_TT_1p8V_25C.lib]
    set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$\n} $liberty {} liberty]
    if {$removed == 0} {
        puts stderr "setup: no pin max_transition found in $macro Liberty"
        exit 1
    }
    write_file $output/${macro}_TT_1p8V_25C.lib $liberty
    puts "setup:   Liberty without $removed pin slew limits"

    # Give every input pin an antenna gate area of 0.06 um2, and table the gate area that it reaches in the kit's netlist
    # The kit's LEF has no antenna values, so the router would not protect nets into the macro.
    set script [file join [file dirname [info script]] sram_gate_areas.py]
    if {[catch {exec python3 $script --macro $macro --netlist $kit/spice/$macro.spice \
                    --lef $kit/lef/$macro.lef --output $output/$macro.lef \
                    --table $output/${macro}_gate_areas.txt >@ stdout 2>@ stderr}]} {
        puts stderr "setup: no gate areas for $macro LEF"
        exit 1
    }
    puts "setup:   LEF with antenna gate areas, traced areas in ${macro}_gate_areas.txt"
}

# Record what the copies came from
write_file $output/source.txt "$kit\n"
puts "setup: done in $output"
