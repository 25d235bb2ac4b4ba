# Cromarty-HARQ base revision: limits of the specification
kind = "block"
kit = "asap7"

# Twice the estimated 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2.5

# Macro loads for the IR drop: the specification takes 2.5 mW per bank and
# 0.4 mW per context macro. power.macro_mw is added to the power that each
# macro's Liberty view gives on the workload (about 6 mW each, more than
# either load), so no load is added here.

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Clocks in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Port budgets in functional mode
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "ldpc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["fill_*", "spill_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_llr_per_cycle"
min = 10.0

[[goal]]
figure = "bench_peak_llr_per_cycle"
min = 16.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# Outline aspect ratio, width to height
[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

# Outline that 48% utilization gives with the soft-buffer unit pool: 24,118 um2
# of routed standard cells (spares included) at 48% of the core less about
# 2,550 um2 of macros, with the 1.08 um core margin, is about 293.5 x 183.4 um
# (53,800 um2). The band, 52,200 to 55,400 um2, holds about 49.6% to 46.6% at
# that cell area. It replaces the outline of the design with regions at RTL
# freeze (280.8 x 175.5 um), which the unit pool outgrew.
[[goal]]
figure = "die_area_um2"
min = 52200.0
max = 55400.0

# Utilization 48% including spare cells: every standard cell but fill and
# decap (taps and spares included) over the core less the macros, measured on
# the routed layout
[[goal]]
figure = "std_cell_utilisation_pct"
value = "(utilisation_pct * core_area_um2 / 100.0 - macro_area_um2) / (core_area_um2 - macro_area_um2) * 100.0"
min = 47.0
max = 49.0
