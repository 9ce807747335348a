# core clock at its own period; the far partition hangs on a heavily loaded trunk net
create_clock -name core_clk -period 709 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports {q0 q1}]
