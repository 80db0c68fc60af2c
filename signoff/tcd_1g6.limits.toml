# Template correlation detector, 1.6 GHz speed grade: limits of its specification
# The same block, outline and targets as the 1.5 GHz grade (tcd), with the core clock at 1.6 GHz
# at SS 0.63 V 100 C. The delays outside the block are the SoC's, so the port budgets stay as in tcd.
kind = "block"
kit = "asap7"

# Twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for the static drop analysis, scaled from 1.5 to 1.6 GHz
[power]
macro_mw.fakeram_256x128 = 5.333
macro_mw.fakeram_256x64 = 3.2

# Functional mode clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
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

# Register ring, on its own 200 MHz clock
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

# The die of release 1.0 (276.642 x 184.410 um), so that both grades share one footprint
[[goal]]
figure = "die_area_um2"
min = 51015.0
max = 51016.2
