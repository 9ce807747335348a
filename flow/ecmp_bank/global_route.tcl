source flow/ecmp_bank/repair.tcl
swap_to_slvt
