Slice: sign-off run 2, SIGNOFF PASS
===================================

The slice from RTL 4348ece (six credits, slice-11 in the run table), routed with the slew
repair after the last hold repair (9392980), was signed off with ``signoff run
signoff/epc_slice.toml --record``. It took 34 minutes on a loaded machine::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 70 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  macros       7 of 7 items passed, 202 s
    PASS  bench        15 of 15 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  crossings    2 of 2 items passed, 278 s
    PASS  parasitics   3 of 3 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 492 s
    PASS  corners      11 of 11 items passed, 498 s
    PASS  slack        36 of 36 items passed, 499 s
    PASS  lvs          7 of 7 items passed, 547 s
    PASS  rtl          6 of 6 items passed, 564 s
    PASS  routing      6 of 6 items passed, 1159 s
    PASS  power        3 of 3 items passed, 1288 s
    PASS  gatesim      24 of 24 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  ir           2 of 2 items passed, 1420 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  exceptions   3 of 3 items passed, 2043 s
    PASS  constrained  19 of 19 items passed, 2045 s
    PASS  clocks       10 of 10 items passed, 2045 s
    PASS  sdc          20 of 20 items passed, 2046 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS epc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst mode and corner
     - +27.5 ps
     - at least 0
   * - Hold slack, worst mode and corner
     - +12.1 ps
     - at least 0
   * - Synthesized cells
     - 48,885
     - 195,000 (1.5 times the planned 130,000)
   * - Utilization (cells, taps and macros over the core)
     - 65.1% of 19,756 um2
     - 66% target
   * - Static IR drop
     - 0.99% (6.95 mV)
     - 1.0%
   * - Clock skew, port register spread, clock slew at TT
     - 27.8 ps, 14.2 ps, 43.6 ps
     - 30 ps spread, 60 ps slew
   * - Power on the workload run
     - 189.5 mW, of which 165.5 mW in the staging macros
     -
   * - Bench latency, cycles per embedding
     - 17, 2.0
     - 18, 2.0

The IR drop is 0.05 mV inside its limit of 7.0 mV, and the macros' power behind it is an estimate
(typical-only views and the planning figure of 4 mW each), so the slice's power grid has no
margin to spare. Slack on paths through the staging macros rests on their typical-only
views with the 10% derate and is an estimate too.
