Lakelet-EPC specification
=========================

Lakelet-EPC is the column-shard pooling combiner of one quadrant of the recommendation training chip. Column shards return partial pooled vectors as flits of one granule (16 FP32 columns) in any order. The block steers each flit by its sample to one of four identical slices, where the granules of an embedding are summed or placed in a staging memory. When every expected contribution has arrived, the slice rounds the embedding to BF16 and the block sends it on one of two egress ports. The block is built on ASAP7 with RVT and LVT cells only, at 1.15 GHz at the SS corner (0.63 V, 100 C).

What is seen at the ports and registers, including the flit and descriptor formats, the number formats, the register map, the resets and the contract on the issuing side, is specified in Lakelet-EPC interface. This document describes how release 2.0 meets it and derives its sizes and budgets. Release 2.0 has the function of release 1.2, with the order of release in Contexts, on new layouts of both levels, and Releases, at its end, gives what differs in the earlier releases. Figures that rest on the abstract, typical-only SRAM models are marked as estimates. Measured figures are kept in the run records (see runs/), and each names its run or release.

Levels
------

The design has two levels. The slice is hardened once and placed four times at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Macros
   * - Top
     - ``epc_top``
     - 1
     - Receive ports, descriptor table, crossbar, merger, register ring, resets
     - 4 ``fakeram_256x128``
   * - Slice
     - ``epc_slice``
     - ``u_slice0`` (NW), ``u_slice1`` (NE), ``u_slice2`` (SW), ``u_slice3`` (SE)
     - Slice input, context matcher, accumulate datapath, staging memory, readout
     - 16 ``fakeregfile_128x64``

The sizing parameter is ``LANES`` in the package ``epc_pkg``. Only ``LANES`` = 16 is built, and every figure in this document is for that value.

Size
~~~~

The plan estimated 65,000 cells for each slice and 30,000 for the top, about 290,000 cells as placed with the 68 SRAMs (64 staging macros in the slices and four descriptor macros at the top). The table gives the plan corrected by synthesis and layout at RTL freeze. Cells are standard cells without fill, tap and decoupling cells, and the macros are counted apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized
     - As placed and routed
     - Macros
   * - Slice, each
     - 65,000
     - 48,690
     - 56,039
     - 16
   * - Top, own cells
     - 30,000
     - 54,981
     - 79,540
     - 4
   * - Whole design
     - 290,000
     - 249,741
     - 303,696
     - 68

The slice is smaller than estimated and the top larger, and the whole design as placed is within 5% of the plan. In the slice, the accumulate datapath with its 16 FP32 adders and side queue holds 24,513 cells, the context matcher 11,383, the slice input 6,184 and the readout 6,016. At the top, the four receive ports hold 34,432 cells, most of them the 4,500 flit bits of each port's eight slots kept in flops, and the crossbar 7,759. Scan, the clock trees, repair and hold buffers add 15% in the slice and 45% at the top. ``LANES`` = 16 is the top of the accepted range, and nothing was added to the RTL or the layout to reach a size. The figures come from the sign-off runs of the release run (see runs/). Release 1.1 adds 1,831 spare cells to each slice and 3,086 to the top (Spare cells below): as placed the slice then holds 57,966 cells, the top 83,029 and the whole design 314,893, of which 10,410 are spares (release 1.1 run). Release 1.2 adds, removes and moves no cell, so these counts hold for it too. In release 2.0 (record run of c7c51e7) the slice has 49,027 cells synthesized and 59,084 placed with its 1,823 spares, and the top 55,179 and 81,185 with its 2,587 spares, 317,521 placed in the whole design.

Data flow
---------

A flit sampled on receive port N is written straight into a slot of the port's credit buffer of eight flits, while its valid bit and the header fields of its lookup enter a small input register. The port reads the flit's descriptor from its own copy of the descriptor table, checks the flit and computes its output position. A flit that passes waits in the buffer until the crossbar takes it. For each slice, the port offers the oldest checked flit that targets that slice (slice ``sample[1:0]``). A flit for a busy slice therefore does not block flits for other slices. The crossbar matches ports to slices once a cycle and drives each slice through an output register in the spine.

In the slice, the flit passes the slice input register and its FIFO, and the context matcher finds or allocates the context of its table and sample. The matcher decides whether the flit is written, added or dropped, and issues an operation to the accumulate datapath. The datapath reads the staging row when it adds, passes the operands through 16 FP32 adders and writes the row back. When a context has received its expected contributions and every write-back of that context is done, the matcher releases it to the readout. The readout reads the embedding from the two staging banks, rounds each column to BF16, packs 32 columns a flit and frees the context after its last read.

The merger takes the flits of slices 0 and 2 to egress port 0 and those of slices 1 and 3 to egress port 1, one whole embedding at a time.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Level
     - Function
   * - ``epc_rx_port``
     - ``u_rx0`` to ``u_rx3``
     - top
     - Input register, credit buffer of eight flits, descriptor copy and lookup, checks, one request for each slice, credit return
   * - ``epc_xbar``
     - ``u_xbar``
     - top
     - 4x4 allocator, credit counter for each slice, output register for each slice
   * - ``epc_merger``
     - ``u_merger``
     - top
     - Two slices to each egress port through a 2:1 select, switched between embeddings, output and skid register for each port
   * - ``epc_ring_node``
     - ``u_ring_node``
     - top (``clk_ring``)
     - Ring protocol, ring registers (``ID``, ``STATUS``, ``SCRATCH``, ``DESC_LO``)
   * - ``epc_ring_cdc``
     - ``u_ring_cdc``
     - top
     - Handshake crossing between ``clk_ring`` and ``clk_core``
   * - ``epc_regs``
     - ``u_regs``
     - top
     - Core registers (``CTRL``, counters, occupancy), descriptor write port, descriptor sweep
   * - ``epc_reset_sync``
     - ``u_core_rst_sync``, ``u_ring_rst_sync``
     - top
     - Reset synchronizer of each clock domain
   * - ``epc_slice_in``
     - ``u_in``
     - slice
     - Input register and FIFO, credit return to the crossbar
   * - ``epc_ctx_match``
     - ``u_match``
     - slice
     - 32 contexts, match, allocation, counts, written bits, age limit, release and free
   * - ``epc_accum``
     - ``u_accum``
     - slice
     - 16 FP32 adders, forwarding, side queue, staging read and write-back
   * - ``epc_staging``
     - ``u_staging``
     - slice
     - Two banks of eight ``fakeregfile_128x64``, read arbitration
   * - ``epc_readout``
     - ``u_readout``
     - slice
     - Completion queue, paired bank reads, BF16 rounding, output register

The SRAMs, clock gates and synchronizers stand behind wrappers: ``epc_sram_desc`` (``fakeram_256x128``), ``epc_sram_stage`` (``fakeregfile_128x64``), ``epc_clock_gate`` (``ICGx1_ASAP7_75t_R``), ``epc_sync`` (two-stage synchronizer) and ``epc_reset_sync``. The FP32 adder (``epc_fp32_add``) and the BF16 rounding (``epc_bf16_round``) are modules of their own. The simulation models of both SRAMs are the project's own (tb/models/), with the pins of the LEF views and plain overwrite on a write.

Pipeline and latency
--------------------

The table gives the uncontended path of the last contribution of an embedding, as the RTL is built. A cycle number is the ``clk_core`` edge at which the stage's register captures its result, counted from the edge that samples the flit on the receive pins. The latency run of the top testbench measures the figure (see runs/), and the limit is stated in Lakelet-EPC interface, Rates and latency.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register
   * - 0
     - Flit sampled on the receive pins, header and data into a free buffer slot
     - Input register, buffer slot (``epc_rx_port``)
   * - 1
     - Descriptor read, lookup fields registered beside the address with the shard decoded
     - Descriptor SRAM address, check register
   * - 2
     - Checks, position, expected and granule count stored with the slot, slot queued for its slice
     - Request register of the flit's slice
   * - 3
     - Allocation (one match of ports to slices)
     - Grant register (``epc_xbar``, ``epc_rx_port``)
   * - 4
     - Granted slot selected
     - Send register (``epc_rx_port``), crossbar select
   * - 5
     - Buffer read and crossbar multiplexer
     - Crossbar output register in the spine
   * - 6
     - Slice input (FIFO bypassed when empty)
     - Slice input register (``epc_slice_in``)
   * - 7
     - Tag compare against the 32 contexts
     - Match register (``epc_ctx_match``)
   * - 8
     - Hit or allocation, count and written-bit update, write or add or drop
     - Operation register (``epc_ctx_match``)
   * - 9
     - Staging read (sum mode add), or issue without a read
     - Staging macro address, adder input register
   * - 10 to 12
     - FP32 add, three stages
     - Adder stage registers (``epc_fp32_add``)
   * - 13
     - Write-back, completion released in the same cycle
     - Staging macro write, completion register (``epc_ctx_match``)
   * - 14
     - Readout reads positions 0 and 1 from both banks
     - Staging macro address, read stage (``epc_readout``)
   * - 15
     - BF16 rounding, packing
     - Slice output register
   * - 16
     - Egress
     - Egress output register, flit on the pins

The first egress flit is on the pins 16 cycles after the last contribution was sampled when its egress port last carried the same slice. The merger registers the ready it gives each slice, so a port that passes from the other slice takes one cycle more, and the latency is then 17 cycles. The latency run measures every context of every slice and reports the larger figure, 17. The plan's budget was 15 cycles. The RTL adds two cycles at the top, where the grant is registered in the crossbar (cycle 3) and again in the port before the granted slot is read (cycle 4). It adds one in the matcher, where the tag compare has a register of its own (cycle 7). It saves one in the readout, which reads the staging memory in the cycle after the write-back instead of forwarding the written granule, and one in the merger, which has no input register in the spine. A spine register on each crossbar output was tried and taken out again (see runs/): it needed a seventh credit and a deeper slice input FIFO, and the larger slice no longer routed clean. It would bring the latency to 18, the limit.

A write (the first contribution to a position, or a placement in concatenate mode) passes through the adder with -0 as the other operand. Writes and adds therefore have the same latency, and the subnormal flush and the NaN rule apply to every value written.

Repeat hits on one position
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A contribution to a position whose earlier contribution is still in the adder waits for that result. It issues when the earlier operation is in the last adder stage and takes the result from the write-back register one cycle later, so dependent operations on one position issue three cycles apart.

Take sum mode with four shards in lockstep, each sending granule 0 of one sample on its own port in cycle 0. The crossbar delivers them to the slice one a cycle, and the matcher issues them in cycles 8 to 11. The first, a write, issues in cycle 9 and writes back in cycle 13. The second waits in the side queue, issues in cycle 12 with the forwarded result and writes back in cycle 16, and the third and fourth write back in cycles 19 and 22. Completion follows the last write-back, and the first egress flit leaves in cycle 25, or 26 when the port passes from the other slice, the uncontended 16 or 17 cycles plus three for each of the three further contributions. The statement in Lakelet-EPC interface, Rates and latency, follows from this case.

Receive port
~~~~~~~~~~~~

Each receive port holds eight slots behind a small input register. The input register samples the valid bit and the header fields of the lookup (table, the slice bits of the sample, shard and granule) at every edge, so that each receive pin reaches only flop inputs and the long wires to the descriptor SRAM start from a flop. Header and data go straight from the pins into a slot. Every edge writes the pins into a free slot, chosen from the port's flops in the cycle before, whether or not a flit is present, and the registered valid bit tells in the next cycle whether that slot now holds a flit. Until then the slot is kept out of the next choice. An idle port therefore clocks one slot every cycle. Slot entries sit behind clock gates and have no hold multiplexers. A flit that finds no lookup waiting is looked up from the input register in the cycle after it is sampled. Lookups follow arrival order through a queue of slot numbers, which acts as the lookup pointer. A descriptor write from the ring takes the SRAM's single port for one cycle, and the lookup then waits in its slot together with any flits behind it. A flit is never offered to the crossbar before its own lookup, and no flit can be overwritten while a lookup is held.

The lookup fields are registered beside the SRAM address with the shard already decoded, so only a short path follows the macro's read data. The checks of Lakelet-EPC interface, Descriptor checks, take the cycle after the read. A failing flit frees its slot and returns its credit, and the port counts it. A passing flit stores its position, mode, expected count and granule count with its slot, and joins a queue of checked slots for its slice, oldest first, with a flag that tells whether it continues the run of the flit before it. For each slice the port offers the crossbar two registered flags, one for the oldest checked slot and one for the next. The port applies a grant one cycle after the match, and the crossbar reads the second flag when it granted the same port and slice at the last edge, so one port can be granted one slice in consecutive cycles.

The credit flop returns one credit a cycle. A credit is counted at the edge of the match that grants a flit, and for a failing flit in the cycle after its checks. The grant comes late out of the allocator, so the port prepares the next credit count for both outcomes from its flops and the grant only selects one. Counting from the registered grant instead would lengthen the receive credit loop by a cycle. Credits queue in a small counter, and the eight initial credits wait there until the core is ready after a reset. The port accepts flits from the cycle after the core is ready. A flit that arrives with every slot occupied is dropped and counted.

Crossbar
~~~~~~~~

The allocator matches ports to slices afresh every cycle. It takes a perfect match (one grant for every port and every slice) whenever the requests hold one, and otherwise a wavefront over the 4x4 request matrix, in both cases in an order that rotates every cycle. Each port sends at most one flit a cycle and each slice takes at most one. The grant is registered in the crossbar (cycle 3) and selects the port's flit at the next edge (cycle 4). The flit passes the crossbar multiplexer into the output register (cycle 5), which drives the slice's input pins and holds the complement of the flit, because the library's flops have only an inverted output.

The crossbar holds a credit counter for each slice, reset to ``SLICE_CREDITS`` (6), and a registered flag that tells the next match whether a credit is left. It sends only with a credit, and the slice returns one credit for each flit that leaves its input register or FIFO toward the matcher. The credit loop is six cycles (the grant in cycle 3, the select, the output register, the slice input register, the slice's credit flop, and the counter and flag in cycle 8), and a credit spent at one grant serves the grant six cycles later. Six credits sustain one flit a cycle with none to spare.

Slice input
~~~~~~~~~~~

The slice input register captures the flit from the crossbar. A FIFO of five entries stands behind it and is bypassed when empty. The register and the FIFO together hold exactly the six flits that the crossbar's credits allow. The matcher stalls the input when it cannot accept a flit, either because the accumulate datapath's side queue is full or because no context is free.

Contexts
~~~~~~~~

The matcher holds 32 contexts. Each context holds its tag (table and sample), the contributions still expected, the granule count, the written bit of each of the eight positions, the count of its operations not yet written back (outstanding), a closed bit, an aged bit, a released bit and an age.

The tag of the flit entering the matcher is compared with every context in one cycle, and the decision is taken in the next. The match register of a flit that follows the allocating flit of the same table and sample names the newly allocated context, and the count and written bits are updated in the decision cycle. A flit of the same embedding in the next cycle sees the new state.

.. list-table::
   :header-rows: 1

   * - Flit
     - Sum mode
     - Concatenate mode
   * - No context matches, one is free
     - Lowest free context allocated, write, written bit set, counted
     - Lowest free context allocated, write, written bit set, counted
   * - No context matches, none is free
     - Stall
     - Stall
   * - Matches, position not written
     - Write, written bit set, counted
     - Write, written bit set, counted
   * - Matches, position written
     - Add, counted
     - Dropped and counted in ``DROPN``, not counted toward completion
   * - Matches a closed context
     - Dropped and counted in ``DROPN``
     - Dropped and counted in ``DROPN``

A context is closed when its count reaches the expected count. The matcher increments the outstanding count at each issued operation and decrements it at each write-back of that context, and it releases a closed context to the readout only when the outstanding count is zero (or the last write-back arrives in that cycle). The readout takes one completion a cycle at most, and while it is held, closed and drained contexts wait. They are released in turn, starting from the context above the one released last, so a waiting context is passed by each other context at most once. Counted from the acceptance of its last contribution, more can pass it: that contribution's add may wait in the accumulate side queue behind three older adds to its row, which issue three cycles apart, and in the two free issue cycles of each of the three gaps six later one-operation embeddings issue, are written back and are released before it drains. The last of them sets where the turn starts, so the turn then passes up to 30 other contexts, which gives the bound of 36 in Lakelet-EPC interface, Egress ports. An abandoned context has nothing outstanding and is passed by at most 31. The same-cycle release of the last write-back is taken only when no context waits. Because a context in the readout still matches its tag, a late flit is dropped as matching a closed context. The readout frees the context after its last read, and the next flit of the same table and sample allocates a new context. Within the contract on the issuing side no context is ever lacking (see Lakelet-EPC interface, Contract on the issuing side).

A global tick comes every 1,024 cycles. It is decoded from a 10-bit counter that ``core_rst`` clears, so the first tick after a core reset acts 1,024 cycles after the slice leaves reset. Each context's age (8 bits) counts ticks and clears at every accepted contribution. At a tick, a context whose age has already reached ``age_limit`` (``CTRL``, non-zero) before that tick counts, and which is neither closed nor already aged, is marked aged. A context is therefore abandoned between 1,024 x ``age_limit`` + 1 and 1,024 x (``age_limit`` + 1) cycles after its last contribution. The largest limit, 255, holds a context for at least 261,120 cycles, 227 us at 1.15 GHz. An aged context stops matching and is released to the readout as soon as its outstanding count is zero. The readout sends the single error flit described in Lakelet-EPC interface, Egress ports, and frees the context, and the slice counts it in ``AGEDN``. A context that the flit in the decision cycle hits is not aged at that tick, so a contribution and the abandonment of its context never meet. A later flit of the same table and sample allocates a new context.

Accumulate loop
~~~~~~~~~~~~~~~

The accumulate datapath receives one operation a cycle from the matcher: write or add, context, position and granule. An operation issues as soon as the matcher offers it, unless its row is busy or a queue entry issues in that cycle.

.. list-table::
   :header-rows: 1

   * - Earlier operation on the same row
     - Add issues
   * - None between issue and write-back
     - Yes, with a staging read
   * - In the first or second adder stage
     - No, waits in the side queue
   * - In the third adder stage
     - Yes, without a read, forwarded from the write-back register
   * - In the write-back cycle only
     - No, waits one cycle, then reads the written row

A write does not read its row and is always ready. An operation that cannot issue steps into a side queue of four entries, where it waits while operations to other rows keep issuing. A ready queue entry issues ahead of an arriving operation, which then steps into the queue, and the oldest ready entry goes first. An entry never issues ahead of an older entry for the same row, and an arriving operation for a row that already has a queue entry joins the queue, so contributions to one row are added in the order in which the matcher issued them. The datapath refuses operations only when all four queue entries are occupied.

Each write-back sends the context number back to the matcher. Completion waits for the last of these. A context is therefore never read out while one of its contributions is still in the side queue or the adder, and a late write-back can never reach a context that has been freed and allocated again.

Staging memory
~~~~~~~~~~~~~~

Each slice stages 32 contexts of eight positions, one granule (512 bits) a position. Staging row ``context * 8 + position`` is held in bank ``position[0]`` at row ``{context, position[2:1]}`` (7 bits) of that bank. A bank is eight ``fakeregfile_128x64`` macros side by side, macro k holding bits ``64k`` to ``64k + 63`` of the granule, which are lanes ``2k`` and ``2k + 1``. The write mask of every macro is tied high.

Each bank has one read port and one write port. Writes come only from the accumulate datapath, at most one a cycle. On the read port the accumulate read has priority, and the readout's request for that bank is granted in the same cycle only when the accumulate datapath does not read it. Read data appears in the next cycle. A row is never read and written in the same cycle. The accumulate datapath ensures this for its own reads, and the readout reads only released contexts, whose write-backs are done.

In sum mode each contribution after the first to a position costs one accumulate read, and each output granule costs one readout read. An embedding of E contributions and G granules costs (E - G) + G = E reads, one for each contribution. At one granule a cycle the two read ports are half loaded, and the readout's lower priority costs latency but not throughput. Its wait is bounded, because a context is freed only by the readout, so the accumulate reads that can pass it belong to the other 31 contexts, at most 254 each. In concatenate mode the accumulate datapath never reads.

Readout
~~~~~~~

Completions wait in a queue of four. For each completion the readout reads the positions in pairs, position ``2k`` from bank 0 and ``2k + 1`` from bank 1, both in one cycle when both banks are granted. It keeps the first half of a pair in a hold register until its partner arrives. A position whose written bit is 0 reads as zero without an access, and an odd granule count leaves the upper half of the last flit zero. Each FP32 column is rounded to BF16 and 32 columns are packed into a flit. The slice output register is a two-entry skid buffer, which lets the merger's ready reach only flops. The readout reads a pair only when it holds a free flit slot (three slots: the hold register and the two skid entries), so read data never has to wait. It frees the context in the cycle after its last read. An aged completion sends its error flit without reading.

Merger and egress
~~~~~~~~~~~~~~~~~

The merger has a two-entry output stage for each egress port, an output register and a skid register, which takes its two slices' flits through a 2:1 select. Every ready comes from a flop, and ``txN_ready`` reaches only flops and a little logic. Each egress port serves its two slices round-robin and switches only after a flit with the last flag, which keeps the flits of an embedding together.

Throughput
----------

A receive port takes one flit a cycle, a slice absorbs one granule a cycle and an egress port sends one flit a cycle. The two credit loops do not limit these rates. The receive port's loop runs from a grant (cycle 3), which sets the credit flop at the same edge, through a sender that answers in the next cycle, the input register, the lookup and the checks to the next possible grant, five cycles, which eight credits cover. The crossbar's loop to a slice is six cycles against six credits.

Concatenate mode. A 128-column embedding is eight granules. The four slices absorb four granules a cycle and complete one embedding every 8 / 4 = 2.0 cycles. Each embedding leaves as four flits, and the two egress ports send two flits a cycle, which is again one embedding every 2.0 cycles. Each slice emits half a flit a cycle and each egress port serves two slices, which fills the egress ports exactly. This needs the four ports' flits spread evenly over the slices, which the workload run provides by offsetting the shards' sample streams, as shards produce them. The workload run measures the figure (see runs/).

Sum mode. The crossbar grants each slice to one port a cycle without holding a grant for a run. Holding a slice for a port's run of up to eight flits of one table and sample, as first planned, made the lockstep sum rate and the random-target rate worse in every case measured, so the grants are taken afresh each cycle. Repeat hits on one row that reach the slice back to back wait in the side queue while other rows issue. The sum_lockstep run measures the rate (see runs/).

Uniformly random slice targets. Every cycle the allocator can grant each slice once, and the rate is the average size of the match between the ports' requests and the slices. A port's eight credits are shared between flits it offers and credits in its five-cycle loop. At x granules a cycle a port has 8 - 5x flits on offer, about 3.4 at x = 0.91. With that many flits of random target a port requests a given slice with probability 1 - (3/4)^3.4 = 0.62. The allocator takes a perfect match whenever the requests hold one and a wavefront match otherwise. For comparison, one FIFO per port with head-of-line blocking saturates at 0.655 of each port for a 4x4 switch, 2.62 granules a cycle.

Lakelet-EPC interface, Rates and latency, states at least 3.5 granules a cycle. Each cycle added to the loop takes one flit off the offer of every port at full rate, which costs 0.06 to 0.1 granules a cycle in that run. The random_targets run measures the rate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function period
     - Shift period
     - Domain
   * - ``clk_core``
     - 869.56 ps (1.15 GHz)
     - 10 ns
     - Everything but the ring node and the ring side of the crossing
   * - ``clk_ring``
     - 10 ns (100 MHz)
     - 10 ns
     - Ring node, ring side of the crossing, asynchronous to ``clk_core``

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` is 1 and both resets are held inactive by case analysis.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each domain has one ``epc_reset_sync``. Its first two stages are cleared asynchronously by the reset pin and released through two clean edges. Two further stages without asynchronous clear follow, and only their output (``core_rst``, ``ring_rst``, active high) drives synchronous resets and clock-gate enables.

The two further stages keep the asynchronous assertion edge away from the thousands of synchronously reset flops and from the clock-gate enables. If that edge reached them directly, it would arrive at an arbitrary time within a cycle. Some flops of a register (an egress flit's data and tag, say) could then be cleared at one edge and its valid flop at the next, which would send a valid flit with partly cleared contents, and the clock-gate enables could miss their setup. With the two stages, every flop of the domain takes its reset value at the same edge, and the reset is timed like any other synchronous signal. The cost is two cycles of assertion delay, which the minimum reset length includes.

Every other flop resets synchronously from the domain's reset, or has no reset because a valid bit that resets qualifies its contents. The stages of the two-flop synchronizers and of the reset path itself have no reset either, because their sources are reset or are the reset.

Slice reset
~~~~~~~~~~~

The top drives each slice's ``rst_core_n`` from a flop (``~core_rst``). The slice registers it twice at its pin edge before use, so the reset tree inside the slice starts from a local flop and the path across the slice boundary is an ordinary register-to-register path. The slices therefore enter and leave reset three cycles after the top's own logic. No flit can cross in that time, because no credit has been granted to the fabric before the sweep ends, and a slice's flits toward a merger in reset are discarded.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the receive buffers, the crossbar, the slices, the merger, ``CTRL`` and the counters. The ring node and the ring registers keep running. After the release the core sweeps the descriptor table (below), then each port grants its initial credits. While the core is in reset or sweeping, the ring node answers accesses to core registers with ``CORE_RESET``.

The assertion takes effect as follows, counted in ``clk_core`` edges after ``rst_core_n`` falls.

.. list-table::
   :header-rows: 1

   * - Edge
     - Effect
   * - 1, 2
     - Stages without asynchronous clear, ``core_rst`` rises after edge 2
   * - 3
     - Every top flop at its reset value: ``txN_valid``, ``rxN_credit`` and ``core_ready`` are 0, the slices' reset flop is asserted
   * - 4, 5
     - The slice's two reset registers
   * - 6
     - Every slice flop at its reset value

Up to and including edge 3 an egress flit can still be transferred and a credit returned, because the logic behind those ports is not yet in reset. Flits sampled up to edge 3 are discarded by the reset.

On the release, ``core_rst`` falls after the fourth edge (two clean stages and the two further stages), and the sweep starts at the fifth.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the ring node, ``SCRATCH``, ``DESC_LO`` and the ring side of the crossing. The core keeps running on the descriptors it holds, and traffic is not affected. An access that had reached the core may have taken effect. The node ignores ring words until it leaves reset, one edge after ``ring_rst`` falls.

Both resets
~~~~~~~~~~~

Because each side of the crossing carries the other side's synchronized state (``core_ready`` to the ring, the ring's ready flop to the core), the resets may be asserted and released in any order and overlap in any way. After power-up both must be asserted, with both clocks running.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum lengths are stated in Lakelet-EPC interface, Resets. They follow from the stages that each reset must clear while the pin is still asserted, plus one cycle because the asynchronous edge can fall just after a clock edge.

``rst_core_n``. The assertion reaches the last core flop at the sixth ``clk_core`` edge (table above), and seven cycles clear the whole core domain. The handshake with the ring needs no more, because ``core_ready`` stays 0 through the sweep, 256 cycles or about 22 ring cycles, which is far longer than the ring side's synchronizer. The sender's credit counter is cleared by the same reset, and it must stay cleared past the third edge, when the block's credit flop is cleared, through whatever reset synchronizer the fabric uses. The specified 16 cycles cover the seven with nine cycles of margin for that synchronizer and for reset registers that timing closure may add to the reset distribution at either level (each adds one edge).

``rst_ring_n``. The assertion reaches the ring flops at the third ``clk_ring`` edge, which drops the crossing's request and the ring's ready flop. Within about three ``clk_core`` cycles, well inside the next ring cycle, the core side sees both, ends any access without an acknowledge, and drops an acknowledge it had raised. The ring side's two-stage synchronizer shows the acknowledge low by the sixth edge, so the ring side leaves reset with a settled view of the core. Six edges and one cycle for the phase of the fall give seven cycles, and the specified eight leave one cycle of margin.

When both resets are asserted together, each must meet its own minimum, and the ring's 80 ns binds.

Descriptor sweep and initial credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``core_rst`` falls, ``epc_regs`` writes zero (invalid) into rows 0 to 255 of all four descriptor copies, one row a cycle through the descriptor write port. ``core_ready`` rises at the edge that writes the last row, 256 cycles after the sweep starts, and only then does the crossing accept core accesses. The receive ports accept flits from the next cycle and return their eight initial credits in the eight cycles after that. Counted from the first edge at which ``rst_core_n`` is high, the first credit comes after about 262 cycles, which sets the release skew allowed between the block and the fabric's credit counter (see Lakelet-EPC interface, Resets).

Because ``core_ready`` is 0 until the last row is written, a descriptor write that reaches the ring node during the sweep is answered with ``CORE_RESET`` and cannot be erased by the sweep afterwards. ``STATUS`` bit 0 is ``core_ready`` as synchronized to ``clk_ring``.

Ring and core crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring node and the core registers meet through a four-phase handshake in ``epc_ring_cdc``. Each control flop is synchronized by two flops (``epc_sync``) in the other domain.

#. The ring side loads the request (write flag, address, write data and ``DESC_LO``) into its held registers and raises the request, provided the core's synchronized ready is 1 and the acknowledge is low. If the core is not ready it answers ``CORE_RESET`` at once.
#. The core side sees the request, copies the held registers and issues the access to ``epc_regs`` for one cycle, provided it is idle, the ring's ready flop reads 1 and the core is ready.
#. The core side loads the status and read data and raises the acknowledge, provided the request is still up and the ring is not in reset.
#. The ring side sees the acknowledge, captures status and read data, answers the ring and drops the request. The core side then drops the acknowledge, and the ring side returns to idle once it sees that.

A ring side that waits for an acknowledge while the core's ready falls abandons the access with ``CORE_RESET``. A core side whose access is cut by a ring reset finishes it without an acknowledge. After a core reset the core side waits for the request to fall before it accepts another, so an access that the ring has already abandoned is never performed.

Reset acts on the request, acknowledge and ready flops and on the state of each side, but never on the held data registers. Each data register loads only at its own step of the handshake and only out of reset, and the other side captures it only after seeing the control flop through two stages. A reset of one side cannot change a word that the other side is about to capture. The core's status and read-data registers are plain flops with a hold multiplexer and no clock gate, because a gate whose enable includes the reset would load them during a core reset while the ring side may still be capturing. The data paths of the crossing are bounded to one ``clk_core`` period (see Timing budgets).

Clock gates
~~~~~~~~~~~

Wide registers that load rarely (buffer slots, FIFO entries, side-queue entries, hold and skid registers, context tags) sit behind ``epc_clock_gate`` and need no hold multiplexer. The wrapper ORs the domain's reset into the enable, which lets a synchronous reset reach flops behind a closed gate, and it drives the ICG's SE pin from ``scan_en``. The crossing's data registers are the exception described above.

DFT
---

The block has full scan. Every flop except the two asynchronously cleared stages of each reset synchronizer is a scan flop (ASAP7 has no scan flop with an asynchronous clear). Every clock gate is an ICG cell with its SE pin on ``scan_en``, which opens it for every shift.

In ``func`` mode ``scan_en`` is bounded like a reset, by one core period from the pin to every scan enable with clock latency ignored. A slice's timing model counts the slice's clock insertion into the setup of its ``scan_en`` pin, so the top's repair and sign-off see about 160 ps more slack on this bound than the top timed flat with its routed slices. The top's finish stage therefore swaps every buffer and inverter that distributes ``scan_en`` from RVT to LVT on the routed layout, and the flat timing check judges the bound.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Flops a chain
   * - Slice
     - 8 on ``clk_core``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - About 1,600 (about 13,000 flops, estimate)
   * - Top
     - 12 on ``clk_core``, 1 on ``clk_ring``
     - ``scan_in[44:32]``, ``scan_out[44:32]``
     - About 2,200 on ``clk_core`` (about 26,000 flops, estimate)

The top brings each slice's chains to its own ports unchanged, 4 x 8 + 13 = 45 chains in all, numbered as in Lakelet-EPC interface, Scan. Chains never mix clocks and need no lockup latches, and no chain ends on the first stage of a synchronizer. The RTL ties the scan outputs to 0. The chains are stitched by location in each level's layout after the first global placement. A slice chain holds at most 2,000 flops. At 100 MHz the longest chain loads in about 22 us.

Technology view
---------------

A build-time script (scripts/techview.py) derives from the installed ASAP7 kit a view with RVT and LVT cells only, under build/kit/. It copies the Liberty files of each corner and the cell LEF and GDS files with every SLVT and SRAM-flavour cell removed, logic, clock gates and scan flops alike, and adds the technology LEF, the two SRAM macros and a Tcl file that lists the view for the other steps. Synthesis, repair and clock-tree synthesis read only this view. The project's list of cells that are never used (flow/dont_use.txt) bars further cells, such as flops without a scan twin, falling-edge flops and latches. A Vt report of each level's final netlist (scripts/vt_report.py) must show zero SLVT instances.

Floorplan
---------

The outlines were first derived from estimates and fixed at RTL freeze from the synthesized cell areas. The slice has kept its outline of 134.51 x 156.06 um (20,992 um2) in every release. Release 2.0 takes the south band out of the top, whose outline becomes 369.36 x 410.94 um (151,785 um2) against 369.36 x 436.86 um (161,359 um2) in release 1.x.

Slice
~~~~~

The slice holds about 13,000 flops, at 0.36 um2 for a scan flop (``SDFHx1``) about 4,700 um2, and about as much again in logic, repair buffers and the clock tree, about 9,000 um2 of cells in all (estimate). The 16 macros take 16 x 8.36 x 33.6 = 4,494 um2. At 66% utilization (standard cells and macros over the core) the core is (9,000 + 4,494) / 0.66 = 20,400 um2.

The macros stand in four columns of four, each column as tall as the core, which leaves no short rows above, below or between them. A channel of 17.28 um across the core after the second macro row gives the wires between the lanes and the control channel M2 and M4. The core is 562 rows of 0.27 um (151.74 um) tall, for 4 x 33.6 + 17.28 = 151.68 um of macros and channel, and its width follows from the area.

At RTL freeze the floorplan script sized the core by this rule from the synthesized netlist. Synthesis gave 6,709 um2 of cells, the scan swap added 959 um2 (13,158 flops, counted exactly), and the allowance of 13% for repair, the clock tree, taps and port buffers added 872 um2. With the 4,494 um2 of macros at 66% the core came to 2,411 sites by 562 rows, 130.19 x 151.74 um (19,755 um2), and with a margin of 2.16 um on each side the slice is 134.51 x 156.06 um, 20,992 um2. The routed slice used 65.1% of its core (run slice-11).

The core is now fixed at 2,411 sites by 562 rows. The floorplan script takes it as given and prints the utilization that the netlist gives on it, with scan and with the growth allowance, and it stops if the macro columns need more rows. It never sizes the core again, because the rule rounded 2,410.2 sites up to 2,411, and about 4 um2 more of synthesized cells would add a site and put the slice and the top over their die-area goals. On the first netlist of release 2.0 (49,235 cells) the slice's floorplan printed 61.6% with scan and 66.1% with the allowance.

From the edge opposite the pins, the columns hold bank 0 of macros 0 to 3, bank 1 of macros 0 to 3, bank 0 of macros 4 to 7 and bank 1 of macros 4 to 7. Lanes 0 to 7 (the adders, forwarding multiplexers and side-queue bits of macros 0 to 3) sit between the first two columns, and lanes 8 to 15 between the last two. Macro k of each bank sits beside lanes ``2k`` and ``2k + 1``, in the same row, and each 64-bit part of a granule stays within its row. The bank-0 columns are mirrored so that the pins of both columns (on one edge, on M4) face the lanes between them. The two lane channels hold the accumulate unit's cells, and the control channel between the last column and the pins holds the input FIFO, the matcher and the readout.

All slice pins are on the edge that faces the spine (the east edge in the slice's own orientation), on M4 and M6. Seen from the north end of that edge, the input flit pins come first, then the clock, reset, scan, configuration and counter pins, then the egress pins, each group in a stretch in proportion to its pin count. Within a group the data bits follow the rows of their lanes, so each bit's pin lies level with the lanes that use it.

The pins were first placed by these rules. They now come from the slice's released interface, the outline and pins of release 1.1's LEF, kept as a table in flow/epc_slice.interface.txt. The floorplan places every signal pin at its rectangle in the table and stops unless the table places all of them, because the pin placer moves a group along its stretch whenever the netlist changes, and the top's floorplan stands on the released pins. The slice's LEF is therefore byte for byte that of release 1.1, and ``make abstract`` stops on any difference (Lakelet-EPC design checks, Slice interface).

Top
~~~

The top's logic forms a T: an ingress band along the north edge and a vertical spine through the middle, whose south end holds the merger. The slices sit 2x2 around the spine, ``u_slice0`` (NW) and ``u_slice2`` (SW) in R0, ``u_slice1`` (NE) and ``u_slice3`` (SE) mirrored (MY), so that every slice's pins face the spine. The south slices stand on the core's south edge. The plain channel between the north and south slices is at most 10 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - Receive ports in the fabric's lane order, ``rx0`` at the west end to ``rx3`` at the east end, over their buffers, beside their descriptor SRAMs
   * - South
     - Egress ports centred on the spine, ``tx0`` west and ``tx1`` east of the centre line, under the merger's output stages
   * - East
     - Register ring, in the north band beside the ring node
   * - West
     - Clocks, resets and scan, level with the channel

The four descriptor SRAMs (16.72 x 84 um each) stand upright in the north band, flush with the north edge, with their address and enable pins at their north ends. They stand in pairs near the band's ends, ``rx0`` and ``rx1`` in the west and ``rx2`` and ``rx3`` in the east, each pair with its pins toward a channel of 20 um between them, and the outer SRAM of each pair 10 um in from the core's edge. The band's middle and the spine's top, where the receive buses turn down beside the north slices, hold no macro, and no receive bus crosses an SRAM on its way into the spine. Below the band the spine holds the rest of the credit buffers, the crossbar, the crossbar outputs to the slices and the north slices' outputs on their way to the merger, and between the south slices it holds the merger.

Three earlier floorplans failed at routing. With the SRAMs in the spine beside the north slices, in two columns of two, only M6 ran east and west over them, so every pin of a north slice had to cross a column on M6, and global routing overflowed by 6,347 tracks, 4,576 of them over the columns. Turned on their side in a row under the north edge, the SRAMs' M4 pins lay along a horizontal edge inside their own obstruction, and the router reached them only with shorts. With ``rx1`` and ``rx2`` back to back at the spine's centre line, the 31 um on either side of them had to take the receive buses, those SRAMs' pins and the north slices' input pins at once, and detailed routing stalled there. The run records give all three (see runs/).

Over a slice the top has no horizontal signal layer (the slices own M1 to M6, M7 is vertical, and M8 and M9 carry power), so all east-west wiring of the top stays in the north band, the channel and the spine.

The ring's reset synchronizer (``u_ring_rst_sync``) stands in a fence of 21.6 x 27 um on the spine's west side, level with the channel through which its reset comes in from the west edge. Left free, the timed placement moved it 46 um from its first place, away from the spare flop on ``clk_ring`` that the spare step had put beside it (run record Release 2.0: build and record runs).

Spine width. Beside the north slices the spine carries the four receive buses on their way to the crossbar (4 x 574 wires with requests and grants) and the north slices' outputs to the merger (2 x 546 wires). The vertical layers have these pitches in the kit's technology LEF:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um
   * - M3
     - 36 nm
     - 27.8
   * - M5
     - 48 nm
     - 20.8
   * - M7
     - 64 nm
     - 15.6

M5 and M7 give 36.4 tracks per um, less about 5% for the M7 straps, and M3 about half its tracks, because its lower tracks are shared with the cells' pin access. The spine's 96 um therefore hold about 4,700 vertical tracks for about 3,400 wires at the busiest height (72%), and a north slice's 1,135 pins leave its edge onto 156 x (20.8 + 15.6) = 5,680 tracks of M4 and M6. A spine of 76 um would hold about 3,700 tracks; the extra width also keeps the outline near square beside the tall north band. In the 2.0 layout (run top-2.0-3, scripts/track_cut.py on its final DEF) the busiest cut lies beside the north slices' upper half, at y = 300 um, where 3,092 signal wires cross the spine: 1,153 on M3, 1,170 on M5 and 769 on M7. That is 66% of the 4,700 tracks counted above and 58% of M5. The spine's south half, between the south slices, holds the merger's 9,886 cells of 1,414 um2, 9% of its area, so the wires beside the north slices alone set the spine's width. A spine of 80 um would hold about 3,900 counted tracks at 79% use. A narrower one would need fewer wires past the north slices, which the present split of the crossbar and merger between the band and the spine does not allow.

North band. The band is as tall as an upright SRAM and its halo, 84 + 2.16 um, 86.4 um in whole rows. The four receive ports hold about 18,000 flops (eight slots of about 560 bits each, and the check and queue registers), about 6,600 um2 as scan flops, and with their read multiplexers, checks and input registers about 9,000 um2 of cells (estimate). They take 37% of the 24,000 um2 that the SRAMs and their halos leave in the band, and placement spreads them over the band at a target density of 0.65 rather than packing them into the spine's top. In the 2.0 layout (run top-2.0-3, scripts/region_area.py on its final DEF) the band holds 38,072 cells of 6,365 um2, 25% of the 25,900 um2 beside the SRAMs, so the SRAMs' height alone sets the band. A lower band would need the descriptor table in SRAMs of another shape, since on their side the SRAMs' pins fall inside their own obstruction and in the spine they block the north slices' pins (the three earlier floorplans above).

Merger and egress. The merger holds 2,174 flops of 795 um2 in the layout of run top-2.0-6: for each egress port an output register and a skid register of 540 bits each (28 tag bits and 512 data bits), and seven control flops. It stands in the spine's south end between the south slices, 96.01 x 156.06 um. Each port's 2:1 select stands along the spine's edge beside its south slice's egress pins, at the south end of that slice's spine edge: port 0's on the west side beside ``u_slice2``, port 1's on the east side beside ``u_slice3``. Each port's output stage stands between its select and the spine's centre line, from 16 to 78 um above the south edge, over the outer part of the port's egress pins. The north slices' outputs run down the spine to it, and the crossbar's outputs to the south slices still enter at the north end of their edges. The 1,092 egress pins take 40 um of the south edge for each port on M5 and M7, about 37% of the tracks there, and stay within the spine's 96.01 um. Release 1.x had a south band of 25.92 um along the whole south edge for the merger, and in the placed top of release 1.1 the band held little besides the merger's output stages and the stems of the egress pins, so release 2.0 removes it.

Channel and grid. The slices' pins lie on the slice's own M4 tracks (pitch 48 nm), so each slice stands on a row boundary that is also an M4 track of the top, every 2.16 um, the least common multiple of the row height and the M4 pitch. The core's south edge lies on this grid, and the channel between the north and south slices becomes 8.10 um, the largest such channel within 10 um. The channel carries the 95 clock, reset and scan wires from the west edge to the spine on 294 tracks of M4 and M6. In release 1.x the south band became 25.92 um on the same grid.

Outline. The slice's LEF view is 134.51 x 156.06 um. From the core's south edge the top holds the south slices (156.06 um), the channel (8.10 um), the north slices (156.06 um) and the north band (86.40 um), so the core is 134.51 + 96.01 + 134.51 = 365.04 um wide and 156.06 + 8.10 + 156.06 + 86.40 = 406.62 um tall. With its margins of 2.16 um the die is 369.36 x 410.94 um (151,785 um2), 1.11 times as tall as it is wide, against a die-area goal of 151,790 um2. Everything from the channel north keeps its 1.x place relative to the slices. The core of release 1.x was 25.92 um taller for the south band (432.54 um), and its die of 369.36 x 436.86 um (161,359 um2) was reduced by 5.9% in release 2.0. The top's floorplan script takes the slice outline from the slice's LEF view and adds the band, the spine and the channel.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix found after the base masks exist can be made as a metal-only ECO (the procedure is in Lakelet-EPC integration notes, Metal-only ECO). Release 1.2 is made this way (Releases below). The cells stand in groups. A group holds what a fix of one next-state equation or one control decode needs, a scan flop for a new register, and the tie cells for all their inputs:

.. list-table::
   :header-rows: 1

   * - Cell
     - RVT
     - LVT
     - Use
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - 2 each
     - Product and sum terms
   * - ``AOI21xp5``, ``OAI21xp5``
     - 1 each
     - 1 each
     - Complex terms, an enable or a clear in one gate
   * - ``AO22x1``
     - 1
     - 1
     - Two-input multiplexer with a decoded select, hold multiplexer
   * - ``XOR2xp5``
     - 1
     - 1
     - Comparisons, parity, an inverted bit
   * - ``AND2x2``
     - 1
     - 1
     - Synchronous reset term of the spare flop
   * - ``INVx4``, ``BUFx4f``
     - 1 each
     - 1 each
     - Drive for an ECO wire across a channel
   * - ``SDFHx1``
     - 1
     -
     - New register, on ``clk_core`` (a second one on ``clk_ring`` near the register ring)
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     -
     - Tie-low net of every spare input; tie-high net for an ECO

No scan flop of the kit has a reset, so a register with a synchronous reset takes its D through a gate with the reset synchronizer's output (``D = next AND rst_sync_n``), and each group holds one ``AND2x2`` of each flavour for it. A metal-only ECO cannot change a threshold implant or a cell size. At SS a spare gate 20 um from its loads costs about 65 ps and its source net 10 to 50 ps more, while the slice's worst next-state paths have about 30 ps of slack at sign-off (+27.5 ps in release 1.0), so every logic spare is offered in LVT as well as RVT and the drivers are strong. SLVT cells are never used.

Places. Groups are placed by the place stage after the first global placement (flow/spares.tcl). Their sites cover every row of the level, whatever region it lies in, so the lane channels, the control channel and the channel between the macro rows in the slice, and at the top the north band, the spine, the channel between the north and south slices and the strips beside the descriptor SRAMs (and in release 1.x the south band) all get groups of their own. A greedy cover (scripts/spare_sites.py) chooses sites until every sampled point of every row lies within 15 um (slice) or 25 um (top), Manhattan, of a site. Each cell of a group is then placed on the nearest free sites around its site and fixed. The rest of the bound covers the group's own spread (about 2.5 um) and the sampling of the rows, so no logic cell lies farther than 20 um (slice) or 30 um (top) from the nearest spare of each cell type. The matcher's 32 contexts sit together in the slice's control channel, and groups within reach of the context registers hold one more two-input NAND and NOR gate of each flavour, so that a fix of one gate in each context, or of two gates in each of the 16 lanes, finds spares of its own within the bound. At the top, groups within reach of the registers on ``clk_ring`` hold a ``clk_ring`` flop as well. Each base-layer release makes its spares anew on its own rows.

.. list-table:: Spare cells of releases 1.1 (release 1.1 run) and 2.0 (record runs of release 2.0)
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area
     - Share of standard-cell area
   * - Slice, 1.1
     - 71
     - 1,831
     - 167.9 um2
     - 1.99% of 8,452 um2
   * - Top, 1.1
     - 123 (11 with a ``clk_ring`` flop)
     - 3,086
     - 289.2 um2
     - 2.09% of 13,859 um2
   * - Slice, 2.0
     - 71
     - 1,823
     - 167.4 um2
     - 1.97% of 8,512 um2
   * - Top, 2.0
     - 103 (12 with a ``clk_ring`` flop)
     - 2,587
     - 243.2 um2
     - 1.74% of 14,003 um2

The share stays near 2%, the most that the slice's fixed outline leaves room for, and is set by the distance bound and the group's content rather than chosen.

Flops. A spare flop is connected to the clock port's net when it is made, so the clock tree reaches it from the ungated root like any register. Its D is tied low, SE is on ``scan_en`` and the chains are stitched through it by location, so an ECO changes only D and the loads on QN. No check exempts spares.

Made once. Spare cells are fixed where they are made, their inputs are tied and their outputs are open. Gates and tie cells are dont_touch from the start; flops get dont_touch at the end of the clock-tree stage, because the tree builder must connect their clock pins. Spare instance names begin with ``spare_g`` and the group number. The place stage writes a spare map of each level (instance, cell, group, place, what each input is tied to, and the ECO that used it), which joins the hand-off set. The spare check (``make spare-check``, scripts/spare_check.py) reads the map, so a spare that an ECO has used is checked as logic. It fails if a spare of the map has moved, changed or gone since the place stage, if an unused spare has an input off its tie net or a loaded output, if a logic cell lies beyond the bound from the nearest spare of a cell type, if the contexts and lanes (slice) or the receive ports, egress ports and crossbar outputs (top) cannot each find distinct two-input spares within the bound, or if a register on ``clk_ring`` lies beyond the bound from a ``clk_ring`` spare flop.

Outline. Spares are made in the place stage, after the floorplan, so they take no part in the outlines, pins and grids. In release 1.1 the slice used 66.1% of its core with spares and 65.2% without them (release 1.1 run).

Slack. The spare check also counts the next-state endpoints with under 100 ps of setup slack at SS in the finished layout, by unit and by region: 1,606 in the slice (``u_accum`` 1,094, ``u_readout`` 336, ``u_match`` 172, ``u_in`` 4), spread over both lane channels and the control channel, and 1,638 at the top (the receive ports 1,587, the merger 33, the crossbar 18), 1,605 of them in the north half. The figures are those of the release 1.1 run (Lakelet-EPC releases). An ECO's added delay is least affordable there, and LVT spares serve those paths first.

Layers and power grid
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power
   * - Slice
     - M1 to M6
     - Rails on M1 and M2, straps on M5 and M6, power pins on M6
   * - Top
     - M1 to M7 (M7 vertical only over the slices)
     - Mesh on M8 and M9, M7 straps down to the slices' M6 pins and the top logic

The top grid is fed at bump positions on M9. Each rail has a bump every 40 um in x and y, with the VSS array offset by 20 um in both directions from the VDD array. Over the outline of release 2.0 each rail has 10 rows, 90 bumps (11 rows and 99 bumps over the taller outline of release 1.x). Centred on the outline, the lowest VSS row would lie 33 um north of the south slices' south edge, where release 1.x had one on the edge, so the array's height is chosen from a static drop solve of the placed top of release 2.0 (``make drop-solve LEVEL=epc_top``, every 1 um of height), as the one with the lowest worst drop of both rails. scripts/bumps.py writes the array for that height into flow/epc_top.bumps.toml, which the floorplan and sign-off read. An M9 strap runs through every bump column, with a second one 10 um east of it, and a bump's pad lands on its strap over about 12 um. M8 straps stand every 5.4 um for each rail, and over the slices M7 straps every 2.7 um, because the slices draw about 190 mW each, over 9 uW/um2. Elsewhere an M7 strap of each rail stands every 10.8 um and feeds the rows through a via stack at each crossing, so no cell in the open core is more than 5.4 um from a feed of either rail. Where a macro's halo cuts a row, the strap nearest the cut can overhang the row's end and get no via. The floorplan therefore blocks every row end that lies more than 5.4 um beyond the last feed of either rail (about 4,400 ends, 2,900 um2). Along the north edge the receive pins' input, hold and repair buffers crowd the top rows, so every other row of the 5.4 um below the edge carries a soft blockage, and the placer fills that band to about half. The static IR-drop limit of 3% for each rail is shared between the levels, because their drops add: 1.5% inside a slice, from its M6 pins down, and 1.5% at the top, from the bumps to the slices' pins and the top's cells. The first split gave the slice 1.0% and the top 2.0%. Once the top's grid met the slices' pins along their whole length, both levels measured near 1.0% (the slice 0.99%, the top 1.02% on VSS), so the slice had no margin and the top half its share unused. The equal split leaves each level about a third of its share, and the sum is unchanged. The planning figures for the macros are 4 mW for each ``fakeregfile_128x64`` (64 mW a slice) and 6 mW for each ``fakeram_256x128`` (24 mW at the top). The cells' power comes from the activity of the workload run, and the drop figures are in the run records (see runs/).

The drop analysis at the top takes a slice's current in at the centre of each shape of its supply pins. The slice's abstract therefore gives each M6 supply stripe as abutting pieces of 2.7 um, one for each M7 strap of its rail above, so that the current enters along the stripes as the slice's cells draw it and not on one line down the slice's middle. The metal is the same as in the slice's layout. No M7 strap of a rail may cover a joint between two pieces of that rail's pins, because its via would be cut in two, and the top's floorplan script stops if one does.

Timing budgets
--------------

The functional clock is 869.56 ps with an uncertainty of 26 ps for setup and 8 ps for hold in every mode. On-chip variation is a 5% derate, early and late, on cells and nets. The SRAMs have only typical views (0.7 V, 25 C), and their instances carry a 10% derate. Every figure that depends on an SRAM's timing is an estimate until real views exist.

.. list-table:: SRAM timing (typical view, estimate)
   :header-rows: 1

   * - Arc
     - View
     - With the 10% derate
   * - Clock to read data
     - 218 ps
     - 240 ps
   * - Setup of address, enable and data
     - 50 ps
     - 55 ps

A stage that starts at an SRAM's read data (the staging read into the first adder stage, the descriptor read into the checks) has about 869.56 - 26 - 240 - 25 = 580 ps for its logic, taking 25 ps for the capturing flop's setup. Every other stage is budgeted at about 22 LVT gate levels.

Port budgets count from the mean clock arrival at the port registers. The top's clock tree keeps the registers on port paths within 30 ps of their mean at every corner, and is balanced to the slices' insertion delay, because the top's port registers toward the slices (the crossbar's output registers and the merger's registers) meet the slices' boundary flops in single-cycle paths.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay
     - Output delay
     - Clock
   * - Top
     - Receive (``rxN_*``)
     - 430 ps
     - 430 ps
     - ``clk_core``
   * - Top
     - Egress (``txN_*``)
     - 350 ps
     - 350 ps
     - ``clk_core``
   * - Top
     - Register ring (``ring_*``, chain 44)
     - 4.5 ns
     - 4.5 ns
     - ``clk_ring``
   * - Top
     - Scan, other chains
     - 430 ps
     - 430 ps
     - ``clk_core``
   * - Slice
     - Every port
     - 450 ps
     - 450 ps
     - ``clk_core``
   * - Both
     - Every port, shift mode
     - 3 ns
     - 3 ns
     - 10 ns

The receive credit has the same flight across the die as the flits and takes the receive ports' budget. Of the 843.56 ps left after uncertainty at a slice port, 450 ps on each side belong to the top. For a slice input they cover the clock-to-output of the top's launching flop (a crossbar output register or a merger ready flop) and the wire and repeaters in the spine to the pin. For a slice output they cover the wire and repeaters from the pin down the spine to the merger's egress registers or another capturing flop of the top. Both include the clock skew between the two levels, which leaves the slice about 390 ps from its pin to its first register or from its last register to its pin. Every slice output comes from a flop and every slice input goes to a flop after at most a little logic, which makes 390 ps ample.

The two clocks are asynchronous. Every path between them ends at the first stage of a synchronizer or carries the held data of the handshake crossing, which is stable for at least two cycles of the capturing clock before it is captured. These paths are bounded by a maximum delay of one ``clk_core`` period, with clock latency ignored, in both directions, and hold is not checked across the clocks. Each reset pin is bounded by one period of its own clock to its synchronizer, and hold is not checked on it.

Releases
--------

Release 1.0 is the first layout of the frozen RTL. Release 1.1 keeps its RTL, function, outlines, pins and power grid and adds the spare cells. Release 1.2 changes two functions of the 1.1 layouts by a metal-only ECO at each level. Every cell, fill included, keeps its master and place, the pins and outlines stay, and only the wires and vias that the change needs are drawn again. Release 2.0 is a new base-layer release of both levels, made to recover the top's area, with the function of release 1.2 except the matcher's order of release to the readout.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0
     - 1.1
     - 1.2
     - 2.0
   * - Matcher's tick
     - 256 cycles
     - 256 cycles
     - 1,024 cycles
     - 1,024 cycles
   * - Tick counter (``tick_count``)
     - 8 bits
     - 8 bits
     - 10 bits, bits 9:8 on spare flops
     - 10 bits, in the RTL
   * - Abandonment after the last contribution
     - 256 x ``age_limit`` + 1 to 256 x (``age_limit`` + 1) cycles
     - as 1.0
     - 1,024 x ``age_limit`` + 1 to 1,024 x (``age_limit`` + 1) cycles
     - as 1.2
   * - ``ID``, revision in bits 7:0
     - ``0x0000_0000_4550_4301``
     - ``0x0000_0000_4550_4301``
     - ``0x0000_0000_4550_4302``
     - ``0x0000_0000_4550_4302``
   * - Release of drained contexts to the readout
     - lowest context first
     - as 1.0
     - as 1.0
     - in turn, from the context above the one released last
   * - Spare cells
     - none
     - 1,831 in each slice, 3,086 at the top
     - the same cells, 14 of each slice's and 4 of the top's in use
     - made anew, 1,823 in each slice and 2,587 at the top, none in use
   * - Layout
     - built from the RTL
     - built from the RTL
     - ECOs ``age_tick`` (slice) and ``revision`` (top) on the 1.1 layouts
     - built from the RTL, new base layers at both levels
   * - Slice outline and pins
     - 134.51 x 156.06 um
     - as 1.0
     - as 1.0
     - as 1.0, the LEF byte for byte that of 1.1
   * - Top outline
     - 369.36 x 436.86 um, south band of 25.92 um
     - as 1.0
     - as 1.0
     - 369.36 x 410.94 um, no south band
   * - Bumps of each rail
     - 99
     - 99
     - 99
     - 90

``age_limit`` keeps its eight bits and its place in ``CTRL``, and the ages stay 8 bits wide. The slice's pins, ``CTRL`` and every other rule of this document are the same in every release.

Release 1.2, slice. The ECO ``age_tick`` is made once in the slice's layout, so all four copies carry it. Bits 8 and 9 of ``tick_count`` are two spare ``SDFHx1`` flops. Like every spare flop they are on the ungated ``clk_core`` tree and in the scan chains, so the chains keep their lengths, and their D inputs take the synchronous clear by ``core_rst`` from the counter's own buffered reset nets. Bit 8 toggles when bits 7:0 are all ones, and bit 9 when bits 8:0 are. The tick register loads its released next state (``tick_count[7:0]`` = 0xFE) only while bits 9:8 are both set. The all-ones decode of bits 7:0 is built again from the counter's flops and the tick's own decode of bits 4:1, because the released carry into bit 7 ripples through seven gates and is too slow at SS to carry one stage further.

Release 1.2, top. The ECO ``revision`` changes the ring node's read data register (``clk_ring``). When the released decode of a read of address 0 selects ``ID``, bit 0 of the register's next state is forced low and bit 1 high, so ``ID`` reads ``0x0000_0000_4550_4302``. Every other load of the register is as released.

Release 2.0. The RTL holds both changes of release 1.2: the tick comes from a 10-bit ``tick_count`` every 1,024 core cycles, and ``ID`` reads revision 0x02, which stays because the function is that of release 1.2. Both levels are synthesized, placed and routed again, and their spare cells are made anew. The slice keeps its outline and takes its pins from its released interface (Floorplan, Slice), so its LEF is that of release 1.1. The top loses its south band. The merger stands in the spine's south end, and the die shrinks to 369.36 x 410.94 um (Floorplan, Top). Every pin of the top keeps its edge, its order and its layers, but the pin coordinates, the bump array (90 bumps a rail) and the top's LEF and GDS change.
