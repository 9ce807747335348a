# core clock with a clock-path transition limit that the far partition's trunk net breaks
create_clock -name core_clk -period 709 [get_ports clk]
set_max_transition 100 -clock_path [get_clocks core_clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports {q0 q1}]
