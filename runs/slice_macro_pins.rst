Slice: macro pins under M5 tracks
=================================

The first routed slice (slice-1) ended with 1,444 router violations, 1,369 of them along
the pin edge of one macro column, the bank-1 macros 0 to 3 at x = 38.50 um. The other
three columns had almost none. The router's own diagnosis named the place::

    29 at ( 38.48 126.82 ) - ( 38.60 127.99 ): more nets than tracks
    24 at ( 38.50 103.73 ) - ( 38.60 105.06 ): pins or wires hemmed in by obstructions or supply wires

The macro's signal pins are 24 nm squares on M4 at its edge, 144 nm apart. In that column
an M5 track (pitch 48 nm, offset 12 nm) ran exactly over the pin centres, and the router
entered most pins from M5 with a via on the pin, whose M4 enclosure then broke spacing
to the neighbouring pins. In the other columns the nearest M5 track missed the pins, and
the pins were entered on M4 from the side::

    _013676_  NEW M5 ( 38508 103740 ) ( * 103760 )      column at 38.50 um, via on the pin
    _013932_  NEW M4 ( 80757 103740 ) ( 83226 * )       column at 83.21 um, wire into the pin

The floorplan now moves each column east until its pins sit at a set phase between two M5
tracks. Midway (slice-2) still left violations where the wires that enter a pin ran onto
the macro's own M4 supply rails, and a phase of one quarter (slice-4) put a track along the
pins' outer edge. The positions that had routed clean in slice-1 had the pin centre
30 nm past the track outside it, counted from the outside of the macro (phase 0.625),
so mirrored columns take the mirrored phase. With that phase and a 0.1 um gap between the
two columns that stand back to back (their M1 to M3 obstructions had touched at the
corners, 48 violations in slice-2), the slice routes with no violation (slice-6 and
slice-7).

.. list-table::
   :header-rows: 1

   * - Run
     - Pin placement
     - Router violations
   * - slice-1
     - as the site grid left it; one column with a track over its pins
     - 1,444
   * - slice-2
     - midway between tracks, columns back to back touching
     - 48
   * - slice-6
     - phase 0.625 from the outside, 0.1 um between the back-to-back columns
     - 0

The phase was chosen from these runs, not from a rule of the kit; a macro with pins of
another size or pitch needs the same check.
