Slice: sign-off run 3, SIGNOFF PASS
===================================

The slice of run 2 (slice-11, RTL 4348ece) was signed off again with ``signoff run
signoff/epc_slice.toml -j 10 --record`` from a clean clone of 53956c9, after the bench had
gained the per-context latency check (f9cfe52) and the slice's abstract its supply pieces
(cb8318a, which leaves the slice's own layout as it was). It took 22 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  macros       7 of 7 items passed, 161 s
    PASS  crossings    2 of 2 items passed, 201 s
    PASS  bench        15 of 15 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 214 s
    PASS  electrical   13 of 13 items passed, 216 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  corners      11 of 11 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 280 s
    PASS  rtl          6 of 6 items passed, 634 s
    PASS  power        3 of 3 items passed, 890 s
    PASS  routing      6 of 6 items passed, 907 s
    PASS  drc          3 of 3 items passed, 1029 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  mutants      2 of 2 items passed, 1161 s
    PASS  exceptions   3 of 3 items passed, 1324 s
    PASS  clocks       10 of 10 items passed, 1325 s
    PASS  constrained  19 of 19 items passed, 1326 s
    PASS  sdc          20 of 20 items passed, 1327 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS epc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure written to runs/signoff.csv equals run 2's (``slice_signoff_2.rst``): setup
+27.5 ps, hold +12.1 ps, utilization 65.1%, static IR drop 0.99%, latency 17 cycles and 2.0
cycles per embedding.
