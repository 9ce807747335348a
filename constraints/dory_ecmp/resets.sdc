# rst_n and hresetn clear the reset synchronizers of both domains asynchronously, and with scan_mode low
# reach nothing else. Every release is resynchronized, so the bound only keeps the assertion within one
# core period, and removal has no relation to either clock.
set reset_clears [all_registers -async_pins]
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to $reset_clears
set_false_path -hold -from [get_ports {rst_n hresetn}] -to $reset_clears
