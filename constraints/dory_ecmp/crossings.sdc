# ahb bridge
# Every path between core_clk and fabric_clk is in the bridge, where a four-phase handshake through
# two-flop synchronizers carries the request and the acknowledge, and the sender holds the data stable
# from before its request edge until the acknowledge returns. The data must therefore settle within one
# core period, which is the bound below, and no hold relation exists between the two clocks.
set_max_delay 709 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
