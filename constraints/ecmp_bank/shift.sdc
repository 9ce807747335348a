# Scan shift at 200 MHz. The block's scan pins take 2.0 ns of the period at the block's edge, and the
# chains then cross the die to each partition's scan ports (up to 636 ps in and 602 ps out, measured flat
# on the routed block), so the top's side of every partition port gets those 2.0 ns and 1.0 ns for the
# crossing. The partition keeps 5000 - 21 - 3000 = 1979 ps from its pin to its first register, or from
# its last register to its pin.
set clock_period 5000
set input_budget 3000
set output_budget 3000

source constraints/ecmp_bank/clock.sdc

# driver at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# the tester holds the scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]

source constraints/ecmp_bank/ports.sdc
