Top: first whole sign-off run (unfinished)
==========================================

The routed top of run top-23 (RTL 4348ece, GDS from the finish stage of 326e4c1) was
given a whole run, ``signoff run signoff/epc_top.toml -j 4``, started at 14:29. When the
session's work was landed, 38 minutes later, the run had not finished: gate-level
simulation, mutants, routing, DRC, IR drop and the timing group's constraint checks were
still running or waiting. The verdicts it had printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 78 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 85 s
    FAIL  structure    4 of 6 items passed, 105 s
            fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": tx0_tag[28], tx0_tag[29], tx0_tag[30], tx0_tag[31], tx1_tag[28] and 3 more
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": rx0_header[31], rx1_header[31], rx2_header[31], rx3_header[31]
    PASS  placement    4 of 4 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  grid         7 of 7 items passed, 305 s
    FAIL  lvs          1 of 3 items passed, 938 s
            fail gds/cells: 4 cells differ between the GDS and the database: u_slice1 (epc_slice) is not at its place in the GDS, u_slice3 (epc_slice) is not at its place in the GDS, only the GDS has a epc_slice at 232.686 192.240 um, only the GDS has a epc_slice at 232.686 28.080 um
    FAIL  crossings    2 of 3 items passed, 1153 s
            fail unlisted/func: 215 crossings with no [[crossing]] entry: u_regs.core_ready_q (clk_core) to u_ring_cdc.u_core_ready_sync.stage1_q (clk_ring), u_ring_cdc.core_ack_q (clk_core) to u_ring_cdc.u_ack_sync.stage1_q (clk_ring), u_ring_cdc.core_rdata_q[9] (clk_core) to u_ring_cdc.done_rdata_q[9] (clk_ring) and 7 more. Mend the design, or list them (drafts in /var/cache/epc/scratch/h13/signoff_top/crossings/unlisted.toml)
    PASS  macros       11 of 11 items passed, 1327 s
    PASS  electrical   13 of 13 items passed, 1370 s
    PASS  parasitics   3 of 3 items passed, 1370 s
    PASS  corners      11 of 11 items passed, 1376 s
    PASS  slack        39 of 39 items passed, 1378 s
    PASS  power        4 of 4 items passed, 1533 s
    PASS  rtl          6 of 6 items passed, 1662 s
    PASS  coverage     3 of 3 items passed, 1671 s
    PASS  bench        16 of 16 items passed, 2243 s

What followed:

* structure: the egress tag's reserved bits 31 to 28 are zero and the header's bit 31 is
  ignored, both by the interface's formats. They are listed under ``[[allow]]`` with that
  reason (60fc0f8).
* crossings: the ring handshake's flags, held request and held response had no
  ``[[crossing]]`` entry. With the entries of 24bdaf6, ``signoff run --only crossings`` on
  the same layout passes 7 of 7 items.
* lvs: the GDS merge placed the two mirrored slices (NE and SE) off their places. The
  merge now places them by the slice's LEF (37fb384); no run has checked the new GDS.

Static IR drop failed by far, after the record above was first written::

    FAIL  ir           0 of 2 items passed, 2552 s
            fail drop/VDD: 11.977 % (at most 2), 83.8 mV at u_slice2 (69.417, 104.037)
            fail drop/VSS: 11.848 % (at most 2), 82.9 mV at u_slice1 (299.943, 270.513)

The worst points lie inside the slices, so the top's M7 straps down to the slices' M6
supply pins (or the number of those connections) carry the slices' current poorly. This is
the next work at the top; it was not diagnosed further in this session.

Slack passed in every mode at the slow and fast corners (39 items), so the top meets
1.15 GHz on the slices' timing views; flat timing with the routed slices was not run.
Until a whole run passes, the top is not signed off.
