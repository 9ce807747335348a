read_db $::env(LAYOUT_DB)

# Masters with no signal pins (taps, fill, decaps) carry no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
