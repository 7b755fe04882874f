kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 12.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "cnv_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "mech_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 64 cycles at four lanes; fewer lanes add the substitution work's extra issue cycles.
# The solve issues 46 products a step (20 forward, 6 scaling, 20 back): 46/2 - 46/4 = 11.5
# more cycles at LANES = 2, so at most 75 whole cycles
[[goal]]
figure = "bench_step_cycles"
max = 75

[[goal]]
figure = "bench_refactor_cycles"
max = 96

# outline fixed at RTL freeze: the 2,740 um square bounding box of the L, from 45%
# utilization of the core at placement
[[goal]]
figure = "die_area_um2"
min = 7.50e6
max = 7.51e6
