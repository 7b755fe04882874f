# the kit wants a tap within 15 um along each well, so taps stand 14 um apart in alternate rows
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(LMM_MACRO_HALO) \
  -halo_width_y $::env(LMM_MACRO_HALO)
