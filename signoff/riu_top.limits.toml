# riu_top: the unit, with the spine's logic and four riu_slice partitions
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the spine's estimate of 15,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each slice holds the other 1%

[routing]
top_layer = "M7"               # the top routes up to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
corner = "SS"                  # IR drop and power at the slow corner, as every target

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

# write-observation streams
[[timing.port]]
name = ["wr0_*", "wr1_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# release fences
[[timing.port]]
name = ["fence_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# acknowledgments
[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# invalidation flits and their credits
[[timing.port]]
name = ["flit_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# fence completions
[[timing.port]]
name = ["cmpl_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# scan ports, both modes
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads, both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and fixed latencies, from the workload run's FIGURE lines
[[goal]]
figure = "bench_log_rate"      # writes logged per slice per cycle while its input never runs dry
min = 1.0

[[goal]]
figure = "bench_flit_rate"     # flits sent per cycle while credits and drains never run dry
min = 1.0

[[goal]]
figure = "bench_log_latency"   # most cycles from a write's acceptance to its write-set entry, without contention
max = 7

[[goal]]
figure = "bench_fence_latency" # most cycles from a fence's last acknowledgment to its completion, without contention
max = 5

# the frozen outline of the unit, 265.2 x 300.3 um with its north-east notch, around slices at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 78840
max = 80430
