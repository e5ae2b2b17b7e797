Slice: first whole sign-off run
===============================

The slice as built from cb8bda5 (routed with +14.6 ps of setup slack, run slice-7 in the
run table) was signed off with ``signoff run signoff/epc_slice.toml --record``. It took 26
minutes. Every check but one passed; gate-level simulation passed all twelve bench runs on
the synthesized and on the final netlist, from random starts and from all ones::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  bench        15 of 15 items passed, 133 s
    PASS  macros       7 of 7 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  crossings    2 of 2 items passed, 217 s
    PASS  parasitics   3 of 3 items passed, 320 s
    FAIL  electrical   11 of 13 items passed, 322 s
    PASS  rtl          6 of 6 items passed, 324 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  corners      11 of 11 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 424 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  gatesim      24 of 24 items passed, 952 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  power        3 of 3 items passed, 1060 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  exceptions   3 of 3 items passed, 1574 s
    PASS  constrained  19 of 19 items passed, 1575 s
    PASS  clocks       10 of 10 items passed, 1575 s
    PASS  sdc          20 of 20 items passed, 1577 s
    SIGNOFF FAIL epc_slice (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The one failure was slew at the slow corner on two hold buffers that the last hold repair
placed on extracted wires::

    fail slew/func/SS: 2 pins over; worst hold10330/Y 0.3335 ns (at most 0.32), hold10329/Y 0.3222 ns (at most 0.32)

The routing stage repaired hold after its last slew repair. It now runs ``repair_design``
with a 10 ps slew margin after the last hold repair (commit 9392980). The main figures of
the run are in ``signoff.csv``: setup +27.5 ps, hold +12.1 ps, 48,885 synthesized cells,
8,253 um2 of cells in a 19,756 um2 core, 189.5 mW on the workload (an estimate, since the
staging macros' power is the planning figure of 4 mW each).

An earlier run on a build that the RTL changed under (the top's crossbar lost a port while
the run's gate-level simulation was building) failed gate-level simulation for that reason
alone, and its structure check found two padding bits of the 42-bit ``in_meta`` port and
the unread bit 3 of the granule count. The port is 40 bits since cb8bda5, and bit 3 is
listed with its reason.
