include = ["signoff/lmm.limits.toml", "signoff/lmm.sources.toml"]
name = "lmm_eco"
design = "build/respin/$variant/design.json"
patience = 4

# patched sources from 'make respin-sources RESPIN=both' (the respin of record, pivot clamp and
# handoff_overrun) or RESPIN=flag (handoff_overrun alone); -D variant=flag judges the second
[vars]
variant = "both"

# the respin's routed databases come from 'make respin' (variants respin_both and
# respin_flag), and the netlist of the patched RTL from 'make respin-synth' beside them
[files]
synth = "build/flow/results/sky130hd/lmm/respin_$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/lmm/respin_$variant/6_final.odb"
gds = "build/flow/results/sky130hd/lmm/respin_$variant/6_final.gds"

[frozen]
start = "build/flow/results/sky130hd/lmm/final/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# the layers named here keep their wires, vias and fill; the respin may change mcon, met1 to
# met4 and the vias between them, and base_layers keeps the cells, fill and taps below them
layers = ["via4", "met5"]
reason = "metal-only respin on spare cells: the changed nets are routed again in met1 to met4, and cells, fill, the clock tree, pins, via4 and met5 stay as in the base"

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

# response_opcode[2] of the request executor goes by the response bus bit that it drives
[[retimed]]
registers = ["u_ring.response_write[15]"]
reason = "the top bit of the response opcode has no reset and loads 1 for every opcode, so synthesis replaces the register with a constant"

# crossings
# test_mode bypasses the reset synchronizers in shift, which is not searched once the
# chains are stitched, so the reset entries name func alone
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring.u_parser.input_count*", "u_ring.u_parser.input_room"]
modes = ["func"]
reason = "the parser counts a flit as taken only while the ring reset pin is high, so that no flit moves at an edge at which the pin is low. The flit is captured either way, a take changes one bit of the thermometer count (and the room flag beside it), and no later take can follow while the pin is low, so a metastable capture only decides whether that flit was taken. Its message is lost in both cases, and the synchronized reset clears the parser two or three edges later"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage*"]
modes = ["func"]
reason = "engine reset, asserted at once and released through two flip-flops on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring.u_clk_reset_sync.stage1"]
modes = ["func"]
reason = "the ring client's clk half samples rst_n in a two-flop synchronizer and is reset from it at clock edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "the ring side samples ring_rst_n in a two-flop synchronizer and is reset from it at clock edges"

[[crossing]]
scheme = "synchronizer"
from = ["u_ring.u_clk_link.request", "u_ring.u_clk_link.acknowledge", "u_ring.u_ring_link.request", "u_ring.u_ring_link.acknowledge"]
reason = "four-phase FIFO handshake flags, each a register read through a two-flop synchronizer: a request rises only while its answer is seen low and holds until the answer is seen high, through a reset too, and an answer holds until the request is seen low or its own half is reset, which then requests a restart of its own"

[[crossing]]
scheme = "synchronizer"
from = ["u_ring.u_request_fifo.write_gray", "u_ring.u_request_fifo.read_gray", "u_ring.u_request_fifo.read_binary[2]", "u_ring.u_response_fifo.write_gray", "u_ring.u_response_fifo.read_gray", "u_ring.u_response_fifo.read_binary[2]"]
reason = "Gray-coded FIFO pointers. Synthesis merges the top bit of each read pointer with the equal bit of its binary count"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request_fifo.entry*"]
to = ["u_ring.u_exec.header", "u_ring.u_exec.data"]
reason = "a request word is read only below the synchronized write pointer and is not written again before the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_response_fifo.entry*"]
to = ["u_ring.u_responder.send_*"]
reason = "a response word is read only below the synchronized write pointer and is not written again before the synchronized read pointer has passed it"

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

# power and static drop, fed at the sources in signoff/lmm.sources.toml
[power]
workload = "test=workload"
mode = "func"

# ring_rst_n gates ring_in_ready and ring_out_valid, which are timed as ring paths: the
# pin changes within 1.0 ns of a ring_clk edge
[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 1.0]
