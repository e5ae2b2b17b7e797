Slice: a seventh credit for a spine register
============================================

The top's placement (top-12) missed setup by 139.7 ps, and one of its path kinds ran from
a receive port's slot select through the crossbar to an output register beside a south
slice, about 250 um in one cycle. A spine register on each crossbar output (34fca36) gave
that wire a cycle of its own. It lengthened the crossbar's credit loop to each slice from
six to seven cycles, so ``SLICE_CREDITS`` went to 7 and the slice input FIFO to six
entries, 554 more flops in each slice.

The larger slice did not route. On the unchanged floorplan (the same outline and macro
places) the router stopped with 484 violations (slice-9), and with the macro halo widened
from 2.16 to 3.24 um with 332 (slice-10). Almost all lay on one line, the pin edge of the
third staging column, against the supply on M4::

    Violations left: 209 Metal Spacing on M4, 136 Lef58SpacingEndOfLine on M4, 63 Short on M4,
        37 Lef58EolKeepOut on M4, 11 Cut Spacing on V4, 11 Short on M6, ...
    violation type: Lef58EolKeepOut
        srcs: net:_014171_ net:VSS
        bbox = (52.9980, 3.7920) - (53.0340, 3.7920) on Layer M4

The extraction then refused the layout (84 and 49 shorts), so no timing was read.

Placed again on the floorplan of 5ae2146 with the receive input register and the shorter
grant-to-credit path, the top met setup after repair without the spine register, so the
register was taken out again (4348ece) and the slice went back to six credits. The slice
then routed clean with the same figures as slice-8 (slice-11). The bench gives 2.0 cycles
per embedding, a latency of 17 cycles and 3.65 granules a cycle on random targets.

Left open: why the third column's pin edge is the weak one. The first and third columns
face their lane channels alike, but the third also faces the nets that cross to the
control channel by the pins. A slice that grows again will meet it first.
