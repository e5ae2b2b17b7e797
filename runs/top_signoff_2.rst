Top: sign-off run 2, SIGNOFF PASS
=================================

The top of run top-25 (RTL 4348ece, layout from cb8318a, with the four slices of
slice-11) was signed off with ``signoff run signoff/epc_top.toml -j 7 --record`` from a
clean clone of ea7a15f. It took 2 hours 21 minutes, most of it in DRC (326 windows) and
mutants::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 78 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  placement    4 of 4 items passed, 165 s
    PASS  bench        16 of 16 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  grid         7 of 7 items passed, 344 s
    PASS  crossings    7 of 7 items passed, 358 s
    PASS  equiv        6 of 6 items passed, 553 s
    PASS  rtl          6 of 6 items passed, 793 s
    PASS  parasitics   3 of 3 items passed, 879 s
    PASS  electrical   13 of 13 items passed, 880 s
    PASS  corners      11 of 11 items passed, 896 s
    PASS  slack        39 of 39 items passed, 897 s
    PASS  macros       11 of 11 items passed, 1154 s
    PASS  power        4 of 4 items passed, 1366 s
    PASS  lvs          7 of 7 items passed, 1474 s
    PASS  gatesim      24 of 24 items passed, 2523 s
    PASS  ir           2 of 2 items passed, 3005 s
    PASS  routing      6 of 6 items passed, 3482 s
    PASS  mutants      2 of 2 items passed, 6028 s
    PASS  drc          3 of 3 items passed, 7190 s
    PASS  exceptions   3 of 3 items passed, 8262 s
    PASS  clocks       16 of 16 items passed, 8263 s
    PASS  sdc          21 of 21 items passed, 8272 s
    PASS  constrained  19 of 19 items passed, 8432 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS epc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst mode and corner (func, SS)
     - +12.5 ps
     - at least 0
   * - Hold slack, worst mode and corner (FF)
     - +10.6 ps
     - at least 0
   * - Static IR drop, VDD and VSS
     - 0.85% and 1.02% (7.1 mV)
     - 2.0% at the top
   * - Clock skew, port register spread, clock slew at TT
     - 31.3 ps, 12.7 ps, 46.3 ps
     - 30 ps spread, 60 ps slew
   * - Power on the workload run
     - 835.5 mW, of which 795 mW in the macros (the slices at 189.5 mW each)
     -
   * - Cells of the top, of both levels
     - 55,192 synthesized, 79,490 placed; 249,741 in all
     -
   * - Utilization of the top's core
     - 65.5% of 157,894 um2
     - not a partition
   * - Router violations, DRC markers beyond the kit's stock rules
     - 0, 0
     - 0
   * - Mutants caught, all and control draws
     - 93.3%, 85.0%
     - 85%, 70%
   * - Lines and branches covered
     - 97.4%, 98.7%
     - 90%

What changed since run 1
------------------------

The first whole run (on top-23, ``top_signoff_1.rst``) failed static IR drop at 12.0%.
A denser grid (top-24) took it to 3.72% (VDD) and 4.32% (VSS), always at the node where the
drop analysis takes in a slice's current. That analysis feeds a hardened block's current in
at the centre of each of its supply pin shapes, and the slice's abstract gave each rail as
28 whole M6 stripes, so each slice's 190 mW entered along one line down its middle, and
most of the drop lay along 1.35 um of M6 between that line and the nearest M7 strap. The
abstract now gives each stripe as abutting pieces of 2.7 um, one for each M7 strap of the
top, with the joints between two straps of their rail (cb8318a). The metal is unchanged,
and the top's floorplan stops if a strap covers a joint. The same solver in a scratch
session on the layout of top-24 read 0.4% to 0.6% at the slices' nodes with the pieces.
Rebuilt on that abstract, top-25 has the same timing as top-24 (+8.3 ps setup and +11.5 ps
hold by the flow's own timing, no router violation).

A whole run on top-25 from cb8318a passed IR drop at 0.85% and 1.02% and every check it
reached, and failed only on the two pending rows for the drop, which no longer covered a
failure. It was stopped, the rows were removed (ea7a15f), and run 2 started from the new
commit, which also carries the bench's per-context latency check (f9cfe52).

The project's own checks on top-25 (``make signoff`` runs them all):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Vt report of the final netlist
     - no SLVT instance
   * - Hold-buffer share of the top's cell area
     - 1.27% (under 7%)
   * - Flat timing with the four routed slices, func mode
     - setup +14.6 ps at SS, hold +11.5 ps at FF; shift mode +618.2 and +11.5 ps
   * - Scan shift through the final netlists
     - 45 chains shift, 32 of them through the slices' own
   * - Floorplan check
     - 10 of 10 (channel 8.10 um, spine 96.01 um)
   * - Flow gate on the finished layout
     - 14 passed
   * - Four-state and random-start reset simulation
     - every run passes

Not checked, or estimates: paths and power of the descriptor SRAMs rest on their
typical-only views. The slices are timed by their Liberty views in sign-off and flat only
in the project's own check, which reads 2.1 ps more setup slack and 0.9 ps more hold slack
than sign-off did with the views. Of the mutants, 4 (side-queue order of two entries of one row, which the matcher
never creates) and 11 (the egress owner after a core reset, which the interface leaves
free) survive in the full draw, and 92, 103 and 106 in the control draw.
