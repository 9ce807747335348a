read_db $::env(LAYOUT_DB)

# Standard cells only: macros, taps, fill and decap are left out. Hold buffers are those that hold
# repair inserted, by their name.
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts [format "cells %d area_um2 %.1f slvt %d slvt_pct %.1f hold_buffers %d hold_area_pct %.2f" \
  $cells $area $slvt [expr {100.0 * $slvt / $cells}] $hold_cells [expr {100.0 * $hold_area / $area}]]
