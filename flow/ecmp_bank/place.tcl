source flow/common/scan_stitch.tcl
estimate_parasitics -placement

# The clock gates of the large register groups are clocked well ahead of the registers, so the scan
# enable must reach their test enables sooner than the flops. They get a branch of their own at the port.
set gate_enables [get_pins -of_objects [get_cells -filter "is_clock_gate == 1"] -filter "name == SE"]
foreach pin $gate_enables {
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin scan_en $pin
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets scan_en] -load_pins $gate_enables \
  -buffer_name gate_enable_buffer -net_name gate_enable
puts "scan enable: [llength $gate_enables] clock gate enables on a branch of their own"
