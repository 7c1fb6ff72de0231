# Lemur-KDB k-d tree builder, sign-off limits of the specification
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full activity, for IR analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.8

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# input stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# result stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.609]
output_ns = [0.0, 0.609]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# every other port and mode: 40% of the port's clock for the tester side
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# a 2,048-point tile, first input beat to last output beat
[[goal]]
figure = "bench_tile_cycles"
max = 6000

# outline frozen at RTL freeze: 2:1, east-west, 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 59905
