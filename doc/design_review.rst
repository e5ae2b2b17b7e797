Lakelet-EPC design review
=========================

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it. Each finding below held for the plan and has its failing case, its severity, the change made and the test or run that covers it. Findings DR-19 to DR-24 came from a second reading of the revised plan. DR-25 came from the top's first global routing, as a change to the floorplan. DR-26 to DR-33 came from the review of the plan for release 1.1 (spare cells and the metal-only ECO), and DR-34 from a clean rebuild of release 1.0. E1 to E5 came from the review of release 1.2 (functional ECOs of both levels) before it was built, and E6 to E9 from building it. The 1.2 source tree, the ECO synthesis, views and equivalence, ``make signoff-1.1`` and ``make handoff-1.2``, which those rows name, belong to the commit of release 1.2 (5cf0746) and left the build of later commits with A2. A1 to A5 came from the review of release 2.0 (the top without its south band, on new base layers of both levels) before it was built, and A6 and A7 from building it. Test names are the runs of the top testbench (``+test=NAME``). Layout findings are covered by the floorplan script and its check and by global routing at the top, and protocol findings also by the protocol models (``make model``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The in-flight limit counted samples, not embeddings. Two tables with 17 samples on one slice allocate all 32 contexts at half their contributions. The 33rd first flit then blocks the slice input with the completing flits behind it, and every port stops.
     - serious
     - The contract allows at most 32 embeddings (table and sample pairs) for each slice until their last egress flit, and no pair is sent again before its embedding has left.
     - contract_edge, protocol models
   * - DR-02
     - Nothing stored a flit behind a stall. A repeat hit held the slice while the crossbar kept sending, and the next flit overwrote the slice input register. At egress, ``txN_ready`` low had to stop four registered stages combinationally.
     - serious
     - Credit-based link from the crossbar to each slice with an input FIFO sized to the credit loop. Two-entry skid buffers at every registered egress stage, where every ready comes from a flop.
     - egress_stall, sum_lockstep, assertions on the slice input and the egress flit
   * - DR-03
     - A repeat hit stalled the in-order slice. Four shards in lockstep send one granule of a sample, giving four dependent adds of 3 to 5 cycles each, and the slice fell to 0.25 to 0.4 granule a cycle.
     - serious
     - Adder result forwarded to the adder input and a four-entry side queue for waiting contributions. The plan also kept runs of up to eight flits of one table and sample on one port; measured, the runs lowered the lockstep sum rate (29.1 against 18.5 cycles per embedding) and the random-target rate, so the crossbar grants afresh each cycle. Latency re-derived and the repeat-hit chain stated separately.
     - sum_lockstep, latency, protocol models
   * - DR-04
     - A core reset alone assumed the fabric was reset at the same moment. With five credits unspent, the block discards three buffered flits and grants eight more, 13 credits against nine slots. A fabric counter released late misses the first credit.
     - serious
     - The fabric's counter is cleared by the same reset. Initial credits come only after the descriptor sweep, a fixed delay after the release.
     - core_reset (sender released at skews up to the allowed 256 cycles), both_resets
   * - DR-05
     - The top's cell estimate was too low. The credit buffers alone are 4 x 8 x 544 = 17,408 flops, and the top holds about 24,500 flops, 36,600 to 44,000 cells against 30,000.
     - serious
     - Top re-estimated at about 40,000 cells, top scan raised to 12 chains on ``clk_core`` and one on ``clk_ring`` (45 scan ports). The 30,000 stays the stated figure until the first synthesis counts the cells.
     - First synthesis cell count (see runs/)
   * - DR-06
     - The north band, the south band and the descriptor SRAMs did not fit a 350 um outline. Four 16.72 x 84 um SRAMs do not fit a 60 um spine in one row, the north band needs about 54 um for the buffers, and ``tx0`` spread over the west half needs about 12 um of east-west tracks.
     - serious
     - Descriptor SRAMs in two columns of two with the buses over them on M5 to M7, egress pins centred on the spine, outline derived from the bands, the spine and the slices.
     - Floorplan script and its check, global route overflow at the top
   * - DR-07
     - A completed context still matched its tag. A late or repeated flit in the readout window was added into the row being read out, or counted past the expected count.
     - moderate
     - A context is closed at completion. A flit that matches a closed context is dropped and counted, and the context is freed after its last read.
     - errors
   * - DR-08
     - Concatenate duplicates counted toward completion and staging rows were never cleared. A duplicate completed the embedding, and a position never written was read out with another sample's data.
     - moderate
     - Written bit for each context and position. Duplicates are dropped and counted, sum mode uses the bit to select write or add, and unwritten positions read out as zero.
     - errors, fp_special (odd granule counts, unwritten positions)
   * - DR-09
     - Accumulate reads and readout reads met on a bank's single read port. Embedding X is read out while embedding Y's contributions read the same bank.
     - moderate
     - The accumulate read has priority. The readout takes whichever bank is free and pairs the granules.
     - sum_lockstep, workload, assertion of one read for each bank a cycle
   * - DR-10
     - Lost or extra flits leaked contexts. A lost contribution left its context waiting, and enough leaks blocked every port.
     - moderate
     - The age limit frees a context that never completes and counts it. Occupancy and counts are readable on the ring.
     - errors
   * - DR-11
     - A granule outside the column map aliased onto another position. With column map {0, 4}, granule 5 of shard 1 wrapped to position 1, and shard 9 of a four-shard table read an unused map entry.
     - moderate
     - The receive port checks the shard against the shard count and the position against the granule count, and drops, counts and returns the credit.
     - errors
   * - DR-12
     - The descriptor SRAMs kept their power-up contents. A flit for an unloaded table read a random descriptor, and its context never completed.
     - moderate
     - All 256 rows are swept to invalid after a core reset before any credit is granted. Invalid descriptors are dropped and counted.
     - core_reset (first flit after the sweep), errors, four-state reset simulation
   * - DR-13
     - A core reset could tear a core-to-ring read. The ring sampled the acknowledge just before the reset cleared the response register, and captured zero with a good status.
     - moderate
     - Reset acts on the request and acknowledge flops of the crossing, never on its data registers.
     - core_reset (reset at each point of a counter read)
   * - DR-14
     - Synchronous reset did not reach flops behind a closed clock gate. Context tags behind gates enabled only at allocation kept stale values after a reset.
     - moderate
     - Every clock-gate wrapper ORs the synchronized reset into its enable.
     - core_reset (reset mid-traffic), four-state reset simulation
   * - DR-15
     - Single-FIFO credit buffers blocked at the head of line. Uniformly random slice targets gave 2.62 granules a cycle, and ``tx0_ready`` low stopped ``tx1`` too.
     - moderate
     - Each port offers its oldest flit for every slice (virtual output queues sharing the eight credits), with the descriptor looked up on entry. The random-target rate is stated.
     - random_targets, egress_stall (one port held)
   * - DR-16
     - The kit's SRAM simulation models were wrong for this design. They OR the write data into the row, and the 1R1W model has single-port pins that do not match its LEF.
     - minor
     - The project's own models stand behind both wrappers, with the LEF's pins and plain overwrite.
     - Gate-level simulation of both levels
   * - DR-17
     - Subnormals passed through rows with a single contribution. FP32 0x007FFFFF placed in concatenate mode became BF16 0x0080, while the same value in a sum was flushed.
     - minor
     - Every staging write flushes subnormals.
     - fp_special
   * - DR-18
     - The spine's vertical tracks were nearly full. About 2,200 bus wires in a 60 um spine used about 90% of the usable tracks.
     - minor
     - The spine is sized from its track count.
     - Global route overflow at the top
   * - DR-19
     - Completion could be released while earlier contributions to the same position waited in the side queue. Sum mode, two granules, four shards, expected count 8, with granule 1 of shards 0 to 2 already written. Granule 0 of all four shards forms a dependent chain on row 0, and granule 1 of shard 3, the last counted flit, goes to row 1, overtakes the chain and completes the count. The readout then sends row 0 without shards 2 and 3, and their late write-backs can land in a reallocated context.
     - serious
     - A count of outstanding write-backs for each context. Completion is released only when the expected count is reached and nothing of the context remains in the side queue or the adder.
     - sum_lockstep, protocol models, assertion that a context is freed with nothing outstanding
   * - DR-20
     - A descriptor write during traffic took the lookup cycle of a flit that could not be stalled. The held flit in the input register was replaced by the next one, which the fabric may send every cycle. The held flit got no lookup or another flit's descriptor, and its embedding came out wrong without an error.
     - serious
     - Lookups are made from the credit buffer with a lookup pointer of their own, and a held lookup waits there with the flits behind it. A flit is offered to the crossbar only after its lookup.
     - ring (descriptor loads while every port carries traffic each cycle)
   * - DR-21
     - An embedding freed by the age limit was never retired at the issuing side. Nothing left the egress port and the counter did not name the sample. The issuing side kept the slot occupied, and after 32 such losses on one slice it stopped sending to it.
     - serious
     - A context freed by age sends one egress flit with its table and sample, the last flag and an error bit. That flit ends the embedding.
     - errors (lost contributions, error flit checked at egress)
   * - DR-22
     - The asynchronous reset assertion reached synchronous-reset flops. With ``tx0`` streaming, a reset falling just before an edge cleared part of the data and tag at that edge and the valid flop only at the next, and one partly cleared flit was sent as valid. The same edge could break the setup of clock-gate enables. Neither RTL simulation nor timing analysis shows it.
     - serious
     - Two further stages without asynchronous clear in each reset synchronizer, whose output alone drives synchronous resets and clock-gate enables. The minimum reset length includes them.
     - Timing sign-off of the reset as a synchronous path, the crossing check of the reset synchronizers, core_reset and both_resets at a random phase
   * - DR-23
     - A descriptor written just after a core reset was acknowledged and then erased by the sweep. Software wrote table 200 at once, the write landed near sweep row 60, and the sweep cleared row 200 about 140 cycles later. Every flit of that table was then dropped.
     - moderate
     - The core is reported not ready to the ring until the sweep has cleared row 255, and earlier core accesses answer ``CORE_RESET``.
     - core_reset (descriptor written during and just after the sweep)
   * - DR-24
     - The reset term in the clock gates changed crossing data that reset is meant to keep. During a counter read the ring's synchronizer had captured the acknowledge when a core reset opened the gate of the read-data register, which then loaded the cleared counters, and the ring returned zero or mixed bits with a good status.
     - moderate
     - The crossing's data registers are exempt from the gate rule. They are plain flops with a hold multiplexer and load only out of reset.
     - core_reset (reset at each point of a counter read)
   * - DR-25
     - The descriptor SRAMs stood in the spine beside the north slices. Over an SRAM only M6 runs east and west, so each north slice's 1,135 pins had to cross an SRAM column on M6. Global routing of the placed top overflowed by 6,347 tracks, 9.4% of the die over capacity and 198% at the worst, 4,576 of the tracks over the SRAM columns.
     - serious
     - The SRAMs stand upright in the north band, flush with the north edge, in pairs near the band's ends. The spine and its top, where the receive buses turn down, hold no macro, and the spine is 96 um wide.
     - Global route and detailed routing of the top (see runs/)
   * - DR-26
     - A spare flop with dont_touch stops the clock-tree builder, which must connect its clock pin. A spare flop with its clock tied off fails the flow gate as an unclocked register.
     - serious
     - Spare flops are connected to the clock port's net (``clk_core``, or ``clk_ring`` near the ring) when they are made, before the tree, and get dont_touch only at the end of the clock-tree stage.
     - Clock-tree stage of both levels, the flow gate (no unclocked register), sign-off timing of both levels
   * - DR-27
     - A spare flop left out of the scan chains and exempted from the checks by name becomes an unscanned register once an ECO uses it, and no check fails.
     - serious
     - Spare flops are stitched into the chains like every other flop, with D tied low, and no check names spares. The spare check reads the spare map, in which a used spare counts as logic.
     - Scan shift simulation of both levels (the chains hold the spare flops), spare check
   * - DR-28
     - Spare groups only in the spine and the bands leave the channel between the north and south slices and the strips beside the descriptor SRAMs, where port buffers and repair cells stand, about 134 um from the nearest group.
     - moderate
     - Group sites cover every row of the level, whatever the region, so the channel and the strips get groups of their own.
     - Spare check on the final layout of both levels (largest distance for each cell type)
   * - DR-29
     - At SS a spare gate 20 um from its loads costs about 65 ps, and its source net 10 to 50 ps more, against +27.5 ps of slice slack. Evenly spread groups run out for a fix of one gate in each of the 32 contexts or two gates in each of the 16 lanes.
     - serious
     - Every group holds its logic gates in LVT as well as RVT, two two-input NAND and NOR gates of each flavour, and groups within reach of the context registers one more of each. The next-state endpoints under 100 ps of slack are counted for each level.
     - Spare check (demands for contexts and lanes, slack census)
   * - DR-30
     - The flow's repair of router markers pads and places cells again, and the finish places filler again, so an ECO routed with the flow fails the base-layer comparison.
     - serious
     - The ECO stage routes only the nets that the patch touches and repairs markers by routing their nets again, with no cell moved and no filler removed or placed.
     - ECO sign-off of both levels (frozen: base layers, pins, outline)
   * - DR-31
     - A frozen comparison against a rebuilt start proves nothing unless the rebuild equals the released layout, and the layout thread counts followed the machine's core count.
     - serious
     - make signoff fixes every thread count. The GDS is written without time stamps, and the ECO stage compares the rebuilt GDS and netlist with the released SHA-256 figures before it starts.
     - ECO stage of both levels in make signoff
   * - DR-32
     - The slice's floorplan sizes the core from every cell of the netlist, so spares counted there would grow the die past its goal, which has 0.7 um2 of headroom.
     - serious
     - Spares are made in the place stage, after the floorplan has sized the core from the synthesized netlist. The outline is unchanged.
     - Die-area goal of the slice's sign-off, floorplan check
   * - DR-33
     - A ``clk_core`` spare flop cannot serve a fix in the register ring, which runs on ``clk_ring``.
     - moderate
     - Groups within reach of registers on ``clk_ring`` hold a spare flop on ``clk_ring`` as well.
     - Spare check at the top (ring registers within the bound of a ``clk_ring`` spare flop)
   * - DR-34
     - The slice's GDS stage read every LEF beside the DEF, so once the slice's views were written it stopped on a second ``epc_slice`` macro and could not run again.
     - moderate
     - The GDS stage reads only the kit's LEFs and, at the top, the slice's LEF.
     - The slice's GDS written again with both views beside its DEF, which gave the released SHA-256 (record of the release 1.1 run)
   * - E1
     - The sources of release 1.2 were split by level and the bench left at the 1.1 values. Each level's ECO synthesis applied only its own diff, while the slice's bench is the top testbench and the top simulates the slices from their RTL, so each level saw half of the release. The bench kept a tick of 256 cycles and failed the error flit of an age limit of 1 at 1,025 cycles. Editing tb/ in place would break CI's bench of release 1.1 and the reset x-check.
     - serious
     - The three diffs of the release (both levels' RTL and the tests) are applied together to copies of rtl/ and tb/ in one source tree (``make tree-1.2``). Every file of release 1.2 (the design files of its sign-off configurations), both ECO syntheses, the x-check and CI's bench of release 1.2 read that tree, and rtl/ and tb/ stay as released.
     - The run record Release 1.2: bench and function runs, Tell-apart runs: the 1.2 bench fails on the 1.1 RTL in exactly the new and changed tests, and the 1.1 bench fails on the 1.2 RTL. The function checks of both 1.2 configurations in CI.
   * - E2
     - The top's ECO could not take the ECO'd slice without rebuilding the released top. Pointing ``SLICE`` at the slice's ECO folder reruns every stage of the top, whose inputs hash the slice's files, and the views' rule would place and route the patched slice again. Left alone, the top of release 1.2 carries 1.1 slices in its GDS, and DRC, LVS and the frozen check still pass.
     - serious
     - The top's ECO names the slice of its release in ``ECO_SLICE``, whose GDS the ECO's GDS stage merges, and the own checks read it through ``CHECK_SLICE``. ``SLICE`` keeps the released slice. ``make eco-views`` writes the slice's timing models from its ECO database and stops unless the LEF equals the released one. The top's sign-off configuration names the slice ECO's GDS and timing models.
     - ``make eco-views LEVEL=epc_slice ECO=age_tick`` (LEF compared byte for byte), ``make eco-report LEVEL=epc_top ECO=revision`` (the top's GDS holds the ECO'd slice), the released SHA-256 of the top checked by the ECO stage before the patch
   * - E3
     - Taking the spare nearest the loads broke the distance bound for a type that a group holds once. A group holds one ``SDFHx1``, and one ``XOR2`` of each flavour, at a pitch of about 15 um. With the flops of groups 28 and 29, the two nearest the tick counter, taken, 588 logic cells lie beyond the slice's bound of 20 um from an unused flop, the farthest 28.3 um (the spare check's distance computation on the released slice's map).
     - moderate
     - scripts/eco_pick.py picks, from the nearest outward, the first spare of each type with which the spare check's bound, demands and clock domains still pass, counting the picks and the spares used before as logic.
     - Spare check on each ECO's own map (``make spare-check`` with ``SPARE_MAP`` and ``SPARE_FINAL`` of the ECO) in make signoff
   * - E4
     - The ECO sign-off configurations had no rows in the record. A whole release run is held to the record, so both failed their record check, and the levels check of the top's ECO read the report of a failed slice run.
     - moderate
     - Both configurations are run whole with ``--record`` on the same layouts before the release run, the slice first.
     - Rows ``epc_slice_1_2`` and ``epc_top_1_2`` in runs/signoff.csv from those runs
   * - E5
     - The rebuild, both sign-offs of release 1.1, both ECO sign-offs and the own checks would take 4.5 to 5.6 hours (estimated from the steps of the release 1.1 run), against a landing window of six hours.
     - moderate
     - ``make signoff`` signs off only the ECO layouts, after the rebuilt 1.1 layouts have been checked against their released SHA-256. The sign-off of release 1.1 stands for the identical layouts and runs alone by ``make signoff-1.1``.
     - make signoff (the released checks of both levels come before their ECOs), make signoff-1.1
   * - E6
     - The slice's first patch took the carry into bit 8 from the released ripple chain of the 8-bit counter, seven gates deep, and the path missed setup at SS by 224 ps (the ECO's timing report of that patch).
     - serious
     - The patch decodes all ones of bits 7:0 again from the counter's flops and from the tick's own decode of bits 4:1. It checks the drivers of the released nets that it uses, so it stops on another netlist.
     - ``make eco-report LEVEL=epc_slice ECO=age_tick`` (slack of the ECO's paths at SS and FF), timing of the slice's 1.2 sign-off
   * - E7
     - The equivalence check of the ECO netlist against the 1.2 RTL found no partner for the two spare flops, which keep their spare names, and ended without an answer.
     - moderate
     - The patch lists which spare flop becomes which RTL register (``eco_register``, registers.tsv), and ``make eco-equivalence`` renames them in a copy of the netlist before the proof. The rename fails unless each listed flop is found exactly once and its new name is free.
     - ``make eco-equivalence`` of both ECOs, equivalence in both 1.2 sign-offs
   * - E8
     - A command line's variables pass to the nested make that writes the slice's views. The top's ECO synthesis (``RTL_DIR`` of the release's tree) therefore rebuilt the released slice from the 1.2 RTL in the working build.
     - serious
     - The views' rule names the slice's RTL folder and thread count.
     - The released SHA-256 check of the top's ECO stage, whose GDS holds the released slice
   * - E9
     - Routing the ECO on M2 to M4 by a bound on the detailed router made it route again every net with wire above M4 (8,327 nets). A bound on the global route alone did not keep the old nets that the ECO reconnects, reset buffers among them, off M5 and M6.
     - moderate
     - The ECOs are routed on the level's signal layers, and ``[frozen]`` of each 1.2 configuration holds every layer above the highest one that the ECO may change.
     - Frozen check of both 1.2 sign-offs, changed layers in ``make eco-report``
   * - A1
     - The slice's floorplan sized the core again from the synthesized netlist. At RTL freeze it rounded 2,410.2 sites up to 2,411, and the reference synthesis of release 1.2 counted 49,219 cells against the 48,885 of the slice's first sign-off (run record Slice: first whole sign-off run), so a new netlist could add a site column. With one more site the slice is 134.568 x 156.06 = 21,000.7 um2 against its goal of 20,993, the top 151,829 um2 against 151,790, and the slice's LEF no longer equals that of release 1.1, on which the top's plan stands.
     - serious
     - The core is given as 2,411 sites by 562 rows, and the floorplan prints the utilization that the netlist gives on it. The slice's LEF is compared with the outline and pins of release 1.1.
     - ``make abstract LEVEL=epc_slice`` (interface compare), floorplan check of the slice (utilization), die-area goals of both levels in ``make signoff``
   * - A2
     - Release 1.2's build broke once its diffs were in rtl/ and tb/. ``make tree-1.2``, which CI ran, applied the diffs again to sources that already held them, and patch exits 1 on a previously applied patch, so CI would fail at the first landing. ``make signoff`` still built release 1.2 and would have rebuilt the "1.1" layouts from the 1.2 RTL, to stop at the released-layout check.
     - serious
     - The commit that takes the diffs into rtl/ and tb/ also takes the 1.2 tree, the diffs, the patch scripts, the 1.2 sign-off configurations and design files, the ECO synthesis, views and equivalence, CI's 1.2 steps and ``make handoff-1.2`` out of the build. Release 1.2 is built from its own commit.
     - ``make ci``, ``make signoff`` (both levels built from rtl/), the rebuild of release 1.2 from 5cf0746 with the README's commands
   * - A3
     - The bump array, centred on the shorter outline, starves the south slices. Eleven rows a rail no longer fit in the core's 406.62 um, so ten remain (90 bumps a rail). Centred, the VSS array has no row within 33 um of the south slices' south edge, where release 1.x had one on the edge, and the strip at the north band that no VDD row feeds grows from 26 to 33 um. The drop across an unfed strip grows with the square of its width, against 1.02% (VSS) and 1.05% (VDD) measured at the top (release 1.1 run) and 1.5% allowed. This is a projection, and no drop analysis was made for it.
     - serious
     - The array's height is chosen from a static drop solve of the placed 2.0 top, every 1 um of height, as the one with the lowest worst drop of both rails, and scripts/bumps.py writes the array. The integration notes give 90 bumps a rail.
     - ``make drop-solve LEVEL=epc_top``, static IR drop of the top's sign-off (1.5% a rail) in the record run and in ``make signoff``, the top's floorplan script (every bump's feed points on an M9 strap)
   * - A4
     - The trial ECOs stop at the old released figures. ``make eco ECO=trial`` compares each level's GDS and final netlist with eco/released.sha256, which holds release 1.1's figures, so both trial ECOs stop on the 2.0 layouts and ``make signoff RELEASE=1`` fails.
     - serious
     - eco/released.sha256 is renewed from the 2.0 build at the thread counts of ``make signoff``, together with the record rows, in a session before the release run.
     - The ECO stage's released-layout check of both levels in ``make signoff``, the record runs of both levels, the release run of e9aa469 (run record Release 2.0: release run)
   * - A5
     - An older release cannot be signed off again from its commit. A sign-off run at e0e6156, 9082f0b or 5cf0746 compares the checkout with the locked limits of release 2.0, and the die goal of 151,790 um2 fails its lock check. With the limits copied in, the top fails its die goal (161,359 um2), and releases 1.0 and 1.1 fail the bench as well (tick and ``ID``).
     - moderate
     - An older release is rebuilt from its commit as layouts and hand-off, checked against that commit's SHA-256 figures and hand-off manifest. Its sign-off stands from its run record.
     - The README's rebuild commands, the run records of releases 1.0, 1.1 and 1.2
   * - A6
     - The slice's pin placer moves a group of pins along its stretch of the edge when the netlist changes. On the first floorplan of release 2.0 it moved 35 control pins (clock, reset, scan, ``cfg_age_limit`` and ``stat_*``) by 1.25 um, so the slice's LEF was no longer the one on which the top's floorplan stands.
     - serious
     - The floorplan places every signal pin at its rectangle in the table of the released interface (flow/epc_slice.interface.txt, from release 1.1's LEF), and stops unless the table places all of them. The slice's LEF is then byte for byte that of release 1.1.
     - ``make abstract LEVEL=epc_slice`` (interface compare), which stopped the views on the moved pins and was seen to fail on a single pin moved by 96 nm
   * - A7
     - The route stage's slew repair took back hold that its hold repair had made. The slew repair follows the hold repair, because hold buffers once drove edges over the slew limit (run record Slice: first whole sign-off run), and it resizes drivers. On the first routed slice of release 2.0 the paths behind one of them read -1.3 ps of hold at FF into a staging macro's write data.
     - serious
     - The route stage repairs hold once more after the slew repair. The rebuilt slice of release 2.0 reads +11.5 ps of hold and +18.6 ps of setup in the flow's final report.
     - Hold of the routed slice (the flow's final report and the flow gate), timing of the slice's sign-off

One further point was examined and is not a fault. Clock insertion delay seemed to consume the 430 ps and 350 ps port budgets. Port budgets are counted from the mean clock arrival at the port registers, so only the spread of those registers' arrivals counts, and the clock tree keeps them within 30 ps of their mean at every corner.
