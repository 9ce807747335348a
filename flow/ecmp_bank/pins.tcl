source flow/ecmp_bank/plan.tcl

# Every pin is on the north edge, on M5, west to east in the order of the data flow: scan inputs,
# requests above the flowlet logic, results and status, the clock at the middle, then table writes
# and bucket reads bit by bit above the bucket SRAMs, and the scan outputs. A group is spread evenly
# over its span, no closer than four M5 tracks.
proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} { return [list $port] }
    if {[regexp {^(.+)\[(\d+)\]$} $port -> base index] && $base eq $name} { lappend found [list $index $port] }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc place_group {ports x0 x1 y} {
  set track_offset 0.012
  set track_pitch 0.048
  set least_pitch [expr {4 * $track_pitch}]
  set count [llength $ports]
  set pitch [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
  if {$count > 1 && $pitch < $least_pitch} {
    error "pins: [llength $ports] pins need [expr {$least_pitch * ($count - 1)}] um, only [expr {$x1 - $x0}] um from $x0"
  }
  set index 0
  foreach port $ports {
    set x [expr {$x0 + $index * $pitch}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set middle [expr {$die_x1 / 2}]
lassign [dict get $columns west_stack] west_x0
lassign [dict get $columns east_stack] east_x0 east_x1
lassign [dict get $columns bucket_3] last_x0 last_x1

# scan inputs at the west end
place_group [concat [bits scan_in] [bits scan_en]] 0.5 2.0 $die_y1

# requests above the flowlet ways and their logic
set requests [concat rst_n tick [bits req_valid] [bits req_read] [bits req_tag] [bits req_set] \
  [bits req_sig] [bits req_group] [bits req_bucket] [bits req_gap]]
place_group $requests [expr {$west_x0 + 2.0}] $east_x1 $die_y1

# results and status between the flowlet logic and the clock
set results [concat [bits res_valid] [bits res_tag] [bits res_next_hop] [bits res_moved] [bits res_new_flow] \
  [bits stat_init_done] [bits stat_parity_error] [bits stat_write_done]]
place_group $results [expr {$east_x1 + 1.0}] [expr {$middle - 1.0}] $die_y1

# clock at the middle of the edge
place_group [list clk] $middle $middle $die_y1

# table writes and bucket reads, each data bit beside its read bit
set words [concat [bits tbl_valid] [bits tbl_down] [bits tbl_addr]]
foreach write [bits tbl_data] read [bits rd_data] { lappend words $write $read }
lappend words {*}[bits rd_valid]
place_group $words [expr {$middle + 1.0}] [expr {$die_x1 - 2.5}] $die_y1

# scan outputs at the east end
place_group [bits scan_out] [expr {$die_x1 - 2.0}] [expr {$die_x1 - 0.5}] $die_y1
