kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# sram power at full activity
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram_256x128 = 6.0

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
