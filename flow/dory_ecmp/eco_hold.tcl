# The ECO keeps the base's cells where they stand. While the new netlist is brought in, placed,
# routed and repaired, every cell that the base placed is held (FIRM), so that legalization finds
# room for the cells that the edit and its repairs add without moving the base's; sizes may still
# change. The held cells are set free (PLACED) again once the routed repair is done. Hooks are
# sourced inside a procedure, so the list of held cells is global.

proc ::eco_hold_cells {} {
  set ::eco_held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend ::eco_held [$inst getName]
  }
  puts "eco hold: [llength $::eco_held] placed cells of the base held"
}

proc ::eco_free_cells {} {
  set block [ord::get_db_block]
  set freed 0
  set gone 0
  foreach name $::eco_held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr gone; continue }
    $inst setPlacementStatus PLACED
    incr freed
  }
  puts "eco hold: $freed held cells set free, $gone of them gone from the design"
}
