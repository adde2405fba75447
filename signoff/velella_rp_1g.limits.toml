# velella-rp, 1 GHz speed grade of the delivered revision (both engineering changes)
# limits of the specification; implementation settings belong in signoff/velella_rp_1g.toml
# Same function, cycles, outline, pins and corners as the 900 MHz revisions; only the core clock is faster.
# The neighbours' delays at the ports are not known to shrink, so the port budgets stay as specified and
# the block absorbs the whole speed-up. The macro powers scale with the clock.

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the setting is twice that,
# because synthesis settings alone move the count by half
cells = 100000

[limits]
# static drop on each supply rail, with the macro powers given under [power]
ir_drop_pct = 3

# the given macro powers (2 mW and 1.2 mW at 900 MHz) scaled with the clock to 1 GHz, rounded up
[power]
macro_mw.fakeram_256x64 = 2.23
macro_mw.fakeram7_256x34 = 1.34

[routing]
# signal, clock and supply routing on M1 to M7
top_layer = "M7"
top_supply_layer = "M7"

# clocks: core 1 GHz, asynchronous timebase 156.25 MHz, scan shift 100 MHz
# uncertainty is [hold, setup]: jitter and margin stay as at 900 MHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# port budgets in functional mode, by interface and edge, as at 900 MHz
# the scheduler's grant loop keeps its 722 ps, so 278 ps of the cycle are left inside the block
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

# throughput and latency, printed by the testbench's workload run, in cycles as at 900 MHz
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

# the outline of the 900 MHz revisions, so that the grade drops into the same place:
# core 262.44 x 174.96 um, die 266.76 x 179.28 um (47,824.7 um2)
[[goal]]
figure = "die_area_um2"
max = 47825
