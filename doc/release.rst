Lakelet-EPC releases
====================

Release 2.0
-----------

Release 2.0 is a new base-layer release of both levels with the function of release 1.2, except that the matcher releases drained contexts in turn, so that a completed embedding leaves within the bound of Lakelet-EPC interface, Egress ports (Lakelet-EPC specification, Releases). Its purpose is the top's area: the south band of release 1.x, which held little besides the merger's output stages, is gone, and the merger stands in the spine's south end between the south slices. The top's die falls from 369.36 x 436.86 um (161,359 um2) to 369.36 x 410.94 um (151,785 um2), 5.9% less, within the goal of 151,790 um2. The slice keeps its outline, pins and grid, and its LEF is byte for byte that of release 1.1.

Status. Release 2.0 is signed off. One clean ``make signoff RELEASE=1`` from a fresh clone of e9aa469 (empty build folder, empty environment, no home folder, clone untouched until the end, 27 December 2026 from 21:23 UTC) ended in 7,680 s with 28 of 28 steps passed: both levels rebuilt to the SHA-256 in eco/released.sha256, ``SIGNOFF PASS epc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS epc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults`` under the release bars, held to runs/signoff.csv, every check of the project's own passed, both trial ECOs were made and passed their own sign-offs (PARTIAL 14 and 15 passed, the checks of a metal-only change), and the hand-off was written (49 files, Hand-off below). Its record is the run record Release 2.0: release run. Commit e9aa469 holds the design inputs of c7c51e7, whose record run (one clean ``make signoff``, 27 December 2026 from 18:47 UTC, 28 of 28 steps in 6,446 s, ``--record``) wrote runs/signoff.csv and eco/released.sha256 from the same layouts (run record Release 2.0: matcher release order and record runs). CI passed 12 of 12 steps on e9aa469.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- rtl/ holds release 1.2's two RTL changes (the matcher's tick of 1,024 cycles, ``ID`` revision 0x02) and tb/ its test changes. The 1.2 source tree, its diffs, patch scripts, configurations, ECO views and hand-off are gone from the build (Lakelet-EPC design review, A2).
- The slice's floorplan takes its core as given (2,411 sites by 562 rows) and places every signal pin from the released interface, and ``make abstract`` compares the LEF with that interface (A1, A6).
- The route stage repairs hold once more after its slew repair (A7).
- The top has no south band. The merger stands in the spine's south end, and the ring's reset synchronizer in a fence on the spine's west side level with the channel.
- The bump array has 10 rows a rail (90 bumps), at the height that a static drop solve of the placed top chose (``make drop-solve``, scripts/bumps.py) (A3).
- The hand-off carries the top's LEF abstract and timing models.
- eco/released.sha256 holds the 2.0 layouts (A4).
- The matcher releases drained contexts to the readout in turn, from the context above the one released last, instead of lowest first (Lakelet-EPC specification, Contexts). The testbench's ``completion_wait`` test checks that no completed embedding waits more than 2,000 cycles for its egress under sustained back-pressure, and that the pick wraps to a context below the last one released.
- Outside the slices the top's floorplan blocks every row end that lies more than 5.4 um beyond the last M7 feed of either rail, and soft-blocks every other row of the 5.4 um along the north edge, where the receive pins' buffers crowd. The finish stage removes those blockages before the fill.

Figures of releases 1.2 and 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice 2.0
     - Top 1.2
     - Top 2.0
   * - Die area
     - 20,992 um2
     - 20,992 um2
     - 161,359 um2
     - 151,785 um2
   * - Core area
     - 19,756 um2
     - 19,756 um2
     - 157,894 um2
     - 148,433 um2
   * - The top's own cells and SRAMs over its core outside the slices
     -
     -
     - 26.3% (19,477 of 73,925 um2)
     - 30.4% (19,621 of 64,463 um2)
   * - Setup slack at SS
     - +34.9 ps
     - +14.6 ps
     - +69.2 ps
     - +60.0 ps
   * - Hold slack at FF
     - +11.3 ps
     - +8.7 ps
     - +10.8 ps
     - +10.1 ps
   * - Flat timing of the top, setup and hold
     -
     -
     - +27.8 ps, +8.3 ps
     - +5.2 ps, +8.9 ps
   * - Static IR drop, VDD and VSS
     - 0.99%, 0.83%
     - 0.99%, 0.83%
     - 1.05%, 1.02%
     - 1.42%, 1.07%
   * - Power, workload at TT (estimate)
     - 190.1 mW
     - 190.3 mW
     - 838.0 mW
     - 840.3 mW
   * - Hold buffers, share of cell area
     - 1.17%
     - 1.45%
     - 1.50%
     - 1.36%
   * - Farthest logic cell from a spare of each type
     - 19.74 um
     - 16.4 um
     - 29.21 um
     - 27.1 um
   * - Spare cells (groups)
     - 1,831 (71), 14 in use
     - 1,823 (71)
     - 3,086 (123), 4 in use
     - 2,587 (103)
   * - Cells, synthesized and placed
     - 49,219 and 57,966
     - 49,027 and 59,084
     - 54,926 and 83,029
     - 55,179 and 81,185

The 1.2 figures come from its record runs and own checks (run record Release 1.2: ECOs and record runs), and its timing, drop and power equal those of the 1.1 layouts, which its ECOs left in place. The 2.0 figures come from the release run of e9aa469 and its own checks (run record Release 2.0: release run), and equal those of the record run of c7c51e7. The slice's setup slack fell from +28.2 to +14.6 ps and the flat timing's from +18.6 to +5.2 ps on a path inside the slice's FP32 adders, which the matcher's change does not touch, so it is the spread of a new placement.

Hand-off
~~~~~~~~

``make handoff`` in the release run wrote 49 files to build/handoff/ with a manifest (build/handoff/manifest.tsv) whose every row names commit e9aa469. The table lists the views, with the first 16 digits of each SHA-256 from that manifest; the GDS and final netlist of each level have the SHA-256 of eco/released.sha256. Lakelet-EPC integration notes, Hand-off views, says how each view is read.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Bytes
     - SHA-256 (first 16)
   * - ``epc_slice/epc_slice.gds``
     - GDS, cells merged
     - 78,858,136
     - ``3ee9d2fd63e9b7e6``
   * - ``epc_slice/epc_slice.final.v``
     - netlist after routing
     - 9,950,251
     - ``e40fae03602f1a23``
   * - ``epc_slice/epc_slice.synth.v``
     - netlist after synthesis
     - 6,609,862
     - ``32dcdd4f4f6c6a58``
   * - ``epc_slice/epc_slice.spares.tsv``
     - spare map
     - 180,993
     - ``8fd3bab6886386c6``
   * - ``epc_top/epc_top.gds``
     - GDS, cells merged
     - 237,002,106
     - ``41b7cedf847b8e80``
   * - ``epc_top/epc_top.final.v``
     - netlist after routing
     - 19,591,889
     - ``1d3806ccd3f9566a``
   * - ``epc_top/epc_top.synth.v``
     - netlist after synthesis
     - 7,950,052
     - ``c9b42ac89966147b``
   * - ``epc_top/epc_top.spares.tsv``
     - spare map
     - 260,682
     - ``2e59062c4abdafa3``
   * - ``epc_slice/epc_slice.ss_tt_ff.spef``
     - parasitics, ss, tt, ff
     - 101,415,933
     - ``b8962a7e3a6d077b``
   * - ``epc_top/epc_top.ss_tt_ff.spef``
     - parasitics, ss, tt, ff
     - 199,940,708
     - ``697bfce6bfe6a579``
   * - ``epc_slice/epc_slice.lef``
     - LEF abstract
     - 303,326
     - ``46052d0f87ef4abb``
   * - ``epc_slice/epc_slice_ss.lib``
     - timing model, ss
     - 2,856,818
     - ``12ad443b3e8abb18``
   * - ``epc_slice/epc_slice_tt.lib``
     - timing model, tt
     - 2,868,399
     - ``ef2144a44724c74a``
   * - ``epc_slice/epc_slice_ff.lib``
     - timing model, ff
     - 2,881,875
     - ``2e2c5fb02e7a183d``
   * - ``epc_top/epc_top.lef``
     - LEF abstract
     - 551,774
     - ``78acf89d0dea3559``
   * - ``epc_top/epc_top_ss.lib``
     - timing model, ss
     - 9,627,431
     - ``de9d0f845cfd74ad``
   * - ``epc_top/epc_top_tt.lib``
     - timing model, tt
     - 9,582,873
     - ``2293bf96ecd6d884``
   * - ``epc_top/epc_top_ff.lib``
     - timing model, ff
     - 9,508,452
     - ``3bb894006ea86dc5``
   * - ``epc_slice/clock/func_ss.txt``
     - clock arrival, func, ss
     - 190
     - ``10ab4b832eda60ba``
   * - ``epc_slice/epc_slice.func.ss.sdc``
     - constraints, func, ss
     - 2,343
     - ``ccb11473b91cd75e``
   * - ``epc_slice/clock/func_tt.txt``
     - clock arrival, func, tt
     - 183
     - ``89afad62e048ccec``
   * - ``epc_slice/epc_slice.func.tt.sdc``
     - constraints, func, tt
     - 2,315
     - ``af013490df504f65``
   * - ``epc_slice/clock/func_ff.txt``
     - clock arrival, func, ff
     - 199
     - ``68284ca548c68140``
   * - ``epc_slice/epc_slice.func.ff.sdc``
     - constraints, func, ff
     - 2,379
     - ``c53d3bf536a5e2dd``
   * - ``epc_slice/clock/shift_ss.txt``
     - clock arrival, shift, ss
     - 190
     - ``10ab4b832eda60ba``
   * - ``epc_slice/epc_slice.shift.ss.sdc``
     - constraints, shift, ss
     - 2,082
     - ``957108bdd61ff11e``
   * - ``epc_slice/clock/shift_tt.txt``
     - clock arrival, shift, tt
     - 183
     - ``89afad62e048ccec``
   * - ``epc_slice/epc_slice.shift.tt.sdc``
     - constraints, shift, tt
     - 2,054
     - ``c71e5f4f54c9d1b3``
   * - ``epc_slice/clock/shift_ff.txt``
     - clock arrival, shift, ff
     - 199
     - ``68284ca548c68140``
   * - ``epc_slice/epc_slice.shift.ff.sdc``
     - constraints, shift, ff
     - 2,118
     - ``693a383cf4b6cf15``
   * - ``epc_top/clock/func_ss.txt``
     - clock arrival, func, ss
     - 285
     - ``40e187301a1c2be6``
   * - ``epc_top/epc_top.func.ss.sdc``
     - constraints, func, ss
     - 7,750
     - ``94770c3c4278ba1f``
   * - ``epc_top/clock/func_tt.txt``
     - clock arrival, func, tt
     - 276
     - ``f054af41f87ce76b``
   * - ``epc_top/epc_top.func.tt.sdc``
     - constraints, func, tt
     - 7,687
     - ``fdf6ef1402a2ac44``
   * - ``epc_top/clock/func_ff.txt``
     - clock arrival, func, ff
     - 283
     - ``e47a596ffbc8f5aa``
   * - ``epc_top/epc_top.func.ff.sdc``
     - constraints, func, ff
     - 7,763
     - ``683c8dd9e1eb715c``
   * - ``epc_top/clock/shift_ss.txt``
     - clock arrival, shift, ss
     - 285
     - ``40e187301a1c2be6``
   * - ``epc_top/epc_top.shift.ss.sdc``
     - constraints, shift, ss
     - 3,842
     - ``2bce9566da0ce729``
   * - ``epc_top/clock/shift_tt.txt``
     - clock arrival, shift, tt
     - 276
     - ``f054af41f87ce76b``
   * - ``epc_top/epc_top.shift.tt.sdc``
     - constraints, shift, tt
     - 3,806
     - ``1c6949a236769ee9``
   * - ``epc_top/clock/shift_ff.txt``
     - clock arrival, shift, ff
     - 283
     - ``e47a596ffbc8f5aa``
   * - ``epc_top/epc_top.shift.ff.sdc``
     - constraints, shift, ff
     - 3,834
     - ``2de19940a797e0d6``
   * - ``epc_slice/vt_report.txt``
     - Vt report
     - 217
     - ``05e0fa6379f6b80c``
   * - ``epc_top/vt_report.txt``
     - Vt report
     - 245
     - ``730e5eac76bb0986``
   * - ``technology/techview.py``
     - technology set-up
     - 10,875
     - ``ca85f14323814c7c``
   * - ``technology/dont_use.txt``
     - technology set-up
     - 809
     - ``9a6d28aed7ac678f``
   * - ``technology/kit_manifest.tsv``
     - technology view's files
     - 8,534
     - ``6811f1f05451823c``
   * - ``technology/dont_use_expanded.txt``
     - cells barred in the flow
     - 4,738
     - ``031f42e0994969c3``
   * - ``technology/removed_cells.tsv``
     - cells left out of the view
     - 29,294
     - ``7209745c0e2e5fe7``

Open and unchecked
~~~~~~~~~~~~~~~~~~

- The order bound of Lakelet-EPC interface, Egress ports (36 later completions) is argued from the RTL (Lakelet-EPC specification, Contexts) and not measured by a test.
- ``ID`` reads revision 0x02 in releases 1.2 and 2.0 alike, so software cannot tell them apart by ``ID``.
- The top's VDD drop (1.42%) leaves 0.08% of its limit. The worst point lies in the rows along the north edge, where the receive pins' buffers stand.
- The pipeline model carries the matcher's release order, but with two contexts it never has two waiting at once, so the order itself is checked only by the testbench.
- The descriptor SRAMs and staging macros have typical-only timing views and planning power figures, so their paths, the power and the drop rest on estimates.
- Releases 1.0, 1.1 and 1.2 cannot be signed off again from their commits, because the sign-off command compares every checkout with the limits of release 2.0. Their sign-off stands from their run records (Lakelet-EPC design review, A5).

Release 1.2
-----------

Release 1.2 changes two functions of the release 1.1 layouts by metal-only ECOs on their spare cells (Lakelet-EPC specification, Releases). In the slice (ECO ``age_tick``, all four copies) the matcher's tick comes every 1,024 core cycles instead of 256, from a 10-bit counter whose new bits 9:8 are spare flops, so ``age_limit`` reaches about 227 us. At the top (ECO ``revision``) ``ID`` reads ``0x0000_0000_4550_4302``, revision 0x02. Every cell, fill included, keeps its master and place, the pins and outlines stay, and the slice's LEF is that of 1.1.

Both ECOs are made from the 1.2 source tree (``make tree-1.2``), whose RTL diffs and test diff are in eco/, on layouts whose GDS and netlists match eco/released.sha256. Both 1.2 sign-off configurations passed whole ``--record`` runs on the ECO layouts of the working build, and the release run was then held to those figures. One clean ``make signoff RELEASE=1`` from a fresh clone of 5cf0746 (empty build folder, no home folder, clone untouched until the end, 27 December 2026 from 00:52 UTC) ended in 10,566 s (2 hours 56 minutes) with 30 of 30 steps passed: the rebuilt 1.1 layouts matched eco/released.sha256, both ECOs were made, ``SIGNOFF PASS epc_slice_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS epc_top_1_2: 31 passed; not applicable: antenna, rebuilt, faults``, every check of the project's own passed on the ECO layouts, and the hand-off of release 1.2 was built (45 files in build/handoff_1_2). The release holds the design inputs of commit 5cf0746. Its record is the run record Release 1.2: ECOs and record runs. The figures below come from the release run, where it repeats them, and from the record runs and own checks of the working build, which gave the same layouts.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL diffs eco/epc_slice/age_tick.rtl.patch and eco/epc_top/revision.rtl.patch and the test diff eco/release_1_2.tests.patch (the bench's tick, ``ID`` in the reference model and the ring unit bench, and the tests ``age_window``, ``tick_phase``, ``age_ctrl`` and ``id``). rtl/ and tb/ are those of 1.1.
- The patch scripts eco/epc_slice/age_tick.tcl and eco/epc_top/revision.tcl, which pick their spares with scripts/eco_pick.py so that the spare check still passes, and mark them used in the ECO's spare map.
- The slice's timing views written from its ECO database (``make eco-views``), the top's ECO GDS over the slice's ECO GDS, and the ECO report (``make eco-report``: slack of the ECO's paths, changed layers, the slice held by the top's GDS).
- Sign-off configurations signoff/epc_slice_1_2.toml and signoff/epc_top_1_2.toml, run whole, with ``[frozen]`` and zero cells added, removed, moved and resized. ``make signoff`` builds release 1.2, and ``make signoff-1.1`` signs off release 1.1 by itself.
- Review rows E1 to E9 (Lakelet-EPC design review).

Masks
~~~~~

The slice's ECO changes M1 to M6 and V1 to V5, and the top's own wiring M1 to M7 and V1 to V6, so 13 masks change at the chip level: M1 to M7 and V1 to V6. On M1 only the enclosures of the new V1 vias on the cells' pins change. Every layer above them (V6 to M9 in the slice, V7 to M9 at the top) is held by the frozen check.

Spares
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Used
     - Left
     - Farthest logic cell from an unused spare of its type
   * - Slice
     - 14 of 1,831: 2 SDFHx1 (groups 28 and 13), 5 NOR2, 3 AND2, 2 XOR2, 1 NAND2, 1 BUFx4f
     - 1,817
     - 19.74 um (bound 20 um; 16.7 um in 1.1)
   * - Top
     - 4 of 3,086: 2 INVx4, 1 AND2x2, 1 NOR2xp33 (group 47)
     - 3,082
     - 29.21 um (bound 30 um; 26.8 um in 1.1)

Figures of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - Setup slack at SS
     - +34.9 ps
     - +34.9 ps
     - +69.2 ps
     - +69.2 ps
   * - Hold slack at FF
     - +11.3 ps
     - +11.3 ps
     - +10.8 ps
     - +10.8 ps
   * - ECO paths, setup at SS and hold at FF
     -
     - +209.0 ps, +52.9 ps
     -
     - +4,617.8 ps, +61.4 ps
   * - Flat timing of the top, setup and hold
     -
     -
     - +27.8 ps, +8.3 ps
     - +27.8 ps, +8.3 ps
   * - Static IR drop, VDD
     - 0.99%
     - 0.99%
     - 1.05%
     - 1.05%
   * - Power, workload at TT (estimate)
     - 190.1 mW
     - 190.1 mW
     - 838.0 mW
     - 838.0 mW
   * - Hold buffers, share of cell area
     - 1.17%
     - 1.17%
     - 1.50%
     - 1.50%
   * - Farthest logic cell from a spare of each type
     - 16.7 um
     - 19.74 um
     - 26.8 um
     - 29.21 um

The 1.1 figures come from the release 1.1 run, the 1.2 figures from the record runs and own checks of the working build.

Open and unchecked
~~~~~~~~~~~~~~~~~~

- The ECOs route on each level's signal layers. Routing them on fewer layers, to change fewer masks, was tried and dropped (Lakelet-EPC design review, E9).
- The flow's gate (``make gate``) is not run on the ECO layouts.
- The open points of release 1.1 below hold for 1.2 as well.

Release 1.1
-----------

Release 1.1 adds spare cells to both levels and tries the metal-only ECO procedure once at each level, with the RTL (frozen at 4348ece), the outlines, the pins and the power grid of release 1.0. Both levels are signed off under the release bars: one clean ``make signoff RELEASE=1`` from a fresh clone of 9082f0b gave SIGNOFF PASS for the slice and for the top, every check of the project's own passed, the spare checks among them, the trial ECO of each level passed its own sign-off, and the hand-off set with the spare maps was built from the same layouts. The release holds the design inputs of commit 9082f0b. Later commits change only documents and run records.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Spare cells at both levels (Lakelet-EPC specification, Spare cells): 71 groups and 1,831 cells in the slice, 123 groups and 3,086 cells at the top, made and fixed by the place stage after the floorplan has sized the core, with a spare map of each level in the hand-off and the spare check (``make spare-check``) in ``make signoff``.
- The metal-only ECO stage (``make eco``) with a sign-off configuration for each level and a trial patch that changes no function (Lakelet-EPC integration notes, Metal-only ECO). ``make signoff`` runs both trials and their sign-off.
- The GDS is written without time stamps and from the given LEFs only, so the manifest's SHA-256 names a layout and the slice's GDS can be written again beside its views. Every layout thread count of ``make signoff`` is fixed (8 for the slice, 4 for the top), and eco/released.sha256 holds the release's GDS and netlist figures, which each ECO checks first.
- ``make signoff RELEASE=1`` runs each level's sign-off with the release bars. A release run records no figures and is held to runs/signoff.csv, which a run of the same layouts wrote.
- The test ``fp_align`` kills the slice's mutants 18 and 26; mutant 5 is answered by ``a_slice_flit_held`` and the slice unit bench's ``input_hold`` (Lakelet-EPC design checks, Mutant survivors). ``make ci`` runs every unit bench to its pass line.
- Review rows DR-26 to DR-34 (Lakelet-EPC design review).
- The record (runs/signoff.csv) holds the spares' figures: placement, routing and slack were renewed from the working build before the third attempt, and the top's count of endpoints under timing exceptions (51,072, two for each of the 134 spare flops) by a run of the top's exceptions check with ``--record`` before the release run.

Release run
~~~~~~~~~~~

The run was made on 26 December 2026 from 15:23 UTC from a fresh clone of 9082f0b with an empty build folder and no home folder, on a machine with 15 cores and 47 GB, with ``make signoff RELEASE=1``. It took 14,870 s (4 hours 8 minutes). Its record, with the steps, the sign-off summaries, the renewal of the record and the three attempts that did not pass before it, is the run record Release 1.1 run (in runs/).

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
   * - Slice (``epc_slice``), release bars
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - Top (``epc_top``), release bars
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - Slice trial ECO (frozen, placement, routing, drc, lvs, timing, goals)
     - SIGNOFF PARTIAL (the checks listed)
     - 14 passed, none failed; cells added, removed, moved and resized 0
   * - Top trial ECO (the same and bench)
     - SIGNOFF PARTIAL (the checks listed)
     - 15 passed, none failed; frozen 7 of 7 (base layers, pins, outline, V7 to M9 unchanged), DRC 258 rules with no marker

Figures of both releases
~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the two release runs' sign-off reports and own checks. SRAM paths, power and drop rest on typical-only views and planning power and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - Setup slack at SS
     - +27.5 ps
     - +34.9 ps
     - +24.2 ps
     - +69.2 ps
   * - Hold slack at FF
     - +12.1 ps
     - +11.3 ps
     - +11.1 ps
     - +10.8 ps
   * - Flat timing of the top, setup and hold
     -
     -
     - +14.6 ps, +10.0 ps
     - +27.8 ps, +8.3 ps
   * - Cells placed
     - 56,039
     - 57,966 (1,831 spares)
     - 79,540
     - 83,029 (3,086 spares)
   * - Standard-cell area
     - 8,253 um2
     - 8,452 um2
     - 13,574 um2
     - 13,859 um2
   * - Utilization
     - 65.1%
     - 66.1%
     -
     -
   * - Static IR drop, VDD and VSS
     - 0.99%, 0.83%
     - 0.99%, 0.83%
     - 0.85%, 1.02%
     - 1.05%, 1.02%
   * - Power, workload at TT (estimate)
     - 189.5 mW
     - 190.1 mW
     - 835.5 mW
     - 838.0 mW
   * - Hold buffers, share of cell area
     - 1.07%
     - 1.17%
     - 1.29%
     - 1.50%
   * - Mutants caught, full and control draw
     - 90.0%, 100%
     - 96.7%, 100%
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - Farthest logic cell from a spare of each type
     -
     - 16.7 um
     -
     - 26.8 um

Released layouts
~~~~~~~~~~~~~~~~

eco/released.sha256 holds the SHA-256 of each level's GDS and final netlist, which the working build gave and the release run rebuilt exactly (the ECO stage of each level compares them before it starts):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16)
   * - ``build/epc_slice/final.gds``
     - ``4ef34669228e3a66``
   * - ``build/epc_slice/final.v``
     - ``63763a4370abd0b5``
   * - ``build/epc_top/final.gds``
     - ``51a632dc25f9147a``
   * - ``build/epc_top/final.v``
     - ``b03f7668d4cdc36b``

Hand-off
~~~~~~~~

``make handoff`` wrote 45 files to build/handoff/ with a manifest (build/handoff/manifest.tsv) whose every row names commit 9082f0b with no local change. The table lists the views, with the first 16 digits of each SHA-256 from the manifest of the release run; the GDS and final netlist of each level have the SHA-256 of eco/released.sha256. Lakelet-EPC integration notes, Hand-off views, says how each view is read.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Bytes
     - SHA-256 (first 16)
   * - ``epc_slice/epc_slice.gds``
     - GDS, cells merged
     - 78,083,636
     - ``4ef34669228e3a66``
   * - ``epc_slice/epc_slice.final.v``
     - netlist after routing
     - 9,871,395
     - ``63763a4370abd0b5``
   * - ``epc_slice/epc_slice.synth.v``
     - netlist after synthesis
     - 6,576,143
     - ``3529e0dc87336f2b``
   * - ``epc_slice/epc_slice.spares.tsv``
     - spare map
     - 181,857
     - ``200aca7a5afc6525``
   * - ``epc_top/epc_top.gds``
     - GDS, cells merged
     - 245,345,596
     - ``51a632dc25f9147a``
   * - ``epc_top/epc_top.final.v``
     - netlist after routing
     - 21,028,627
     - ``b03f7668d4cdc36b``
   * - ``epc_top/epc_top.synth.v``
     - netlist after synthesis
     - 7,946,576
     - ``29fa1c2f04c339b3``
   * - ``epc_top/epc_top.spares.tsv``
     - spare map
     - 310,919
     - ``f4a60868638594bd``
   * - ``epc_slice/epc_slice.ss_tt_ff.spef``
     - parasitics, ss, tt, ff
     - 99,754,138
     - ``c91e4a66d45a3087``
   * - ``epc_top/epc_top.ss_tt_ff.spef``
     - parasitics, ss, tt, ff
     - 209,079,888
     - ``54fe3381e59b7f13``
   * - ``epc_slice/epc_slice.lef``
     - LEF abstract
     - 303,326
     - ``46052d0f87ef4abb``
   * - ``epc_slice/epc_slice_ss.lib``
     - timing model, ss
     - 2,891,675
     - ``826b0b5114ee84fc``
   * - ``epc_slice/epc_slice_tt.lib``
     - timing model, tt
     - 3,016,095
     - ``fc9400d057d549e0``
   * - ``epc_slice/epc_slice_ff.lib``
     - timing model, ff
     - 3,030,645
     - ``2d4aa30e5b6f6f19``
   * - ``epc_slice/clock/func_ss.txt``
     - clock arrival, func, ss
     - 190
     - ``cea2cceb9ca1c457``
   * - ``epc_slice/epc_slice.func.ss.sdc``
     - constraints, func, ss
     - 2,172
     - ``71786b1bf7fc46bc``
   * - ``epc_slice/clock/func_tt.txt``
     - clock arrival, func, tt
     - 202
     - ``47aef66aba1e1891``
   * - ``epc_slice/epc_slice.func.tt.sdc``
     - constraints, func, tt
     - 2,220
     - ``5f95159d5930904c``
   * - ``epc_slice/clock/func_ff.txt``
     - clock arrival, func, ff
     - 190
     - ``80999a4b49c853ca``
   * - ``epc_slice/epc_slice.func.ff.sdc``
     - constraints, func, ff
     - 2,172
     - ``b115ecc552b14770``
   * - ``epc_slice/clock/shift_ss.txt``
     - clock arrival, shift, ss
     - 190
     - ``cea2cceb9ca1c457``
   * - ``epc_slice/epc_slice.shift.ss.sdc``
     - constraints, shift, ss
     - 2,082
     - ``e124e78bcfa122f3``
   * - ``epc_slice/clock/shift_tt.txt``
     - clock arrival, shift, tt
     - 202
     - ``47aef66aba1e1891``
   * - ``epc_slice/epc_slice.shift.tt.sdc``
     - constraints, shift, tt
     - 2,130
     - ``558ae7836a094f14``
   * - ``epc_slice/clock/shift_ff.txt``
     - clock arrival, shift, ff
     - 190
     - ``80999a4b49c853ca``
   * - ``epc_slice/epc_slice.shift.ff.sdc``
     - constraints, shift, ff
     - 2,082
     - ``ec90d26e27fdfa2b``
   * - ``epc_top/clock/func_ss.txt``
     - clock arrival, func, ss
     - 280
     - ``af34909e5c9ae163``
   * - ``epc_top/epc_top.func.ss.sdc``
     - constraints, func, ss
     - 7,719
     - ``a1c0463f1dceb17f``
   * - ``epc_top/clock/func_tt.txt``
     - clock arrival, func, tt
     - 280
     - ``04b84ae5717c1e2b``
   * - ``epc_top/epc_top.func.tt.sdc``
     - constraints, func, tt
     - 7,719
     - ``be71b4f09ee7af73``
   * - ``epc_top/clock/func_ff.txt``
     - clock arrival, func, ff
     - 279
     - ``0974f18927f90213``
   * - ``epc_top/epc_top.func.ff.sdc``
     - constraints, func, ff
     - 7,712
     - ``77d65b8a3697cd96``
   * - ``epc_top/clock/shift_ss.txt``
     - clock arrival, shift, ss
     - 280
     - ``af34909e5c9ae163``
   * - ``epc_top/epc_top.shift.ss.sdc``
     - constraints, shift, ss
     - 3,822
     - ``2558886d75cb0931``
   * - ``epc_top/clock/shift_tt.txt``
     - clock arrival, shift, tt
     - 280
     - ``04b84ae5717c1e2b``
   * - ``epc_top/epc_top.shift.tt.sdc``
     - constraints, shift, tt
     - 3,822
     - ``11dc4595ecbb596d``
   * - ``epc_top/clock/shift_ff.txt``
     - clock arrival, shift, ff
     - 279
     - ``0974f18927f90213``
   * - ``epc_top/epc_top.shift.ff.sdc``
     - constraints, shift, ff
     - 3,818
     - ``a5667ab403030b51``
   * - ``epc_slice/vt_report.txt``
     - Vt report
     - 217
     - ``7c939c89ea86b374``
   * - ``epc_top/vt_report.txt``
     - Vt report
     - 245
     - ``f0fa074e8f97738c``
   * - ``technology/techview.py``
     - technology set-up
     - 10,875
     - ``ca85f14323814c7c``
   * - ``technology/dont_use.txt``
     - technology set-up
     - 809
     - ``9a6d28aed7ac678f``
   * - ``technology/kit_manifest.tsv``
     - technology view's files
     - 8,534
     - ``4d92daaa1813a56c``
   * - ``technology/dont_use_expanded.txt``
     - cells barred in the flow
     - 4,738
     - ``031f42e0994969c3``
   * - ``technology/removed_cells.tsv``
     - cells left out of the view
     - 29,294
     - ``7209745c0e2e5fe7``

Open and unchecked
~~~~~~~~~~~~~~~~~~

Nothing is pending at either level (``signoff/pending`` is empty). These points stand beside the verdicts:

- The SRAMs have typical-only timing views and planning power figures, so SRAM paths, power and static IR drop are estimates.
- The top's mutants are caught at 93.3% (full draw) and 90.0% (control draw); survivors 4, 11, 103 and 106 are explained with assertions on their rules. The slice's draw leaves mutant 5, which no top-level run can tell apart; its rule is checked by ``a_slice_flit_held`` in a unit bench, which CI runs and sign-off does not, and the argument for the reset window is a reading of the RTL, not a proof.
- The trial ECO changes no function. No functional ECO has been made, and ``make eco-synth`` was tried only with a diff that does not change the logic and one that does not apply.
- The spare check's demands cover the matcher's contexts and the lanes in the slice and the receive ports, egress ports and crossbar outputs at the top, with two-input gates only; other fixes rest on the distance bound.
- The hand-off's SPEF is one extraction for SS, TT and FF, and its SDC reads the top's worst setup slack more pessimistically than sign-off (reference register chosen per corner).
- The design has 314,893 cells as placed at both levels against the plan's 290,000, 10,410 of them spares.
- Of the top's record, placement, routing, slack and the exception counts hold release 1.1's figures; the other figures (power, drop, clocks, wire capacitance and the rest) were written by release 1.0's run, and the release run held them to within 2%.
- The protocol models (``make model``) are outside the release run and CI.

Release 1.0
-----------

Release 1.0 is the hardened block ``epc_top`` with its four placed copies of the hardened slice ``epc_slice``, on ASAP7 with RVT and LVT cells at 1.15 GHz at SS (0.63 V, 100 C). Both levels are signed off: one clean ``make signoff`` gave SIGNOFF PASS for the slice and for the top, every check of the project's own passed, and the hand-off set was built from the same layouts. The release holds the design inputs of commit e0e6156, with the RTL frozen at 4348ece. Later commits change only documents and run records.

Release 1.0 stays buildable from its commit. Its flow takes the layout thread counts from the machine's core count, so its layouts are rebuilt with 15 cores: ``git checkout e0e6156`` (the design inputs of release 1.0), an empty build folder, and ``CORES=15 make signoff``. Its GDS files carry time stamps, so they are compared by their netlists' SHA-256 and not by their own.

Release run
~~~~~~~~~~~

The run was made on 26 December 2026 (01:40 to 04:15 UTC) from a fresh clone of e0e6156 with an empty build folder and an empty home folder, on a machine with 15 cores, with ``make signoff``. It built the technology view, synthesized and laid out both levels, signed off each level once and ran the own checks and the hand-off. It took 9,274 s (2 hours 35 minutes). The record with the sign-off summaries, the figures against the limits and what failed on the way is in runs/ (release run).

.. list-table:: Steps of the release run (start and duration from the run's log)
   :header-rows: 1

   * - Step
     - Start
     - Duration
     - Result
   * - ``build_epc_slice``
     - 0 s
     - 270 s
     - pass
   * - ``views_epc_slice``
     - 270 s
     - 26 s
     - pass
   * - ``vt_epc_slice``
     - 296 s
     - 2 s
     - pass
   * - ``hold_share_epc_slice``
     - 298 s
     - 1 s
     - pass
   * - ``scan_shift_epc_slice``
     - 299 s
     - 8 s
     - pass
   * - ``floorplan_epc_slice``
     - 307 s
     - 13 s
     - pass
   * - ``gate_epc_slice``
     - 320 s
     - 140 s
     - pass
   * - ``equivalence_epc_slice``
     - 460 s
     - 43 s
     - pass
   * - ``build_epc_top``
     - 296 s
     - 560 s
     - pass
   * - ``vt_epc_top``
     - 856 s
     - 4 s
     - pass
   * - ``hold_share_epc_top``
     - 860 s
     - 2 s
     - pass
   * - ``scan_shift_epc_top``
     - 862 s
     - 22 s
     - pass
   * - ``floorplan_epc_top``
     - 884 s
     - 21 s
     - pass
   * - ``gate_epc_top``
     - 905 s
     - 423 s
     - pass
   * - ``equivalence_epc_top``
     - 1,328 s
     - 52 s
     - pass
   * - ``flat_timing``
     - 1,380 s
     - 65 s
     - pass
   * - ``xcheck_reset``
     - 1,445 s
     - 130 s
     - pass
   * - ``signoff_epc_slice``
     - 296 s
     - 1,312 s
     - pass
   * - ``signoff_epc_top``
     - 1,608 s
     - 7,576 s
     - pass
   * - ``handoff``
     - 9,184 s
     - 90 s
     - pass

The slice's sign-off and its own checks ran while the top was built and checked, and the top's sign-off started once the slice's report was written.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
   * - Slice (``epc_slice``)
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - Top (``epc_top``)
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Targets and results
~~~~~~~~~~~~~~~~~~~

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

Hand-off
~~~~~~~~

``make handoff`` wrote 43 files to build/handoff/ with a manifest (build/handoff/manifest.tsv). The table lists the views, with the first 16 digits of each SHA-256 from the manifest of the release run. Lakelet-EPC integration notes, Hand-off views, says how each view is read.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Bytes
     - SHA-256 (first 16)
   * - ``epc_slice/epc_slice.gds``
     - GDS, cells merged
     - 77,646,510
     - ``766c594834b32753``
   * - ``epc_slice/epc_slice.final.v``
     - netlist after routing
     - 9,727,271
     - ``c4b26ed9fb715df4``
   * - ``epc_slice/epc_slice.synth.v``
     - netlist after synthesis
     - 6,576,143
     - ``3529e0dc87336f2b``
   * - ``epc_top/epc_top.gds``
     - GDS, cells merged
     - 240,819,584
     - ``6f8c91460e297213``
   * - ``epc_top/epc_top.final.v``
     - netlist after routing
     - 20,672,408
     - ``43e5702fd02a234f``
   * - ``epc_top/epc_top.synth.v``
     - netlist after synthesis
     - 7,949,996
     - ``2e3c630dda12ee6e``
   * - ``epc_slice/epc_slice.ss_tt_ff.spef``
     - parasitics, ss, tt, ff
     - 99,881,854
     - ``bcbf06d6d8e49e7f``
   * - ``epc_top/epc_top.ss_tt_ff.spef``
     - parasitics, ss, tt, ff
     - 206,472,328
     - ``33b29d3ad756679e``
   * - ``epc_slice/epc_slice.lef``
     - LEF abstract
     - 303,326
     - ``46052d0f87ef4abb``
   * - ``epc_slice/epc_slice_ss.lib``
     - timing model, ss
     - 2,890,866
     - ``bb1eb642ff7f7736``
   * - ``epc_slice/epc_slice_tt.lib``
     - timing model, tt
     - 2,872,826
     - ``6704d58ba5eb3452``
   * - ``epc_slice/epc_slice_ff.lib``
     - timing model, ff
     - 2,904,053
     - ``ab1f55485603d4a5``
   * - ``epc_slice/clock/func_ss.txt``
     - clock arrival, func, ss
     - 190
     - ``cb4d8600361fe439``
   * - ``epc_slice/epc_slice.func.ss.sdc``
     - constraints, func, ss
     - 2,172
     - ``d4d84ccecd4a40e6``
   * - ``epc_slice/epc_slice.func.tt.sdc``
     - constraints, func, tt
     - 2,144
     - ``262802b3aa618939``
   * - ``epc_slice/epc_slice.func.ff.sdc``
     - constraints, func, ff
     - 2,188
     - ``aff4d8fc92bc1dec``
   * - ``epc_slice/epc_slice.shift.ss.sdc``
     - constraints, shift, ss
     - 2,082
     - ``c82bac7b2967fddc``
   * - ``epc_slice/epc_slice.shift.tt.sdc``
     - constraints, shift, tt
     - 2,054
     - ``16b8dd98b138c17c``
   * - ``epc_slice/epc_slice.shift.ff.sdc``
     - constraints, shift, ff
     - 2,098
     - ``5af602b4ba02e445``
   * - ``epc_top/clock/func_ss.txt``
     - clock arrival, func, ss
     - 282
     - ``55e4a700816e6650``
   * - ``epc_top/epc_top.func.ss.sdc``
     - constraints, func, ss
     - 7,735
     - ``b0f062faeabbdc66``
   * - ``epc_top/epc_top.func.tt.sdc``
     - constraints, func, tt
     - 7,719
     - ``eb720303f58ad6a8``
   * - ``epc_top/epc_top.func.ff.sdc``
     - constraints, func, ff
     - 7,720
     - ``e3f2451cf2c1425c``
   * - ``epc_top/epc_top.shift.ss.sdc``
     - constraints, shift, ss
     - 3,830
     - ``479ef98f10ea8e96``
   * - ``epc_top/epc_top.shift.tt.sdc``
     - constraints, shift, tt
     - 3,822
     - ``245330b40dfb6beb``
   * - ``epc_top/epc_top.shift.ff.sdc``
     - constraints, shift, ff
     - 3,822
     - ``895e3f6e4800a192``
   * - ``epc_slice/vt_report.txt``
     - Vt report
     - 217
     - ``f4a2cdde34a8131a``
   * - ``epc_top/vt_report.txt``
     - Vt report
     - 245
     - ``4779b0108da4cc2e``
   * - ``technology/techview.py``
     - technology set-up
     - 10,875
     - ``ca85f14323814c7c``
   * - ``technology/dont_use.txt``
     - technology set-up
     - 809
     - ``9a6d28aed7ac678f``
   * - ``technology/kit_manifest.tsv``
     - technology view's files
     - 8,534
     - ``224e8d0954ef83b5``
   * - ``technology/dont_use_expanded.txt``
     - cells barred in the flow
     - 4,738
     - ``031f42e0994969c3``
   * - ``technology/removed_cells.tsv``
     - cells left out of the view
     - 29,294
     - ``7209745c0e2e5fe7``

Open and unchecked
~~~~~~~~~~~~~~~~~~

Nothing is pending at either level (``signoff/pending`` is empty). These points stand beside the verdicts:

- The SRAMs have typical-only timing views and planning power figures. Every path into or out of an SRAM, the power and the static IR drop at both levels are estimates (see Lakelet-EPC integration notes, Estimates).
- The top's mutants were caught at 93.3% of the full draw (28 of 30) and 90.0% of the control draw (18 of 20). Survivors 4 and 11 (full draw) and 103 and 106 (control draw) change nothing that a bench run can reach or that the interface fixes, and the slice's draw leaves 5, 18 and 26, which have no test yet (Lakelet-EPC design checks, Mutant survivors).
- The slice unit bench, which holds the assertion ``a_write_alone`` for mutants 4 and 103, is run by hand. Neither sign-off nor CI runs it.
- The hand-off's SPEF is one extraction for SS, TT and FF, because the kit has one set of extraction rules. No minimum or maximum RC corner exists to extract.
- The design has 303,696 cells as placed against the plan's 290,000 (Lakelet-EPC specification, Size).
- The hand-off's constraints choose the reference register at each corner alone. At SS they read the top's worst setup slack as +16.2 ps against sign-off's +24.2 ps.
- The protocol models (``make model``) are outside the release run and CI.
