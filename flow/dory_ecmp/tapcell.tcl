# Rows in the channels beside the partitions would be under 14 um long, too short to take a tap, so the
# cut leaves none there and no cell is placed in them.
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14

# The rows under the south row serve no logic, and repair would string buffers along them.
set block [ord::get_db_block]
set lowest {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ecmp_bank"} { lappend lowest [[$inst getBBox] yMin] }
}
set lowest [tcl::mathfunc::min {*}$lowest]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $lowest} { odb::dbRow_destroy $row }
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
