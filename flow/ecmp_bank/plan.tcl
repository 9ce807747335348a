# macro columns, west to east, in microns
# Flowlet stack (MY, pins east), flowlet logic, flowlet stack (R0, pins west), then two facing pairs of
# bucket SRAMs (MY, R0) on the south edge with their logic between them. Backs of macros meet with twice
# the halo between them. The width that is left goes half to the flowlet logic and a quarter to each
# bucket pair, whose channels carry 267 pins a side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set site_width 0.054
set row_height 0.27
set halo 1.08
set stack_gap 0.54
set flow_width 8.36
set flow_height 33.6
set bucket_width 16.72
set bucket_height 84.0

set spare [expr {$core_x1 - $core_x0 - 2 * $flow_width - 4 * $bucket_width - 6 * $halo}]
set widths [list \
  west_stack $flow_width flow_logic [expr {$spare / 2}] east_stack $flow_width back_gap [expr {2 * $halo}] \
  bucket_0 $bucket_width bucket_logic_0 [expr {$spare / 4}] bucket_1 $bucket_width back_gap_1 [expr {2 * $halo}] \
  bucket_2 $bucket_width bucket_logic_1 [expr {$spare / 4}] bucket_3 $bucket_width]

# left edges on the site grid
set columns {}
set x [expr {$core_x0 + $halo}]
foreach {name width} $widths {
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  dict set columns $name [list $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
set macro_y0 [expr {$core_y0 + $halo}]
