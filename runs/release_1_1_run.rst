Release 1.1 run: make signoff RELEASE=1
=======================================

The release run
---------------

``make signoff RELEASE=1`` was run from a fresh clone of 9082f0b with an empty build folder
and no home folder, on 15 cores and 47 GB, on 26 December 2026 from 15:23 UTC, and nothing in
the clone was touched until it ended. It built both levels from the RTL with spare cells,
signed off the slice under the release bars while the top was built and checked, made and
checked the trial ECO of each level, signed off the top under the release bars, ran the top's
ECO sign-off once the top's run had passed DRC and LVS, and wrote the hand-off. Every step
passed, and both levels gave SIGNOFF PASS::

    PASS build_epc_slice (from 0 s, took 298 s)
    PASS views_epc_slice (from 298 s, took 38 s)
    PASS vt_epc_slice (from 336 s, took 2 s)
    PASS hold_share_epc_slice (from 338 s, took 2 s)
    PASS scan_shift_epc_slice (from 340 s, took 13 s)
    PASS floorplan_epc_slice (from 353 s, took 19 s)
    PASS gate_epc_slice (from 372 s, took 187 s)
    PASS equivalence_epc_slice (from 559 s, took 65 s)
    PASS spares_epc_slice (from 624 s, took 10 s)
    PASS eco_epc_slice (from 634 s, took 138 s)
    PASS spares_epc_slice_eco (from 772 s, took 11 s)
    PASS build_epc_top (from 336 s, took 823 s)
    PASS vt_epc_top (from 1159 s, took 6 s)
    PASS hold_share_epc_top (from 1165 s, took 3 s)
    PASS scan_shift_epc_top (from 1168 s, took 31 s)
    PASS floorplan_epc_top (from 1199 s, took 28 s)
    PASS gate_epc_top (from 1227 s, took 511 s)
    PASS equivalence_epc_top (from 1738 s, took 48 s)
    PASS spares_epc_top (from 1786 s, took 18 s)
    PASS flat_timing (from 1804 s, took 72 s)
    PASS xcheck_reset (from 1876 s, took 116 s)
    PASS signoff_epc_slice (from 336 s, took 1763 s)
    PASS eco_epc_top (from 1992 s, took 266 s)
    PASS spares_epc_top_eco (from 2258 s, took 16 s)
    PASS signoff_epc_slice_eco (from 783 s, took 3904 s)
    PASS signoff_epc_top (from 2099 s, took 8560 s)
    PASS signoff_epc_top_eco (from 2274 s, took 12490 s)
    PASS handoff (from 14764 s, took 106 s)

    make signoff took 14870 s
    28 passed, 0 failed

The clone rebuilt the released layouts bit for bit: the ECO stage of each level found the GDS
and netlist SHA-256 of eco/released.sha256 (``build/epc_slice/final.gds: OK`` and the other
three), the same as in the third attempt below.

Sign-off of the slice
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/epc_slice.toml -j 9 --release``, 1,763 s::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_embedding=2 bench_latency_cycles=17 synth_cells=48885 die_area_um2=20992 core_area_um2=19756 cell_area_um2=8452.5 wire_length_um=3.9514e+05 power_mw=190.06 period_ns=0.86956 setup_slack_ns=0.034906 hold_slack_ns=0.011338 timed_endpoints=69834 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS epc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +34.9 ps at SS, hold +11.3 ps at FF, static drop 0.99% on VDD and 0.83% on VSS against
1.5%, die 20,992 um2 against 20,993, utilization 66.1%, 57,966 cells placed, mutants 96.7%
(full draw) and 100% (control draw), lines 97.3% and branches 100%.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/epc_top.toml -j 11 --release``, 8,560 s::

    PASS  drc          3 of 3 items passed, 4501 s
    PASS  exceptions   3 of 3 items passed, 8327 s
    PASS  clocks       16 of 16 items passed, 8330 s
    PASS  sdc          21 of 21 items passed, 8353 s
    PASS  constrained  19 of 19 items passed, 8542 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_embedding=2 bench_latency_cycles=17 synth_cells=55151 die_area_um2=1.6136e+05 core_area_um2=1.5789e+05 cell_area_um2=13859 wire_length_um=1.5723e+06 power_mw=837.98 period_ns=0.86956 setup_slack_ns=0.069244 hold_slack_ns=0.010767 timed_endpoints=1.3312e+05 exceptions=17 excepted_endpoints=51072 max_delays_ns=10.87
    SIGNOFF PASS epc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +69.2 ps at SS, hold +10.8 ps at FF, static drop 1.05% on VDD and 1.02% on VSS against
1.5%, die 161,359 um2 against 161,360, DRC and LVS clean, 0 router violations, 83,029 cells
placed (249,686 at both levels as the levels check counts synthesized logic), mutants 93.3%
and 90.0%, lines 97.6% and branches 98.9%, power 838.0 mW with the slices (estimate).

Trial ECOs
~~~~~~~~~~

Each level's ECO stage moved input A of ``spare_g000_NAND2xp5_R_0`` from its group's tie-low
net to the tie-high net, routed the two nets with no marker, and wrote its own spare map with
that spare used; the spare check passed on each ECO's layout and map.

.. list-table::
   :header-rows: 1

   * - Level
     - ECO stage
     - ECO sign-off (frozen, placement, routing, drc, lvs, timing, goals, and bench at the top)
   * - Slice
     - 138 s
     - SIGNOFF PARTIAL, 14 passed, none failed, 3,904 s on 2 cores; frozen 9 of 9 (base layers, pins, outline and V6 to M9 unchanged), setup +34.9 ps, hold +11.3 ps
   * - Top
     - 266 s
     - SIGNOFF PARTIAL, 15 passed, none failed, 8,128 s on 6 cores from the top's DRC and LVS on; frozen 7 of 7 (base layers, pins, outline and V7 to M9 unchanged), DRC 258 rules with no marker, setup +69.2 ps, hold +10.8 ps

Own checks
~~~~~~~~~~

Vt: 0 SLVT instances at both levels. Hold buffers: 1.17% (slice) and 1.50% (top) of the cell
area. Scan shift, floorplan check, gate and equivalence of both layouts with the RTL: pass.
Flat timing of the top with the routed slices: setup +27.8 ps (SS), hold +8.3 ps (FF) in
``func``; ``shift`` +584.8 ps and +8.3 ps. Spare check: pass at both levels, on the released
layouts and on the ECO layouts with their own maps. Reset x-check: pass.

Hand-off
~~~~~~~~

``make handoff`` wrote 45 files to build/handoff/ with a manifest whose rows all name commit 9082f0b; the spare maps ``epc_slice/epc_slice.spares.tsv`` and ``epc_top/epc_top.spares.tsv`` are among them, and the GDS and final netlist of each level have the SHA-256 of eco/released.sha256. Lakelet-EPC releases, Release 1.1, Hand-off, lists every file with its SHA-256.

Not run here: the protocol models (``make model``) and CI.


Renewal of the top's record
---------------------------

The third attempt below failed only the record item ``excepted_endpoints``. Before the
release run, ``signoff run signoff/epc_top.toml --record --only exceptions -j 6`` was run
in the working build, whose GDS and netlists of both levels have the SHA-256 of
eco/released.sha256, from 13:01 to 15:22 UTC on 26 December 2026 (8,320 s, nearly all of it
the single-thread audit of the ``func`` mode at SS)::

    PASS  exceptions   3 of 3 items passed, 8320 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/excepted_endpoints: nothing fails under the pending row epc_top:record:excepted_endpoints: remove the row
            note: 3 figures were written to runs/signoff.csv, not compared
    figures: exceptions=17 excepted_endpoints=51072 max_delays_ns=10.87

It wrote 51,072 in place of 50,804 and left the other figures of the record as they were;
the pending row was removed with it (9082f0b), so the run's FAIL is the pending row's own
check asking for that.

The top's trial ECO sign-off, in the working build
--------------------------------------------------

The third attempt was stopped before the top's ECO sign-off had ended. Its whole list was
run again beside the record's renewal, on the same ECO layout in the working build:
``signoff run signoff/epc_top_eco.toml --only
frozen,placement,routing,drc,lvs,timing,goals,bench -j 6``, 13:09 to 15:32 UTC (8,559 s)::

    PASS  placement    4 of 4 items passed, 129 s
    PASS  frozen       7 of 7 items passed, 440 s
    PASS  bench        16 of 16 items passed, 460 s
    PASS  parasitics   3 of 3 items passed, 516 s
    PASS  electrical   13 of 13 items passed, 518 s
    PASS  slack        39 of 39 items passed, 528 s
    PASS  corners      11 of 11 items passed, 538 s
    PASS  lvs          7 of 7 items passed, 1380 s
    PASS  routing      6 of 6 items passed, 2974 s
    PASS  drc          3 of 3 items passed, 7682 s
    PASS  exceptions   3 of 3 items passed, 8245 s
    PASS  clocks       16 of 16 items passed, 8248 s
    PASS  sdc          21 of 21 items passed, 8270 s
    PASS  constrained  19 of 19 items passed, 8559 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PARTIAL epc_top_eco (not signed off): 15 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, antenna, power, ir, rebuilt, levels, faults, record

Frozen: 0 changes to base layers, pins, outline and the layers V7 to M9. DRC: 258 rules, no
marker. Setup +69.2 ps and hold +10.8 ps, as before the ECO.

Earlier attempts
----------------

The first attempt, from a clone of 7800c30, stopped at the slice's sign-off after 435 s with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``: make signoff passed ``--record`` and ``--release`` together. A release run now records
nothing and is held to runs/signoff.csv, and the record was renewed before the next attempt
from the working build, for the slice's placement (its cell area had grown 2.4% with the
spares) and the top's placement, routing and slack (setup +24.2 ps recorded, +69.2 ps now).
Figures of the other checks were left as release 1.0 recorded them, on the reading that they
moved by under 2%.

The second attempt, from a clone of de51d8d, lost the top's sign-off after 1,082 s: the kernel
ended it for want of memory (14.5 GB) while the top's ECO sign-off (a further 11 GB, and 6.8 GB
in one routing tile) and the slice's ECO sign-off (4.4 GB) ran beside it on the 47 GB
machine. make signoff now starts the top's ECO sign-off once the top's own run has passed its
DRC and LVS, gives it 6 cores, and raises its out-of-memory score so that it would be ended
first.

The third attempt
~~~~~~~~~~~~~~~~~

``make signoff RELEASE=1`` was run from a fresh clone of bdd8925 with an empty build folder
and no home folder, on 15 cores and 47 GB, on 26 December 2026 from 09:41 UTC. It built both
levels from the RTL with spare cells, signed off the slice under the release bars while the
top was built and checked, made and checked the trial ECO of each level, signed off the top
and wrote the hand-off. The slice passed. The top failed one item of its record comparison,
and every other step that ended passed; the run was stopped while the top's ECO sign-off and
the hand-off were still to end::

    PASS build_epc_slice (from 0 s, took 292 s)
    PASS views_epc_slice (from 292 s, took 31 s)
    PASS vt_epc_slice (from 323 s, took 2 s)
    PASS hold_share_epc_slice (from 325 s, took 2 s)
    PASS scan_shift_epc_slice (from 327 s, took 12 s)
    PASS floorplan_epc_slice (from 339 s, took 14 s)
    PASS gate_epc_slice (from 353 s, took 155 s)
    PASS equivalence_epc_slice (from 508 s, took 58 s)
    PASS spares_epc_slice (from 566 s, took 9 s)
    PASS eco_epc_slice (from 575 s, took 121 s)
    PASS spares_epc_slice_eco (from 696 s, took 9 s)
    PASS build_epc_top (from 323 s, took 723 s)
    PASS vt_epc_top (from 1046 s, took 5 s)
    PASS hold_share_epc_top (from 1051 s, took 3 s)
    PASS scan_shift_epc_top (from 1054 s, took 35 s)
    PASS floorplan_epc_top (from 1089 s, took 23 s)
    PASS gate_epc_top (from 1112 s, took 434 s)
    PASS equivalence_epc_top (from 1546 s, took 46 s)
    PASS spares_epc_top (from 1592 s, took 16 s)
    PASS flat_timing (from 1608 s, took 69 s)
    PASS xcheck_reset (from 1677 s, took 107 s)
    PASS signoff_epc_slice (from 323 s, took 1520 s)
    PASS eco_epc_top (from 1784 s, took 268 s)
    PASS spares_epc_top_eco (from 2052 s, took 17 s)
    PASS signoff_epc_slice_eco (from 705 s, took 3663 s)
    FAIL signoff_epc_top (from 1844 s, took 8043 s)

The layouts are those of runs slice-14 and top-28 (run record Spare cells at both levels). The clone rebuilt them
exactly: the ECO stage of each level found the GDS and netlist SHA-256 of eco/released.sha256,
which came from the working build of the same inputs, and a write of the slice's GDS there
with both of its LEF views beside the DEF gave the same SHA-256 as before.

Sign-off of the slice in the third attempt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/epc_slice.toml -j 9 --release``, 1,520 s: SIGNOFF PASS, 29 passed
(frozen, antenna, rebuilt, levels and faults not applicable). Setup +34.9 ps at SS, hold
+11.3 ps at FF, static drop 0.99% on VDD and 0.83% on VSS against 1.5%, die 20,992 um2
against 20,993, utilization 66.1%, 57,966 cells placed, mutants 96.7% (full draw) and 100%
(control draw), record 16 of 16 within 2% of runs/signoff.csv.

Sign-off of the top in the third attempt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/epc_top.toml -j 11 --release``, 8,043 s: SIGNOFF FAIL, 29 passed, record
failed::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 51072, recorded as 50804 (within 0.02)
    SIGNOFF FAIL epc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: setup +69.2 ps at SS, hold +10.8 ps at FF, static drop 1.05% on
VDD and 1.02% on VSS against 1.5%, die 161,359 um2 against 161,360, DRC and LVS clean, 0
router violations, mutants 93.3% and 90.0%, power 838.0 mW with the slices (estimate). The
failing figure counts the endpoints under timing exceptions. The 134 spare flops (123 on
``clk_core``, 11 on ``clk_ring``) add two such endpoints each, 268 in all (0.5%), and the
record holds the figure within 0.02, which a count meets only when equal. It is a
figure that the spares moved and that was not renewed before the run; the exceptions audit
that renews it takes about two hours at the top, so it was left for the next run and stands
in signoff/pending.

Trial ECOs in the third attempt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each level's ECO stage moved input A of ``spare_g000_NAND2xp5_R_0`` from its group's tie-low
net to the tie-high net, routed the two nets with no marker in one round, and wrote its own
spare map with that spare used; the spare check passed on the ECO's layout and map.

.. list-table::
   :header-rows: 1

   * - Level
     - ECO stage
     - ECO sign-off (frozen, placement, routing, drc, lvs, timing, goals, and bench at the top)
     - Figures
   * - Slice
     - 121 s
     - PARTIAL, 14 passed, none failed, 3,663 s on 2 cores
     - cells added, removed, moved and resized 0; 2 nets rerouted; setup +34.9 ps, hold +11.3 ps
   * - Top
     - 268 s
     - frozen, placement, bench, parasitics, electrical, slack, corners, LVS and routing passed on 6 cores; DRC and the timing audits were still running when this was written
     - setup +69.2 ps, hold +10.8 ps (the stage's own timing report)

Own checks in the third attempt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Vt: 0 SLVT instances at both levels. Hold buffers: 1.17% (slice) and 1.50% (top) of the cell
area. Scan shift: 8 chains in the slice and 45 at the top shift through their traced
lengths. Floorplan check and gate: pass at both levels. Equivalence of both layouts with the
RTL: pass. Flat timing of the top with the routed slices: setup +27.8 ps (SS), hold +8.3 ps
(FF), in ``func``; ``shift`` +584.8 ps and +8.3 ps. Spare check: pass at both levels (farthest
logic cell 16.7 um and 26.8 um from a spare of each type). Reset x-check: pass.

Not run or not shown here: the protocol models, and a whole top sign-off with ``--record``
for the exceptions figures.
