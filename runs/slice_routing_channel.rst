Slice: a routing channel through the macro columns
==================================================

With the RTL at 3364c54 the slice stopped routing clean: 1,300 router violations with the
macro halo at 2.16 um, and 1,149 with the halo widened to 3.24 um (slice-4), most of them
shorts and end-of-line faults on M5 and M6 over the last macro column, the one between
the lane channels and the control channel. Global routing had warned::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to
    130% near (85.5, 34.2) um.

The columns stood as tall as the core, so every net between the lanes and the control
channel by the pins crossed the macros, where M1 to M4 are obstructed and M6 is the only
east-west layer. A count on the placed design gave the crossings of each column:

.. list-table::
   :header-rows: 1

   * - Column
     - Nets crossing it
   * - bank 1, macros 0 to 3
     - 872
   * - bank 0, macros 4 to 7
     - 899
   * - bank 1, macros 4 to 7
     - 1,613

About 1,500 M6 tracks are free over the 134 um of core height once the supply straps are
taken out. Of the nets over the last column, 673 joined only logic, about 300 each ended
at accumulate and input registers, 107 were staging read data and 104 matcher registers,
so no single bus could be moved off that column. Thinning the M6 straps to half (a
trial with a 10.8 um pitch) left 82 violations and was dropped.

The floorplan now leaves a channel of 17.28 um across the whole core after the second
macro row. Each column is split in two halves of two macros, both halves still end at the
core's edge, and the rows run through the channel from edge to edge, so no short row
stands beside a macro. The core became 130.19 x 151.74 um in place of 146.93 x 134.46 um
for the same area. With the channel the route fell to 49 violations (slice-5), and to none
once the macro pins were also placed between tracks (slice-6).

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Router violations
     - Routed WNS (ps)
   * - slice-4
     - full-height columns, halo 3.24 um
     - 1,149
     - -16.3
   * - slice-5
     - 17.28 um channel after the second row
     - 49
     - +14.5
   * - slice-6
     - channel and macro pins between M5 tracks
     - 0
     - +10.8

The slice outline is now taller than wide (134.51 x 156.06 um die). The top's floorplan
takes the slice's size from its LEF.
