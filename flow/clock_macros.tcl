# An SRAM clock pin on a leaf net lies far from the leaf buffer, which sits among the
# capture registers, and was clocked up to 0.7 ns after them. Each pin gets a buffer of
# its own beside the macro, driven from the leaf buffer's input, so that it is a sibling
# of that buffer on the same tree level.
set block [ord::get_db_block]
set sibling_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set sram_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin_name {clk0 clk1} {
    set pin [$inst findITerm $pin_name]
    set leaf [$pin getNet]
    set driver "NULL"
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" || ![string match "sky130_fd_sc_hd__clkbuf_*" [[[$driver getInst] getMaster] getName]] } {
      utl::warn FLW 902 "[$inst getName]/$pin_name is not on a leaf of the tree"
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]

    # beside the pin, outside the macro's halo
    set pin_box [$pin getBBox]
    set macro_box [$inst getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set gap [expr { 12 * [$block getDbUnitsPerMicron] }]
    if { $y - [$macro_box yMin] < [$macro_box yMax] - $y } {
      set y [expr { [$macro_box yMin] - $gap }]
    } else {
      set y [expr { [$macro_box yMax] + $gap }]
    }

    set name "clkbuf_sram_[string map {/ _ . _} [$inst getName]]_$pin_name"
    set buffer [odb::dbInst_create $block $sibling_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $parent
    incr sram_buffers
  }
}
puts "SRAM clock pins on buffers of their own: $sram_buffers"
global_connect
