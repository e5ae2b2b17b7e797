Top: first synthesis and cell count per unit
============================================

The top was synthesized with every module kept (``make cellcount LEVEL=epc_top``), with the
four slices as hardened cells read from the slice's slow-corner timing view and the
descriptor macros from the kit. The RTL was b75177c with edits in the receive port, the
crossbar and ``epc_top`` that were not yet committed, so the figures move with the next
commit.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Cells
     - Area (um2)
   * - ``epc_top``
     - ``epc_top``
     - 53,212 (4 slices and 4 macros among them)
     - 15,210.2 (slices not counted)
   * - ``u_rx0`` to ``u_rx3``
     - ``epc_rx_port``
     - 8,608 each
     - 3,094.4 each, 1,375.9 of it the descriptor macro
   * - ``u_xbar``
     - ``epc_xbar``
     - 7,759
     - 1,223.9
   * - ``u_merger``
     - ``epc_merger``
     - 5,507
     - 909.2
   * - ``u_regs``
     - ``epc_regs``
     - 2,730
     - 324.4
   * - ``u_ring_node``
     - ``epc_ring_node``
     - 1,380
     - 184.9
   * - ``u_ring_cdc``
     - ``epc_ring_cdc``
     - 1,361
     - 186.8
   * - ``u_ring_rst_sync``
     - ``epc_reset_sync``
     - 7
     - 1.5

Synthesis counts 53,266 cells and 24,808 registers and estimates the core clock missed by
13 ps, on a counter in ``u_regs``. The top's own logic is about 53,200 cells, against the
requirements' 30,000 and the plan's re-estimate of about 40,000; it stays under the
limits' planned size of 60,000. The receive ports hold most of it, 34,400 cells.
