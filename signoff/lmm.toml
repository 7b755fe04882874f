include = "signoff/lmm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/lmm/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/lmm/base/6_final.odb"
gds = "build/flow/results/sky130hd/lmm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmm.sdc"]

# run-time copies made by 'make views': the LEFs carry antenna gate areas and the
# Liberty files drop the 0.04 ns pin transition limit that no cell meets
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# scan shift keeps the functional interfaces' budgets against the 40 ns clocks
[[timing.port]]
name = "cnv_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "mech_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]

# scan ports: chains 0 to 17 against clk, 18 and 19 against ring_clk, in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
