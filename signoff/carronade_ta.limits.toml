# Carronade-TA sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 51,000 cells; the bound is twice that
cells = 102000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each macro at 3 mW while accessed, all fourteen active
[power]
macro_mw.fakeram7_64x256 = 3.0

# core clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

# scan shift clock on the same pin
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# instruction intake, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# operand out and its credit return, east edge
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# ALU writeback and message return, east edge
[[timing.port]]
name = ["wb_*", "mr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# neighbour's driver and load, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one gathered source per clock on a conflict-free stream
[[goal]]
figure = "bench_gather_rate_pct"
min = 100.0

# head of queue to the second source at the east port, worst case of the run
[[goal]]
figure = "bench_issue_latency_cycles"
max = 7.0

# outline fixed at RTL freeze: the frozen netlist at 54% utilisation, 3:2 with the long edge east
[[goal]]
figure = "die_area_um2"
max = 59235.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.499
max = 1.501
