# Setup is repaired with SLVT barred first. Then the cells on the paths that still miss may swap to
# SLVT, and only by threshold, so that the SLVT share stays near that of synthesis. A threshold swap
# keeps the footprint, so it needs no new placement or routes.
proc swap_to_slvt {} {
  set barred [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
  set freed {}
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    set name [get_name $cell]
    set allowed 1
    foreach pattern $barred {
      if {[string match $pattern $name]} {
        set allowed 0
        break
      }
    }
    if {$allowed} { lappend freed $cell }
  }
  unset_dont_use $freed
  repair_timing -setup -sequence vt_swap -setup_margin 0 -verbose
  set_dont_use $freed
}

proc repair_setup_then_swap {} {
  repair_timing_helper -setup
  swap_to_slvt
}
