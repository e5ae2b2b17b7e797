Lakelet-EPC interface
=====================

Lakelet-EPC receives partial pooled embedding vectors from column shards on four receive ports, combines the contributions of each embedding in one of four slices, and sends each completed embedding, rounded to BF16, on one of two egress ports. Software loads a descriptor for each table and reads the block's counters over a register ring. This document states everything that is seen at the ports and registers of release 2.0, which are those of release 1.2. It is the reference for verification. Releases, at its end, gives what differs in the earlier releases.

All signals are active high unless their name ends in ``_n``. A transfer on a receive or egress port happens at a rising edge of ``clk_core``. Ring words are sampled at a rising edge of ``clk_ring``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.15 GHz
   * - ``clk_ring``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``rxN_valid`` (N = 0 to 3)
     - in
     - 1
     - ``clk_core``
     - Flit present on receive port N
   * - ``rxN_header``
     - in
     - 32
     - ``clk_core``
     - Flit header
   * - ``rxN_data``
     - in
     - 512
     - ``clk_core``
     - Flit data: one granule of 16 FP32 columns
   * - ``rxN_credit``
     - out
     - 1
     - ``clk_core``
     - Credit return, one credit per cycle in which it is 1
   * - ``txN_valid`` (N = 0, 1)
     - out
     - 1
     - ``clk_core``
     - Egress flit present
   * - ``txN_tag``
     - out
     - 32
     - ``clk_core``
     - Egress tag
   * - ``txN_data``
     - out
     - 512
     - ``clk_core``
     - Egress data: 32 BF16 columns
   * - ``txN_ready``
     - in
     - 1
     - ``clk_core``
     - The interaction unit accepts the flit
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - Ring word present
   * - ``ring_in_data``
     - in
     - 64
     - ``clk_ring``
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - Ring word present
   * - ``ring_out_data``
     - out
     - 64
     - ``clk_ring``
     - Ring word
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 45
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 45
     -
     - Scan chain outputs

Receive ports
-------------

Flit header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``table``
     - Embedding table, indexes the descriptor table
   * - 23:8
     - ``sample``
     - Sample within the batch
   * - 27:24
     - ``shard``
     - Column shard that produced the flit
   * - 30:28
     - ``granule``
     - Granule index within the shard's columns
   * - 31
     - reserved
     - Ignored

Column ``c`` of a granule is ``rxN_data[32*c+31:32*c]``, an FP32 value.

Credit protocol
~~~~~~~~~~~~~~~

Each receive port has a buffer of eight flits. The sender holds a credit counter for the port, which is cleared by the same reset as ``rst_core_n``. It may send a flit (``rxN_valid`` = 1 for one cycle) only while its counter is above zero, and decrements the counter for each flit sent. Each cycle in which ``rxN_credit`` is 1 returns one credit.

After a core reset the block first sweeps its descriptor table (see `Resets`_). When the sweep ends, each port returns its eight initial credits in eight consecutive cycles. After that a port returns one credit for each flit that leaves its buffer, either forwarded to a slice or dropped by a check. The delay from a flit's arrival to its credit is not fixed.

A flit that arrives while the port's buffer is full (sent without a credit) is dropped and counted in the port's error counter. ``rxN_valid`` is ignored while the core is in reset or sweeping.

Descriptor checks
~~~~~~~~~~~~~~~~~

Each port reads its own copy of the descriptor of the flit's ``table`` and checks the flit. It passes when all of these hold:

- the descriptor's ``valid`` bit is 1;
- ``shard`` is below the descriptor's ``shards``;
- ``expected`` is not zero and ``granules`` is between 1 and 8;
- ``position = map[shard] + granule``, computed without wrap, is below ``granules``.

A flit that fails is dropped, its credit is returned, and the port's error counter (``RX_ERRN``) counts it. A passing flit goes to slice ``sample[1:0]`` with its position.

Descriptor
~~~~~~~~~~

A descriptor is 128 bits. Reserved bits are written as zero and ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``valid``
     - The table is loaded
   * - 1
     - ``mode``
     - 0: sum, 1: concatenate
   * - 6:2
     - ``shards``
     - Number of shards, 1 to 16
   * - 7
     - reserved
     -
   * - 15:8
     - ``expected``
     - Contributions expected for each sample, 1 to 255
   * - 19:16
     - ``granules``
     - Output granules of the embedding, 1 to 8 (16 to 128 columns)
   * - 63:20
     - reserved
     -
   * - 111:64
     - ``map``
     - Column map: ``map[s]`` at bits ``64+3s+2:64+3s`` is the output position of granule 0 of shard ``s``
   * - 127:112
     - reserved
     -

Combining
---------

An embedding is identified by its table and sample. Its first passing flit allocates a context in its slice. Every later flit of the same table and sample goes to the same context until the context is closed.

In sum mode each flit is one contribution. The first contribution to a position is written, and later ones are added to it column by column. The embedding completes when ``expected`` contributions have been accepted.

In concatenate mode each flit places its granule at its position. A flit to a position that has already been written is dropped, counted in the slice's drop counter, and not counted toward completion. The embedding completes when ``expected`` distinct positions have been written.

A completed context is closed. A flit that matches a closed context is dropped and counted in the slice's drop counter. The context is freed after its last position has been read out. A flit of the same table and sample that arrives after that allocates a new context.

A position below ``granules`` that no flit wrote is sent as zero.

Number formats
~~~~~~~~~~~~~~

FP32 addition follows IEEE 754 binary32 with round to nearest even, with these exceptions:

- Subnormal inputs and results are replaced by zero with the same sign. This applies to every value written to the staging memory: first contributions, concatenate placements and sums.
- Any NaN input gives the quiet NaN ``0x7FC00000``. The sum of opposite infinities is that NaN.

An exact zero sum is +0 unless both operands are -0. Overflow gives an infinity of the result's sign.

The egress rounds each FP32 column to BF16 (the upper 16 bits) with round to nearest even on the lower 16 bits. A NaN gives ``0x7FC0``. A value that rounds past the largest finite BF16 value becomes an infinity of its sign.

Contributions to one position are added in the order in which their flits are matched in the slice. That order depends on arrival and arbitration, so a sum of three or more contributions is exact only where its partial sums are exact in FP32. A sum of one or two contributions does not depend on the order.

Egress ports
------------

Slices 0 and 2 send on egress port 0, and slices 1 and 3 on egress port 1, so an embedding leaves on port ``sample[0]``. A flit is transferred in a cycle in which ``txN_valid`` and ``txN_ready`` are both 1. Once ``txN_valid`` is 1 it stays 1, and ``txN_tag`` and ``txN_data`` stay unchanged, until the flit is transferred.

An embedding of ``granules`` = G leaves as ``ceil(G/2)`` flits, in index order and without flits of another embedding between them. Flit ``k`` carries positions ``2k`` (bits 255:0) and ``2k+1`` (bits 511:256). Column ``c`` of a position is at bits ``16*c+15:16*c`` of its half. When G is odd the upper half of the last flit is zero. The order of different embeddings on a port is free, within one bound: once a slice has accepted the last contribution of an embedding, or abandoned its context, at most 36 embeddings of that slice whose last contribution it accepted later leave before it.

.. list-table:: Egress tag
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``sample``
     - Sample
   * - 23:16
     - ``table``
     - Table
   * - 25:24
     - ``index``
     - Flit index within the embedding, 0 to 3
   * - 26
     - ``last``
     - Last flit of the embedding
   * - 27
     - ``error``
     - The embedding was abandoned by the age limit
   * - 31:28
     - reserved
     - Zero

A context that receives no contribution for ``age_limit`` ticks of 1,024 core cycles, and has not completed, is abandoned. This happens between 1,024 x ``age_limit`` + 1 and 1,024 x (``age_limit`` + 1) ``clk_core`` cycles after its slice accepted its last contribution, so the largest limit, 255, holds a context for at least 261,120 cycles (227 us at 1.15 GHz). Its slice sends one flit with ``index`` 0, ``last`` 1, ``error`` 1 and zero data, counts it in the slice's age counter and frees the context. This flit ends the embedding for the issuing side. A late flit of the same table and sample allocates a new context, which is abandoned in turn unless it completes.

Register ring
-------------

The ring is a chain of nodes on ``clk_ring``. The block is one node. A ring word is transferred in each cycle in which ``ring_in_valid`` or ``ring_out_valid`` is 1. A packet is two words in consecutive cycles: a header and a payload.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63
     - ``response``
     - 0: request, 1: answered by a node
   * - 62
     - ``write``
     - 1: write, 0: read
   * - 61:56
     - ``hops``
     - Nodes still to pass before the addressed node
   * - 55:52
     - ``status``
     - Set in a response (see below)
   * - 51:16
     - reserved
     - Zero in a request; passed unchanged
   * - 15:0
     - ``address``
     - Register address

A word that arrives in the cycle after a header is that header's payload. Any other word is a header.

A request packet with ``response`` = 0 and ``hops`` = 0 is addressed to the node. The node performs the access and sends a response packet in place of the request. Its header is the request header with ``response`` = 1 and the status set. Its payload holds the write data for a write, whatever the status, and for a read the read data, or zero when the status is not ``OK``. A request with ``hops`` above 0 is forwarded with ``hops`` decremented by one. A response is forwarded unchanged. A forwarded word leaves on ``ring_out`` one ``clk_ring`` cycle after it arrives, so that the next node samples it one edge after this node.

Counted the same way, the response header leaves two cycles after the request header, in the cycle after the request payload arrives, when the node answers by itself: for a ring register, for an address or access type with no register, and for a core register while ``STATUS`` bit 0 is 0. An access that crosses to ``clk_core`` answers seven cycles after the request header, or eight when a synchronizer resolves late. The response payload follows its header in the next cycle.

The ring master sends a packet only after the response to its previous packet has returned. A request addressed to the node that arrives after a request header, up to and including the cycle in which that request's response header leaves, is forwarded unchanged and not answered, so the master receives it back with ``response`` = 0. Other words are forwarded as usual. A response header waits for a cycle in which no forwarded word leaves. A word that arrives in the cycle in which the response header leaves, and every word that follows it without a gap, leaves two cycles after it arrives instead of one. A request header for the node that is not followed by a payload in the next cycle is dropped without an answer.

.. list-table:: Status
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - 0
     - ``OK``
     - Access done
   * - 1
     - ``CORE_RESET``
     - The core was in reset or sweeping, or was reset during the access. The access was not done, or was undone by the reset.
   * - 2
     - ``BAD_ADDRESS``
     - No register at the address, or the access type is not allowed there

Register map
~~~~~~~~~~~~

Registers are 64 bits. Unlisted bits read as zero and are ignored on a write. Core registers are on ``clk_core`` and answer ``CORE_RESET`` while the core is in reset or sweeping. Ring registers answer at any time outside a ring reset, and so does ``BAD_ADDRESS`` for an address or access type with no register. ``STATUS`` bit 0 reaches the ring through a synchronizer and follows the core's state up to three ``clk_ring`` cycles late.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ring
     - ``0x0000_0000_4550_4302``
     - Block identifier, with the revision in bits 7:0 (see `Identifier`_)
   * - ``0x0001``
     - ``STATUS``
     - RO
     - ring
     - 0
     - Bit 0: the core is out of reset and its sweep has ended
   * - ``0x0002``
     - ``SCRATCH``
     - RW
     - ring
     - 0
     - Free for software
   * - ``0x0100``
     - ``CTRL``
     - RW
     - core
     - 0
     - Bits 7:0: ``age_limit`` in ticks of 1,024 core cycles; 0 disables the age limit
   * - ``0x0110`` + N
     - ``RX_ERRN``
     - RO
     - core
     - 0
     - Bits 31:0: flits dropped at receive port N, saturating
   * - ``0x0120`` + N
     - ``DROPN``
     - RO
     - core
     - 0
     - Bits 31:0: flits dropped in slice N (concatenate duplicates, flits matching a closed context), saturating
   * - ``0x0130`` + N
     - ``AGEDN``
     - RO
     - core
     - 0
     - Bits 31:0: contexts of slice N abandoned by the age limit, saturating
   * - ``0x0140`` + N
     - ``OCCUPANCYN``
     - RO
     - core
     - 0
     - Bits 5:0: contexts allocated in slice N
   * - ``0x1000`` + 2T
     - ``DESC_LO``
     - WO
     - ring
     - 0
     - Bits 63:0 of the next descriptor; T is ignored
   * - ``0x1000`` + 2T + 1
     - ``DESC_HI``
     - WO
     - core
     -
     - Bits 127:64 of table T's descriptor; the write stores ``{DESC_HI, DESC_LO}`` in all four copies of row T

A descriptor is loaded by writing ``DESC_LO`` and then ``DESC_HI`` of the same table. Reads of ``DESC_LO`` and ``DESC_HI`` and writes of read-only registers answer ``BAD_ADDRESS``. The counters are cleared only by a core reset.

Identifier
~~~~~~~~~~

``ID`` is a constant. Its revision field changes with the function that software sees, and software reads it to learn the unit of ``age_limit`` (see `Releases`_).

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
     - Description
   * - 63:32
     - 0
     - Reserved
   * - 31:8
     - ``0x455043``
     - Block code, ``EPC`` in ASCII
   * - 7:0
     - ``0x02``
     - Revision: 0x01 in releases 1.0 and 1.1, 0x02 in releases 1.2 and 2.0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Flits of two ports for one slice in one cycle
     - Both are forwarded, one per cycle. The order between them is free.
   * - Descriptor write and a flit's lookup in one cycle
     - The write goes first and the lookup waits one cycle in the buffer. Whether a flit of table T uses the old or the new descriptor of T is free, because software changes a descriptor only while its table has no sample in flight.
   * - Two contributions to one position
     - Added in the order in which the slice matched them.
   * - A flit of an embedding in the cycle after the flit that allocated its context
     - Matched to that context with the updated count.
   * - Readout and accumulate reads on one staging bank
     - The accumulate read goes first. Only timing changes.
   * - A ring read of a counter in the cycle of its update
     - The read returns the value from before or after the update. Which is free.
   * - A flit that matches a closed context
     - Dropped and counted in ``DROPN``.
   * - Completion in two slices of one egress port
     - Each embedding leaves whole. Which goes first is free.
   * - A ``CTRL`` write while contexts are ageing
     - The new limit applies from the next comparison. Ages already above it abandon their contexts at the next tick.
   * - A core reset during a ring access to a core register
     - The response has status ``CORE_RESET``, or, when the core had already acknowledged the access, the status and read data of the completed access. The register is then at its reset value.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the block. Each may be asserted alone, and ``clk_core`` and ``clk_ring`` must run while either is asserted. Outside a reset either clock may stop low and start again, and the block continues where it stopped.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Receive buffers, crossbar, slices, merger, ``CTRL``, counters, and (by the sweep) all descriptors
     - Ring registers (``ID``, ``SCRATCH``, ``DESC_LO``), ring traffic
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
     - Ring node, ``SCRATCH``, ``DESC_LO``, ring side of the crossing
     - Descriptors, ``CTRL``, counters, all traffic

Flits on the receive ports are ignored from the fall of ``rst_core_n``. ``rxN_credit`` and ``txN_valid`` are 0 from the third rising edge of ``clk_core`` after ``rst_core_n`` falls until the release, because the reset passes two synchronizer stages before it acts. Up to and including that edge an egress flit can still be transferred and a credit returned. After its release the core sweeps the 256 rows of each descriptor copy to invalid, one row a cycle, and then each port returns its eight initial credits. The first initial credit is returned no earlier than 256 and no later than 272 ``clk_core`` cycles after the first rising edge of ``clk_core`` at which ``rst_core_n`` is high, so the sender's counter may be released up to 256 cycles after ``rst_core_n`` without losing a credit. Ring accesses to core registers answer ``CORE_RESET`` until the sweep has ended, and ``STATUS`` bit 0 shows when it has.

From the third rising edge of ``clk_ring`` after ``rst_ring_n`` falls until the release, ``ring_out_valid`` is 0 and ring words are ignored. Words that arrive at the first and second edges are handled as usual, and an access that they begin is abandoned like one in progress. A ring access in progress when ``rst_ring_n`` falls is abandoned on both sides. It gets no response, unless its response header has already left, and then its payload may be cut. The core keeps running on the descriptors it holds, and an access that had already reached the core may have taken effect, once at most. Counting as edge 1 the first rising edge of ``clk_ring`` that samples ``rst_ring_n`` high, words that arrive up to edge 5 are ignored, and from edge 6 on the node handles every word.

Contract on the issuing side
----------------------------

The block meets its function and rates only when the senders and software keep to these rules:

- At most 32 embeddings (table and sample pairs) are in flight for each slice, counted from the first contribution sent until the last egress flit of the embedding (or its error flit) has been transferred.
- A table and sample pair is not sent again until its embedding has left the egress port.
- A table's descriptor is changed only while the table has no sample in flight.
- The contributions of an embedding agree with its descriptor: in sum mode exactly ``expected`` flits, in concatenate mode each of ``expected`` positions once.

Within the contract no context is ever lacking, because a completed embedding frees its context without further input.

Three cases are left to the issuing side, because the block cannot see them:

- ``age_limit`` must be longer than the largest spread between the first and the last contribution of an embedding at its slice, back-pressure included. Otherwise an embedding that lost nothing is abandoned, and its late flits open a second context that is abandoned in turn.
- An embedding whose contributions are all lost never allocates a context, so nothing leaves for it. The issuing side times it out itself.
- A core reset ends every embedding in flight without an egress flit. The issuing side clears its in-flight counts, and the interaction unit discards a partly received embedding.

Rates and latency
-----------------

Each slice accepts one granule per cycle. In concatenate mode, with the four shards' sample streams offset so that the ports' oldest flits target different slices, the block completes one 128-column embedding every 2.0 cycles and both egress ports are full. With uniformly random slice targets on all four ports the block accepts at least 3.5 granules a cycle. Traffic in which all ports target one slice is limited to one granule a cycle.

Latency is counted from the ``clk_core`` edge that samples the last contribution of an embedding on a receive port to the edge at which the first flit of the embedding is on the egress pins (``txN_valid`` = 1), when the embedding's earlier contributions have been written back, no other traffic is present and ``txN_ready`` is 1. It is at most 18 cycles. Each further contribution to the same position that is still in the adder when the last one arrives adds three cycles.

Scan
----

``scan_en`` = 1 shifts all 45 chains by one flop per ``clk_core`` edge (chain 44 on ``clk_ring``). Chains 0 to 7 belong to slice 0, 8 to 15 to slice 1, 16 to 23 to slice 2, 24 to 31 to slice 3, 32 to 43 to the top's ``clk_core`` logic and 44 to the ring node. In shift mode both clocks run at 100 MHz and both resets are held high. ``scan_en`` must be 0 in functional operation.

Releases
--------

The ports, the formats, the rates, the latency and every register other than ``ID`` and the unit of ``age_limit`` are the same in every release. A limit that gave a context a certain time in release 1.1 gives it four times as long in release 1.2, so software that wants the same time writes a quarter of the 1.1 limit, rounded up. Release 2.0 has new layouts with the function of release 1.2 and keeps its ``ID``, its tick and every register, so software treats the two alike. Only release 2.0 keeps the bound on the order of embeddings in Egress ports. In releases 1.0 to 1.2, while an egress port is back-pressured and its slices keep completing embeddings, a completed embedding can wait for as long as that traffic lasts.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Tick of ``age_limit``
     - Abandonment after the last contribution
     - Longest hold, ``age_limit`` = 255
     - Order of completed embeddings of a slice
   * - 1.0
     - ``0x0000_0000_4550_4301``
     - 256 core cycles
     - 256 x ``age_limit`` + 1 to 256 x (``age_limit`` + 1) cycles
     - at least 65,280 cycles (56.8 us)
     - no bound under back-pressure
   * - 1.1
     - ``0x0000_0000_4550_4301``
     - 256 core cycles
     - 256 x ``age_limit`` + 1 to 256 x (``age_limit`` + 1) cycles
     - at least 65,280 cycles (56.8 us)
     - no bound under back-pressure
   * - 1.2
     - ``0x0000_0000_4550_4302``
     - 1,024 core cycles
     - 1,024 x ``age_limit`` + 1 to 1,024 x (``age_limit`` + 1) cycles
     - at least 261,120 cycles (227 us)
     - no bound under back-pressure
   * - 2.0
     - ``0x0000_0000_4550_4302``
     - 1,024 core cycles
     - 1,024 x ``age_limit`` + 1 to 1,024 x (``age_limit`` + 1) cycles
     - at least 261,120 cycles (227 us)
     - at most 36 later completions leave before it
