Lakelet-EPC integration notes
=============================

Lakelet-EPC is delivered as the hardened block ``epc_top``, which contains four placed copies of the hardened slice ``epc_slice``. The chip carries four blocks, one for each quadrant of the collective fabric. Each block connects to its quadrant's fabric through four receive ports, to the interaction unit through two egress ports, and to the register ring. Its ports, formats, registers, resets and rates are specified in Lakelet-EPC interface, and its design in Lakelet-EPC specification. These notes describe release 2.0, new layouts of both levels with the function of release 1.2, a bounded order of completed embeddings and a smaller top (see `Release 2.0`_).

Hand-off views
--------------

``make handoff`` gathers the views of both finished levels into build/handoff/, and ``make signoff`` runs it last, after both levels are signed off. The folder holds one subfolder for each level and one for the technology set-up, and a manifest (manifest.tsv) that gives each file's level, view, size in bytes, SHA-256, the make target and the commit it was built from. The views are generated and never committed. The target fails when a view is missing or empty.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - View
   * - ``LEVEL/LEVEL.gds``
     - Both
     - Finished layout with the cells' layouts merged in. The top's GDS holds the slice's own layout in each of the four places.
   * - ``epc_slice/epc_slice.lef``
     - Slice
     - The abstract that the top placed. Its M6 supply stripes are given as abutting 2.7 um pieces (see Power).
   * - ``epc_slice/epc_slice_CORNER.lib``
     - Slice
     - Timing model at SS, TT and FF, each written in a session with its corner alone
   * - ``epc_top/epc_top.lef``
     - Top
     - The block's abstract for the chip: outline 369.36 x 410.94 um, its signal pins and its M9 supply pins, every layer that it uses closed over the die
   * - ``epc_top/epc_top_CORNER.lib``
     - Top
     - The block's timing model at SS, TT and FF, each written in a session with its corner alone, from an SDC without ``set_driving_cell``
   * - ``LEVEL/LEVEL.final.v``
     - Both
     - Netlist after routing, with the scan chains, the clock tree and the repair buffers
   * - ``LEVEL/LEVEL.synth.v``
     - Both
     - Netlist after synthesis
   * - ``LEVEL/LEVEL.spares.tsv``
     - Both
     - Spare map: each spare cell's instance, cell, group, place and orientation, what each input is tied to, and the ECO that used it (``-`` for none). See Lakelet-EPC specification, Spare cells.
   * - ``LEVEL/LEVEL.ss_tt_ff.spef``
     - Both
     - Parasitics of the finished layout, as sign-off extracted them
   * - ``LEVEL/LEVEL.MODE.CORNER.sdc``
     - Both
     - Constraints for ``func`` and ``shift`` at SS, TT and FF, standing alone
   * - ``LEVEL/clock/MODE_CORNER.txt``
     - Both
     - Mean, earliest and latest arrival of each clock at the level's registers
   * - ``LEVEL/vt_report.txt``
     - Both
     - Instances of each threshold flavour in the final netlist, with zero SLVT
   * - ``technology/``
     - Both
     - ``techview.py``, which derives the RVT and LVT view from the installed ASAP7 kit, the list of barred cells (``dont_use.txt`` and its expansion), the view's files with their sources and hashes (``kit_manifest.tsv``), and every cell of the kit that the view leaves out (``removed_cells.tsv``, the SLVT and SRAM flavours)

The kit has one set of extraction rules, so sign-off times SS, TT and FF on one extraction, and the SPEF is given once for the three corners. For timing at SS, read the SS Liberty of the kit's RVT and LVT cells and of the SRAM views (typical only, with the derate that the SDC sets on them), the final netlist, the SPEF and ``LEVEL.func.ss.sdc``. At the top, read the slice's SS timing model, or for flat timing the slice's final netlist with its SPEF under each instance path (``u_slice0`` to ``u_slice3``). Hold is read the same way at FF.

The constraints are the committed ones with each port budget written as a number against the clock, and a comment before each number gives the rule. The budgets count from the register whose clock arrival is nearest the mean arrival at the level's registers (the reference register). An input arrives its maximum budget after the reference register's late arrival and its minimum budget after its early arrival. An output is required its maximum budget before the reference register's early arrival and its minimum budget before its late arrival. The arrivals come from the signed-off layout at that corner and mode (see Clocks and resets), so the numbers differ between corners. The clocks are propagated through the routed tree. The reference register is chosen at each corner alone, while sign-off chooses it over all corners, so the two can differ. On the top of release 1.0 (release run) the SS constraints read a worst setup slack of +16.2 ps against sign-off's +24.2 ps, which errs on the safe side.

To rebuild the set, clone the repository, make ``build`` an empty folder (or a link to one) and run ``make signoff``. It builds both levels from the RTL, signs each off whole with every check of the sign-off command and of the project's own, makes the trial metal-only ECO of each level and signs it off, and ends with ``make handoff``. With ``RELEASE=1`` it holds the sign-off runs to the release bars. The release run of release 1.1, which made the same steps, took 4 hours 8 minutes on 15 cores (Lakelet-EPC releases).

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits (e0e6156, 9082f0b and 5cf0746) as layouts and hand-off, checked against the SHA-256 figures and the hand-off manifest of that release, with the commands that the README gives. Their sign-off stands from their run records. A sign-off run at one of those commits fails, because the sign-off command holds every run to the limits of release 2.0, whose die goal differs.

Release 2.0
-----------

Release 2.0 rebuilds both levels on new base layers with the function of release 1.2 and a bound on how long a completed embedding waits behind later ones of its slice (Lakelet-EPC interface, Egress ports and Releases), to take the south band out of the top (Lakelet-EPC specification, Floorplan). The slice keeps its outline and its pins, and its LEF is byte for byte that of release 1.1. For the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Against release 1.2
   * - Outline of the block
     - 369.36 x 410.94 um (151,785 um2) instead of 369.36 x 436.86 um (161,359 um2), 25.92 um less in y
   * - Pin coordinates
     - New. Every pin keeps its edge and its order. Receive pins move 25.92 um south, 189 of them also up to 7.18 um along the edge. Ring, clock, reset and scan pins move 18.3 to 33.1 um south. Egress pins keep their height and stay centred on the spine, 910 of them moved up to 26.8 um along the edge (final DEFs of release 1.1 and of run top-2.0-3). Take the coordinates from the 2.0 LEF or DEF.
   * - Pin names, order and layers, port budgets, clocks, resets, modes
     - Unchanged
   * - Function, ``ID``, registers
     - Unchanged, ``ID`` reads revision 0x02, except that at most 36 later completions of a slice leave before a completed embedding
   * - Bump positions
     - New, 90 a rail (10 rows) instead of 99, with the same 40 um pitch and 20 um offset between the rails
   * - GDS of both levels, all masks
     - New
   * - ``epc_slice.lef``
     - Unchanged, byte for byte
   * - Netlists, spare maps, slice timing models, parasitics, constraints and clock files
     - New, from the 2.0 layouts

A chip that takes release 2.0 in place of 1.2 gives the block the new outline, moves its connections to the new pin coordinates and its power to the new bump positions, and reads the new timing views. Software sees no change of registers or formats.

Metal-only ECO
--------------

Once the base masks of a release exist, a functional fix is made in the spare cells and the upper layers alone (Lakelet-EPC specification, Spare cells). Every cell, fill included, keeps its master and place, and the pins, the outline and the power layers (M8, M9) stay as released. The cells' pins are on M1, and every reconnection adds or removes a V1 via on a pin, whose M1 enclosure is drawn with it. An ECO is routed on the level's signal layers, so it may change M1 to the level's top signal layer and the vias between them: M1 to M6 and V1 to V5 in the slice (11 masks), and M1 to M7 and V1 to V6 at the top (13 masks). A chip that takes an ECO of both levels therefore changes at most the 13 masks of the top's range, and the base layers and the power mesh never. Release 1.2 was made this way on the layouts of release 1.1 (Lakelet-EPC releases, Release 1.2).

The stage
~~~~~~~~~

The RTL and the flow's scripts stay as released, so that ``make`` rebuilds the released database. An ECO is a patch script ``eco/LEVEL/NAME.tcl`` on that database, and ``make eco LEVEL=LEVEL ECO=NAME`` applies it to a copy in build/LEVEL/eco/NAME/. Before it starts, the stage compares the SHA-256 of the rebuilt GDS and final netlist with the released figures in eco/released.sha256 and stops on any difference, because a comparison with a start that is not the released layout proves nothing. The GDS is written without time stamps, and every layout stage runs at a fixed thread count (8 for the slice, 4 for the top), so that a rebuild of the release's commit gives the released layout. The stage then sources the patch, which reconnects spare pins through ``eco_connect`` (spares and their tie nets are dont_touch), removes the wires of every net whose connections changed, routes them on the level's signal layers around the existing wires, and routes the nets of any marker that the router leaves again, at most four rounds. It never moves, adds or resizes a cell and never places filler again. The route stage's own repair of markers pads and moves cells, which a metal-only change cannot use. The stage fails if any cell changed, if the patch changed no connection, if markers remain, and if a slew, load or fanout is over its limit. It writes the ECO's layout, extraction, GDS and its own spare map, in which the spares that it used carry its name. The patch interface is described in Metal-only ECOs, Writing a patch.

eco/released.sha256 holds the figures of the layouts from which the next ECO starts, for release 2.0 those of the 2.0 build at the thread counts of ``make signoff``.

A net whose connections change is routed again whole, including old nets that only gain or lose a load, such as a reset buffer's net. Routing the ECO on fewer layers than the level's signal layers does not keep those nets low and makes the router rework every net with wire above its bound, so the layers above the highest one that the ECO may change are held by the sign-off configuration instead (below).

A functional fix rebuilds the next-state cones of the changed registers from spares, with the procedures that eco/spares.tcl gives every patch (Metal-only ECOs, Writing a functional patch). The make flow covers the patch, its route and its checks. The changed RTL, its reference synthesis, the timing models of an ECO'd slice, the equivalence of the ECO netlist with the changed RTL and the hand-off of ECO layouts are not part of it. Release 1.2 had them at its own commit, 5cf0746.

Sign-off
~~~~~~~~

Each level's trial ECO has a sign-off configuration of its own, signoff/LEVEL_eco.toml, with the level's limits, modes, ports and exceptions, the ECO's layout under ``[files]``, goals of zero cells added, removed, moved and resized, and this ``[frozen]`` table (the slice's):

.. code-block:: toml

   [frozen]
   start = "build/epc_slice/final.def"
   keep = ["base_layers", "pins", "outline"]
   layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

``base_layers`` holds every cell and fill in place, ``pins`` and ``outline`` the abstract that the top placed, and ``layers`` every layer above the highest that the ECO may change: those above the slice's M6, and at the top the power mesh (V7 to M9). ``make signoff`` runs the trial ECO at both levels, which changes no function: one input of a spare NAND2 moves from its group's tie-low net to its tie-high net. Its sign-off runs the checks that a metal-only change can break (frozen, placement, routing, DRC, LVS, timing and the goals, and at the top the bench). The spare check runs on the ECO's own map.

Instantiating the block
-----------------------

The block is instantiated as ``epc_top`` without parameters. Its outline is 369.36 x 410.94 um (151,785 um2), as derived in Lakelet-EPC specification, Floorplan (369.36 x 436.86 um in releases 1.0 to 1.2).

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
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``, ``scan_en``, ``scan_in``, ``scan_out``, level with the channel between the north and south slices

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

The block's clock trees start at its clock pins. The table gives the arrival of each clock's rising edge at the registers after the pin, midway between the early and late arrival with the 5% derate, as the hand-off's clock files give it for ``func`` (``shift`` is the same within 0.1 ps). At the top it counts the top's own registers, and in the slice the slice's registers from the slice's pin. A slice's registers see the top's tree to the slice pin plus the slice's own. The figures of this section were measured on release 1.0, and the hand-off's clock files and constraints give those of the release that they come with.

.. list-table:: Clock arrival at the registers, release 1.0 (mean, with the earliest and latest register)
   :header-rows: 1

   * - Clock and level
     - SS
     - TT
     - FF
   * - ``clk_core``, top
     - 440.1 ps (426.9 to 456.1)
     - 327.0 ps (316.7 to 343.3)
     - 264.7 ps (253.3 to 281.0)
   * - ``clk_ring``, top
     - 310.1 ps (308.4 to 312.1)
     - 243.8 ps (241.9 to 246.2)
     - 206.6 ps (204.4 to 209.5)
   * - ``clk_core``, slice
     - 212.0 ps (198.4 to 226.2)
     - 154.1 ps (143.8 to 168.1)
     - 122.4 ps (112.2 to 135.7)

The port budgets of Lakelet-EPC interface count from the top's register whose arrival is nearest the mean, at its late arrival for setup and its early arrival for hold. At SS that register's arrivals are 469.9 ps and 410.3 ps, so a receive input with its budget of 430 ps must be at the pin 899.9 ps after the clock edge at the block's ``clk_core`` pin at the latest, and may change from 410.3 ps after it. The hand-off's constraints give these numbers for each corner and mode.

Each clock, reset and scan-enable pin drives one buffer next to the pin. The table gives the load that the chip sees at each pin, from ``make port-caps`` on the layout of release 1.0.

.. list-table:: Load on the clock and reset pins of the top (pin capacitance, rise to fall, and wire)
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
     - Wire
   * - ``clk_core``
     - 1.69 to 2.26 fF
     - 1.90 to 2.44 fF
     - 2.18 to 2.71 fF
     - 2.29 fF
   * - ``clk_ring``
     - 1.69 to 2.26 fF
     - 1.90 to 2.44 fF
     - 2.18 to 2.71 fF
     - 1.26 fF
   * - ``rst_core_n``
     - 0.37 to 0.51 fF
     - 0.40 to 0.54 fF
     - 0.44 to 0.58 fF
     - 1.00 fF
   * - ``rst_ring_n``
     - 0.41 to 0.59 fF
     - 0.46 to 0.63 fF
     - 0.53 to 0.69 fF
     - 0.82 fF
   * - ``scan_en``
     - 1.69 to 2.26 fF
     - 1.90 to 2.44 fF
     - 2.18 to 2.71 fF
     - 0.33 fF

The slice's own pins are characterized in its timing models (``clk_core`` 1.69 to 2.26 fF of pin and 7.51 fF of wire at SS).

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
#. Write ``CTRL`` with the age limit, in ticks of 1,024 core cycles in releases 1.2 and 2.0 (``ID`` bits 7:0 read 0x02) and of 256 in releases 1.0 and 1.1 (0x01). A limit of 0 disables it.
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

The block has one supply, ``VDD`` (0.7 V nominal, 0.63 V at SS), and ground ``VSS``. The chip connects both at the block's M9 bump positions. Each rail has a bump every 40 um in x and y, 90 a rail in 10 rows over the outline (99 in 11 rows in releases 1.0 to 1.2), and the VSS array is offset from the VDD array by 20 um in both directions. The array's height was chosen from a static drop solve of the placed top of release 2.0 (Lakelet-EPC specification, Layers and power grid), and flow/epc_top.bumps.toml lists every position. Each bump lands on an M9 strap of its rail over about 12 um. The block's mesh runs on M8 and M9 and reaches the slices' M6 supply pins through M7 straps every 2.7 um. Chip routing and the chip's grid must not enter the block below M9.

The block's static IR-drop limit is 3% for each rail, counted from the bump positions: 1.5% at the top, from the bumps to the slices' pins and the top's cells, and 1.5% inside each slice, from its M6 pins down. The drop of the chip's grid and package above the bumps comes on top of this 3% and belongs to the chip's own budget. The slice's abstract gives each M6 supply stripe as abutting pieces of 2.7 um, one under each M7 strap of its rail, because the drop analysis feeds a block's current in at the centre of each supply pin shape. An integrator who places the slice elsewhere must put a strap of the rail over each piece and none over a joint between two pieces. The measured drop and power of the earlier releases are in Lakelet-EPC releases.

Estimates
---------

The SRAMs (``fakeram_256x128`` and ``fakeregfile_128x64``) have typical-only timing views, and their power is taken from planning figures. These figures therefore rest on estimates:

- every path into or out of an SRAM, at every corner, timed on the typical view with a derate of 10% on the macro,
- the block's power, with the planning figures of 4 mW for each of the 64 staging macros (256 mW) and 6 mW for each of the four descriptor macros (24 mW),
- the static IR drop at both levels, which takes the macros' current from the same planning figures.

Every other figure comes from the kit's SS, TT and FF views of the standard cells.
