Top: descriptor SRAMs out of the spine
=====================================

On the floorplan of top-12 the descriptor SRAMs stood in the spine beside the north
slices, in two columns of two. Over an SRAM only M6 runs east and west, so every pin of a
north slice had to cross a column on M6, and global routing overflowed by 6,347 tracks,
4,576 of them over the columns. The trials below moved the SRAMs and were judged at
placement and global route, and top-13, top-19 and top-20 also by detailed routing.
Slack is at the slow corner, on ideal clocks at placement and on global-route estimates
where marked. From top-13 on the top takes the routed slice's timing views.

Pins of blocks off their tracks
-------------------------------

The router's access check on the first trial found no access point for any pin of a slice
or an SRAM::

    [WARNING GRT-9042] The design will not route: DRT-0073 No access point for
        u_slice0/in_data[0] (epc_slice). 5348 pins have none ...
        5348 pins of blocks lie on no track of their layer

The slices' pins lie on the slice's own M4 tracks, 48 nm apart, and the top placed the
slices on its row grid (0.27 um), which left them 6 nm (south) and 42 nm (north) off the
top's M4 tracks. This held for top-12 as well, which was never routed in detail. The
slices now stand on a 2.16 um grid (rows and M4 tracks alike), which makes the south band
25.92 um and the channel 8.10 um, and each SRAM is moved by less than a pitch until its
pins lie on the M4 tracks. After that the check reports that the design will route.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs
     - Spine, die (um)
     - Placed WNS (ps)
     - Global-route overflow, share of the die over what detailed routing fills
   * - top-13
     - turned (MXR90, R90) in a row under the north edge, pins south
     - 76, 349.38 x 409.59
     - +10.4
     - none, 3.1%
   * - top-14
     - upright, two columns of two back to back at the spine's centre, pins to the slices
     - 96, 369.36 x 405.54
     - -82.4
     - none, 8.2%
   * - top-15
     - as top-14, flush with the north edge
     - 96, 369.36 x 405.54
     - -73.1 (-610.4 on global routes)
     - 5,552 tracks, 12.2%
   * - top-16
     - as top-14
     - 110, 383.40 x 405.54
     - -59.1 (-112.2 on global routes)
     - 2 tracks, 6.4%
   * - top-17
     - upright in an 86.4 um north band: rx0 and rx3 near the ends, rx1 and rx2 back to back at the centre line
     - 76, 349.38 x 436.86
     - -44.2
     - none, 2.8%
   * - top-18
     - as top-17
     - 96, 369.36 x 436.86
     - not kept (-5.0 / -7.6 on global routes)
     - none, 1.9%

Runs top-13 to top-18 took the netlist of RTL 7074303, before the receive port's input
register, whose valid pin still reached the SRAM's enable and the slots' clock gates
within the input budget: the placed slack of top-14 and top-17 is that path.

Turned SRAMs (top-13)
~~~~~~~~~~~~~~~~~~~~~

Turned on their side under the north edge, the SRAMs left the spine free and placed and
globally routed well. The detailed router gave up after three rounds::

    Violations left: 887 Short on M4, 622 Metal Spacing on M4, ...
    [WARNING DRT-9910] 3336 violations are left after 1 rounds; this layout does not close.

1,856 of the 3,336 lay on the SRAMs' pins: 824 shorts of M4 with the SRAM's own
obstruction, 616 spacing and 204 corner-spacing faults against its supply pins. The
SRAM's M4 pins sit 12 nm inside its edge, under its obstruction. Upright, a wire leaves
a pin east or west along M4; turned, M4 runs along the edge, and the only way out runs
through the obstruction or beside the supply pins' ends. Extraction then refused the
layout (RCX-0577). No placement or setting cures this, so the SRAMs stay upright.

Columns at the spine's centre (top-14 to top-16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Back to back at the centre line, the columns leave the slices' pins free strips, but the
lookup logic, the crossbar and the receive buses crowd into those strips. The router's
estimate for top-14 was 29,648 violations after a first detailed route, against 9,418
for top-13. A wider spine (top-16) helped little, and columns reaching up to the north
edge (top-15) cut the band where the receive buses turn into the spine.

Upright in the north band (top-17 to top-22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM stands in the band, flush with the north edge, with its address and enable pins
at its north end. The band grows from 55 to 86.4 um. With the 76 um spine the die is
1.25 times as tall as it is wide; the 96 um spine brings that to 1.18, adds 1,000
vertical tracks beside the north slices and gave the least crowding of top-13 to top-18.
The router's estimate for top-17 was 6,334 violations after a first route, and for top-18
it named none. In both, rx1 and rx2 stood back to back at the spine's centre line.

On RTL 6d25440 (input register, spine register, shorter grant-to-credit path), the
floorplan of top-18 reached detailed routing (top-19). Its 26,487 flops on ``clk_core``
made chains of 2,208, so the top's chain limit went from 2,200 to 2,300.

.. list-table::
   :header-rows: 1

   * - Stage, top-19
     - Result
   * - Placement
     - WNS +67.8 ps, TNS 0
   * - Clock tree and repair
     - setup +20.4 ps, hold +6.0 ps, 1,088 hold buffers
   * - First detailed route
     - 21,392 violations after the first pass, 5 at the end (4 end-of-line keep-outs on
       M2, one spacing on M4), no short
   * - Repair on extracted wires
     - no setup miss; the slew repair after hold added 2,754 buffers on 2,596 nets
       (2,224 of them only for sharper edges over and into the slices)
   * - Second detailed route
     - began at 31,617 violations and stood at 1,562 when the run was stopped

The repair's sharper edges over the slices answer no limit of the sign-off and tore up the
routes of 2,164 nets, so the top's settings turn them off (``crosstalk_repair``), and the
slew repair keeps to real slew, load and length misses.

The spine register was then taken out of the RTL again (4348ece). On that netlist the same
floorplan (top-20, placement density 0.80) met setup after the tree (+5.4 ps, hold
+5.3 ps), but its first detailed route stalled::

    [INFO DRT-0199]   Number of violations = 229.
    [INFO DRT-0199]   Number of violations = 221.
    [INFO DRT-0199]   Number of violations = 194.

Nearly all lay in a strip 5 um high along the top of ``u_slice0``, from the spine's west
edge to the SRAM of rx1 (x 136.8 to 168.7 um): shorts on M3 to M7 and spacing faults. The
router's own check of the clock-tree database named 30,571 violations after a first route,
3.5 a net where they lie, and the same strip (133% of what it fills with ease). That
31 um between the slice and the SRAM is where the west receive buses turn down into the
spine, beside the slice's input pins and the west-facing pins of rx1's SRAM, and the
placement had packed the spine's top to 75% of its area.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from top-20
     - Placed WNS
     - After the tree, setup / hold
     - Router's estimate after the tree
   * - top-20
     - none (rx1 and rx2 at the centre line, density 0.80)
     - +69.1
     - +5.4 / +5.3
     - 30,571 violations, 3.5 a net; 4% of the die over 100%
   * - top-21
     - target density 0.65
     - +49.1
     - +2.3 / +7.8
     - 7,864 violations, 0.7 a net; 4% over 100%, 919 tracks over 115%
   * - top-22
     - density 0.65; SRAMs in pairs near the band's ends, each pair facing a 20 um channel
     - +62.1
     - +15.5 / +5.8
     - none named; 2% over 100%, 132 tracks over 115%

The floorplan of top-22 was taken for the top's layout: the spine's top holds no macro, and
the receive ports spread over the band.

Not checked
-----------

The trials up to top-18 were not timed after the clock tree, and none was signed off.
The estimates of violations come from the router's own check of a placed design
(``check_routability``) and are no routing result.
