foreach lib $::env(STAGE_LIBS) { read_liberty $lib }
source [file join [file dirname [info script]] read_layout.tcl]
source $::env(STAGE_WIRE_RC)

# netlist without the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)

# parasitics: extracted once routed, estimated before, none where a file is given
set parasitics $::env(STAGE_PARASITICS)
if {$parasitics eq "none"} {
  puts "netlist written to $::env(STAGE_NETLIST), parasitics given"
  exit
}
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $::env(STAGE_RCX_RULES)
  write_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -$parasitics -spef_file $::env(STAGE_SPEF)
}
if {![file exists $::env(STAGE_SPEF)] || [file size $::env(STAGE_SPEF)] == 0} {
  puts "ERROR no parasitics written to $::env(STAGE_SPEF)"
  exit 1
}
puts "parasitics $parasitics written to $::env(STAGE_SPEF)"
