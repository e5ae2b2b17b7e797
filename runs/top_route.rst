Top: clock tree, routing and GDS
================================

The top was built from RTL 4348ece (receive input register, grant-to-credit path
prepared from the port's own flops, no spine register) with ``make LEVEL=epc_top finish``
on the floorplan of be65b1d: the descriptor SRAMs in pairs near the north band's ends, a
96 um spine and a placement density of 0.65 (top_descriptor_srams.rst, top-22). The slice's
views were written from its final database of slice-11 (RTL 4348ece), which signed off
on its own. Slack is at the slow corner (setup) and the fast corner (hold), with 5% OCV
and 26 ps / 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage, top-23
     - Result
   * - Synthesis
     - 55,200 cells, 24,884 of them registers
   * - Placement
     - WNS +62.1 ps, TNS 0; 103,082 um2 of cells and macros (65% of the core)
   * - Clock tree and repair
     - 1,962 buffers on ``clk_core`` and 48 on ``clk_ring``; setup +15.5 ps, hold +5.8 ps,
       1,289 hold buffers
   * - Global route and repair
     - no overflow after the repair's incremental route; 1,931 hold buffers, most of them
       padding for ends that meet hold narrowly
   * - First detailed route
     - 10,136 violations after the first pass, 2 at the end after 7 rounds
   * - Repair on extracted wires
     - no setup miss; 20 slew misses mended with 17 buffers
   * - Second detailed route
     - 172 violations after the first pass, 2 at the end
   * - Finish
     - the 2 markers cured (below), fill; setup +33.7 ps, hold +9.5 ps, TNS 0
   * - GDS
     - 259 cells of the kit and the slice's own GDS, 233 MB

Clock tree
----------

The tree balances the top's registers to the slices' clock pins plus the insertion delay
that the slice's views give (about 205 ps at the slow corner, 130 ps at the fast one).
On the final extracted wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the top's registers
     - Registers within
     - Slice clock pins plus the slice's own insertion
     - SRAM clock pins
   * - SS
     - 483.3 ps
     - -20 to +30 ps of the mean
     - 256 to 266 ps, plus 205 to 234 ps
     - 488 to 504 ps
   * - FF
     - 282.2 ps
     - -20 to +30 ps of the mean
     - 148 to 155 ps, plus 127 to 140 ps
     - 285 to 310 ps

``clk_ring`` has a tree of its own (607 registers within 5 ps). The SRAMs hang on the
register tree, and hold repair pads their inputs. Hold buffers take 1.45% of the top's
own cell area (``make hold-share LEVEL=epc_top``, limit 7%).

Last router markers
-------------------

Both routes ended with the same two end-of-line keep-out markers on M2, between net
``_027086_`` and the flop ``u_rx2.gen_slot[5].data_q[194]`` beside the pin that the net
enters::

    violation type: Lef58EolKeepOut
        srcs: net:_027086_ inst:u_rx2.gen_slot\[5\].data_q\[194\]$_DFF_P_
        bbox = (176.7260, 357.8580) - (176.7550, 357.8580) on Layer M2

Routing that net again alone put them back. The finish stage now gives each cell that a
marker names, and each cell on a named net, a site of room on either side, makes the
placement legal and routes every net of a moved cell again. Five cells moved, and the
route closed::

    [INFO DRT-0199]   Number of violations = 0.
    finish: 1 nets with router markers, 5 cells moved and their nets routed again

Worst paths
-----------

The worst setup path runs from the crossbar's output register for ``u_slice2`` (SW), at the
spine's top, to the slice's ``in_meta`` pin, about 200 um of wire with three repeaters
(+33.7 ps). The worst hold paths are scan shifts between the flops of one slot
(+9.5 ps).

Denser power grid (top-24)
--------------------------

The first whole sign-off run (top_signoff_1.rst) failed static IR drop at 12.0% against the
top's 2.0%, with the worst points at the slices' supply pins. The slices draw 190 mW each
(their own run's workload), over 9 uW/um2. The solver of that run, repeated on copies of
the routed top with other grids (the bumps fed over 16 um of their straps from the second
row on), gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop at the top's cells
     - Worst drop at the slices' pins
   * - as top-23, one feed point a bump
     - 5.4%
     - 12.0%
   * - as top-23, bumps fed over their pads
     - 2.8%
     - 9.7%
   * - M8 every 5.4 um, a second M9 strap beside each bump column
     - 1.3%
     - 7.8%
   * - as above, and M7 every 2.7 um over the slices
     - 1.3%
     - 3.6%

The last grid was taken (068bce4), and the route stage now cures any marker that its last
detailed route leaves, where CI's gate reads them (a900fdc). The flow ran again from the
floorplan (top-24):

.. list-table::
   :header-rows: 1

   * - Stage, top-24
     - Result
   * - Placement
     - WNS +66.4 ps, TNS 0; 102,939 um2 (65%)
   * - Clock tree and repair
     - 2,051 buffers on ``clk_core`` and 49 on ``clk_ring``; setup +9.2 ps, hold +6.0 ps
   * - Detailed routes
     - the first from 10,993 violations to 0, the second from 112 to 0; no marker to cure
   * - Finish
     - setup +8.3 ps, hold +11.5 ps, TNS 0; 103,439 um2 of cells and macros (66%)
   * - Hold buffers
     - 1.27% of the top's own cell area
   * - GDS
     - 241 MB, with the slice's GDS at all four places

The worst setup path is again a crossbar output register to a south slice's input pins.

Not checked
-----------

The top's timing here reads the slice through its timing views; flat timing with the
slices' netlists and parasitics (``make flat-timing``) was not run. The sign-off run has a
record of its own.
