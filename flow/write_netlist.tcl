# Database to Verilog netlist

read_db $::env(DATABASE)
write_verilog $::env(VERILOG_FILE)
puts "netlist: wrote $::env(VERILOG_FILE)"
