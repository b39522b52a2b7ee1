# riu_slice: the hardened slice partition (four placed copies in riu_top)
kind = "block"
kit = "asap7"
cells = 22600                  # ceiling: twice the slice's 11,300 cells at first synthesis, FILTER_DEPTH 48

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail; the top holds the other 2%

[routing]
top_layer = "M5"               # slices route M1 to M5
top_supply_layer = "M5"

[power]
corner = "SS"                  # IR drop and power at the slow corner, as every target
macro_mw.fakeram_256x64 = 1.8  # each 256x64 SRAM, all six counted active

# core clock, functional mode: 800 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# core clock, scan shift: 100 MHz on the same tree
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# the frozen slice outline, 94.8 x 137.1 um, sized for 54% utilization
[[goal]]
figure = "die_area_um2"
min = 12870
max = 13130
