# Both levels are read as netlists here, so the register nearest the mean arrival lies in the near
# partition, which the block's reference must never be.
create_clock -name core_clk -period 709 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports {q0 q1}]
