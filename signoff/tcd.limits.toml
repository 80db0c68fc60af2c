# Template correlation detector, limits of its specification
kind = "block"
kit = "asap7"

# Twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for the static drop analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# Functional mode clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Feature interface
[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

# Template interface
[[timing.port]]
name = "tmpl_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Detection interface
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained throughput: core cycles for each pass of 8R template-position pairs
[[goal]]
figure = "bench_group_cycles"
max = 612

# Outline fixed at RTL freeze: 62% starting utilization of the frozen RTL's cells and macros, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 51069.6
