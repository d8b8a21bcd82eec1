# tdc_evb sign-off configuration

include = "signoff/tdc_evb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/tdc_evb.v"
def = "build/flow/tdc_evb_final.def"
gds = "build/flow/tdc_evb_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tdc_evb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdc_evb_shift.sdc"]

# macros
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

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
