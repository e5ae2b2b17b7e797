Lakelet-EPC design checks
=========================

These checks complement the sign-off command. Each runs from make on one level, after the
flow, and reads that level's newest layout stage: the finished layout where it exists, or
else the furthest of routing, clock tree and placement whose database is at least as new as
the stage before it. The folder of an ECO (``OUT=build/LEVEL/eco/NAME``) holds only its
finished layout beside the released copy, and that is its newest stage. Each check prints
the stage it read. A check fails on a fault, and also
when an input is missing, a tool stops or its report lacks a figure. The tools that run each
step are listed in the README of the tools folder (tools/).

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``make equivalence LEVEL=...``
     - the RTL, the synthesized netlist and the newest layout netlist
     - both netlists are proved equal to the RTL
   * - ``make scan-shift LEVEL=...``
     - the newest layout netlist (at the top, with the slices' own netlists)
     - every chain shifts a pattern through exactly its traced length
   * - ``make hold-share LEVEL=...``
     - the newest layout DEF
     - hold buffers take under 7% of the standard-cell area
   * - ``make flat-timing LEVEL=epc_top``
     - the netlists and parasitics of the top and of the slice
     - no setup or hold slack is negative in either mode at either corner
   * - ``make check LEVEL=...``
     - the placed DEF and the level's settings in ``flow/``
     - the floorplan and the scan chains are as the level's settings give them
   * - ``make abstract LEVEL=epc_slice``
     - the slice's LEF and the table of its released interface
     - the LEF has exactly the outline and pins of the table
   * - ``make gate LEVEL=...``
     - the DEF of the newest layout stage, with its parasitics once it is routed
     - the layout is constrained, legal, supplied and routed, and what fails is listed
       in ``tb/pending`` where it may be
   * - ``make spare-check LEVEL=...``
     - the spare map, the placed and the finished DEF, and the finish stage's endpoint report
     - every spare is kept, tied and open, within the distance bound of every logic cell,
       enough for the repeated structures, and the slack census is complete
   * - ``make eco LEVEL=... ECO=...``
     - the released layout, its SHA-256 figures and the patch in ``eco/``
     - the rebuilt layout is the released one, and the patch changed connections only,
       routed without markers
   * - ``make eco-report LEVEL=... ECO=...``
     - the ECO's layout, extraction and GDS, and the released GDS
     - a path passes through the ECO's nets at both corners, and the GDS differs from the
       released one in shapes and vias only
   * - ``make eco-floorplan LEVEL=... ECO=...``
     - the ECO's final DEF and the level's settings
     - the floorplan and the scan chains are as the level's settings give them
   * - ``make handoff``
     - both finished levels, their sign-off runs' extraction and the committed constraints
     - every view of the hand-off is present and not empty

Equivalence
-----------

Each netlist is proved against a reference written from the RTL, with ``scan_en`` held at 0
and the scan outputs taken off both sides, because the RTL ties them to 0 and the layout
stitches the chains. Every clock of the level is listed, and with two clocks the checker does
not look for glitches or crossings. The top is proved with the slices as black boxes, which
are compared at their pins, and each slice netlist is proved on its own. Only a proof passes.
A run that ends without an answer fails.

Scan shift
----------

``scripts/scan_shift.py`` finds each chain by tracing the netlist from ``scan_in[i]`` through
buffers, inverters and scan flops to ``scan_out[i]``, and counts its flops and inversions.
Every scan flop has only an inverting output, so every stage inverts. At the top a chain that
enters a slice continues through that slice's own chain. The trace fails on a chain that is
broken, forks, reaches another chain's output, passes a flop twice, mixes clocks or ends on a
synchronizer's first stage, and on a scan flop left out of every chain. It also holds the
chains to Lakelet-EPC specification, DFT: their number, their clocks, the slice's bound on
length, and each top chain from 0 to 31 passing exactly its slice chain.

The simulator then shifts a random pattern into every chain at once, with ``scan_en`` at 1,
both resets inactive and both clocks at one rising edge a cycle, from an unknown start. Each
``scan_out[i]`` must show the pattern, inverted where the chain inverts, from exactly the
traced number of edges on. The macros are stubs, because no chain passes through one.

Each of the following was seen to fail on a copy of the slice's netlist: one flop's ``SI``
tied to 0 (broken chain), one flop clocked from ``out_ready`` (mixed clocks), the last flop
of a chain renamed as a synchronizer's first stage, and the simulation of a netlist in which
one flop is bypassed, checked against the trace of the intact netlist (the pattern appears one
edge early and with the other polarity).

Hold buffers
------------

``scripts/hold_share.py`` reads the COMPONENTS of the newest DEF. The repair step names every
hold buffer it inserts ``hold`` followed by a number. Their area is divided by the area of all
standard cells, without fill, decap and tap cells and without macros. A DEF in which every
buffer and inverter was renamed as a hold buffer gave 13.3% and failed.

Flat timing
-----------

The top is timed flat with the netlist of each of the four slices in place of its timing
view, at the slow and fast corners, in ``func`` and in ``shift`` mode with the committed
SDC. The parasitics are the SPEF of the finished layouts, or else extracted from routed wires
or estimated from placed ones, and each slice's SPEF is read under its instance path. Clocks
are propagated when both levels have a clock tree, and ideal otherwise. The table gives the
worst and total negative setup and hold slack by mode and corner, and the worst paths by
corner are written beside it in build/epc_top/checks/. Against a placed top and placed
slices, with ideal clocks, the check failed on setup slack in ``func`` mode at both corners
and on hold slack at the fast corner.

Flow gate
---------

CI runs the gate on every level after the flow, and ``make signoff`` runs it on the
finished layouts. ``scripts/flow_gate.py`` finds the furthest stage that is current: its
database is newer than the stamp of its inputs, and every file that the stamp names still
has the recorded hash. OpenROAD then reads that stage's DEF with the slow and
fast corners and the level's functional SDC (``scripts/flow_gate.tcl``). A routed stage is
timed with the parasitics that the routing stage extracted. Slack before routing is not
judged, because it rests on estimates that the flow and OpenROAD make differently. Two
more OpenROAD sessions run beside it: one checks the supplies
(``scripts/flow_gate_supply.tcl``), and one traces the wires of every signal net from pin
to pin, joining shapes that touch on one layer and the two layers of each via. The
reports are written to ``build/LEVEL/gate``.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
     - May stay open
   * - ``route``
     - a flow that stops before detailed routing
     - yes, with the stage reached
   * - ``sdc``
     - a warning while the SDC is read, such as an object that matches nothing
     - no
   * - ``unconstrained``, ``unclocked``, ``check_setup``
     - ``check_setup -verbose``: an endpoint without a finite setup slack, a register
       clock pin without a clock, a loop, a register on several clocks or a generated
       clock fault, from placement on, where the scan chains are stitched
     - no
   * - ``macros``
     - a macro that is unplaced, outside the die, off the manufacturing grid or on
       another macro
     - no
   * - ``placement``
     - ``check_placement``
     - no
   * - ``supply``
     - a supply pin on no supply net, or ``check_power_grid`` on either supply net
     - no
   * - ``unrouted``
     - a net of two or more pins without wires, or with a pin that its wires do not reach
     - no
   * - ``drc``
     - a violation in the router's own DRC report (``reports/route_drc.rpt``)
     - yes
   * - ``setup_ss``, ``setup_ff``, ``hold_ss``, ``hold_ff``
     - negative worst slack of the routed layout at the slow or fast corner
     - yes

An open item of the gate stands in ``tb/pending`` under ``gate/LEVEL/CHECK``, a key
without a colon, so the sign-off command leaves it to the project. Its reason begins with
the figure, and for ``route`` with the stage reached and a colon (``place:``), which must
be the stage that the flow reached. A row under which nothing fails, and a row for a check
that may not stay open, fail the gate. In CI, ``make equivalence`` and ``make check`` of a level
may stay open in the same way under ``equivalence/LEVEL`` and ``check/LEVEL``, and fail once
they pass while their row is still listed.

Each of the following failed the gate on the routed slice, whose own layout passes every
check: the DEF with the wires of net ``_000001_`` removed (``unrouted _000001_``), the DEF
with one of the four ``VIA12`` of that net removed (``open _000001_: 1 of 4 pins apart``),
and the functional SDC with one more line that names the port ``in_flit_valid``, which the
slice does not have (``[WARNING STA-0366] port 'in_flit_valid' not found.``).

Floorplan
---------

``scripts/check_floorplan.tcl`` holds the placed DEF to the settings of its level. In a
slice it checks the 66% utilization, the staging macros in their columns, rows and
orientations, their keep-outs, the taps, the pins on the spine-facing edge in their order,
signal routing up to M6 and the chains and ``scan_en`` tree. At the top it checks that the
channel between the north and south slices is at most 10 um, the gap between the west and
east slices is the spine as set, the slices and descriptor SRAMs stand in their places and
orientations clear of one another and of their halos, the south slices stand on the core's
south edge when the level has no south band, every pin group lies on its edge, layers and
span, and no signal lies above M7. Each of the 45 chains runs from ``scan_in[i]`` to
``scan_out[i]`` on one clock within the level's length limit, and chain i below 32 passes
chain i mod 8 of slice i / 8, which counts as one link.

Each check of the top failed once on a copy of the placed DEF with one fault: a descriptor
SRAM moved onto another, a slice unmirrored, moved 2.16 um south or 1.08 um into the spine,
a flop beside an SRAM, the spine's inner taps removed, a receive pin on M4 or swapped with
another port's, a signal wire on M8, a flop taken off its chain or clocked from
``clk_core`` in chain 44, two chains of a slice swapped, one slice's ``scan_en`` cut, and
the chain length limit lowered to 2,000.

The top's floorplan script itself stops when a bump's feed point misses its M9 strap, and
when an M7 strap of a rail covers a joint between two pieces of that rail's supply pins in
the slice's abstract. The joint check stopped a floorplan built on an abstract whose VDD
joints were laid under the VDD straps (5,264 joints covered).

Slice interface
---------------

The top's floorplan stands on the slice's pins, so the slice keeps the outline and pins of
its released interface. ``make abstract LEVEL=epc_slice`` ends with ``scripts/lef_pins.py
compare``, which reads the slice's new LEF and flow/epc_slice.interface.txt, the table of
release 1.1's LEF. The table has a line for the outline and, for each pin, lines for its
direction, its use and every rectangle with its layer, supply pins included. The compare
fails when a line is in one of the two only, or when their line counts differ, and it
names the first lines that differ and the pins they belong to. CI and ``make signoff`` run
it, and every build of the top runs it as well, because the top's rule for the slice's
views calls ``make abstract``. The table is written by ``scripts/lef_pins.py table`` and is
written again only for a new interface.

The compare stopped the views of the first slice of release 2.0, whose pin placer had moved
35 control pins (clock, reset, scan, ``cfg_age_limit`` and ``stat_*``) by 1.25 um, and it
was seen to fail on a single pin moved by 96 nm. The slice's floorplan now places every
signal pin from the same table and stops unless the table places all of them (Lakelet-EPC
specification, Floorplan).

Spare cells
-----------

``scripts/spare_check.py`` reads the level's spare map (``build/LEVEL/spares.tsv``, or an
ECO's own map) and never picks spares by their names. It fails on a spare of the map that is
missing from the place stage's DEF or the final DEF, or has another cell, place or
orientation in either; on an unused spare with an input off the tie net that the map gives,
a tie net not driven by a tie cell of the map, a loaded gate output, or a flop whose output
reaches anything but a scan input (through buffers and inverters) or a ``scan_out`` port. A
spare that an ECO has used counts as logic. For every cell type among the unused spares,
every logic cell of the final DEF (fill, decap, taps and macros aside) must lie within the
bound, 20 um in the slice and 30 um at the top, Manhattan between cell centres, of the
nearest spare of that type, and the report gives each type's largest distance and the cell
that has it. Demands then ask, for each two-input NAND and NOR type, for distinct spares
within the bound: one for each of the 32 contexts and two for each of the 16 lanes in the
slice, two for each receive port and egress port and one for each crossbar output at the
top, found by a bipartite matching. At the top every ring register on ``clk_ring`` must lie
within the bound of a ``clk_ring`` spare flop. Last, the check counts the next-state
endpoints (D pins) with under 100 ps of setup slack in the finish stage's report, by unit
and by region, and fails on a missing or unreadable report.

It was seen to fail on copies of the layouts: with one group removed from the map and both
DEFs (a hole in the grid: 132 more cells beyond the bound in the slice), with one spare
moved by one site, with an input taken off its tie net, with a loaded spare output, with a
context demand of six spares, and with the endpoint report missing. Before the spare sites
were sampled by row number, the slice's placement left its control channel without groups,
and the check failed with 22,274 cells beyond the bound and 24 contexts short.

Metal-only ECO stage
--------------------

``make eco`` (flow/eco_route.tcl) fails before it starts when the rebuilt GDS or final
netlist differs from eco/released.sha256, and afterwards when the patch or the route added,
removed, moved, turned or resized any cell, fill included, when the patch changed no
connection or touched a supply net, when a spare it used was taken by an earlier ECO, and
when router markers remain after four rounds, and when a slew, load or fanout is over its
limit. That last test was added after the first patch of the top's ECO of release 1.2
left its select net at 355 ps of slew against 320 ps, which the stage reported and passed;
with that patch again the stage now fails and removes the layout (run record Release 1.2:
ECOs and record runs). It failed with the figures left as zeros, with a patch that changed
nothing, with a patch that resized a logic cell, and with a marker added to every round. A copy of the slice's ECO layout with one spare moved by one site
failed the ECO's sign-off in ``frozen`` (base layers) and in the goal on cells moved.
``scripts/def2gds.py`` now ends with an error when it lacks a cell's layout or a LEF, and
writes the GDS without time stamps: two writes of one DEF give the same SHA-256.

eco/released.sha256 holds the figures of the 2.0 layouts, which the record run, from a
fresh clone, rebuilt exactly at ``make signoff``'s thread counts (run record Release 2.0:
matcher release order and record runs).

ECO report
----------

``make eco-report LEVEL=... ECO=NAME`` writes two reports into the ECO's reports folder.
``make signoff`` does not run it.

``scripts/eco_timing.tcl`` times the ECO's final database with its extraction at SS and FF,
with propagated clocks, and gives the worst setup and hold slack of the paths through the
nets that the ECO made, which the patch names ``eco_NAME_...`` (``eco_timing.txt``, and the
paths in ``eco_paths_CORNER_CHECK.txt``). It fails when no net has the prefix or no path
passes through one. It does not judge the slack, which the sign-off's timing check does.

``scripts/gds_diff.py layers`` compares the released and the ECO's GDS cell by cell and
layer by layer (``eco_layers.txt``). It lists each layer on which a cell's own shapes or
texts differ, and counts the via instances that differ on each layer of their via cell, so
a V1 via that the ECO adds or removes on a pin counts on M1 as well. Layer numbers are named
through the kit's layer map. It fails when a cell other than a via is in one layout only,
or when a cell places any cell other than a via elsewhere, because a metal-only change
moves no cell. On the slice's ECO of release 1.2 only the cell ``epc_slice`` differed, on 11
layers (M1 to M6 and V1 to V5), and on M1 only in the enclosures of 126 V1 vias (``make
eco-report`` on the working build, 26 December 2026). ``scripts/gds_diff.py layers`` has not been tried on a
layout with a moved cell, nor ``scripts/eco_timing.tcl`` on a prefix that names no net.

Hand-off
--------

``make handoff`` gathers the views of both finished levels into build/handoff/ and writes a
manifest with each file's level, view, size, SHA-256, the target and the commit (with
``+changes`` when tracked files differ from it). ``scripts/clock_arrival.tcl`` times each
level in each mode at each corner with the parasitics of its sign-off run and gives the mean,
earliest and latest arrival of each clock at the registers, and ``scripts/handoff.py``
writes from the committed SDC a copy for each mode and corner in which every port budget is
a number against the clock. It fails on a missing or empty view, on an SDC line that still
refers to a clock arrival it cannot resolve, and on a Vt report that finds an SLVT cell. It
failed on a build folder from which the slice's TT extraction had been taken away (13 views
missing: that extraction and the 12 clock arrivals of a run that had not yet written them).

Mutant survivors
----------------

The sign-off command draws 30 mutants over all modules and 20 more in control logic. A
survivor is answered with a test. Where no test can tell a mutant apart, the reason is
given below, and the bench checks the rule that the case falls under. None of these is
counted as caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test catches it
     - Check of the rule
   * - 4 (full draw)
     - ``rtl/epc_accum.sv``: bit 3 of ``~queue_pick`` inverted in slice 1's
       ``queue_same_older``
     - Entry 0 of the side queue stops waiting for entry 3 of the same row one cycle late.
       The age order and the equal hazard state of the two entries hide this for adds. Only a
       write queued behind an older operation of its row would issue late, and a write is
       the first operation on its row in a context, which is reallocated only after every
       operation of the previous owner has been written back.
     - ``a_write_alone`` in the slice unit bench fires if a write meets an older operation of
       its row in the adder or the side queue
   * - 11 (full draw)
     - ``rtl/epc_merger.sv``: reset of egress port 0's owner register stuck off
     - After a core reset the port starts with the slice that owned it before. That changes
       only which of two waiting slices goes first, which Lakelet-EPC interface, Where
       requests meet, leaves free, and at most one cycle of latency, within the limit.
     - ``a_egress_starts`` and ``a_egress_continues`` in the top bench: each embedding
       leaves whole from index 0, also after a core reset
   * - 103 (control draw)
     - ``rtl/epc_accum.sv``: ``op_add`` stuck at 1 in slice 2's ``incoming_ready``
     - Only a write whose row still has an older operation in the adder could differ, which
       the matcher never creates (as for mutant 4). In the twelve bench runs of the release 1.2 testbench 156,929 writes
       entered the four datapaths and none met an older operation of its row.
     - ``a_write_alone``, as for mutant 4
   * - 106 (control draw)
     - ``rtl/epc_regs.sv``: bit 12 of counter 0 inverted in the saturated hold value
     - The counter is changed only once it has saturated at 0xFFFF_FFFF, after 2^32 - 1
       receive errors on port 0 (3.7 s of operation). The counters are read-only and cleared
       only by a core reset, so no bench run reaches it.
     - ``rx_count``: 4,160 malformed flits on port 0 carry ``RX_ERR0`` past bit 12, and the
       ring reads it against the model
   * - 5 (slice's full draw)
     - ``rtl/epc_clock_gate.sv``: reset term inverted in the enable of the slice input
       register's gate (``u_in.u_input_gate``)
     - Out of reset the register also loads in cycles without ``in_valid``. The crossbar's
       output register for a slice loads only at an edge that raises that slice's
       ``in_valid``, so between flits the lines still carry the flit that the register
       already holds. In reset the register loads only with ``in_valid``, and the matcher
       uses its content only with ``m_valid``, which stays 0 until the next flit replaces
       it. In the three cycles in which the crossbar is in reset and the slice not yet, the
       lines fall to zero, and the core reset clears whatever the slice makes of them before
       any of it reaches a port.
     - ``a_slice_flit_held`` in the ingress unit bench fires if the crossbar changes a
       slice's flit lines at an edge that does not raise its ``in_valid``, outside reset

Mutants 18 and 26 of the slice's full draw were survivors until the ``fp_align`` test, which
the ``fp_special`` run chains. In ``rtl/epc_fp32_add.sv``, 18 leaves ``norm_sum[0]`` out of
the rounding sticky bit of lane 4's adder when the sum does not carry out, and 26 holds bit
5 of lane 9's exponent difference ``a_minus_b`` at 0, so an operand 32 to 63 exponents below
the stored one is shifted by the low five bits of the difference alone. The test sends every
lane of every slice two kinds of two-contribution sums. In the first the sum does not carry
out and rounds up on the lowest sticky bit alone, to a value with 0x8001 in its low half and
an even BF16 part, so a lost sticky bit moves the BF16 result by one unit. In the second the
larger operand is sent first on one port, so that it is the stored operand, and the other
lies 32 to 40 exponents below it. Each mutant, applied to a copy of the RTL, failed the run
with 8 errors, and the run passes on the RTL. With the test the slice's own sign-off catches
29 of the 30 mutants of its full draw and 20 of 20 of its control draw, and 5 is the only
survivor. The slice unit bench catches 5 as well: its ``input_hold`` test holds egress until
the matcher stops with the input register and the FIFO full, while the lines carry noise.

Mutant 92 of the control draw (receive port 0's arrival-queue read pointer stuck) was a
survivor until the ``lookup_queue`` test, which loads a table 16 times while every port
takes a flit a cycle, so that lookups wait in the arrival queue.

Every unit bench (the slice, the accumulate datapath, the receive ports with the crossbar,
the merger and the register ring) runs in CI to its pass line through ``make unit``, so
``a_write_alone`` and ``a_slice_flit_held`` are checked at every landing. The unit benches
are not part of sign-off. Each assertion failed once on a faulted copy: ``a_egress_continues``
with the merger switching owner inside an embedding, ``a_egress_starts`` with a bench that
never opens an embedding, ``a_write_alone`` with every matcher operation made a write, and
``a_slice_flit_held`` with the crossbar's output gates held open.
