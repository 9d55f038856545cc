kind = "block"
kit = "asap7"
cells = 80000                        # planned size, from the first synthesis at 8 sorting lanes

[limits]
ir_drop_pct = 3.0                    # static drop on each rail

[routing]
top_layer = "M7"                     # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0 }

[timing]
max_delay_ns = 1.0                   # crossings and asynchronous resets

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["fb_*"]                      # flash back-end, west
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["mc_*"]                      # map cache, east
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["rl_*"]                      # relocation, north
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]                     # APB, north
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# PORTS, TEST
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_gc_cycles_per_segment"
max = 128

[[goal]]
figure = "bench_append_cycles_per_segment"
max = 128

# OUTLINE, FROM 52% STARTING UTILIZATION AT THE MERGE TREE'S RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 39900

# METAL REVISION B1
# The start is B0's ECO layout, named in the project's configuration
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision B1 is a metal-only change of revision B0's ECO layout: every cell, place, implant and fill stays, and so do the power-only layers above M7"
