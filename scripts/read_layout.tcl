if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  read_def $::env(LAYOUT_DEF)
} else {
  read_db $::env(LAYOUT_DB)
}
