Lakelet-EPC integration notes
=============================

Lakelet-EPC is delivered as the hardened block ``epc_top``, which contains four placed copies of the hardened slice ``epc_slice``. The chip carries four blocks, one for each quadrant of the collective fabric. Each block connects to its quadrant's fabric through four receive ports, to the interaction unit through two egress ports, and to the register ring. Its ports, formats, registers, resets and rates are specified in Lakelet-EPC interface, and its design in Lakelet-EPC specification.

Hand-off views
--------------

Every view comes from one clean build of both levels. Make writes each level's outputs under build/LEVEL/ (``LEVEL`` is ``epc_slice`` or ``epc_top``, given as ``make TARGET LEVEL=...``) and the technology view under build/kit/. Generated views are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Target
     - File
   * - GDS, with the cells' layouts merged in
     - Top (and slice)
     - ``finish``
     - build/LEVEL/final.gds
   * - LEF abstract
     - Slice
     - ``abstract``
     - build/epc_slice/epc_slice.lef
   * - Liberty timing model, one a corner
     - Slice
     - ``abstract``
     - build/epc_slice/epc_slice_ss.lib, ``_tt.lib``, ``_ff.lib``
   * - Synthesized netlist
     - Both
     - ``synth``
     - build/LEVEL/synth.v
   * - Final netlist and SPEF
     - Both
     - ``flat-timing`` (top), which exports both levels
     - build/LEVEL/checks/layout.v, build/LEVEL/checks/layout.spef
   * - SDC, by mode (``func``, ``shift``)
     - Both
     - committed
     - constraints/LEVEL.func.sdc, constraints/LEVEL.shift.sdc
   * - Technology set-up
     - Both
     - ``kit``
     - scripts/techview.py writes the RVT and LVT view of the installed ASAP7 kit into build/kit/, with build/kit/kit.tcl listing its files

Each Liberty model is written in a session with its corner alone, from a copy of the functional SDC without the driving cell, so every model keeps its own clock-to-output and counts no driver on the clock port. For flat timing of the block, read the top's netlist and SPEF with the slice's netlist and SPEF under each instance path (``u_slice0`` to ``u_slice3``). The SRAM views are typical only, so every timing figure that involves an SRAM is an estimate.

Instantiating the block
-----------------------

The block is instantiated as ``epc_top`` without parameters. Its outline is 369.36 x 436.86 um (161,358 um2), as derived in Lakelet-EPC specification, Floorplan, and is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``rx0_*`` to ``rx3_*`` in the fabric's lane order, ``rx0`` at the west end
   * - South
     - ``tx0_*`` and ``tx1_*``, centred on the block's vertical centre line, ``tx0`` to the west
   * - East
     - ``ring_in_*`` and ``ring_out_*``, near the north end
   * - West
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``, ``scan_en``, ``scan_in``, ``scan_out``

The block routes signals on M1 to M7 and its power grid on M8 and M9, and chip signals cannot cross it. The chip's power connects at the block's M9 bump positions.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk_core``
     - 1.15 GHz (869.56 ps); 100 MHz in shift mode
     - The receive and egress ports are synchronous to it
   * - ``clk_ring``
     - 100 MHz
     - The register ring is synchronous to it, and it is asynchronous to ``clk_core``

Port budgets count from the mean clock arrival at the block's port registers. The chip's tree must deliver ``clk_core`` to the block so that the fabric's and the interaction unit's registers meet those budgets against that mean, and the block keeps its own port registers within 30 ps of it.

Both clocks must run whenever either reset is asserted. Reset sequence:

#. With both clocks running, assert ``rst_core_n`` and ``rst_ring_n``, and hold the fabric's credit counters for the four receive ports in reset. After power-up both resets must be asserted.
#. Hold each reset for at least its minimum length (see Lakelet-EPC interface, Resets).
#. Release the resets in either order. Release each fabric credit counter no later than the interface allows after ``rst_core_n`` (see Lakelet-EPC interface, Resets). Before the block's first credit the counter must read zero.
#. The block sweeps its descriptor table and then returns eight credits on each receive port.

A core reset alone is allowed at any time, provided the fabric's counters are reset with it. It can cut an embedding on an egress port after any flit, because flits can still be transferred at the first edges after ``rst_core_n`` falls. The interaction unit must discard an embedding whose last flag it has not seen when the block's core is reset, or be reset with it. A ring reset alone does not disturb traffic.

Bring-up
--------

All accesses go over the register ring (see Lakelet-EPC interface, Register ring).

#. Read ``STATUS`` until bit 0 is 1. Until then the core is in reset or sweeping, and writes of ``DESC_HI`` and ``CTRL`` answer ``CORE_RESET`` and are not performed.
#. Load each table T that will be used: write ``DESC_LO`` (``0x1000 + 2T``), then ``DESC_HI`` (``0x1000 + 2T + 1``). A ring reset between the two clears ``DESC_LO``, so repeat both writes when one answers ``CORE_RESET`` or the ring was reset.
#. Write ``CTRL`` with the age limit. A limit of 0 disables it.
#. Start traffic. The fabric sends on a receive port only while it holds a credit from that port.

Every response should be checked for ``OK``. A core reset also clears every descriptor, and software loads them again after each core reset.

Contract on the issuing side
----------------------------

The senders and software must keep to the rules of Lakelet-EPC interface, Contract on the issuing side. The issuing side counts an embedding as in flight from its first contribution until its last egress flit, which is either the flit with the last flag or the single error flit of an embedding abandoned by the age limit. It retires the embedding on either. A table's descriptor is changed only while none of its samples is in flight.

The counters ``RX_ERRN``, ``DROPN`` and ``AGEDN`` count what the block discarded, and ``OCCUPANCYN`` shows each slice's allocated contexts. Software can read them at any time outside a core reset.

Scan
----

The block has 45 scan chains, numbered as in Lakelet-EPC interface, Scan: chains 0 to 31 belong to the four slices, 32 to 43 to the top's ``clk_core`` logic and 44 to the ring node on ``clk_ring``. The longest chain holds about 2,200 flops and shifts in about 22 us at 100 MHz. In shift mode both clocks run at 100 MHz, ``scan_en`` is 1 and both resets are held high. The scan flops have an inverting output only. Every stage of a chain inverts, and test patterns must allow for that. ``scan_en`` must be 0 in functional operation.

Power
-----

The block's static IR-drop limit is 3% for each rail, counted from its M9 bump positions: 1.5% at the top and 1.5% inside each slice. The drop of the chip's grid and package above the bumps is outside this budget. The bumps stand 40 um apart for each rail. The planning figures for the macros are 4 mW for each of the 64 staging macros (256 mW) and 6 mW for each of the four descriptor macros (24 mW). The cells' power and the measured drop are in the run records (see runs/).
