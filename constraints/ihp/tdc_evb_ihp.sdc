# tdc_evb IHP reference constraints

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 12.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period 100.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.375 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Test pins
# The reference is timed in functional mode, with test_mode low so that the reset synchronizers drive the flops.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects functional data and leaves each clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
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
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or a word that a synchronized request or
# acknowledge holds stable for at least two cycles of the receiving clock, so one core period bounds the skew
# between the bits of a word in place of a clock group, which would leave the crossings unbounded.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold between asynchronous clocks has no meaning, since their edges take every phase.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Reset inputs
# Both resets assert asynchronously and release through a synchronizer of their own clock, so they have no clock
# of their own. One core period bounds the wire to the synchronizers' clear pins.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Release is resynchronized, so no hold relation to either clock exists at the pins.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Scan ports
# The reference netlist has no scan chains, so scan_in drives nothing and scan_out is tied low.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]
