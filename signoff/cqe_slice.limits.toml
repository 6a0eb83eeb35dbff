# Moire-CQE slice: the specification's limits
kind = "block"
kit = "asap7"

# twice the slice estimate of 22,000 cells
cells = 44000

[limits]
# half of the 3% per rail; the top takes the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# slice outline fixed at RTL freeze: 170 um by 86.4 um, 14,688 um2, with rounding
[[goal]]
figure = "die_area_um2"
max = 14689
