# Lakelet-EPC top level (ingress, descriptor table, crossbar, merger and register ring)
# around four hardened slices: the limits of the specification, with the outline fixed
# at RTL freeze.

kind = "block"
kit = "asap7"

# ceiling: twice the 30,000-cell estimate of the top's own logic
cells = 60000

[limits]
# 3% static drop shared between levels, 1.5% at the top and 1.5% inside a slice
# (first split 2.0% and 1.0%; the measured drops at both levels were near 1.0%)
ir_drop_pct = 1.5

[routing]
# top signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# planning figure for each descriptor macro; the slices bring their staging macros' power from their own runs
macro_mw.fakeram_256x128 = 6.0

# core clock, 1.15 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.86956
uncertainty_ns = [0.008, 0.026]

# register ring, 100 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# receive ports: the quadrant fabric sits across the die; the credit return has the same flight
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# egress ports: the interaction unit is adjacent
[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# register ring, on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained concatenate-mode rate: one 128-column embedding every two cycles
[[goal]]
figure = "bench_cycles_per_embedding"
max = 2.0

# last contribution on a receive port to the first egress flit, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 18

# outline of release 2.0: 369.36 x 410.94 um, the four slices 2x2 around the north band
# and the spine, the merger in the spine's south end and no south band (release 1.x:
# 369.36 x 436.86 um, 161,359 um2)
[[goal]]
figure = "die_area_um2"
max = 151790
