# Dundalk-IMA: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling: twice the estimate of 31,000 placed cells
cells = 62000

# Static IR drop at most 36 mV (3%) per rail
[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core at 85 MHz, APB at 50 MHz, scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# Framer side
[[timing.port]]
name = "ds_in_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "us_out_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

# Modem side
[[timing.port]]
name = "ds_out_*"
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]

[[timing.port]]
name = "us_in_*"
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]

# APB
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Throughput: one byte in and one out per cycle per direction, 680 Mb/s each
[[goal]]
figure = "bench_ds_mbps"
min = 680

[[goal]]
figure = "bench_us_mbps"
min = 680

# Added latency: at most 10 cycles, the same for every allocation
[[goal]]
figure = "bench_max_added_latency_cycles"
max = 10

[[goal]]
figure = "added_latency_spread_cycles"
value = "bench_max_added_latency_cycles - bench_min_added_latency_cycles"
max = 0

# Outline fixed at RTL freeze: die 3948.00 um x 2642.22 um (3:2, long side
# east-west), from 52% utilization of the freeze netlist's cells and the SRAMs
[[goal]]
figure = "die_area_um2"
min = 10430500
max = 10432500
