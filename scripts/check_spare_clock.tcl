# Spare group clock reach

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(CORNER)
set sdc $::env(SDC_FILE)
set layout $::env(LAYOUT_FILE)
set parasitics extract
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
}
array set rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
puts "spare clock: $corner on $layout, $parasitics parasitics"

proc fail {text} {
    puts "spare clock: FAIL $text"
    exit 1
}

if {![info exists rules($corner)]} {
    fail "no extraction rules for the corner $corner"
}
if {![file exists $layout]} {
    fail "no layout $layout"
}

# Find the limit in the constraints
# Sign-off holds the typical corner to a tighter limit of its own, TYPICAL_LIMIT (0.150 ns unless given).
set channel [open $sdc]
set text [read $channel]
close $channel
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> limit]} {
    fail "$sdc sets no clock-path slew limit"
}
if {$corner eq "tt_025C_1v80"} {
    set typical_limit 0.150
    if {[info exists ::env(TYPICAL_LIMIT)]} {
        set typical_limit $::env(TYPICAL_LIMIT)
    }
    if {![string is double -strict $typical_limit]} {
        fail "TYPICAL_LIMIT '$typical_limit' is not a number"
    }
    set limit [expr {min($limit, $typical_limit)}]
}
# Hold the estimate of a tree before routing to a margin
# Branch slews moved by up to 24 ps at ss and 11 ps at tt between the estimate after the tree was built and the
# extracted layout, and no branch within 4% of the limits on the estimate crossed them on the routed layout.
set margin 0
if {[info exists ::env(MARGIN_PCT)]} {
    set margin $::env(MARGIN_PCT)
    if {![string is double -strict $margin] || $margin < 0 || $margin >= 50} {
        fail "MARGIN_PCT '$margin' is not a percentage under 50"
    }
}
set limit [expr {$limit * (1.0 - $margin / 100.0)}]
puts "spare clock: limit $limit ns at $corner"

# Read the layout at this corner
set format [file extension $layout]
if {$format eq ".def"} {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [glob $::env(SETUP_DIR)/*.lef] {
        read_lef $lef
    }
} elseif {$format ne ".odb"} {
    fail "$layout is neither a DEF nor a database"
}
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(SETUP_DIR)/*.lib] {
    read_liberty $lib
}
if {$format eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
set ::clock_tree_built 1
read_sdc $sdc

# Annotate the wiring
# The timer sees extracted parasitics only through a SPEF file, and this file is also the base of the
# loaded copies below.
set base_spef $::env(REPORT_DIR)/spare_clock_$corner.spef
file delete $base_spef
switch -- $parasitics {
    extract {
        if {$format ne ".def"} {
            fail "extraction reads a routed DEF, not $layout"
        }
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules($corner).calibre
        write_spef $base_spef
        read_spef $base_spef
    }
    estimate {
        source $platform/setRC.tcl
        estimate_parasitics -placement -spef_file $base_spef
    }
    default {
        fail "PARASITICS is extract or estimate, not $parasitics"
    }
}
if {![file exists $base_spef]} {
    fail "no SPEF written to $base_spef"
}

# Walk the clk_core tree from its port
# Nets behind a clock gate or an odd number of inverters are walked but never offered, because a spare
# flop there would be gated or clocked on the other edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set through {__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|s?dlclkp|mux2i?)_\d+$}
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port clk_core"
}
set tree [dict create]
set children [dict create]
set queue [list [list [$port getNet] 0 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth gated inverted
    set name [$net getName]
    if {[dict exists $tree $name]} {
        continue
    }
    set driver ""
    set driver_master ""
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points $x $y
        }
        if {[$iterm isOutputSignal]} {
            set driver [$inst getName]
            set driver_master $master
            continue
        }
        if {![$iterm isInputSignal] || ![regexp $through $master]} {
            continue
        }
        if {[regexp {__s?dlclkp_} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set next_gated [expr {$gated || [regexp {__s?dlclkp_} $master]}]
        set next_inverted [expr {$inverted ^ [regexp {__(clkinv|clkinvlp|inv|bufinv|mux2i)_} $master]}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$depth + 1}] $next_gated $next_inverted]
                dict lappend children $name [[$output getNet] getName]
            }
        }
    }
    set branch [expr {$depth > 0 && !$gated && !$inverted && [regexp {__(clk)?buf_\d+$} $driver_master]}]
    dict set tree $name [dict create depth $depth driver $driver points $points branch $branch]
}
set branches [dict keys [dict filter $tree script {name info} {dict get $info branch}]]
puts "spare clock: [dict size $tree] clk_core nets, [llength $branches] of them branches driven by a buffer"
if {![llength $branches]} {
    fail "no clk_core branch driven by a buffer"
}

# Find the spare groups
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_clkbuf_0$} [$inst getName] -> group]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_8"} {
        fail "[$inst getName] is a [[$inst getMaster] getName], not a clkbuf_8"
    }
    lassign [[$inst findITerm A] getAvgXY] found x y
    if {!$found} {
        fail "[$inst getName] has no placed input pin"
    }
    lappend groups [list $group [$inst getName] $x $y]
}
set groups [lsort -index 0 $groups]
if {![llength $groups]} {
    fail "no spare groups (spare_GG_clkbuf_0) in $layout"
}

# Find the branches within reach of each group
# Distance runs Manhattan from the input of the group's clkbuf_8 to the nearest pin of the branch.
set reach 200.0
set reaches {}
set candidates [dict create]
foreach group $groups {
    lassign $group number inst_name x y
    foreach name $branches {
        set nearest inf
        foreach {pin_x pin_y} [dict get $tree $name points] {
            set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
        }
        set distance [expr {$nearest / double($dbu)}]
        if {$distance <= $reach} {
            lappend reaches [list $number $name $distance]
            dict set candidates $name 1
        }
    }
}
puts "spare clock: [llength $groups] spare groups, [dict size $candidates] branches within $reach um of one"

# Gather each candidate's pins and those of the tree below it
proc cone {name} {
    set nets [list $name]
    if {[dict exists $::children $name]} {
        foreach child [dict get $::children $name] {
            lappend nets {*}[cone $child]
        }
    }
    return $nets
}
set own_pins [dict create]
set cone_pins [dict create]
dict for {name -} $candidates {
    foreach net [cone $name] {
        set net_object [get_nets -quiet [list $net]]
        if {[llength $net_object] != 1} {
            fail "the timer has no net $net"
        }
        set pins [get_pins -quiet -of_objects $net_object]
        if {$net eq $name} {
            dict set own_pins $name $pins
        }
        dict lappend cone_pins $name {*}$pins
    }
}

proc worst_slew {pins {skip {}}} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst && ![dict exists $skip $pin]} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

# Measure the candidates as they stand
# A pin below a branch that is over the limit before any load is left to the clock slew check, and the
# branches above it are judged on the other pins. The branch's own pins always count.
set before [dict create]
set over_before [dict create]
dict for {name pins} $cone_pins {
    dict set before $name [lindex [worst_slew [dict get $own_pins $name]] 0]
    foreach pin $pins {
        if {[get_property $pin slew_max] > $limit} {
            dict set over_before $pin 1
        }
    }
}
if {[dict size $over_before]} {
    puts "spare clock: note [dict size $over_before] clock pins below the candidates are over $limit ns before any load"
}

# Model the load that a change adds to a branch
# A new clkbuf_8 input, at this corner's Liberty capacitance, at the end of 200 um of wire. The wire takes the
# larger capacitance and the larger resistance per um of met2 and met3 in the platform's wire values, since a
# stub runs on both. It goes into the branch's SPEF as two RC sections from the driver's pin. A set_load on the
# net would not do, because the timer then replaces the extracted wiring with a lumped load.
set input_pin [get_lib_pins -quiet */sky130_fd_sc_hd__clkbuf_8/A]
if {[llength $input_pin] != 1} {
    fail "no clkbuf_8 input in the Liberty of $corner"
}
set input_cap [get_property $input_pin capacitance]
set channel [open $platform/setRC.tcl]
set text [read $channel]
close $channel
set wire_cap 0.0
set wire_res 0.0
foreach layer {met2 met3} {
    if {![regexp -line "^\\s*set_layer_rc\\s+-layer\\s+$layer\\s+-capacitance\\s+(\\S+)\\s+-resistance\\s+(\\S+)" \
        $text -> cap res]} {
        fail "no wire values for $layer in $platform/setRC.tcl"
    }
    set wire_cap [expr {max($wire_cap, $cap)}]
    set wire_res [expr {max($wire_res, $res)}]
}
set stub_cap [expr {$reach * $wire_cap}]
set stub_res [expr {$reach * $wire_res * 1000.0}]
puts [format "spare clock: added load %.4f pF of wire through %.1f ohm and %.4f pF of clkbuf_8 input" \
    $stub_cap $stub_res $input_cap]

# Estimate the slew at the stub's far end
# The far end is not a pin, so its slew comes from the worst slew on the branch's pins and the Elmore delay
# of the stub's two sections. The kit's Liberty measures slew from 20 to 80 %, which a single RC spreads over
# ln 4 time constants.
set stub_elmore [expr {1e-3 * $stub_res / 2 * (($stub_cap + $input_cap) + ($stub_cap / 2 + $input_cap))}]
set stub_spread [expr {log(4.0) * $stub_elmore}]

# Index the base SPEF
set channel [open $base_spef]
set spef [read $channel]
close $channel
set body [string first "\n*D_NET " $spef]
if {$body < 0} {
    fail "no nets in $base_spef"
}
set header [string range $spef 0 $body]
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $header -> c_scale c_unit]
    || ![regexp -line {^\*R_UNIT\s+(\S+)\s+(OHM|KOHM)\s*$} $header -> r_scale r_unit]} {
    fail "cannot read the units of $base_spef"
}
set c_factor [expr {1.0 / ($c_scale * ($c_unit eq "PF" ? 1.0 : 1e-3))}]
set r_factor [expr {1.0 / ($r_scale * ($r_unit eq "OHM" ? 1.0 : 1e3))}]
set ids [dict create]
foreach {- id name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)$} $header] {
    dict set ids $name $id
}
set sections [dict create]
foreach {match id} [regexp -all -inline -indices -line {^\*D_NET\s+(\S+)\s} $spef] {
    dict set sections [string range $spef {*}$id] [lindex $match 0]
}
set originals [dict create]
dict for {name -} $candidates {
    set id $name
    if {[dict exists $ids $name]} {
        set id [dict get $ids $name]
    }
    if {![dict exists $sections $id]} {
        fail "$base_spef has no wiring for $name"
    }
    set start [dict get $sections $id]
    set end [string first "\n*END" $spef $start]
    if {$end < 0} {
        fail "the wiring of $name in $base_spef has no end"
    }
    dict set originals $name [list $id [string range $spef $start [expr {$end + 4}]]]
}
unset spef sections

# Add the stub to a net's SPEF section
proc loaded_section {id section} {
    global stub_cap stub_res input_cap c_factor r_factor
    if {![regexp -line {^\*D_NET\s+\S+\s+(\S+)} $section -> total]
        || ![regexp -line {^\*I\s+(\S+)\s+O\s} $section -> driver_node]} {
        fail "cannot read the wiring of $id"
    }
    set middle $id:900001
    set far $id:900002
    set caps [format "900001 %s %g\n900002 %s %g\n" $middle [expr {$stub_cap / 2 * $c_factor}] \
        $far [expr {($stub_cap / 2 + $input_cap) * $c_factor}]]
    set resistors [format "900001 %s %s %g\n900002 %s %s %g\n" $driver_node $middle \
        [expr {$stub_res / 2 * $r_factor}] $middle $far [expr {$stub_res / 2 * $r_factor}]]
    set total [format %g [expr {$total + ($stub_cap + $input_cap) * $c_factor}]]
    regsub -line {^(\*D_NET\s+\S+\s+)\S+} $section "\\1$total" section
    set lines [string range $section 0 end-4]
    if {[string first "\n*CAP" $lines] < 0} {
        set caps "*CAP\n$caps"
    }
    set res_start [string first "\n*RES" $lines]
    if {$res_start < 0} {
        return "$lines$caps*RES\n$resistors*END"
    }
    return "[string range $lines 0 $res_start]$caps[string range $lines [expr {$res_start + 1}] end]$resistors*END"
}

proc read_sections {file sections} {
    set channel [open $file w]
    puts -nonewline $channel $::header
    puts $channel [join $sections \n]
    close $channel
    read_spef $file
}

# Load the candidates one tree level at a time
# Nets on one level lie in separate subtrees, and a load changes slews only on its own net and below it,
# so each candidate is measured as if it were loaded alone.
set levels [dict create]
dict for {name -} $candidates {
    dict lappend levels [dict get $tree $name depth] $name
}
set loaded_spef $::env(REPORT_DIR)/spare_clock_${corner}_loaded.spef
set restore_spef $::env(REPORT_DIR)/spare_clock_${corner}_restore.spef
set results [dict create]
foreach depth [lsort -integer [dict keys $levels]] {
    set names [dict get $levels $depth]
    set loaded {}
    set restore {}
    foreach name $names {
        lassign [dict get $originals $name] id section
        lappend loaded [loaded_section $id $section]
        lappend restore $section
    }
    read_sections $loaded_spef $loaded
    foreach name $names {
        lassign [worst_slew [dict get $own_pins $name]] start start_pin
        lassign [worst_slew [dict get $cone_pins $name] $over_before] worst worst_pin
        if {$start > $worst} {
            set worst $start
            set worst_pin $start_pin
        }
        set far [expr {sqrt($start * $start + $stub_spread * $stub_spread)}]
        if {$far > $worst} {
            set worst $far
            set worst_pin "new clkbuf_8 input"
        }
        dict set results $name [list $far $worst $worst_pin]
    }
    read_sections $restore_spef $restore
    puts "spare clock: level $depth, [llength $names] branches loaded"
}
file delete $loaded_spef $restore_spef

# Check that the base wiring is back
dict for {name -} $candidates {
    set now [lindex [worst_slew [dict get $own_pins $name]] 0]
    if {abs($now - [dict get $before $name]) > 1e-4} {
        fail "the slews of $name did not return to their base values after loading ($now ns)"
    }
}

# Write this corner's table
set table $::env(REPORT_DIR)/spare_clock_$corner.txt
set channel [open $table w]
puts $channel "corner $corner"
puts $channel "limit $limit"
puts $channel "layout $layout"
dict for {name -} $candidates {
    lassign [dict get $results $name] far worst worst_pin
    puts $channel [format "branch %s %s %d %.4f %.4f %.4f %s" $name [dict get $tree $name driver] \
        [dict get $tree $name depth] [dict get $before $name] $worst $far [string map {" " _} $worst_pin]]
}
foreach group $groups {
    puts $channel "group [lindex $group 0] [lindex $group 1]"
}
foreach item $reaches {
    puts $channel [format "reach %s %s %.1f" {*}$item]
}
close $channel

set inside 0
dict for {name result} $results {
    if {[lindex $result 1] <= $limit} {
        incr inside
    }
}
puts "spare clock: $inside of [dict size $candidates] branches stay at or below $limit ns with the added load"
puts "spare clock: table written to $table"
