set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# layer adjustments are set here, not in FASTROUTE_TCL, because the placer would read them too.
# met1 keeps 40% of its tracks: at 55% the first detailed-route pass left 22,259 met1 shorts
# of 52,755 violations, with 1.35 m of wire on met1 against 0.62 m on met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
