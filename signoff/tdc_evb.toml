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
