# Budgets of 250 ps on either side, under what the routed top takes on its side of the pins.
set clock_period 709
set input_budget 250
set output_budget 250

source constraints/ecmp_bank/clock.sdc

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/ecmp_bank/ports.sdc
