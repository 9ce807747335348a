proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
if {$top eq "" || $out eq ""} { error "synth.tcl needs SYNTH_TOP and SYNTH_OUT" }
file mkdir $out
set_thread_count [setting SYNTH_THREADS 1]

# libraries, standard cells first since the first file sets the units
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
if {[setting SYNTH_LEFS] ne ""} { read_lef {*}[setting SYNTH_LEFS] }

# sources
set options {-ignore_assertions}
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl -top $top {*}$options {*}[setting SYNTH_FILES]

# registers stay as written, with their polarity, for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the main mode
set sdc_options {}
foreach dir [setting SYNTH_SDC_DIRS] { lappend sdc_options -read_dir $dir }
read_sdc {*}$sdc_options [setting SYNTH_SDC]

# Instantiated clock gates stay even where an enable is constant.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt

# cell counts by kind and threshold flavour
set counts [dict create cells 0 registers 0 macros 0 LVT 0 RVT 0 SLVT 0 area 0.0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    continue
  }
  if {[string match *DFF* $name] || [string match SDF* $name]} { dict incr counts registers }
  switch -glob -- $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
  }
}
set file [open $out/counts.txt w]
dict for {key value} $counts {
  if {$key eq "area"} { set value [format %.1f $value] }
  puts $file "$key $value"
}
set logic [expr {max(1, [dict get $counts cells] - [dict get $counts macros])}]
puts $file [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / $logic}]]
close $file
puts "cell counts of $top: $counts"
