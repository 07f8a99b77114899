# Exshaw-NLF block, ECO 1 on release 1.0: the limits of the block implementation specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["reg_i_*", "reg_o_*"]
modes = ["func"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_64x256 = 2.0
fakeram7_256x32 = 0.6

[[goal]]
figure = "bench_issue_pct"
min = 95

# Fixed outline at RTL freeze: 1.4:1, 54% utilization at synthesis
[[goal]]
figure = "die_area_um2"
max = 23521.7
