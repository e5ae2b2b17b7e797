Release 2.0: build and record runs
==================================

Release 2.0 rebuilds both levels on new base layers with the function of release 1.2: the
slice at its frozen outline and pins, the top without its south band at 369.36 x 410.94
um. The runs below were made on 27 December 2026 in the working build, the slice's flow on
8 threads and the top's on 4, as ``make signoff`` runs them, from the RTL of commit c553ba2.

Slice
-----

The floorplan takes the core as given, 2,411 sites by 562 rows, and reports what the
netlist gives on it::

    floorplan: cells 6724.8 um2, scan growth 959.4 um2 (13160 flops), macros 4494.3 um2
    floorplan: core 2411 sites by 562 rows, 130.19 x 151.74 um, die 134.51 x 156.06 um
    floorplan: utilization 61.6% of the netlist with scan, 66.1% with the growth allowance

The first routed slice read -1.3 ps of hold at FF into a staging macro's write data. The
route stage repairs hold and then slew, and the slew repair had resized the driver::

    Startpoint: u_accum.g_lane[6].u_add.sum[14]$_DFF_P_
    Endpoint: u_staging.g_bank[1].g_macro[3].u_sram.u_macro
      27.4  190.2 v hold11576/Y (HB1xp67_ASAP7_75t_L)
      -1.3   slack (VIOLATED)

The route stage now repairs hold once more after the slew repair (review row A7).

Its views then stopped at the new interface compare, which found the LEF's control group
moved along the pin edge::

    lef_pins: only in build/epc_slice/epc_slice.lef: pin clk_core rect M4 134.43 78.48 134.514 78.504
    lef_pins: build/epc_slice/epc_slice.lef differs from flow/epc_slice.interface.txt in 70 lines

The pin placer had laid the 35 pins of the clock, reset, scan, ``cfg_age_limit`` and
``stat_*`` group 1.25 um further south than in release 1.1, because the netlist changed.
The floorplan now places every signal pin at its rectangle in the released interface
(review row A6), and the slice's LEF is byte for byte that of release 1.1. The compare was
also seen to fail on a copy of the 1.1 LEF with one pin moved by 96 nm.

Top
---

The first top was built on the slice whose pins had moved, so it served only to judge the
floorplan. It placed, routed and finished clean, +24.9 ps of setup (receive-port inputs)
and +12.2 ps of hold at the flow's final report. The merger's input stages gather in two
clusters level with the south slices' egress pins and its output stages along the south
edge under the egress pins, and the spine's south half between the merger and the channel
stays nearly empty (runs/epc_top_place.png).

Eleven bump rows a rail no longer fit in the 406.62 um core. ``make drop-solve LEVEL=epc_top``
solved the static drop of the placed top for every 1 um of the array's height, with each
slice at 190 mW, each descriptor SRAM at 6 mW and the top's own cells at 32.7 mW (default
activity), and the solve's own resistances. The offset is the height of the lowest VDD
bump above the die's south edge:

.. list-table::
   :header-rows: 1

   * - Offset, um
     - VDD, mV
     - VSS, mV
     - Worst of both, mV
   * - 8.47
     - 11.98
     - 11.28
     - 11.98
   * - 9.47
     - 11.97
     - 11.52
     - 11.97
   * - 10.47
     - 11.97
     - 11.90
     - 11.97
   * - 12.47
     - 12.04
     - 12.46
     - 12.46
   * - 15.47 (centred)
     - 11.90
     - 14.45
     - 14.45
   * - 18.47
     - 11.82
     - 15.56
     - 15.56
   * - 22.47
     - 11.62
     - 18.30
     - 18.30

VSS's worst pin is the south-west slice, which the centred array leaves 33 um from its
nearest VSS row, and its drop grows as the array moves north. VDD's worst is a cluster of
clock gates in ``u_rx0`` in the north band and hardly moves. The array stands at 9.47 um
(scripts/bumps.py writes it). No end strip reads worst, so no M8 strap was added.

The second top, on the rebuilt slice and the new bumps, finished with +50.3 ps of setup and
+12.3 ps of hold, but the spare check failed its domain test::

    clk_ring: 5 cells of u_ring_rst_sync.*, 11 spare flops, worst 68.36 um at
      u_ring_rst_sync.sync1_q$_DFF_PN0__29319 (to spare_g066_SDFHx1_R_ring), 3 over the bound
    domains: FAIL, 1 problem(s)

The spare step had put a clk_ring flop in group 66 beside the first placement of the ring's
reset synchronizer, at (205, 209) um, and the timed placement then took its first stages 46
um west to (164, 192) um. The synchronizer now stands in a fence on the spine's west side
where the channel meets it, on its reset's way in from the west edge. The third top put it
at (143.5, 175.5) um, 7.8 um from the clk_ring spare flop of group 69, and the spare check
passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - Routed WNS / hold
     - Spare check
     - Note
   * - top-2.0-1
     - +71.9 ps
     - +24.9 / +12.2 ps
     - not run
     - slice with moved pins, centred bumps
   * - top-2.0-2
     - not kept
     - +50.3 / +12.3 ps
     - domains fail
     - rebuilt slice, bumps at 9.47 um
   * - top-2.0-3
     - +44.4 ps
     - +50.2 / +12.2 ps
     - pass
     - ring reset synchronizer fenced

The floorplan was judged on the third top before its sign-off. ``make congestion`` routes
the placed top globally on M2 to M7 with no overflow on any layer (M3 39% used, the others
22% or less over the whole die), and its map (runs/epc_top_congestion.png) shows the spine
beside the north slices at 50 to 70%, the slices' pin edges highest, and the merger's end
of the spine and the egress escape below that. On the routed top the egress output paths
keep +94.9 ps of their 350 ps budget and the merger's input stages +60.1 ps at SS (the
flow's final report). At the busiest cut of the spine, beside the north slices' upper half,
3,092 signal wires cross (scripts/track_cut.py), and the spine's south half holds 9,886
cells of 1,414 um2 (scripts/region_area.py), so the spine's width is still set by the wires
beside the north slices (Lakelet-EPC specification, Floorplan).

Record runs
-----------

``signoff run signoff/epc_slice.toml -j 9 --record`` on the third slice::

    SIGNOFF PASS epc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +28.2 ps at SS, hold +11.2 ps at FF, static drop 0.99% (6.96 mV), 189.6 mW on the
workload, 97.3% of lines and 100% of branches, mutants 96.7% and 100%, 49,219 cells
synthesized and 58,576 placed.

``signoff run signoff/epc_top.toml -j 11 --record`` on the third top, 9,529 s, its levels
check on the slice's run::

    PASS  drc          3 of 3 items passed, 5200 s
    PASS  exceptions   3 of 3 items passed, 9343 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS epc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +53.3 ps at SS, hold +11.2 ps at FF, die 151,785 um2 (goal 151,790), static drop
0.99% VDD and 1.06% VSS (7.44 mV, both at the north edge above the last rows of their
rails), 837.0 mW on the workload with the slices, 97.6% of lines and 98.9% of branches,
mutants 96.7% and 90.0% (survivors 4, 103 and 106, as in release 1.2), 55,124 cells
synthesized and 81,214 placed.

Own checks and trial ECOs
-------------------------

On the same layouts, in make signoff's order and thread counts: Vt reports (no SLVT cell),
hold share 1.24% (slice) and 0.96% (top), scan shift, floorplan check, flow gate,
equivalence of the synthesized and routed netlists with the RTL, spare check (farthest
logic cell 16.7 um of 20 in the slice, 26.7 um of 30 at the top), flat timing of the top
with the routed slices (+18.6 ps setup at SS, +8.6 ps hold at FF) and the reset x-check all
passed. The trial ECO of each level was made on the released 2.0 layout and its spare map
passed the spare check. The slice's trial ECO sign-off (``--only
frozen,placement,routing,drc,lvs,timing,goals -j 2``, 4,085 s) ended ``SIGNOFF PARTIAL
epc_slice_eco: 14 passed``, none failed (frozen 9 of 9, DRC, LVS, routing and timing among them). The top's trial ECO
sign-off (``--only frozen,placement,routing,drc,lvs,timing,goals,bench -j 5``) started once
the top's record run had passed DRC and LVS, and took 8,465 s::

    PASS  frozen       7 of 7 items passed, 527 s
    PASS  lvs          7 of 7 items passed, 1532 s
    PASS  routing      6 of 6 items passed, 3085 s
    PASS  exceptions   3 of 3 items passed, 8118 s
    PASS  drc          3 of 3 items passed, 8456 s
    SIGNOFF PARTIAL epc_top_eco (not signed off): 15 passed

None failed, so the spares of the new base layers are usable at both levels.

``make handoff`` wrote 49 files with a manifest, the top's LEF abstract (369.36 x 410.94 um,
3,503 pins) and timing models among them.

The slice was also run under the release bars on the same layout (``signoff run
signoff/epc_slice.toml -j 9 --release``, its own output folder), as the release run will
run it, and held to the record::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS epc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuild and CI
--------------

A clean clone of dd8f160 built both levels with ``make THREADS=8 LEVEL=epc_slice finish``,
``make THREADS=8 LEVEL=epc_slice abstract`` and ``make THREADS=4 LEVEL=epc_top finish``, and
``sha256sum --check`` of eco/released.sha256 passed for all four files. The release run will
do the same from a fresh clone.

CI (``.ci/run`` with ``CI_CORES=4``, an empty environment and no home folder) passed 12 of
12 steps in 3,554 s in a clean clone of fcddb7c, beside the top's record run.

Not run in this session: the release run (``make signoff RELEASE=1`` from a fresh clone),
which holds both levels to the release bars and the record above.
