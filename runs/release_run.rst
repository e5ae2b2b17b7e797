Release run: one clean make signoff
===================================

``make signoff`` was run once from a fresh clone of e0e6156 with an empty build folder and
an empty home folder, on 15 cores, on 26 December 2026 (01:40 to 04:15 UTC). It built the technology view, both levels from
the RTL to GDS, signed off the slice while the top was built and checked, signed off the
top, and wrote the hand-off. Every step passed, and it took 9,274 s (2 hours 35 minutes)::

    15 cores: 8 for the slice's flow, 9 for its sign-off and 2 for its checks, 4 for the top's flow and checks, 11 for the top's sign-off
    PASS build_epc_slice (from 0 s, took 270 s)
    PASS views_epc_slice (from 270 s, took 26 s)
    PASS vt_epc_slice (from 296 s, took 2 s)
    PASS hold_share_epc_slice (from 298 s, took 1 s)
    PASS scan_shift_epc_slice (from 299 s, took 8 s)
    PASS floorplan_epc_slice (from 307 s, took 13 s)
    PASS gate_epc_slice (from 320 s, took 140 s)
    PASS equivalence_epc_slice (from 460 s, took 43 s)
    PASS build_epc_top (from 296 s, took 560 s)
    PASS vt_epc_top (from 856 s, took 4 s)
    PASS hold_share_epc_top (from 860 s, took 2 s)
    PASS scan_shift_epc_top (from 862 s, took 22 s)
    PASS floorplan_epc_top (from 884 s, took 21 s)
    PASS gate_epc_top (from 905 s, took 423 s)
    PASS equivalence_epc_top (from 1328 s, took 52 s)
    PASS flat_timing (from 1380 s, took 65 s)
    PASS xcheck_reset (from 1445 s, took 130 s)
    PASS signoff_epc_slice (from 296 s, took 1312 s)
    PASS signoff_epc_top (from 1608 s, took 7576 s)
    PASS handoff (from 9184 s, took 90 s)
    make signoff took 9274 s
    20 passed, 0 failed

The limits are the specification's current ones: the static drop is shared 1.5% inside a
slice and 1.5% at the top, and each level's outline is a goal of at most its frozen die
area. The slice's layout is identical to the one signed off before (the same DEF SHA-256),
and the top's differs from top-25 by the hold repair's setup guard and the ECO on
``scan_en`` (runs/top_port_setup.rst). This layout is run top-26 in the run table.

Sign-off of the slice
---------------------

``signoff run signoff/epc_slice.toml -j 9 --record``, 1,312 s::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  crossings    2 of 2 items passed, 158 s
    PASS  macros       7 of 7 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  electrical   13 of 13 items passed, 225 s
    PASS  parasitics   3 of 3 items passed, 227 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  corners      11 of 11 items passed, 236 s
    PASS  rtl          6 of 6 items passed, 277 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  bench        15 of 15 items passed, 319 s
    PASS  routing      6 of 6 items passed, 817 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1112 s
    PASS  power        3 of 3 items passed, 1116 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  mutants      2 of 2 items passed, 1282 s
    PASS  exceptions   3 of 3 items passed, 1302 s
    PASS  constrained  19 of 19 items passed, 1302 s
    PASS  clocks       10 of 10 items passed, 1302 s
    PASS  sdc          20 of 20 items passed, 1304 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS epc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off of the top
-------------------

``signoff run signoff/epc_top.toml -j 11 --record``, 7,576 s::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  placement    4 of 4 items passed, 82 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  grid         7 of 7 items passed, 205 s
    PASS  crossings    7 of 7 items passed, 279 s
    PASS  macros       11 of 11 items passed, 354 s
    PASS  parasitics   3 of 3 items passed, 497 s
    PASS  electrical   13 of 13 items passed, 499 s
    PASS  equiv        6 of 6 items passed, 501 s
    PASS  rtl          6 of 6 items passed, 555 s
    PASS  corners      11 of 11 items passed, 733 s
    PASS  slack        39 of 39 items passed, 734 s
    PASS  gatesim      24 of 24 items passed, 895 s
    PASS  power        4 of 4 items passed, 1046 s
    PASS  lvs          7 of 7 items passed, 1259 s
    PASS  ir           2 of 2 items passed, 1705 s
    PASS  routing      6 of 6 items passed, 2135 s
    PASS  mutants      2 of 2 items passed, 2498 s
    PASS  drc          3 of 3 items passed, 3709 s
    PASS  exceptions   3 of 3 items passed, 7320 s
    PASS  clocks       16 of 16 items passed, 7323 s
    PASS  sdc          21 of 21 items passed, 7343 s
    PASS  constrained  19 of 19 items passed, 7560 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS epc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures against the limits
--------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Slice
     - Top
   * - Setup slack at SS, 1.15 GHz, 5% OCV, 26 ps uncertainty
     - at least 0
     - +27.5 ps
     - +24.2 ps
   * - Hold slack at FF, 8 ps uncertainty
     - at least 0
     - +12.1 ps
     - +11.1 ps
   * - Flat timing of the top with the routed slices (own check)
     - at least 0
     -
     - +14.6 ps setup, +10.0 ps hold
   * - Die area
     - at most 20,993 um2 slice, 161,360 um2 top
     - 20,992 um2
     - 161,359 um2
   * - Utilization
     - 66%
     - 65.1%
     - not a partition
   * - Plain channel between partitions
     - at most 10 um
     -
     - 8.10 um (floorplan check)
   * - Static IR drop, VDD and VSS
     - 1.5% slice, 1.5% top
     - 0.99% VDD, 0.83% VSS (6.95 mV)
     - 0.85% VDD, 1.02% VSS (7.15 mV)
   * - Hold buffers (own check)
     - under 7% of cell area
     - 1.07%
     - 1.29%
   * - SLVT instances (Vt report)
     - 0
     - 0
     - 0
   * - Sustained concatenate rate
     - 2.0 cycles per embedding
     - 2.0
     - 2.0
   * - Latency, last contribution to first egress flit
     - at most 18 cycles
     - 17
     - 17 (16 when the port stays with its slice)
   * - Coverage, lines and branches
     - 90% each
     - 97.3%, 100.0%
     - 97.6%, 98.9%
   * - Mutants caught, full and control draw
     - 26 of 30, 14 of 20
     - 90.0%, 100.0%
     - 93.3%, 90.0%
   * - Power, workload at TT (estimate)
     -
     - 189.5 mW
     - 835.5 mW with the slices
   * - Cells (plan 65,000 a slice, 30,000 top, 290,000 as placed)
     -
     - 48,690 synthesized, 56,039 placed
     - 54,981 synthesized, 79,540 placed; 303,696 placed at both levels

The mutants of the top's draws were caught at 93.3% of the full draw (28 of 30) and 90.0% of the control draw (18 of 20); the survivors are 4 and 11 of
the full draw and 103 and 106 of the control draw, whose reasons are in Lakelet-EPC design
checks, Mutant survivors. Mutant 92 is now caught by the ``lookup_queue`` test. The slice's
draws were caught at 90.0% (27 of 30) and 100.0% (20 of 20), with survivors 5, 18 and 26 of the full draw, which
have no test of their own yet.

What failed on the way
----------------------

Two earlier clean runs were stopped, and neither result is used.

The first, from 1af27fc, was stopped after the slice's sign-off had started, when the
analysis of the top's receive ports (runs/top_port_setup.rst) found hold padding on the
pins' stems. The top's flow got the hold repair's setup guard.

The second, from b46bf89, passed the slice's sign-off and every own check but one: the
flat timing of the top with its routed slices read -1.0 ps (func, SS) on ``scan_en`` into
slice 2. It was stopped during the top's sign-off. The bound on ``scan_en`` ignores clock
latency, and the slice's timing model counts the slice's insertion into its setup, so
sign-off and the top's repair saw about 160 ps of slack on the path. The top's finish stage
now swaps the 933 buffers and inverters of the ``scan_en`` distribution to LVT, and the
flat timing reads +14.6 ps (a path inside a slice) in this run.

During the second run the hand-off's constraints were also found to read the top's receive
paths 31 ps better than sign-off: they counted the port budgets from the mean clock arrival
without the derate on the reference register. They now count from the reference register's
late and early arrivals and give +12.2 ps against sign-off's +12.5 ps on top-25. The fix
was in place before this run.

The clone was brought forward to c7b0d3d during the top's sign-off. The commits between
change only this run table's records and the specification, so the hand-off's manifest
names c7b0d3d, whose design inputs are those of e0e6156.

On the released top the hand-off's SS constraints read +16.2 ps of worst setup slack
against sign-off's +24.2 ps, because the reference register is chosen at one corner alone
and its late arrival differs from that of sign-off's choice.

The picture of the routed top (runs/epc_top_route.png) is drawn from this run's layout with
``make picture LEVEL=epc_top PICTURE_STAGE=final``.

Not run
-------

The protocol models (``make model``) and the slice's unit benches are not part of
``make signoff``. The run was made once; its repeatability rests on the slice's layout
coming out identical to the one signed off in the session before.
