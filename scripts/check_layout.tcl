# Routed layout check

set platform $::env(FLOW_HOME)/platforms/sky130hd
set failures 0
proc fail {text} {
    global failures
    incr failures
    if {$failures <= 40} {
        puts "layout check: FAIL $text"
    }
}
proc note {text} {
    puts "layout check: $text"
}

# Read the routed design
set def_file $::env(ROUTED_DEF)
if {![file exists $def_file]} {
    puts "layout check: FAIL no routed DEF $def_file"
    exit 1
}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SETUP_DIR)/*.lef] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# Keep-out square of a quarter of the die height at the northeast corner
set die [$block getDieArea]
set side [expr {[$die dy] / 4}]
set keepout_x [expr {[$die xMax] - $side}]
set keepout_y [expr {[$die yMax] - $side}]
note [format "die %.2f x %.2f um, keep-out %.2f um square from (%.2f, %.2f)" [um [$die dx]] [um [$die dy]] \
    [um $side] [um $keepout_x] [um $keepout_y]]
proc in_keepout {box} {
    expr {[$box xMax] > $::keepout_x && [$box yMax] > $::keepout_y}
}
proc place {box} {
    format "(%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]]
}
set met4 [[[ord::get_db_tech] findLayer met4] getRoutingLevel]

# Cells and macros, including those added after placement
set intruders 0
foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} {
        incr intruders
        fail "[$inst getName] ([[$inst getMaster] getName]) lies in the keep-out at [place [$inst getBBox]]"
    }
}
note "$intruders instances in the keep-out"

# Signal wires and vias
# A via counts at its lower layer, so a via from met3 to met4 in the keep-out is a fault.
set shapes 0
set low_shapes 0
set off_layers 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        incr shapes
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getBottomLayer]
            set level [$layer getRoutingLevel]
            set top_level [[$via getTopLayer] getRoutingLevel]
            set what "via [$via getName]"
        } else {
            set layer [$shape getTechLayer]
            set level [$layer getRoutingLevel]
            set top_level $level
            set what "[$layer getName] wire"
        }
        if {$top_level > $met4 || (![$shape isVia] && $level < 1)} {
            incr off_layers
            fail "net [$net getName] has a $what at [place $shape], off met1 to met4"
        }
        if {$level < $met4 && [in_keepout $shape]} {
            incr low_shapes
            fail "net [$net getName] has a $what in the keep-out at [place $shape]"
        }
    }
}
note "$shapes signal shapes, $low_shapes below met4 in the keep-out, $off_layers off met1 to met4"
if {$shapes == 0} {
    fail "no signal routing in $def_file"
}

# Supply wires and vias
set supply_shapes 0
set low_supply 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr supply_shapes
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getBottomLayer]
                set what "via [$via getName]"
            } else {
                set layer [$box getTechLayer]
                set what "[$layer getName] strap"
            }
            if {[$layer getRoutingLevel] < $met4 && [in_keepout $box]} {
                incr low_supply
                fail "supply net [$net getName] has a $what in the keep-out at [place $box]"
            }
        }
    }
}
note "$supply_shapes supply shapes, $low_supply below met4 in the keep-out"

# Pins on their edges, clear of the keep-out, at most on met4
set wanted {
    {hit* clk_core} south
    {trg_* reg_* clk_reg rst_reg_n} north
    {out_* rst_core_n test_mode scan_en scan_in* scan_out*} west
}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected none
    foreach {patterns edge} $wanted {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set found none
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} {
            set found south
        } elseif {[$box yMax] == [$die yMax]} {
            set found north
        } elseif {[$box xMin] == [$die xMin]} {
            set found west
        } elseif {[$box xMax] == [$die xMax]} {
            set found east
        }
        if {[in_keepout $box]} {
            fail "pin $name lies on the keep-out"
        }
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $met4} {
                fail "pin $name is on [[$shape getTechLayer] getName]"
            }
        }
    }
    if {$found ne $expected} {
        fail "pin $name is on the $found edge, not the $expected edge"
    }
    incr pins
}
note "$pins signal pins"

if {$failures} {
    puts "layout check: $failures failures"
    exit 1
}
puts "layout check: pass"
