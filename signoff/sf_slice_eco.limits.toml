# Hepatica-SF slice: the specification's limits for the I/O ECO revision

kind = "block"
kit = "asap7"

# planned size: 50,000 cells, doubled as a ceiling for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0

[timing]
# longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 0.943

# main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# register ring clock, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# home node: the lookup budget of this revision (50% of clk) is one of its
# own targets, set in its configuration beside the [frozen] table

# snoop network: probes and responses, 45%
[[timing.port]]
name = "probe_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register ring, 50% of ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan shift, 50% of the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained lookup rate under a load spread across banks, percent of cycles
[[goal]]
figure = "bench_lookup_rate_pct"
min = 99.0

# worst uncontended latency from acceptance to result, cycles
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

# outline at the starting utilization of 46%: the frozen RTL's synthesized
# cells with scan flops (about 9,060 um2), taps (about 460 um2) and sixteen
# SRAMs (22,472 um2) over 0.46 give 69,550 um2 of core; at 4:1 with the
# 2.16 um margin that is a die of about 72,400 um2, rounded up for rows and
# tracks
[[goal]]
figure = "die_area_um2"
max = 73000
