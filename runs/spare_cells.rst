Spare cells at both levels
==========================

Release 1.1 adds spare cells to both levels without changing the RTL or the outlines. The
place stage makes them after the first global placement (flow/spares.tcl), on sites that a
greedy cover of the rows chooses (scripts/spare_sites.py), and ``make spare-check`` holds the
finished layout to the bound of 20 um (slice) or 30 um (top) for every spare type. Three
slice runs and two top runs were made, each from the floorplan of the frozen netlist with 8
threads for the slice and 4 for the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Groups (cells)
     - Placed WNS
     - Final WNS / hold (flow)
     - Worst distance
     - Spare check
   * - slice-12
     - 43 (1,075)
     - +25.1 ps
     - +5.5 / +11.2 ps
     - 69 um
     - fail: 22,274 cells beyond the bound, 24 contexts short
   * - slice-13
     - 71 (1,775)
     - +14.3 ps
     - +7.3 / +11.4 ps
     - under 20 um
     - fail: one context short of an LVT NAND2
   * - slice-14
     - 71 (1,831)
     - +24.4 ps
     - +29.3 / +12.5 ps
     - 16.7 um
     - pass
   * - top-27 (on slice-12)
     - 96 (2,407)
     - +49.0 ps
     - +18.3 / +10.4 ps
     - 129 um
     - fail: 26,156 cells beyond the bound, ring registers 46.8 um from a ``clk_ring`` flop
   * - top-28 (on slice-14)
     - 123 (3,086)
     - +66.3 ps
     - +49.0 / +11.1 ps
     - 26.8 um
     - pass

In slice-12 and top-27 the spares stood only in the west half of the slice and the south
three quarters of the top. The cover sampled every fourth row by its position in the list of
rows, and the rows of the lane channel and the control channel alternate in that list, so no
point of the control channel (or of the top's north band) was ever sampled. The spare check
showed it in its map of uncovered cells (every column east of 67 um in the slice). Rows are
now sampled by their row number, and the control channel gets its groups.

In slice-13 every logic cell lay within the bound, but the demand of one distinct spare for
each of the 32 contexts failed for the LVT NAND2: the context registers stand together in a
block of about 50 x 75 um of the control channel, and the 71 evenly spread groups left 31
LVT NAND2 within 20 um of any of them. Groups within reach of the context registers now hold
one more NAND2 and NOR2 of each flavour (56 cells in 14 groups), and every unit then had at
least 24 spares of each two-input type in reach.

slice-14 and top-28 are the layouts of release 1.1. The spares take 167.9 um2 in the slice
(1.99% of its 8,452 um2 of standard cells) and 289.2 um2 at the top, including 11 ``clk_ring``
flops near the register ring. The slice's setup slack at the end of the flow was +14.6 ps in
release 1.0 and is +29.3 ps now; the fixed groups move the placement, and the difference is
within the spread that placement gives between unrelated runs. Under 100 ps of setup slack
at SS there are 1,606 next-state endpoints in the slice (u_accum 1,094, u_readout 336,
u_match 172, u_in 4) and 1,638 at the top (the receive ports 1,587, the merger 33, the
crossbar 18), 1,605 of the top's in its north half (the receive ports, the band and the spine
below it) and 33 in the south band.

Not checked here: the spares' effect on the slice's sign-off figures other than those in the
release run, and any ECO beyond the trial.
