kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at full activity, as the requirements assume for the static drop: 4 mW per 128x64 and
# 6 mW per 256x128. The command adds macro_mw to what the macro's Liberty already gives at the
# workload: 7.7 mW per 128x64 and 3.92 mW per 256x128 on the released layout. The 128x64 is above its
# 4 mW without an addition; the 256x128 gets the 2.1 mW that brings it to 6 mW.
[power]
macro_mw.fakeram_256x128 = 2.1

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]
