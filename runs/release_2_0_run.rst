Release 2.0: release run
========================

One clean ``make signoff RELEASE=1`` was run from a fresh clone of e9aa469 on 27 December
2026, 21:23 to 23:31 UTC, with an empty build folder, an empty environment (``env -i`` with
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR`` and ``PDK``, which no
project file reads, and no home folder) and the clone untouched until the run ended. Commit
e9aa469 holds the design inputs of c7c51e7, the record run's commit; the commits between
them change documents, run records, pictures and runs/signoff.csv. The sign-off command was
version 1.6d. The run ended in 7,680 s (2 hours 8 minutes) with 28 of 28 steps passed. Its
log, with the verdict lines of the four sign-off logs and of the hand-off log
(build/release/) in place of the step lines::

    8 threads for the slice's flow, 9 for its sign-off and 2 for its checks and ECO, 4 for the top's flow, checks and ECO, 11 for the top's sign-off, release bars
    SIGNOFF PASS epc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS epc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL epc_slice_eco (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, antenna, power, ir, rebuilt, levels, faults, record
    SIGNOFF PARTIAL epc_top_eco (not signed off): 15 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, antenna, power, ir, rebuilt, levels, faults, record
    handoff: PASS, 49 files in build/handoff, commit e9aa46911c57e9845368eacada5448875d17bff6
    make signoff took 7680 s
    28 passed, 0 failed

The two ECO configurations are the trial metal-only ECOs, which ``make signoff`` runs with
the checks of a metal-only change alone (``--only``), so their verdict is PARTIAL; every
check that they ran passed, and neither is a sign-off of a level. The run was slower than
the record run (6,446 s) from its first steps on, and from 22:48 UTC the CI run below shared
the machine with its last two sign-offs.

Steps
-----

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
     - 145
   * - views_epc_slice
     - pass
     - 145
     - 16
   * - vt_epc_slice
     - pass
     - 161
     - 1
   * - hold_share_epc_slice
     - pass
     - 162
     - 0
   * - scan_shift_epc_slice
     - pass
     - 162
     - 6
   * - floorplan_epc_slice
     - pass
     - 168
     - 8
   * - gate_epc_slice
     - pass
     - 176
     - 98
   * - equivalence_epc_slice
     - pass
     - 274
     - 35
   * - spares_epc_slice
     - pass
     - 309
     - 5
   * - eco_epc_slice
     - pass
     - 314
     - 69
   * - spares_epc_slice_eco
     - pass
     - 383
     - 5
   * - build_epc_top
     - pass
     - 161
     - 362
   * - vt_epc_top
     - pass
     - 523
     - 3
   * - hold_share_epc_top
     - pass
     - 526
     - 1
   * - scan_shift_epc_top
     - pass
     - 527
     - 19
   * - floorplan_epc_top
     - pass
     - 546
     - 18
   * - gate_epc_top
     - pass
     - 564
     - 274
   * - equivalence_epc_top
     - pass
     - 838
     - 32
   * - spares_epc_top
     - pass
     - 870
     - 7
   * - flat_timing
     - pass
     - 877
     - 43
   * - xcheck_reset
     - pass
     - 920
     - 63
   * - signoff_epc_slice
     - pass
     - 161
     - 950
   * - eco_epc_top
     - pass
     - 983
     - 181
   * - spares_epc_top_eco
     - pass
     - 1,164
     - 10
   * - signoff_epc_slice_eco
     - pass
     - 388
     - 2,105
   * - signoff_epc_top
     - pass
     - 1,111
     - 4,407
   * - signoff_epc_top_eco
     - pass
     - 1,174
     - 6,420
   * - handoff
     - pass
     - 7,594
     - 86

Layouts
-------

The rebuilt layouts are those of the record run, runs slice-2.0-4 and top-2.0-6 of the run
table. ``sha256sum --check`` on eco/released.sha256 in the clone after the run::

    build/epc_slice/final.gds: OK
    build/epc_slice/final.v: OK
    build/epc_top/final.gds: OK
    build/epc_top/final.v: OK

The ECO stage of each level makes the same comparison before it starts, and both passed.

Sign-off of the slice
---------------------

``signoff run signoff/epc_slice.toml -j 9 --release``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  crossings    2 of 2 items passed, 104 s
    PASS  macros       7 of 7 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 171 s
    PASS  electrical   13 of 13 items passed, 173 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  corners      11 of 11 items passed, 180 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  rtl          6 of 6 items passed, 240 s
    PASS  bench        15 of 15 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 404 s
    PASS  routing      6 of 6 items passed, 495 s
    PASS  power        3 of 3 items passed, 808 s
    PASS  drc          3 of 3 items passed, 810 s
    PASS  gatesim      24 of 24 items passed, 831 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  exceptions   3 of 3 items passed, 915 s
    PASS  clocks       10 of 10 items passed, 916 s
    PASS  constrained  19 of 19 items passed, 916 s
    PASS  sdc          20 of 20 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 941 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS epc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of the top
-------------------

``signoff run signoff/epc_top.toml -j 11 --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 67 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  crossings    7 of 7 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  rtl          6 of 6 items passed, 271 s
    PASS  parasitics   3 of 3 items passed, 305 s
    PASS  electrical   13 of 13 items passed, 305 s
    PASS  macros       11 of 11 items passed, 316 s
    PASS  corners      11 of 11 items passed, 319 s
    PASS  slack        39 of 39 items passed, 320 s
    PASS  power        4 of 4 items passed, 678 s
    PASS  lvs          7 of 7 items passed, 792 s
    PASS  gatesim      24 of 24 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1068 s
    PASS  routing      6 of 6 items passed, 1495 s
    PASS  mutants      2 of 2 items passed, 2177 s
    PASS  drc          3 of 3 items passed, 2492 s
    PASS  exceptions   3 of 3 items passed, 4276 s
    PASS  clocks       16 of 16 items passed, 4278 s
    PASS  sdc          21 of 21 items passed, 4289 s
    PASS  constrained  19 of 19 items passed, 4397 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS epc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 16 figures of the slice and 17 of the top with runs/signoff.csv
within 2%, and every figure of both reports equals the record run's: setup slack at SS
+14.6 ps (slice) and +60.0 ps (top), hold slack at FF +8.7 and +10.1 ps, static drop 0.99%
and 1.42% (VDD; VSS 0.83% and 1.07% in the drop logs), power 190.3 and 840.3 mW, die 20,992
and 151,785 um2 (goal at most 151,790 um2), 49,027 and 55,179 cells synthesized, 59,084 and
81,185 placed, mutants 96.7% / 100% (slice) and 96.7% / 90.0% (top), 2.0 cycles per
embedding, latency 17.

Own checks
----------

Every check of the project's own passed on the rebuilt layouts: flat timing of the top with
the routed slices (func: setup +5.2 ps at SS, hold +8.9 ps at FF; shift: +609.2 and +8.9 ps),
hold share 1.45% (slice, 1,979 buffers) and 1.36% (top, 3,133), no SLVT cell at either level,
scan shift (45 chains at the top), floorplan (10 of 10 at the top), gate, equivalence,
spares (farthest logic cell 16.25 um of the 20 um bound in the slice, 26.76 um of 30 um at
the top) and the reset x-check.

Hand-off
--------

``make handoff`` wrote 49 files to build/handoff/ with a manifest whose every row names
commit e9aa469. Against the hand-off of the record run, every file has the same SHA-256
except three: both SPEF files, whose only changed line is the ``*DATE`` header, and the
technology view's file list, whose KLayout layer-properties file names the clone's own
LEF paths. The manifest (first 16 digits of each SHA-256):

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

CI
--

``.ci/run`` with ``CI_CORES=8`` in a clean clone of e9aa469, started with an empty
environment and no home folder, from 22:48 UTC beside the release run's last two sign-offs:
12 of 12 steps passed in 1,271 s.

Not run
-------

- The protocol models (``make model``) are outside the release run and CI; they were last
  run on the pipeline model of commit 579e9cb.
- The SRAMs' timing and power rest on typical-only views and planning figures, so their
  paths, the power and the drop are estimates.
