Slice: first synthesis and cell count per unit
==============================================

The slice was synthesized flat for the layout (``make synth``) and once more with every
module kept for the count (``make cellcount``), both from the RVT and LVT view at the slow
corner against the functional constraints. The count decided the share of the free width
that the floorplan gives the two lane channels: the accumulate unit holds 46% of the
standard-cell area.

.. list-table:: Hierarchical synthesis, slice RTL at cc5986d
   :header-rows: 1

   * - Instance
     - Module
     - Cells
     - Area (um2)
   * - ``epc_slice``
     - ``epc_slice``
     - 48,291
     - 11,029.4
   * - ``u_accum``
     - ``epc_accum``
     - 24,514
     - 3,075.3
   * - ``u_accum.g_lane[*].u_add`` (16)
     - ``epc_fp32_add``
     - 18,848
     - 1,987.8
   * - ``u_match``
     - ``epc_ctx_match``
     - 11,490
     - 1,532.3
   * - ``u_in``
     - ``epc_slice_in``
     - 6,192
     - 1,204.5
   * - ``u_readout``
     - ``epc_readout``
     - 6,010
     - 806.7
   * - ``u_staging``
     - ``epc_staging``
     - 43
     - 4,405.7 (16 macros, 4,402.9)

At 3364c54 the same count gives 48,180 cells (accumulate 24,513, matcher 11,383, input
6,184, readout 6,016). The flat netlist that the layout reads has 49,171 cells, 13,158 of
them registers, and synthesis estimates the clock met with 1 ps to spare.

The count stands well under the slice's ceiling of 130,000 cells and the 65,000 of the
plan's estimate; 13,158 flops make eight chains of at most 1,645.
