# Wires between the strip and the south row's stages, and the partitions' scan wires to the ends of the
# north edge, cross the north row. They are given M6 and M7, which the partitions leave free, so that
# repair and the router price and route them there. M7 alone runs only north and south, and the
# buffers that repair strings along these nets take their layers over, so their east and west legs
# need M6.
set nets {}
foreach bank {4 5 6 7} {
  set stage "g_stage\\\[$bank\\\]"
  set nets [concat $nets [get_nets -of_objects [get_pins -hierarchical "$stage.u_bank_stage*/D"]]]
  set nets [concat $nets [get_nets -of_objects [get_pins -hierarchical "$stage.u_return_stage*/QN"]]]
}
for {set bank 0} {$bank < 8} {incr bank} {
  set nets [concat $nets [get_nets -of_objects [get_pins "u_bank$bank/scan_in* u_bank$bank/scan_out*"]]]
}
set_net_routing -layers M6-M7 $nets
puts "crossings: [llength $nets] nets on M6 and M7"

# scan_en reaches every flop and the south row's stages from the middle of the north edge within its
# mission-mode budget, so its tree stays on the upper layers too
set_net_routing -layers M5-M7 [get_nets scan_en]
