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

Not checked
-----------

The top's timing here reads the slice through its timing views; flat timing with the
slices' netlists and parasitics (``make flat-timing``) was not run. The sign-off run has a
record of its own.
