# The block's port budgets count from the mean clock arrival at the block's own registers, with each
# partition read as its timing view. Read flat, the partitions' registers would move that mean, so the
# flat check takes the reference registers from this session.
set partitions $::env(REFERENCE_PARTITIONS)
set clocks $::env(REFERENCE_CLOCKS)

define_corners slow fast
foreach lib $::env(REFERENCE_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(REFERENCE_FAST_LIBS) { read_liberty -corner fast $lib }
foreach netlist $::env(REFERENCE_NETLISTS) { read_verilog $netlist }
link_design $::env(REFERENCE_TOP)

proc read_parasitics {} {
  foreach corner {slow fast} {
    foreach {path spef} $::env(REFERENCE_SPEFS) {
      if {$path eq "."} {
        read_spef -corner $corner $spef
      } else {
        read_spef -corner $corner -path $path $spef
      }
    }
  }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# the helper that the constraints use, for constraints that do not source it
if {[info commands at_mean_arrival] eq ""} { source /opt/signoff/sdc.tcl }

set failures {}
set lines {}
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend failures "no clock $clock"
    continue
  }
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    lappend failures "$clock: no reference register ($words)"
    continue
  }
  set name [get_full_name [lindex $words $at+1]]
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} { lappend failures "$clock: reference $name lies inside partition $partition" }
  }
  lappend lines "$clock $name"
  puts "reference of $clock: $name"
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  puts "CHECK FAILED"
  exit 1
}
set file [open $::env(REFERENCE_OUT) w]
puts $file [join $lines \n]
close $file
