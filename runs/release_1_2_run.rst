Release 1.2: ECOs and record runs
=================================

Release 1.2 is made by two metal-only ECOs on the released 1.1 layouts of the working
build, whose GDS and final netlists matched eco/released.sha256 before each ECO started:
``age_tick`` in the slice (a tick of 1,024 cycles from a 10-bit counter) and ``revision``
at the top (``ID`` revision 0x02), both from the 1.2 tree of ``make tree-1.2``. The runs
below were made on 26 December 2026 in the working build with the ECO inputs of commit
297a7da. The tests of the tree are recorded in Release 1.2: bench
and function runs.

Slice ECO
---------

The first patch took the carry into bit 8 from the released counter's ripple chain. Its
path through seven released gates and four spares, two of them 20 um apart, missed setup::

    Endpoint: spare_g013_SDFHx1_R_0
      725.9 ^ _081599_/Y (NOR2xp33_ASAP7_75t_R)          carry into bit 7
     1221.0 ^ spare_g028_NOR2xp33_R_0/Y (NOR2xp33_ASAP7_75t_R)
    -224.3   slack (VIOLATED)

The patch now decodes all ones of bits 7:0 again from the counter's flops and the tick's own
decode of bits 4:1 (two NOR2, one AND2, one NAND2), drives the carry to bit 9's group
through a spare buffer, and puts bit 9's XOR and clear beside its flop. Its worst path at SS
is the tick register's, through the released decode and one spare AND2.

A third attempt routed the ECO on M2 to M4 alone, to change fewer masks. Bounding the
detailed router's top layer made it route again every net with wire above M4::

    [WARNING DRT-9675] 8327 nets have wire above the top routing layer and are routed anew.
    [INFO DRT-0199]   Number of violations = 72346.

It was stopped. Bounding the global route alone left the via counts on V4 and V5 about as
they were, because the old nets that the ECO reconnects (the counter's reset buffers among
them) are routed whole again. The ECOs therefore route on the level's signal layers, and
the frozen layers of each 1.2 configuration begin above the highest layer that changed.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Group
     - Farthest load, um
     - Role
   * - spare_g028_SDFHx1_R_0
     - SDFHx1_ASAP7_75t_R
     - 28
     - 5.2
     - ``tick_count[8]``
   * - spare_g013_SDFHx1_R_0
     - SDFHx1_ASAP7_75t_R
     - 13
     - 29.9
     - ``tick_count[9]``
   * - spare_g028_NOR2xp33_L_extra_0, spare_g028_NOR2xp33_R_extra_0
     - NOR2xp33 (LVT, RVT)
     - 28
     - 1.7, 1.6
     - all ones of bits 6:5 and of bits 7 and 0
   * - spare_g028_AND2x2_L_0, spare_g028_NAND2xp5_L_0
     - AND2x2, NAND2xp5 (LVT)
     - 28
     - 1.5, 1.3
     - all ones of bits 7:0, inverted
   * - spare_g028_XOR2xp5_L_0, spare_g028_AND2x2_R_0
     - XOR2xp5 (LVT), AND2x2 (RVT)
     - 28
     - 1.4, 1.2
     - next state of bit 8
   * - spare_g028_NOR2xp33_L_0, spare_g028_BUFx4f_L_0
     - NOR2xp33, BUFx4f (LVT)
     - 28
     - 0.6, 30.7
     - carry into bit 9, to group 13
   * - spare_g013_XOR2xp5_R_0, spare_g013_NOR2xp33_R_0
     - XOR2xp5, NOR2xp33 (RVT)
     - 13
     - 0.9, 0.8
     - next state of bit 9
   * - spare_g028_NOR2xp33_R_0, spare_g013_AND2x2_L_0
     - NOR2xp33 (RVT), AND2x2 (LVT)
     - 28, 13
     - 29.4, 20.1
     - tick: released next state while bits 9:8 are set

The patch changed 38 pins on 24 nets, and the router left no marker in its first round.
Made again after the ECO stage gained its electrical check (Top ECO below), it gave the
same DEF, netlist, GDS, parasitics, spare map and timing views, byte for byte.
The spare check on the ECO's map passed with the 14 used spares counted as logic: the
farthest logic cell from an unused spare of its type is 19.74 um (AND2x2_ASAP7_75t_L, bound
20 um), against 16.7 um in 1.1. The slice's LEF written from the ECO database equals the
released one byte for byte (``make eco-views``).

Top ECO
-------

The read data register of the ring node loads bit 0 low and bit 1 high when the released
decode of a read of address 0 (consume, read, address 0) is high. Four spares of group 47
make it: an INVx4 and an AND2x2 for bit 0, a NOR2xp33 and an INVx4 for bit 1. The patch
changed 12 pins on 8 nets, and the router left no marker.

The first patch took the select from the decode's NOR4xp25, whose new wire to group 47
(about 19 um) set the slew at the spares' pins over the limit. The ECO stage reported it
and passed, and the top's first record run failed on it after 772 s and was stopped::

    FAIL  electrical   11 of 13 items passed, 772 s
        fail slew/func/SS: 3 pins over; worst spare_g047_INVx4_R_0/A 0.3611 ns (at most 0.32)

The patch now takes the select from the decode's buffered copy (``rebuffer14194``, a
BUFx2), and the ECO stage fails, with its layout removed, when a slew, load or fanout is
over its limit. Run again with the first patch, the stage failed so::

    spare_g047_INVx4_R_0/A                320.00  354.87  -34.87 (VIOLATED)
    Error: eco_route.tcl, 262 eco: a slew, load or fanout is over its limit, in build/epc_top/eco/slewtest/reports/final_electrical.txt The spare check on the
top's ECO map passed, the farthest logic cell 29.21 um from an unused AND2x2_ASAP7_75t_L
(bound 30 um), against 26.8 um in 1.1. The AND2x2 for bit 0 is 17.7 um from the register
that it feeds, the other three spares within 10 um of their loads. The top's ECO GDS holds the slice's ECO GDS
(``gds_diff.py holds``, 277 cells), and the same check failed when pointed at the 1.1
slice's GDS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (``make eco-report`` and the own checks)
     - Slice ``age_tick``
     - Top ``revision``
   * - ECO paths, setup at SS / FF
     - +209.0 / +548.0 ps
     - +4,617.8 / +5,061.6 ps
   * - ECO paths, hold at SS / FF
     - +121.0 / +52.9 ps
     - +153.0 / +61.4 ps
   * - Nets whose connections changed
     - 24
     - 8
   * - Layers that differ from 1.1
     - M1 to M6, V1 to V5 (11)
     - the top's own M1 to M7, V1 to V6, with the slice's (13)
   * - Spares used
     - 14 (2 flops, 12 gates)
     - 4 gates
   * - Hold buffers, share of cell area
     - 1.17%
     - 1.50%
   * - Flat timing with the ECO'd slices, setup at SS / hold at FF
     - 
     - +27.8 / +8.3 ps

M1 differs only in the enclosures of the V1 vias on the spares' and loads' pins. Vt, scan
shift, floorplan, equivalence with the 1.2 RTL, the spare check and the reset x-check on the
1.2 tree passed on both ECO layouts.

The equivalence check of the slice's ECO netlist against the 1.2 RTL first ended without an
answer, with no partner for ``tick_count[8]`` and ``[9]``::

    registers without partner (none found): golden u_match.tick_count[8]$_DFF_P_,
    golden u_match.tick_count[9]$_DFF_P_, candidate spare_g000_SDFHx1_R_0, ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With the patch's list of which spare becomes which register applied to a copy of the
netlist, it passed (``Verdict: EQUIVALENT (exit 0)``), and so did the top's. The released
1.1 netlist of the slice, checked the same way against the 1.2 RTL, ended without a proof
(exit 2), which the check counts as a failure. The rename itself stops when a listed flop
is not in the netlist, and ``scripts/eco_pick.py`` stops when no spare of a type keeps the
bound (both seen with a bound of 17.5 um and a made-up spare name).

Record runs
-----------

Both 1.2 configurations ran whole with ``--record`` on the ECO layouts above, the slice's
first, so that the top's ``levels`` check reads its report.

::

    signoff run signoff/epc_slice_1_2.toml --record -j 9
    SIGNOFF PASS epc_slice_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice's run took about 25 minutes. Its frozen check passed 9 of 9 items with 26 nets
rerouted, and the cell goals (added, removed, moved, resized) are 0. Setup slack is +34.9 ps
at SS and hold +11.3 ps at FF, as in 1.1, drop 0.99% (6.95 mV), power 190.1 mW.

The top's record run, on the ECO with the buffered select, took 9,167 s at ``-j 11``, the
single-thread timing audits being the longest part::

    signoff run signoff/epc_top_1_2.toml --record -j 11
    PASS  electrical   13 of 13 items passed, 770 s
    PASS  frozen       7 of 7 items passed, 931 s
    PASS  drc          3 of 3 items passed, 5203 s
    PASS  exceptions   3 of 3 items passed, 8930 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS epc_top_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen check counted 8 nets rerouted and no cell added, removed, moved or resized.
Setup slack is +69.2 ps at SS and hold +10.8 ps at FF, drop 1.05% (7.37 mV) and power
838.0 mW, the figures of 1.1. The top's mutants were caught at 96.7% (full draw) and 90.0%
(control draw). ``levels`` read the slice's record run.

The hand-off of release 1.2 (``make handoff-1.2``) was gathered in the working build from
the ECO layouts and the record runs' parasitics: 45 files with their manifest, the spare
maps with their ``used`` columns among them.

CI
--

``env -i PATH=$PATH CI_CORES=4 bash .ci/run`` in a clean clone of 65d85d0 passed 16 of 16
steps in 3,245 s, beside the top's record run. The steps of release 1.2's tree (the tree,
the design and bench checks of both 1.2 configurations and the tree's unit benches) took
1 s, 220 s, 244 s and 250 s.

Release run
-----------

One clean ``make signoff RELEASE=1`` from a fresh clone of 5cf0746 (empty build folder, no home folder, clone untouched until the end, 27 December 2026 from 00:52 UTC) ended in 10,566 s (2 hours 56 minutes) with 30 of 30 steps passed: the rebuilt 1.1 layouts matched eco/released.sha256, both ECOs were made, ``SIGNOFF PASS epc_slice_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS epc_top_1_2: 31 passed; not applicable: antenna, rebuilt, faults``, every check of the project's own passed on the ECO layouts, and the hand-off of release 1.2 was built (45 files in build/handoff_1_2).

Every step, with its start and length in seconds from the start of the run:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - From
     - Took
   * - build_epc_slice
     - pass
     - 0
     - 243
   * - views_epc_slice
     - pass
     - 243
     - 30
   * - released_epc_slice
     - pass
     - 273
     - 1
   * - tree_1_2
     - pass
     - 274
     - 0
   * - eco_synth_epc_slice
     - pass
     - 274
     - 15
   * - eco_epc_slice
     - pass
     - 289
     - 158
   * - eco_views_epc_slice
     - pass
     - 447
     - 57
   * - vt_epc_slice_age_tick
     - pass
     - 504
     - 3
   * - hold_share_epc_slice_age_tick
     - pass
     - 507
     - 1
   * - scan_shift_epc_slice_age_tick
     - pass
     - 508
     - 13
   * - floorplan_epc_slice_age_tick
     - pass
     - 521
     - 18
   * - equivalence_epc_slice_age_tick
     - pass
     - 539
     - 27
   * - spares_epc_slice_age_tick
     - pass
     - 566
     - 9
   * - eco_report_epc_slice_age_tick
     - pass
     - 575
     - 69
   * - build_epc_top
     - pass
     - 274
     - 557
   * - released_epc_top
     - pass
     - 831
     - 1
   * - eco_synth_epc_top
     - pass
     - 832
     - 21
   * - eco_epc_top
     - pass
     - 853
     - 261
   * - vt_epc_top_revision
     - pass
     - 1114
     - 4
   * - hold_share_epc_top_revision
     - pass
     - 1118
     - 2
   * - scan_shift_epc_top_revision
     - pass
     - 1120
     - 22
   * - floorplan_epc_top_revision
     - pass
     - 1142
     - 25
   * - equivalence_epc_top_revision
     - pass
     - 1167
     - 24
   * - spares_epc_top_revision
     - pass
     - 1191
     - 13
   * - eco_report_epc_top_revision
     - pass
     - 1204
     - 222
   * - flat_timing_1_2
     - pass
     - 1426
     - 65
   * - xcheck_reset_1_2
     - pass
     - 1491
     - 105
   * - signoff_epc_slice_1_2
     - pass
     - 504
     - 1260
   * - signoff_epc_top_1_2
     - pass
     - 1764
     - 8705
   * - handoff_1_2
     - pass
     - 10469
     - 97

Every row of the hand-off manifest (build/handoff_1_2/manifest.tsv, 45 files) names commit
5cf0746 with no local change, and the clone's rebuilt 1.1 GDS and netlists still match
eco/released.sha256 after the run.
