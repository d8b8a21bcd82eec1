# Layout with one flop cut off its clock

# Read the layout as a database or as a DEF
set platform $::env(FLOW_HOME)/platforms/sky130hd
set good $::env(GOOD_DB)
set bad $::env(BAD_DB)
if {[file extension $good] eq ".def"} {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [glob $::env(SETUP_DIR)/*.lef] {
        read_lef $lef
    }
    read_def $good
} else {
    read_db $good
}
set block [ord::get_db_block]

# Disconnect the clock pin of the first register-port flop
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [regexp {__s?df} [[$inst getMaster] getName]] && [$clock getNet] ne "NULL"
        && [string match u_reg_port.* [$inst getName]]} {
        puts "case: clock pin of [$inst getName] cut from [[$clock getNet] getName]"
        $clock disconnect
        break
    }
}

# Write the copy in the same form
if {[file extension $bad] eq ".def"} {
    write_def $bad
} else {
    write_db $bad
}
