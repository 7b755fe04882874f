# The capture registers are fixed through global placement only. Repair then sizes them up
# (sedfxbp_1 to _2 grew into the taps beside them), so the detailed placer must be free to
# legalize them, which moves them a few sites at most.
if { ![info exists ::lmm_read_registers] || [llength $::lmm_read_registers] == 0 } {
  utl::error FLW 923 "no capture registers were fixed before global placement"
}
foreach reg $::lmm_read_registers {
  $reg setPlacementStatus PLACED
}
puts "capture registers free for legalization: [llength $::lmm_read_registers]"
