# A small top whose scan enable is buffered as the routed repair left it: one leaf buffer feeds 41
# scan flops spread over 60 um and is not held, and one flop has its scan enable open. The good
# leaf beside it feeds ten flops. The layout is written as DEF, read back and stored with the holds.
set def $::env(BAD_LAYOUT).def
set file [open $def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN scan_enable_bad ;"
puts $file "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 60000 ) ;"

# cells
set cells {}
lappend cells [list scan_en_port_buffer BUFx16f_ASAP7_75t_L 50000 56000]
lappend cells [list scan_en_level1_1_buffer BUFx4_ASAP7_75t_L 20000 40000]
lappend cells [list rebuffer1611 BUFx5_ASAP7_75t_R 60000 20000]
set good {}
for {set index 0} {$index < 10} {incr index} {
  lappend cells [list good_$index SDFHx1_ASAP7_75t_R [expr {15000 + $index * 1000}] [expr {38000 + ($index % 2) * 2160}]]
  lappend good good_$index
}
set bad {}
for {set index 0} {$index < 41} {incr index} {
  lappend cells [list bad_$index SDFHx1_ASAP7_75t_R [expr {35000 + $index * 1500}] [expr {10000 + ($index % 8) * 2700}]]
  lappend bad bad_$index
}
lappend cells [list open_0 SDFHx1_ASAP7_75t_R 80000 45000]
puts $file "COMPONENTS [llength $cells] ;"
foreach cell $cells {
  lassign $cell name master x y
  puts $file "  - $name $master + PLACED ( $x $y ) N ;"
}
puts $file "END COMPONENTS"
puts $file "PINS 1 ;\n  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL"
puts $file "    + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 59988 ) S ;\nEND PINS"

# nets
puts $file "NETS 4 ;"
puts $file "  - scan_en ( PIN scan_en ) ( scan_en_port_buffer A ) ;"
puts $file "  - scan_en_port ( scan_en_port_buffer Y ) ( scan_en_level1_1_buffer A ) ( rebuffer1611 A ) ;"
puts $file "  - scan_en_level1_1 ( scan_en_level1_1_buffer Y ) [join [lmap inst $good { format "( %s SE )" $inst }]] ;"
puts $file "  - net1611 ( rebuffer1611 Y ) [join [lmap inst $bad { format "( %s SE )" $inst }]] ;"
puts $file "END NETS\nEND DESIGN"
close $file

foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $def
set block [ord::get_db_block]
foreach name {scan_en scan_en_port scan_en_level1_1 net1611} { [$block findNet $name] setDoNotTouch 1 }
foreach name {scan_en_port_buffer scan_en_level1_1_buffer} { [$block findInst $name] setDoNotTouch 1 }
write_db $::env(BAD_LAYOUT).odb
