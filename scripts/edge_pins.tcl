source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  upvar dbu dbu
  format %.4f [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set file [open $::env(PINS) w]
puts $file "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    puts $file "pin [$bterm getName] none"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      puts $file "pin [$bterm getName] [[$box getTechLayer] getName] [microns $x] [microns [$box yMin]] [microns [$box yMax]]"
    }
  }
}
close $file

# The pin script is run with place_pin only recording its calls, which gives the written order and
# moves nothing.
if {[info exists ::env(PIN_SCRIPT)] && $::env(PIN_SCRIPT) ne ""} {
  set ::written {}
  rename place_pin ""
  proc place_pin {args} {
    set index [lsearch -exact $args -pin_name]
    lappend ::written [lindex $args [expr {$index + 1}]]
  }
  source $::env(PIN_SCRIPT)
  set file [open $::env(PIN_ORDER) w]
  puts $file "# written west to east by $::env(PIN_SCRIPT)"
  puts $file [join $::written \n]
  close $file
}
puts "pins of [$block getName] written to $::env(PINS)"
