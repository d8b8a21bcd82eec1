# tdc_evb functional mode

source /opt/signoff/sdc.tcl

# Clocks propagate once the tree is built
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk_core
create_clock -name clk_core -period 12.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period 100.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.375 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Functional mode runs with test_mode low, so the reset synchronizers drive the flops.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects functional data at every scan flop and leaves each clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# Spare flops
# The spare groups' flops keep their clock pins on the group's tie-low net until a change uses them. They are
# placed after synthesis, so the name matches nothing before the floorplan.
set spare_clocks [get_pins -quiet spare_*_flop_*/CLK]
if {[llength $spare_clocks] > 0} {
    set_case_analysis 0 $spare_clocks
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAMs have a typical view only, so they take 10% at every corner in place of the cells' 5%.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew limits
# The SRAM views limit their address and mask pins to 0.04 ns, the edge of their tables, which no cell
# meets. The flow reads copies without that limit, and this bound holds those pins with the rest.
set_max_transition 1.5 [current_design]
# The clock trees are built to this limit at the slow corner.
set_max_transition -clock_path 0.25 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hit ports
set core_edge [at_mean_arrival clk_core]
set hit_inputs [get_ports {hit*_valid hit*_data[*]}]
set_input_delay {*}$core_edge -max 5.6 $hit_inputs
set_input_delay {*}$core_edge -min 0.0 $hit_inputs
set_output_delay {*}$core_edge -max 5.6 [get_ports hit*_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports hit*_ready]

# Trigger port
set_input_delay {*}$core_edge -max 6.9 [get_ports {trg_valid trg_cmd[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {trg_valid trg_cmd[*]}]

# Output stream
set_input_delay {*}$core_edge -max 5.0 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_edge -max 5.0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {out_valid out_data[*]}]

# Register port
set reg_edge [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max 40.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 40.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Crossings between clk_core and clk_reg
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or a word that a synchronized
# request or acknowledge holds stable for at least two cycles of the receiving clock, so one core period
# bounds the skew between bits of a word without a timed phase relation between the clocks.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold between asynchronous clocks has no meaning, since their edges take every phase.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Reset inputs
# Both resets assert asynchronously and release through a synchronizer of their own clock, so they have no
# clock of their own. One core period bounds the wire to the synchronizers' clear pins.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Release is resynchronized, so no hold relation to either clock exists at the pins.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Scan ports
# The chains carry no data in functional mode, but their paths exist, so the scan ports take the output
# stream's budget against the clock of their chain. Chains 0 to 6 hold the clk_core flops and chain 7
# the clk_reg flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 5.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 5.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$reg_edge -max 5.0 [get_ports scan_in[7]]
set_input_delay {*}$reg_edge -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$reg_edge -max 5.0 [get_ports scan_out[7]]
set_output_delay {*}$reg_edge -min 0.0 [get_ports scan_out[7]]
