# scan shift at 200 MHz
set clock_period 5000
set input_budget 2000
set output_budget 2000

source constraints/ecmp_bank/clock.sdc

# driver at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# the tester holds the scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]

source constraints/ecmp_bank/ports.sdc
