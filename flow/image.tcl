# display controls need the GUI, so the picture shows the stock layer set
read_db $::env(LMM_PLACED_ODB)
set resolution 2.0
if { [info exists ::env(LMM_IMAGE_ROUTED)] } {
  set resolution 3.5
}
save_image -resolution $resolution $::env(LMM_IMAGE)
