# A 60 ps period fails setup into the near partition, and the late far partition fails hold.
create_clock -name core_clk -period 60 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports {q0 q1}]
