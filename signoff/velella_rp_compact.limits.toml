# velella-rp, compact derivative: the mask revision's function (all three engineering changes)
# on a new layout from synthesis in a smaller slot of the cost-down chip
# limits of the specification; implementation settings belong in signoff/velella_rp_compact.toml
# Clocks, ports, corners, macro powers and throughput are those of the 900 MHz revisions;
# only the outline is smaller.

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this ceiling is twice that,
# because synthesis settings alone move the count by half
cells = 100000

[limits]
# static drop on each supply rail, with the macro powers given under [power]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x34 = 1.2

[routing]
# signal, clock and supply routing on M1 to M7
top_layer = "M7"
top_supply_layer = "M7"

# clocks: core 900 MHz, asynchronous timebase 156.25 MHz, scan shift 100 MHz
# uncertainty is [hold, setup]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "tb_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# port budgets in functional mode, by interface and edge
# the CNP ready output takes the same budget as the CNP inputs

[[timing.port]]
name = "sch*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cnp*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cmu*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every other port in functional mode (clocks, resets, scan): drive and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift: every port, against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency, printed by the testbench's workload run
# lane_events_per_kcycle: events completed per 1000 cycles over randomly spread
#   resident flows, the lower of the two lanes
# flow_events_per_kcycle: events completed per 1000 cycles for a single flow,
#   the lower of the two lanes
# response_cycles: the longest request-to-response latency of an uncontended hit

[[goal]]
figure = "bench_lane_events_per_kcycle"
min = 800

[[goal]]
figure = "bench_flow_events_per_kcycle"
min = 333

[[goal]]
figure = "bench_response_cycles"
max = 11

# outline of the cost-down chip's slot: near 3:2, die at most 40,200 um2,
# about 55% starting utilization for this netlist (the 900 MHz revisions keep 46%)
[[goal]]
figure = "die_area_um2"
max = 40200
