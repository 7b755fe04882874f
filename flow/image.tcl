read_db $::env(LMM_PLACED_ODB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if { [info exists ::env(LMM_IMAGE_ROUTED)] } {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/met5" visible false
  gui::set_display_controls "Layers/via4" visible false
} else {
  gui::set_display_controls "Layers/*" visible false
}
save_image -resolution 2.0 $::env(LMM_IMAGE)
