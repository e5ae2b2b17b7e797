Runs
====

Each row is one run of a level's flow that decided something; the records beside this
table give cause, fix and report lines. Slack is in ps at the slow corner (setup) and the
fast corner (hold), with 5% OCV and 26 ps / 8 ps uncertainty. Up to slice-5
routed timing was read on global-route estimates; from then on on extracted wires. The rows of
release 2.0 give the flow's own final report on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Placed WNS / TNS
     - Routed WNS / TNS
     - Routed hold
     - Overflow
     - Router violations
     - Cell and macro area (utilization)
     - Record
   * - slice-1
     - cc5986d
     - detailed route
     - +29.1 / 0
     - +19.1 / 0
     - +5.2
     - none reported
     - 1,444
     - 12,678 um2 placed (64.3%)
     - slice_macro_pins.rst
   * - slice-2
     - cc5986d
     - detailed route
     - +38.6 / 0
     - +21.1 / 0
     - +8.2
     - none reported
     - 48
     - 13,394 um2 after the tree (68%)
     - slice_scan_order.rst
   * - slice-3
     - cc5986d
     - detailed route
     - not kept
     - +13.8 / 0
     - +10.3
     - none reported
     - 59
     - 12,933 um2 after the tree (65%)
     - slice_scan_order.rst
   * - slice-4
     - 3364c54
     - detailed route
     - +32.4 / 0
     - -16.3 / -28.1
     - -26.6
     - 130% at the last column
     - 1,149
     - 12,798 um2 placed (65%)
     - slice_routing_channel.rst
   * - slice-5
     - 3364c54
     - detailed route
     - +29.6 / 0
     - +14.5 / 0
     - +10.1
     - none reported
     - 49
     - 12,996 um2 after the tree (66%)
     - slice_routing_channel.rst
   * - slice-6
     - 3364c54
     - detailed route
     - +32.8 / 0
     - +10.8 / 0
     - +10.2
     - none reported
     - 0
     - 13,040 um2 after the tree (66%)
     - slice_macro_pins.rst
   * - slice-7
     - 3364c54
     - GDS
     - +27.1 / 0
     - +19.1 / 0
     - +11.5
     - none reported
     - 0
     - 12,909 um2 final (65.3%)
     - slice_extracted_timing.rst
   * - slice-8
     - cb8bda5
     - final database
     - +33.7 / 0
     - +14.6 / 0
     - +12.6
     - none reported
     - 0
     - 12,852 um2 final (65%)
     - slice_extracted_timing.rst
   * - slice-9
     - 34fca36
     - detailed route (stopped)
     - +23.1 / 0
     - not reached
     - not reached
     - none reported
     - 484
     - 13,166 um2 after the tree (65%)
     - slice_spine_register.rst
   * - slice-10
     - 34fca36, halo 3.24 um
     - detailed route (stopped)
     - not kept
     - not reached
     - not reached
     - none reported
     - 332
     - not kept
     - slice_spine_register.rst
   * - slice-11
     - 4348ece
     - GDS
     - not kept
     - +14.6 / 0
     - +12.6
     - none reported
     - 0
     - final, see slice sign-off 2
     - slice_spine_register.rst
   * - slice-12
     - 4348ece
     - GDS
     - +25.1 / 0
     - +5.5 / 0
     - +11.2
     - none reported
     - not kept
     - 13,039 um2 final (66%)
     - spare_cells.rst
   * - slice-13
     - 4348ece
     - GDS
     - +14.3 / 0
     - +7.3 / 0
     - +11.4
     - none reported
     - not kept
     - not kept
     - spare_cells.rst
   * - slice-14
     - 4348ece
     - GDS
     - +24.4 / 0
     - +29.3 / 0
     - +12.5
     - none reported
     - 0
     - 13,051 um2 final (66%)
     - spare_cells.rst, release 1.1

The top's runs up to placement are recorded in top_floorplan_place.rst, which also gives
the trials that set its pins and density. Slack is at the slow corner on ideal clocks,
with the slice's placed timing views.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Placed WNS / TNS
     - Global-route overflow
     - Cell and macro area (utilization)
     - Record
   * - top-7
     - b75177c
     - placement
     - -262.6 / -1,484,836 (scan pins at 430 ps)
     - 35,274 tracks, at most 339%
     - 104,188 um2 placed (75%)
     - top_floorplan_place.rst
   * - top-9
     - b75177c
     - placement
     - -146.0 / -7,942 (``scan_en`` held at 0)
     - 2,168 tracks, at most 166%
     - 103,412 um2 placed (74%)
     - top_floorplan_place.rst
   * - top-12
     - 7074303
     - placement
     - -139.7 / -14,028
     - 6,347 tracks, at most 198%
     - 103,133 um2 placed (74%)
     - top_floorplan_place.rst

From top-13 on, the top takes the routed slice's timing views. Runs top-13 to top-22 moved
the descriptor SRAMs out of the spine (top_descriptor_srams.rst); top-23 is the top's
layout to GDS (top_route.rst), top-24 the same with a denser power grid, and top-25 the
same again on the slice abstract whose supply stripes are given in pieces
(top_signoff_2.rst). Top-26 adds the hold repair's setup guard and the ECO on ``scan_en``,
and is the layout of release 1.0 (release_run.rst). Placed slack is on ideal clocks, routed slack on extracted wires at
the slow corner (setup) and the fast corner (hold).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Placed WNS / TNS
     - Routed WNS / TNS
     - Routed hold
     - Global-route overflow
     - Router violations
     - Cell and macro area (utilization)
     - Record
   * - top-13
     - 7074303
     - detailed route (extraction refused)
     - +10.4 / 0
     - not reached
     - not reached
     - none, 3.1% of the die over what detailed routing fills with ease
     - 3,336, 1,856 of them at the turned SRAMs' pins
     - 102,780 um2 placed (73%)
     - top_descriptor_srams.rst
   * - top-14
     - 7074303
     - global route
     - -82.4 / -1,496
     - not reached
     - not reached
     - none, 8.2%
     - not reached
     - 103,070 um2 placed (70%)
     - top_descriptor_srams.rst
   * - top-15
     - 7074303
     - global route
     - -73.1 / -560
     - not reached
     - not reached
     - 5,552 tracks, 12.2%
     - not reached
     - 103,033 um2 placed (70%)
     - top_descriptor_srams.rst
   * - top-16
     - 7074303
     - global route
     - -59.1 / -2,460
     - not reached
     - not reached
     - 2 tracks, 6.4%
     - not reached
     - 103,042 um2 placed (68%)
     - top_descriptor_srams.rst
   * - top-17
     - 7074303
     - global route
     - -44.2 / -5,544
     - not reached
     - not reached
     - none, 2.8%
     - not reached
     - 102,961 um2 placed (69%)
     - top_descriptor_srams.rst
   * - top-18
     - 7074303
     - global route
     - not kept
     - not reached
     - not reached
     - none, 1.9%
     - not reached
     - not kept
     - top_descriptor_srams.rst
   * - top-19
     - 6d25440
     - second detailed route (stopped)
     - +67.8 / 0
     - no setup miss (first route)
     - not kept
     - none
     - 5 after the first route, 1,562 when stopped
     - 103,641 um2 placed (66%)
     - top_descriptor_srams.rst
   * - top-20
     - 4348ece
     - detailed route (stopped)
     - +69.1 / 0
     - not reached
     - not reached
     - none
     - 194 when stopped
     - 102,992 um2 placed (65%)
     - top_descriptor_srams.rst
   * - top-21
     - 4348ece
     - clock tree
     - +49.1 / 0
     - not reached
     - not reached
     - not run
     - 7,864 by the router's estimate
     - not kept
     - top_descriptor_srams.rst
   * - top-22
     - 4348ece
     - clock tree
     - +62.1 / 0
     - not reached
     - not reached
     - not run
     - none by the router's estimate
     - 103,525 um2 after the tree (66%)
     - top_descriptor_srams.rst
   * - top-23
     - 4348ece
     - GDS
     - +62.1 / 0
     - +33.7 / 0
     - +9.5
     - none
     - 0 (2 before the finish stage's cure)
     - 103,695 um2 final (66%)
     - top_route.rst
   * - top-24
     - 4348ece
     - GDS
     - +66.4 / 0
     - +8.3 / 0
     - +11.5
     - none
     - 0
     - 103,439 um2 final (66%)
     - top_route.rst
   * - top-25
     - 4348ece
     - GDS
     - +66.4 / 0
     - +8.3 / 0
     - +11.5
     - none
     - 0
     - 103,439 um2 final (66%)
     - top_signoff_2.rst
   * - top-26
     - 4348ece
     - GDS
     - +66.4 / 0
     - +30.8 / 0
     - +11.5
     - none
     - 0
     - 103,442 um2 final (66%)
     - top_port_setup.rst, release_run.rst
   * - top-27
     - 4348ece
     - GDS
     - +49.0 / 0
     - +18.3 / 0
     - +10.4
     - none reported
     - not kept
     - 103,809 um2 final (66%)
     - spare_cells.rst
   * - top-28
     - 4348ece
     - GDS
     - +66.3 / 0
     - +49.0 / 0
     - +11.1
     - none reported
     - 0
     - 103,727 um2 final (66%)
     - spare_cells.rst, release 1.1
   * - slice-2.0-1
     - c553ba2
     - GDS
     - +46.4 / 0
     - +6.7 / 0
     - -1.3
     - none reported
     - 0
     - 13,125 um2 final (66%)
     - release_2_0_build.rst
   * - slice-2.0-2
     - c553ba2
     - GDS
     - +46.4 / 0
     - +6.8 / 0
     - +11.8
     - none reported
     - 0
     - not kept
     - release_2_0_build.rst
   * - slice-2.0-3
     - c553ba2
     - GDS
     - +37.9 / 0
     - +18.6 / 0
     - +11.5
     - none reported
     - 0
     - 13,042 um2 final (66%)
     - release_2_0_build.rst
   * - top-2.0-1
     - c553ba2
     - GDS
     - +71.9 / 0
     - +24.9 / 0
     - +12.2
     - none reported
     - 0
     - 103,830 um2 final (70%)
     - release_2_0_build.rst
   * - top-2.0-2
     - c553ba2
     - GDS
     - not kept
     - +50.3 / 0
     - +12.3
     - none reported
     - 0
     - not kept
     - release_2_0_build.rst
   * - top-2.0-3
     - c553ba2
     - GDS
     - +44.4 / 0
     - +50.2 / 0
     - +12.2
     - none reported
     - 0
     - 103,798 um2 final (70%)
     - release_2_0_build.rst
   * - slice-2.0-4
     - a4d421c
     - GDS
     - +12.7 / 0
     - +5.2 / 0
     - +11.2
     - none reported
     - 0
     - 13,110 um2 final (66%)
     - release_2_0_matcher.rst, release_2_0_run.rst (release 2.0)
   * - top-2.0-4
     - a4d421c
     - GDS
     - +48.0 / 0
     - +19.0 / 0
     - +12.8
     - none reported
     - 0
     - 103,851 um2 final (70%)
     - release_2_0_matcher.rst
   * - top-2.0-5
     - a4d421c
     - GDS
     - not kept
     - +18.4 / 0
     - +12.9
     - none reported
     - 0
     - 103,594 um2 final (70%)
     - release_2_0_matcher.rst
   * - top-2.0-6
     - a4d421c
     - GDS
     - +53.8 / 0
     - +62.6 / 0
     - +12.9
     - none reported
     - 0
     - 103,846 um2 final (70%)
     - release_2_0_matcher.rst, release_2_0_run.rst (release 2.0)
