Slice: the project's own checks on the placed slice
===================================================

``scripts/vt_report.py`` counts the instances of each threshold flavour. On the final slice
(slice-7) it passes; on a copy of the final netlist with one NAND2 changed to its SLVT
twin it fails, as it must::

    $ python3 scripts/vt_report.py build/epc_slice/final.def
    RVT             89692   80.03%
    LVT             22380   19.97%
    SLVT                0    0.00%
    PASS: no SLVT instance

    $ python3 scripts/vt_report.py final_one_slvt.v
    SLVT                1    0.00%
    barred: _050864_ (NAND2xp5_ASAP7_75t_SL)
    FAIL: 1 instance(s) outside the RVT and LVT view

The counts include fill and decap cells, which are RVT and LVT too.

``scripts/check_floorplan.tcl`` (``make check``) holds the placed slice to its settings: 10
passed, 0 failed. With a copy of the settings that puts the pins on the west edge it fails
on the pin side alone::

    PASS utilization: 63.9% of 19756 um2, target 66.0%
    PASS macros: 16 placed
    PASS orientation: every staging macro in its column and row, pins toward its lanes
    PASS keepouts: no cell within 2.16 um of a macro
    PASS taps: every cell within 30 um of a tap in its row
    FAIL pin_side: 1137 pins, such as cfg_age_limit[0] on M4 off the left edge
    PASS pin_order: groups from north to south as set
    PASS layers: signals up to M6, supply pins on M6
    PASS scan_chains: 8 chains of 1643 to 1645 flops, at most 2000
    PASS scan_enable: scan_en reaches 13210 of 13210 SE pins through buffers, at most 56 loads a net
    9 passed, 1 failed

The sign-off command's early run on the placed slice of slice-7 passes what it judges
(``signoff run signoff/epc_slice.toml --early build/epc_slice/place.def``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 15 s
            note: only taps were judged, by the rows and by the 54601 of 54601 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 141 s
    PASS  constrained  19 of 19 items passed, 142 s
    PASS  sdc          20 of 20 items passed, 144 s
    SIGNOFF PARTIAL epc_slice (not signed off): 5 passed
