# Every plain flop becomes the scan flop of the same drive and flavour (DFFHQNx1_ASAP7_75t_R to
# SDFHx1_ASAP7_75t_R). Scan inputs stay open until the chains are stitched after global placement;
# scan enables join scan_en at once so that placement sees that net.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} { dict set pins $pin [[$inst findITerm $pin] getNet] }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$dont_touch} { $scan_inst setDoNotTouch 1 }
  incr swapped
}
puts "scan swap: $swapped flops now scan flops"
