# Both port budgets are half of the period. The top's bank stage and return stage registers sit at the
# partition's north edge, so the top needs that half for its clock-to-output, the wire to the pin and the
# skew between its registers and the partition's, and the partition keeps 709 - 21 - 355 = 333 ps for its
# input buffer, wire and setup (or clock-to-output, buffer and wire). The top clocks those registers at the
# partition's arrival, so an input may change at the mean arrival itself and the hold budget is 0.
set clock_period 709
set input_budget 355
set output_budget 355

source constraints/ecmp_bank/clock.sdc

# The driver stands alone on its line, since the partition views are written without it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# scan_en is left free here so that the flow times and repairs the shift paths too
source constraints/ecmp_bank/ports.sdc
