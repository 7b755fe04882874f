# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the registers that capture their read data. Their clock pins leave the tree here and join
# the leaves of those registers once the tree is built.
set ::lmm_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {^clk[0-9]$} $pin_name] } {
      continue
    }
    lappend ::lmm_macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins held out of the tree: [llength $::lmm_macro_clock_pins]"
