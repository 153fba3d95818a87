# Canastero-DSM sign-off limits
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram_256x128 = 2.5

# Clocks, by mode
[[timing.clock]]
name = ["clk_a"]
modes = ["rate_a", "rate_b"]
period_ns = 0.67817
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_b"]
modes = ["rate_a", "rate_b"]
period_ns = 0.81380
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["clk_core"]
modes = ["rate_a"]
period_ns = 0.67817
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_core"]
modes = ["rate_b"]
period_ns = 0.81380
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["clk_ctl", "clk_ctl_out"]
modes = ["rate_a"]
period_ns = 1.35634
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_ctl", "clk_ctl_out"]
modes = ["rate_b"]
period_ns = 1.62760
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["clk_fab"]
modes = ["rate_a", "rate_b"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Port budgets, by interface and mode
[[timing.port]]
name = ["smp_*"]
modes = ["rate_a", "rate_b"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["ser_*"]
modes = ["rate_a", "rate_b"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["rate_a", "rate_b"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["obs_in_*"]
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["obs_out_*"]
modes = ["rate_a", "rate_b"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_samples_per_clock"
min = 4.0
