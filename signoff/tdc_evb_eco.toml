# tdc_evb sign-off configuration of the trailer flag change
# The patched copy of the sources against the release 1.1 layout with the change made on it.

include = "signoff/tdc_evb.limits.toml"
name = "tdc_evb_eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/tdc_evb.v"
def = "build/eco/tdc_evb_eco_final.def"
gds = "build/eco/tdc_evb_eco_final.gds"

# the release's layout, against which the change is judged
# The except list names the start cells that the change takes away: the gates of the changed cones, whose
# registers now take their inputs from the copied cones. It is written by flow/eco_except.py from the two
# DEFs, and the script fails on any other start cell that moved, changed size or left. The filler cells
# whose sites the new cells take are not listed, since the placement keep does not count filler cells and
# an entry that matches no change fails; the script writes them to build/eco/layout/fillers_taken.txt.
[frozen]
start = "build/flow/tdc_evb_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the eight gates fed only the old inputs of out_data[27] and of buffer_word bits 27, 59, 91 and 123, which now take bit 27 from the cones copied from the patched netlist"
except = [
    "_039967_",
    "_039969_",
    "_039970_",
    "_040056_",
    "_040112_",
    "_040173_",
    "_040222_",
    "remap7467",
]

# targets of the change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/tdc_evb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_evb_shift.sdc"]

# macros
# The LEFs are the flow's run-time copies, which give every input pin an antenna gate area, so that the
# antenna check reaches the nets into the SRAMs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/setup/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/eco/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/setup/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# SRAM pins whose views limit their slew to 0.04 ns, the edge of their tables, which no cell meets
[[timing.macro_pin]]
name = [
    "g_lane*.u_lane.u_ring_ram.u_macro/addr0*",
    "g_lane*.u_lane.u_ring_ram.u_macro/addr1*",
    "g_lane*.u_lane.u_ring_ram.u_macro/wmask0*",
    "g_lane*.u_lane.u_hit_ram.u_macro/addr0*",
    "g_lane*.u_lane.u_hit_ram.u_macro/addr1*",
    "g_lane*.u_lane.u_hit_ram.u_macro/wmask0*",
]
reason = "the SRAM views give address and mask pins a 0.04 ns slew limit that no standard cell meets; they are held to the constraints' 1.5 ns, and their timing is an estimate from typical views"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# port budgets in the modes where a port carries no data
# The locked limits give each interface a budget in one mode only. The constraints keep the same budget in the
# other mode, so that every port has a delay in both, and these entries name it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "hit*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "trg_*"
modes = ["shift"]
input_ns = [0.0, 6.9]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# clock-domain crossings
# The register port's request goes to clk_core and the core's acknowledge back to clk_reg, each through a
# two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.acknowledge"]
reason = "four-phase request and acknowledge of the register port, one two-flop synchronizer in each direction"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_data", "u_reg_port.address", "u_reg_port.write"]
reason = "loaded only with a new request and held until the acknowledge returns, so they are stable when the synchronized request enables the core's access"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "captured in the core before the acknowledge rises and held until the request falls, so it is stable when the synchronized acknowledge loads reg_rdata"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_reg_n"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each clock that the reset clears"

# power feed
[power]
# Feed points at both ends of every met5 strap, where the chip's grid joins the block.
# Generated by scripts/power_sources.py from the final DEF; the straps lie on a fixed outline.
sources.VDD = [
    ["met5", 6.06, 32.64],
    ["met5", 2987.62, 32.64],
    ["met5", 6.06, 59.84],
    ["met5", 2987.62, 59.84],
    ["met5", 6.06, 87.04],
    ["met5", 2987.62, 87.04],
    ["met5", 6.06, 114.24],
    ["met5", 2987.62, 114.24],
    ["met5", 6.06, 141.44],
    ["met5", 2987.62, 141.44],
    ["met5", 6.06, 168.64],
    ["met5", 2987.62, 168.64],
    ["met5", 6.06, 195.84],
    ["met5", 2987.62, 195.84],
    ["met5", 6.06, 223.04],
    ["met5", 2987.62, 223.04],
    ["met5", 6.06, 250.24],
    ["met5", 2987.62, 250.24],
    ["met5", 6.06, 277.44],
    ["met5", 2987.62, 277.44],
    ["met5", 6.06, 304.64],
    ["met5", 2987.62, 304.64],
    ["met5", 6.06, 331.84],
    ["met5", 2987.62, 331.84],
    ["met5", 6.06, 359.04],
    ["met5", 2987.62, 359.04],
    ["met5", 6.06, 386.24],
    ["met5", 2987.62, 386.24],
    ["met5", 6.06, 413.44],
    ["met5", 2987.62, 413.44],
    ["met5", 6.06, 440.64],
    ["met5", 2987.62, 440.64],
    ["met5", 6.06, 467.84],
    ["met5", 2987.62, 467.84],
    ["met5", 6.06, 495.04],
    ["met5", 2987.62, 495.04],
    ["met5", 6.06, 522.24],
    ["met5", 2987.62, 522.24],
    ["met5", 6.06, 549.44],
    ["met5", 2987.62, 549.44],
    ["met5", 6.06, 576.64],
    ["met5", 2987.62, 576.64],
    ["met5", 6.06, 603.84],
    ["met5", 2987.62, 603.84],
    ["met5", 6.06, 631.04],
    ["met5", 2987.62, 631.04],
    ["met5", 6.06, 658.24],
    ["met5", 2987.62, 658.24],
    ["met5", 6.06, 685.44],
    ["met5", 2987.62, 685.44],
    ["met5", 6.06, 712.64],
    ["met5", 2987.62, 712.64],
    ["met5", 6.06, 739.84],
    ["met5", 2987.62, 739.84],
    ["met5", 6.06, 767.04],
    ["met5", 2987.62, 767.04],
    ["met5", 6.06, 794.24],
    ["met5", 2987.62, 794.24],
    ["met5", 6.06, 821.44],
    ["met5", 2987.62, 821.44],
    ["met5", 6.06, 848.64],
    ["met5", 2987.62, 848.64],
    ["met5", 6.06, 875.84],
    ["met5", 2987.62, 875.84],
    ["met5", 6.06, 903.04],
    ["met5", 2987.62, 903.04],
    ["met5", 6.06, 930.24],
    ["met5", 2987.62, 930.24],
    ["met5", 6.06, 957.44],
    ["met5", 2987.62, 957.44],
    ["met5", 6.06, 984.64],
    ["met5", 2987.62, 984.64],
    ["met5", 6.06, 1011.84],
    ["met5", 2987.62, 1011.84],
    ["met5", 6.06, 1039.04],
    ["met5", 2987.62, 1039.04],
    ["met5", 6.06, 1066.24],
    ["met5", 2987.62, 1066.24],
    ["met5", 6.06, 1093.44],
    ["met5", 2987.62, 1093.44],
    ["met5", 6.06, 1120.64],
    ["met5", 2987.62, 1120.64],
    ["met5", 6.06, 1147.84],
    ["met5", 2987.62, 1147.84],
    ["met5", 6.06, 1175.04],
    ["met5", 2987.62, 1175.04],
    ["met5", 6.06, 1202.24],
    ["met5", 2987.62, 1202.24],
    ["met5", 6.06, 1229.44],
    ["met5", 2987.62, 1229.44],
    ["met5", 6.06, 1256.64],
    ["met5", 2987.62, 1256.64],
    ["met5", 6.06, 1283.84],
    ["met5", 2987.62, 1283.84],
    ["met5", 6.06, 1311.04],
    ["met5", 2987.62, 1311.04],
    ["met5", 6.06, 1338.24],
    ["met5", 2987.62, 1338.24],
    ["met5", 6.06, 1365.44],
    ["met5", 2987.62, 1365.44],
    ["met5", 6.06, 1392.64],
    ["met5", 2987.62, 1392.64],
    ["met5", 6.06, 1419.84],
    ["met5", 2987.62, 1419.84],
    ["met5", 6.06, 1447.04],
    ["met5", 2987.62, 1447.04],
    ["met5", 6.06, 1474.24],
    ["met5", 2987.62, 1474.24],
    ["met5", 6.06, 1501.44],
    ["met5", 2987.62, 1501.44],
    ["met5", 6.06, 1528.64],
    ["met5", 2987.62, 1528.64],
    ["met5", 6.06, 1555.84],
    ["met5", 2987.62, 1555.84],
    ["met5", 6.06, 1583.04],
    ["met5", 2987.62, 1583.04],
    ["met5", 6.06, 1610.24],
    ["met5", 2987.62, 1610.24],
    ["met5", 6.06, 1637.44],
    ["met5", 2987.62, 1637.44],
    ["met5", 6.06, 1664.64],
    ["met5", 2987.62, 1664.64],
    ["met5", 6.06, 1691.84],
    ["met5", 2987.62, 1691.84],
    ["met5", 6.06, 1719.04],
    ["met5", 2987.62, 1719.04],
    ["met5", 6.06, 1746.24],
    ["met5", 2987.62, 1746.24],
    ["met5", 6.06, 1773.44],
    ["met5", 2987.62, 1773.44],
    ["met5", 6.06, 1800.64],
    ["met5", 2987.62, 1800.64],
    ["met5", 6.06, 1827.84],
    ["met5", 2987.62, 1827.84],
    ["met5", 6.06, 1855.04],
    ["met5", 2987.62, 1855.04],
]
sources.VSS = [
    ["met5", 6.06, 19.04],
    ["met5", 2987.62, 19.04],
    ["met5", 6.06, 46.24],
    ["met5", 2987.62, 46.24],
    ["met5", 6.06, 73.44],
    ["met5", 2987.62, 73.44],
    ["met5", 6.06, 100.64],
    ["met5", 2987.62, 100.64],
    ["met5", 6.06, 127.84],
    ["met5", 2987.62, 127.84],
    ["met5", 6.06, 155.04],
    ["met5", 2987.62, 155.04],
    ["met5", 6.06, 182.24],
    ["met5", 2987.62, 182.24],
    ["met5", 6.06, 209.44],
    ["met5", 2987.62, 209.44],
    ["met5", 6.06, 236.64],
    ["met5", 2987.62, 236.64],
    ["met5", 6.06, 263.84],
    ["met5", 2987.62, 263.84],
    ["met5", 6.06, 291.04],
    ["met5", 2987.62, 291.04],
    ["met5", 6.06, 318.24],
    ["met5", 2987.62, 318.24],
    ["met5", 6.06, 345.44],
    ["met5", 2987.62, 345.44],
    ["met5", 6.06, 372.64],
    ["met5", 2987.62, 372.64],
    ["met5", 6.06, 399.84],
    ["met5", 2987.62, 399.84],
    ["met5", 6.06, 427.04],
    ["met5", 2987.62, 427.04],
    ["met5", 6.06, 454.24],
    ["met5", 2987.62, 454.24],
    ["met5", 6.06, 481.44],
    ["met5", 2987.62, 481.44],
    ["met5", 6.06, 508.64],
    ["met5", 2987.62, 508.64],
    ["met5", 6.06, 535.84],
    ["met5", 2987.62, 535.84],
    ["met5", 6.06, 563.04],
    ["met5", 2987.62, 563.04],
    ["met5", 6.06, 590.24],
    ["met5", 2987.62, 590.24],
    ["met5", 6.06, 617.44],
    ["met5", 2987.62, 617.44],
    ["met5", 6.06, 644.64],
    ["met5", 2987.62, 644.64],
    ["met5", 6.06, 671.84],
    ["met5", 2987.62, 671.84],
    ["met5", 6.06, 699.04],
    ["met5", 2987.62, 699.04],
    ["met5", 6.06, 726.24],
    ["met5", 2987.62, 726.24],
    ["met5", 6.06, 753.44],
    ["met5", 2987.62, 753.44],
    ["met5", 6.06, 780.64],
    ["met5", 2987.62, 780.64],
    ["met5", 6.06, 807.84],
    ["met5", 2987.62, 807.84],
    ["met5", 6.06, 835.04],
    ["met5", 2987.62, 835.04],
    ["met5", 6.06, 862.24],
    ["met5", 2987.62, 862.24],
    ["met5", 6.06, 889.44],
    ["met5", 2987.62, 889.44],
    ["met5", 6.06, 916.64],
    ["met5", 2987.62, 916.64],
    ["met5", 6.06, 943.84],
    ["met5", 2987.62, 943.84],
    ["met5", 6.06, 971.04],
    ["met5", 2987.62, 971.04],
    ["met5", 6.06, 998.24],
    ["met5", 2987.62, 998.24],
    ["met5", 6.06, 1025.44],
    ["met5", 2987.62, 1025.44],
    ["met5", 6.06, 1052.64],
    ["met5", 2987.62, 1052.64],
    ["met5", 6.06, 1079.84],
    ["met5", 2987.62, 1079.84],
    ["met5", 6.06, 1107.04],
    ["met5", 2987.62, 1107.04],
    ["met5", 6.06, 1134.24],
    ["met5", 2987.62, 1134.24],
    ["met5", 6.06, 1161.44],
    ["met5", 2987.62, 1161.44],
    ["met5", 6.06, 1188.64],
    ["met5", 2987.62, 1188.64],
    ["met5", 6.06, 1215.84],
    ["met5", 2987.62, 1215.84],
    ["met5", 6.06, 1243.04],
    ["met5", 2987.62, 1243.04],
    ["met5", 6.06, 1270.24],
    ["met5", 2987.62, 1270.24],
    ["met5", 6.06, 1297.44],
    ["met5", 2987.62, 1297.44],
    ["met5", 6.06, 1324.64],
    ["met5", 2987.62, 1324.64],
    ["met5", 6.06, 1351.84],
    ["met5", 2987.62, 1351.84],
    ["met5", 6.06, 1379.04],
    ["met5", 2987.62, 1379.04],
    ["met5", 6.06, 1406.24],
    ["met5", 2987.62, 1406.24],
    ["met5", 6.06, 1433.44],
    ["met5", 2987.62, 1433.44],
    ["met5", 6.06, 1460.64],
    ["met5", 2987.62, 1460.64],
    ["met5", 6.06, 1487.84],
    ["met5", 2987.62, 1487.84],
    ["met5", 6.06, 1515.04],
    ["met5", 2987.62, 1515.04],
    ["met5", 6.06, 1542.24],
    ["met5", 2987.62, 1542.24],
    ["met5", 6.06, 1569.44],
    ["met5", 2987.62, 1569.44],
    ["met5", 6.06, 1596.64],
    ["met5", 2987.62, 1596.64],
    ["met5", 6.06, 1623.84],
    ["met5", 2987.62, 1623.84],
    ["met5", 6.06, 1651.04],
    ["met5", 2987.62, 1651.04],
    ["met5", 6.06, 1678.24],
    ["met5", 2987.62, 1678.24],
    ["met5", 6.06, 1705.44],
    ["met5", 2987.62, 1705.44],
    ["met5", 6.06, 1732.64],
    ["met5", 2987.62, 1732.64],
    ["met5", 6.06, 1759.84],
    ["met5", 2987.62, 1759.84],
    ["met5", 6.06, 1787.04],
    ["met5", 2987.62, 1787.04],
    ["met5", 6.06, 1814.24],
    ["met5", 2987.62, 1814.24],
    ["met5", 6.06, 1841.44],
    ["met5", 2987.62, 1841.44],
]
