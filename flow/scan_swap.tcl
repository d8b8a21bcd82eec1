# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    utl::error FLW 10 "no scan_en net"
}

# Swap each flop for its scan twin
# The twin has the same function pins plus SCD and SCE, so the flop is rebuilt under its own name
# and its nets are moved over. SCE joins scan_en now, and SCD is joined when the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+_\d+)$} [$master getName] -> prefix base]} {
        continue
    }
    set twin [$db findMaster ${prefix}s$base]
    if {$twin eq "NULL"} {
        utl::error FLW 11 "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan: swapped $swapped flops for scan flops"
