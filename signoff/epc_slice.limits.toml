# Lakelet-EPC combiner slice, the hardened partition placed four times at the top.
# The limits of the specification, with the outline fixed at RTL freeze.

kind = "block"
kit = "asap7"

# ceiling: twice the 65,000-cell estimate of one slice at 16 lanes
cells = 130000

[limits]
# 3% static drop shared between levels, 1.5% inside a slice and 1.5% at the top
# (first split 1.0% and 2.0%; the measured drops at both levels were near 1.0%)
ir_drop_pct = 1.5

[routing]
# partitions route on M1 to M6; the top owns M7, and M8 and M9 carry power
top_layer = "M6"
top_supply_layer = "M6"

[power]
# planning figure for each 1R1W staging macro
macro_mw.fakeregfile_128x64 = 4.0

# core clock, 1.15 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.86956
uncertainty_ns = [0.008, 0.026]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# outline at RTL freeze: 134.51 x 156.06 um, from 66% utilization of cells and staging macros
[[goal]]
figure = "die_area_um2"
max = 20993
