# scan shift at 200 MHz
set clock_period 5000
set input_budget 2000
set output_budget 2000

source constraints/ecmp_bank/clock.sdc

# the tester holds the scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]

source constraints/ecmp_bank/ports.sdc
