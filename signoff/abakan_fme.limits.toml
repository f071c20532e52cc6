# Abakan-FME sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 instances; this ceiling is twice that.
cells = 64000

# Static IR is signed off at 1.25 times the power virus's power with 2% per rail.
# The static drop scales linearly with current, so the virus run is held to 2 / 1.25 = 1.6%.
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5; the grid also uses TopMetal1 and TopMetal2.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.29

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0

# Ports: drive and load in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Functional interface budgets, each interface both ways
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["refill_fwd_*", "refill_bwd_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports in functional mode, where they carry no data
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Scan shift at 25 MHz: a quarter of the period each way for the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Sustained throughput: each MB in steady state, and a whole 120-MB row with its window load
[[goal]]
figure = "bench_cycles_per_mb"
max = 560

[[goal]]
figure = "bench_row_cycles"
max = 67200

# Half-sample to quarter-sample turnaround
[[goal]]
figure = "bench_hq_turnaround_cycles"
max = 24

# Outline fixed at RTL freeze: a die of 2,440.77 by 1,452.14 um around a core of
# 2,400.48 by 1,406.16 um (1.707:1 at 52% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 3542000
max = 3547000
