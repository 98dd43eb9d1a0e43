kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.94117
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.1, 0.1]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.1, 0.1]

# port budgets in functional mode
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["spectrum_*", "detection_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["fault"]
modes = ["func"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# boundary drive and load in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: clk_core cycles for one chirp of 24 range transforms
[[goal]]
figure = "bench_range_cycles"
max = 13500

# outline: a 1.5:1 rectangle at 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 35600
