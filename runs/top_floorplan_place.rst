Top: floorplan and placement
============================

The top was floorplanned and placed with ``make LEVEL=epc_top place`` from a clean build
folder, so the slice was synthesized, placed and abstracted on the way (placed views, ideal
clocks). The last run (top-12) took the RTL and constraints at 7074303: 55,118 cells after
synthesis, 24,808 of them registers, and the scan pins at 100 ps in functional mode.

.. list-table::
   :header-rows: 1

   * - Item
     - top-12
   * - Die
     - 349.38 x 406.35 um (slices 134.51 x 156.06 um)
   * - Spine, north band, south band, channel
     - 76.03, 55.08, 25.11, 9.72 um
   * - Cells and macros over the core
     - 103,133 um2 of 138,724 um2 (74%)
   * - The top's own cells
     - 13,374 um2 movable, 27% of the core outside the macros and taps
   * - Instances after placement
     - 81,185: 24,804 scan flops, 84 clock gates, about 20,200 buffers from placement and
       repair, 5,908 taps and end caps, 4 slices, 4 SRAMs
   * - Scan
     - chains 32 to 43 of 2,012 to 2,017 flops on ``clk_core``, chain 44 of 605 flops on
       ``clk_ring``
   * - Setup at the slow corner
     - WNS -139.7 ps, TNS -14,028 ps, at least 200 failing endpoints
   * - Global route (M2 to M7)
     - 6,347 tracks over on 5,746 gcell edges, 9.4% of the die above 100%, at most 198%

The placement is in ``epc_top_place.png``: the receive ports fill the north band under
their pins and the band's middle over the spine, the lookup logic stands between the SRAM
columns, the crossbar below them and the merger runs down the spine to the egress pins.

Worst paths
-----------

Four kinds of path miss setup, and none of them by the floorplan's wires alone:

* A receive port's valid pin reaches its SRAM's enable (``rx3_valid`` to
  ``u_rx3.u_desc.u_ram/ce_in``, -139.7 ps) and its arrival counters in the cycle of the
  430 ps input budget. The SRAM's enable and address pins are at the north end of its
  pin edge, about 130 um from the valid pin, and 220 ps of the remaining 360 ps go to repeaters.
* The send path from a port's slot select through the slot multiplexer and the crossbar
  to the output register beside a south slice (``u_rx2.send_q[3]`` to
  ``u_xbar.gen_out[3].data_n_q[420]``, -136.7 ps) spans the band, the SRAM stack and half
  of the spine in one cycle, about 250 um, after a select tree of 554 bits times eight
  slots. A spine pipeline register on the crossbar's outputs to the south slices would
  take the wire out of this cycle.
* The crossbar's grant to a port's credit count (``u_xbar.grant_q[14]`` to
  ``u_rx2.credit_pending_q[2]``, -124.5 ps) is 19 gates deep, with no wire of note.
* Data pins reach their slots too late within the 430 ps input budget (32 endpoints on
  ``u_rx1``, 24 on ``u_rx3``), where the slots have spread toward the crossbar.

Floorplan trials
----------------

Before the RTL was committed, trials on the first netlist (56,976 cells, slices of
151.47 x 138.78 um, SRAMs flush with the core's north edge) set the pins and the density.
These runs held ``scan_en`` at 0 and left the scan data pins out, because their 430 ps
functional budget could not be met through the slices' 450 ps and hid every other path.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS / TNS (ps)
   * - top-1
     - receive pins spread over the band outside the spine, valid pin first
     - -91.1 / -1,891
   * - top-2
     - as top-1, each port held in a region under its pins and in front of its SRAM
     - -3,257.1
   * - top-3
     - as top-1, each port's valid, header and credit pins at its end nearer the spine
     - -150.4 / -12,104
   * - top-4
     - as top-3, target density 0.55
     - -178.8 / -18,122
   * - top-5
     - each port in 45 um against the spine, control pins at the inner end
     - -56.2 / -586
   * - top-6
     - as top-5, target density 0.80
     - -41.7 / -68

The regions of top-2 were inclusive, but the legalizer keeps cells of no group out of
them, so the buffers that repair put on the ports' own nets were pushed out of the band.
Legalization moved cells by 11.4 um on average and up to 314 um, and grew the wire length
by 43%. The regions were dropped. Without them the placer spreads each port's slots toward the
crossbar, and the pins of top-5 and top-6 bring the ports and the spine close enough.

On the RTL at b75177c the settings of top-6 gave -131.9 ps with the SRAMs flush with the
core's north edge (top-8). Global routing of the same floorplan (top-7) overflowed where
the receive buses turn from the band into the spine across the SRAM columns, over which
only M6 runs east and west: 35,274 tracks over on 26,694 gcell edges, 10% of the die above
its capacity and 339% at the worst, at (150.5, 310.1) um beside the west column.

With the SRAM columns hung below the north band (top-9) the band runs whole across the
spine, and the overflow fell to 2,168 tracks at -146.0 ps. The remaining overflow of top-12
lies over the SRAM columns beside the north slices, where every pin of a north slice
crosses a column on M6 (4,576 of the 6,347 tracks). Runs top-7 and top-10 had the scan
pins at 430 ps in functional mode; the others held ``scan_en`` at 0 and left the scan data
pins out, except top-12, which ran on the committed constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - SRAM columns
     - Setup WNS / TNS (ps)
     - Global-route overflow (tracks)
   * - top-7
     - b75177c
     - flush with the north edge
     - -262.6 / -1,484,836
     - 35,274
   * - top-8
     - b75177c
     - flush with the north edge
     - -131.9 / -4,853
     - not run
   * - top-9
     - b75177c
     - below the north band
     - -146.0 / -7,942
     - 2,168
   * - top-10
     - 6443dd9
     - below the north band
     - -215.5 / -1,008,325
     - 6,751
   * - top-11
     - 6443dd9
     - below the north band
     - -160.5 / -27,628
     - not run
   * - top-12
     - 7074303
     - below the north band
     - -139.7 / -14,028
     - 6,347

Not checked
-----------

The clock tree, routing, hold, IR drop and the sign-off run were not run on the top. The
timing at placement uses ideal clocks and the slice's placed views; the slice's routed views
carry its clock insertion delay in every arc, which the top's tree must match. The bump
feed points were checked only to lie on their M9 straps, and the grid only for
connectivity (``check_power_grid``).
