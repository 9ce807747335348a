set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# pin order, west to east
set order {}
set file [open flow/dory_ecmp/pin_order.txt]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend order $line
}
close $file

# The clock sits on the M5 track nearest the middle of the edge. Each side then spreads its pins at a
# whole number of tracks, so the last pin of each end stays 10 um from the corner.
set track 0.048
set track_offset 0.012
set corner_margin 10.0
set centre [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track) * $track}]
set middle [lsearch -exact $order clk]
set west [lreverse [lrange $order 0 [expr {$middle - 1}]]]
set east [lrange $order [expr {$middle + 1}] end]

place_pin -pin_name clk -layer M5 -location [list $centre $die_top] -pin_size {0.024 0.3} -force_to_die_boundary
foreach side [list $west $east] direction {-1 1} {
  set room [expr {$die_width / 2 - $corner_margin}]
  set pitch [expr {int($room / [llength $side] / $track) * $track}]
  set step 0
  foreach pin $side {
    incr step
    set x [expr {$centre + $direction * $step * $pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -pin_size {0.024 0.3} -force_to_die_boundary
  }
  puts "pins: [llength $side] at a pitch of $pitch um on the [expr {$direction < 0 ? "west" : "east"}] side"
}
