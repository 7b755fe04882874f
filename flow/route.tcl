set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# layer adjustments are set here, not in FASTROUTE_TCL, because the placer would read them too.
# 0.6 on met1 overflowed 94 edges, in the channels south of and between the table SRAMs
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# The repair after global routing keeps 20% from the slew and capacitance limits, for the
# antenna diodes that follow it. Placement repairs without a margin: there it strung up to
# twelve buf_6 on each 1.6 mm SRAM read-data net and took 0.6 ns from the read paths.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
