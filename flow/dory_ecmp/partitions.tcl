set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Banks 0 to 3 form the north row, west to east, under the strip, and banks 4 to 7 the south row
# below them across the 12 um middle channel. All sit in R0 with their pins facing north.
set strip $::env(STRIP_HEIGHT)
set channel 12.0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ecmp_bank"} { lappend banks $inst }
}
if {[llength $banks] != 8} { error "expected eight ecmp_bank instances, found [llength $banks]" }

foreach inst $banks {
  if {![regexp {^u_bank([0-7])$} [$inst getName] -> bank]} { error "unexpected partition [$inst getName]" }
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set column [expr {$bank % 4}]
  set row [expr {$bank / 4}]

  # x stays on the M5 grid, so that the partition's pins meet the top's tracks, and the channels stay
  # within 12 um
  set pitch [expr {floor(($width + $channel) / 0.048 + 1e-6) * 0.048}]
  set west [expr {round(($die_width - 3 * $pitch - $width) / 2 / 0.048) * 0.048}]
  set x [expr {$west + $column * $pitch}]
  set north_y [expr {floor(($die_top - $strip - $height) / 0.27) * 0.27}]
  set y [expr {$north_y - $row * ($height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "partition %s at %.3f %.3f" [$inst getName] $x $y]
}
