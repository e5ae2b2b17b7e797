Protocol models
===============

The ordering and replay rules of Lakelet-EPC are checked by two Murphi models in model/. ``epc_protocol.m`` follows the messages between the issuing side, the receive ports, the crossbar, the slices, the merger and the register ring, one message at a time. ``epc_pipeline.m`` follows one slice cycle by cycle, from the matcher through the accumulate loop and the staging memory to the readout. Both run at the smallest size at which requests collide, and every state that either reaches is checked for ownership, data, order and deadlock.

``make model`` (``make -C model``) translates each model with Rumur, compiles the verifier with ``-O2 -mcx16`` and runs it with four threads (``THREADS`` sets another count). The target fails when a verifier reports an error, when a cover is never hit, or when a run takes more than 300 s. ``make -C model fault`` applies each fault of the table in `Fault runs`_ to a copy of its model with sed and fails unless the verifier reports the expected violation. Generated verifiers, logs and counterexample traces go to build/model/.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Class
     - Protocol model
     - Pipeline model
   * - Ownership
     - At most one context for an embedding, every allocated context belongs to an embedding in flight, no context is freed with a write-back pending
     - The same, and every write-back goes to a context that is allocated to the embedding of its contribution
   * - Data
     - The data of every egress flit holds exactly the contributions sent, less those lost
     - Every readout read of a position holds exactly the contributions that the matcher sent to it
   * - Order
     - The flits of an embedding leave contiguously and in index order on the egress port shared by two slices
     - Each contribution is added to a value that holds exactly the earlier contributions to its row, in matcher order
   * - Deadlock
     - No state whose every successor is itself, and from every state the idle state can be reached without new embeddings, faults or resets
     - No state whose every successor is itself, and from every state the idle state can be reached
   * - Unexpected messages
     - A flit to a port in reset or sweep or to a full buffer, a credit to a full counter, a flit into a full slice input, an egress flit of an embedding not in flight, an error flit of an embedding that lost nothing, a descriptor write acknowledged and later lost
     - Two reads of one staging bank in a cycle, a read and a write of one row in a cycle, a staging read or write of a row with a sum in flight, a flit of a closed context within the contract

Contributions are abstract. A contribution is a bit in a mask, and a sum is the set of bits added so far. In the pipeline model contribution n of a row is the nth one the matcher sent to that row, so the operand of every add must equal the mask of bits 0 to n - 1. This checks the data and the order together.

Deadlock is checked in two ways. Rumur's deadlock check reports a state whose every successor is itself. The liveness property asks that the idle state (no embedding in flight, every buffer empty, every credit returned) can be reached from every state. In the protocol model a drain flag, which can be set at any time, stops new embeddings, lost and duplicated flits and resets, so the idle state must be reached by the embeddings in flight alone. The drain flag is cleared again in the idle state, which therefore always has a successor.

Covers confirm that the collisions happen: a flit dropped at a closed context, a concatenate duplicate dropped, a context aged with a write-back pending, an error flit, a descriptor write refused during the sweep, a core reset with a flit in a receive buffer and in the middle of an egress embedding, two slices waiting for one egress port, the op register held by a full side queue, an operand forwarded from the adder, a readout read held by an accumulate read, a decision that names a context allocated one cycle earlier, a closing write-back ahead of an earlier contribution of its context, and a context allocated again while its previous embedding waits at egress.

Protocol model
--------------

The issuing side issues an embedding, sends its contributions on either receive port while it holds a credit for that port, and retires the embedding at its last egress flit or its error flit. It keeps at most one embedding in flight for each slice and issues a pair again only after its embedding has left. A receive port checks the descriptor's valid bit, drops a flit of an invalid table and returns its credit. The crossbar forwards the oldest flit of a port for a slice while it holds a credit for that slice, and the slice returns the credit when the flit leaves toward the matcher. The matcher allocates a context on the first flit, counts, closes at the expected count, drops a flit that matches a closed context and a concatenate duplicate, and stalls when no context is free. Write-backs complete in any order. A closed context is released when no write-back is outstanding. The age limit marks a context aged, after which it no longer matches, and the aged context is released when no write-back is outstanding and sends one error flit. The readout sends the embedding's flits in index order and frees the context after the last one. The merger switches between the two slices of the egress port only after a last flit.

A core reset can happen in any state. It clears the receive buffers, credits in flight, the crossbar, the slices, the merger and the sender's credit counter, abandons every embedding in flight and sets every table of the software to unloaded. After the release the sweep clears the descriptor rows one at a time and the ports return their initial credits. Software loads a table by a request and a response. The response is ``OK``, and the row is written, only when the core is out of reset and the sweep has ended. Otherwise it is ``CORE_RESET`` and software tries again. The descriptors start with arbitrary contents.

The issuing side may also break the contract in two ways. It may lose contributions, at most one fewer than the expected count, and it may send one contribution of a concatenate-mode embedding twice.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Receive ports
     - 2
     - 4
   * - Slices, all sharing one egress port
     - 2
     - 4, two for each egress port
   * - Tables (descriptor rows swept)
     - 2 (table 0 sum mode, table 1 concatenate mode)
     - 256
   * - Contributions for each embedding
     - 2
     - 1 to 255
   * - Egress flits for each embedding
     - 2
     - 1 to 4
   * - Contexts for each slice, embeddings in flight for each slice
     - 1, 1
     - 32, 32
   * - Credits for each receive port
     - 1
     - 8
   * - Slice credits
     - 1
     - 6
   * - Slice output
     - one register
     - two-entry skid buffer and merger stages

The model leaves out the ring reset, the ring's packet protocol and the crossing's handshake steps (a descriptor write is one request and one response, and a reset abandons a write in progress), the descriptor checks other than the valid bit, descriptor changes during traffic, the order of write-backs (which the pipeline model covers), timing, rates and counters, and data values. The age limit is modelled by its assumption. It can expire only for an embedding whose contributions have all been sent and whose flits have all reached the matcher, so it meets only embeddings that lost a flit. A duplicate that reaches its slice after its context was freed is discarded, because it would open a new embedding (see `Findings`_). Ports and slices are scalarsets, so symmetric states are explored once. A first version with two credits for each port and each slice, two-entry slice outputs, a separate egress register and no symmetry explored 49.5 million states in 797 s. With symmetry it still took 12,989,343 states and 235 s, and its liveness check did not finish within 15 minutes. Both were stopped, and the credits and outputs were cut to the sizes above.

Pipeline model
--------------

One rule firing is one clock cycle. In each cycle the slice input may offer a flit of either embedding at either position, as long as the embedding has flits left to send and at most two embeddings are in flight, and the egress ready may be 0 or 1. The stages follow Lakelet-EPC specification, Contexts, Accumulate loop, Staging memory and Readout:

- Tag compare, registered, with the decision in the next cycle. The decision allocates the lowest free context on a miss, and a flit that follows the allocating flit of its embedding names the new context through the bypass. The decision updates the count, the written bits and the outstanding count and writes the op register.
- Accumulate issue. The oldest ready side-queue entry goes first. An arriving operation issues when no queue entry issues, no queue entry is for its row and its row is free, and otherwise steps into the queue. An add is ready when its row is not in the first or second adder stage and not in the write-back stage alone. An add whose row is in the third adder stage issues without a read and takes the result forwarded from the write-back register. A write is always ready. The op register is held only when the queue is full.
- Staging read at issue, three adder stages, write-back. Each write-back decrements the outstanding count of its context.
- Completion release into a completion queue, when the context is closed and its outstanding count is zero. Waiting contexts are released in turn, from the first one numbered above the context released last (the highest context after reset). A context whose last write-back arrives in the cycle is released in that cycle only when no other context waits.
- Readout. It reads positions 0 and 1 from banks 0 and 1 when it holds a free flit slot. The accumulate read of a bank goes first. An unwritten position reads as zero without an access. The flit goes to the two-entry skid buffer in the next cycle, and the context is freed in the cycle after the last read.
- Egress transfer when the ready is 1, which retires the embedding.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Contexts, embeddings in flight
     - 2, 2
     - 32, 32 for each slice
   * - Positions (granules)
     - 2, one pair, one in each bank
     - 1 to 8
   * - Contributions for each embedding
     - 3, sum mode
     - 1 to 255
   * - Side-queue entries
     - 2
     - 4
   * - Completion queue entries
     - 1
     - 4
   * - Skid buffer entries
     - 2
     - 2

With two contexts of up to four contributions the four-entry side queue never fills (`Results`_), so the checked model has two entries, at which the full queue and the held op register occur. The run with four entries and four contributions passes too, but takes longer than the five minutes allowed for ``make model``. The model leaves out concatenate mode and the drops, the age limit, the slice input FIFO and its credits (all in the protocol model), granule counts other than two, the rounding and packing of the data, and the wait of the matcher for a free context, which the contract rules out. At this size no more than one context is a candidate for release in any cycle, so the release order never makes a choice and is not checked.

Results
-------

The figures are from the 15-core build machine, shared with other jobs. The protocol model ran in ``make model`` with four verifier threads, and repeated runs took 83 to 90 s. The pipeline model ran in ``make -C model THREADS=2 epc_pipeline``. Translating and compiling a verifier takes 4 to 6 s more. The last row is a run outside ``make model``, also with two threads, of a copy of the pipeline model with ``QUEUE`` and ``EXPECTED`` set to 4.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - epc_protocol
     - 976,290
     - 5,677,077
     - 90 s
     - No error, every cover hit
   * - epc_pipeline
     - 522,204
     - 3,024,804
     - 57 s
     - No error, every cover hit
   * - epc_pipeline with a four-entry side queue and four contributions
     - 5,065,100
     - 33,245,100
     - 709 s
     - No error. The full-queue cover was never hit, and was left out for this run.

Decisions
---------

Each model had to decide the rules below. Each is a rule that the specification must state, and the last column names where it is stated.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Model
     - Rule
     - Stated in
   * - Protocol
     - Core registers, the descriptor write port included, answer ``CORE_RESET`` until the sweep has ended, not only while the core is in reset.
     - Lakelet-EPC interface, Resets
   * - Protocol
     - The sender's credit counter is cleared by the same reset as the core, and the initial credits are returned only after the sweep.
     - Lakelet-EPC interface, Credit protocol
   * - Protocol
     - A context abandoned by the age limit sends one error flit, which ends the embedding for the issuing side.
     - Lakelet-EPC interface, Egress ports
   * - Protocol
     - An aged context no longer matches its tag and is released only when its outstanding count is zero.
     - Lakelet-EPC specification, Contexts
   * - Protocol
     - The age limit must be longer than the longest time between the arrivals of the first and the last contribution of an embedding at its slice, back-pressure included. Only then does the limit meet nothing but embeddings that lost a flit.
     - Not yet stated
   * - Protocol
     - An embedding all of whose contributions are lost allocates no context and leaves nothing at egress. The issuing side must time it out itself.
     - Not yet stated
   * - Protocol
     - A flit that arrives after its context was freed opens a new context, which the age limit ends with an error flit. A duplicate is therefore dropped only while its context exists, and each contribution must be sent once.
     - Lakelet-EPC interface, Egress ports and Contract on the issuing side
   * - Protocol
     - A core reset ends every embedding in flight without an egress flit. The issuing side must clear its count of embeddings in flight, and the interaction unit must discard an embedding whose last flit had not arrived.
     - Not yet stated
   * - Protocol
     - The merger switches between the slices of an egress port only after a flit with the last flag.
     - Lakelet-EPC specification, Merger and egress
   * - Protocol
     - The limit of embeddings in flight for each slice equals the number of contexts and is counted until the last egress flit or the error flit.
     - Lakelet-EPC interface, Contract on the issuing side
   * - Pipeline
     - Completion is released only when the count is reached and the outstanding count is zero, in the cycle of the last write-back at the earliest. The readout reads from the next cycle.
     - Lakelet-EPC specification, Contexts and Pipeline and latency
   * - Pipeline
     - The decision of a flit that follows the allocating flit of its embedding names the newly allocated context.
     - Lakelet-EPC specification, Contexts
   * - Pipeline
     - A write does not check its row. It is the first operation on the row within its context, and the previous context of the row has no write-back left, so it never meets an earlier operation on its row.
     - Lakelet-EPC specification, Accumulate loop
   * - Pipeline
     - The accumulate read of a bank goes first, and the readout reads only when it holds a free flit slot.
     - Lakelet-EPC specification, Staging memory and Readout
   * - Pipeline
     - The context is freed in the cycle after the readout's last read.
     - Lakelet-EPC specification, Readout

Findings
--------

The second review of the plan raised three cases about the protocol. The models reproduce each of them without the fix and pass with it.

.. list-table::
   :header-rows: 1

   * - Case
     - Without the fix
     - With the fix
   * - Completion released while earlier contributions wait in the side queue (Lakelet-EPC design review, DR-19)
     - The pipeline model, with completion released at the write-back of the flit that completed the count, reports a readout read of a row in the cycle of its write-back. An embedding of three contributions sends two to position 0 and then one to position 1 in consecutive cycles. The second add to position 0 waits in the side queue for the forwarded result, the write to position 1 overtakes it and writes back first, and the readout reads position 0 in the cycle of the late write-back.
     - Passes, with the outstanding count
   * - An embedding freed by the age limit is never retired at the issuing side (DR-21)
     - The protocol model, with no error flit, reports a deadlock. One contribution is lost, the other is counted, the age limit frees the context, and the issuing side's slot for that slice stays occupied, so nothing more can be issued to it.
     - Passes, with the error flit
   * - A descriptor written just after a core reset is acknowledged and then erased by the sweep (DR-23)
     - The protocol model, with ``OK`` answered once the reset is released, reports that an acknowledged descriptor was lost. Software writes table 0 during the sweep of row 0, the write is acknowledged, and the sweep then clears the row.
     - Passes, with ``CORE_RESET`` until the sweep has ended

Three further counterexamples came from the first version of the protocol model and from variants without its restrictions. Each is a rule in `Decisions`_ and a fault in `Fault runs`_.

- An age limit that expired while a contribution was still on its way sent an error flit for an embedding that had lost nothing. By the rule for late flits the remaining flit then opens a new context, whose error flit ends the same pair a second time, and if the pair has been issued again in between, the flit joins the new embedding.
- A concatenate duplicate reached the matcher after its embedding had left egress, and would have opened a context for an embedding no longer in flight.
- An embedding that lost both contributions never allocated a context, and its slot at the issuing side was never released.

The pipeline model also showed that the rule that an arriving operation joins the side queue when its row has a queue entry changes nothing at this size, because a ready queue entry always issues first and a waiting entry's row hazard holds for the arriving operation too. With the rule removed the model explored the same 522,204 states without an error. The rule stays, because it states the order directly.

Fault runs
----------

``make -C model fault`` runs each of these with one rule broken. Each verifier reported the violation shown. With four threads the first violation found, and its trace, can differ from run to run, so a fault may list more than one, and a trace is not always the shortest.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Rule broken
     - Violation reported
   * - protocol_no_error_flit
     - An aged context sends no error flit (DR-21)
     - Deadlock
   * - protocol_ring_ok_in_sweep
     - Core registers answer ``OK`` during the sweep (DR-23)
     - Invariant "acknowledged descriptor kept" failed
   * - protocol_fabric_not_reset
     - The sender's credit counter keeps its value through a core reset (DR-04)
     - Invariant "receive credits conserved" failed
   * - protocol_merger_unlocked
     - The merger switches slices at any flit
     - Embeddings interleaved on one egress port
   * - protocol_over_limit
     - Two embeddings in flight for a slice of one context (DR-01)
     - Deadlock, a first flit waiting for a context blocks the flits that would free it
   * - protocol_age_before_last_flit
     - The age limit expires while a contribution is on its way
     - Error flit for an embedding that lost no flit
   * - protocol_late_duplicate
     - A duplicate after the context was freed is matched like any flit
     - Flit of an embedding not in flight, or invariant "context owned by an embedding in flight" failed
   * - protocol_all_lost
     - Every contribution of an embedding may be lost
     - Deadlock
   * - pipeline_release_on_closing_write
     - Completion released at the write-back of the flit that completed the count (DR-19)
     - Readout read of a row being written
   * - pipeline_readout_ignores_priority
     - The readout reads a bank in the cycle of an accumulate read (DR-09)
     - Two reads of one staging bank in a cycle
   * - pipeline_no_allocation_bypass
     - The decision uses only the registered tag compare, without the allocation bypass
     - Invariant "one context per embedding" failed

Testbench cases
---------------

Each counterexample above is a directed case for the top testbench. Table T and sample S stand for any loaded table and sample, and the slice is the one that S selects.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Events
     - Expected outcome
   * - repeat_hit_overtaken
     - Sum mode, two granules, expected count 3. Two contributions to position 0 and then one to position 1 reach the slice in consecutive cycles. Repeat with the case of DR-19: expected count 8, granule 1 of shards 0 to 2 written first, then granule 0 of shards 0 to 3 and granule 1 of shard 3 back to back.
     - Position 0 of the egress flit is the sum of every contribution to it. No read meets a write of its row, and no context is freed with an operation outstanding.
   * - readout_bank_held
     - One embedding completes while another embedding's add reads the same staging bank in the cycle of the readout's first read.
     - The readout waits for the bank, both embeddings are correct, and no bank has two reads in one cycle.
   * - allocation_next_cycle
     - Two flits of a new embedding reach the slice in consecutive cycles, then the rest of its contributions.
     - One context is allocated (``OCCUPANCYN`` is 1 while it is open) and the embedding is correct.
   * - age_error_flit
     - Sum mode, expected count 2, ``age_limit`` 1. One contribution of T, S is never sent. Repeat 33 times on one slice.
     - Each time one error flit (T, S, index 0, last, error, zero data) and ``AGEDN`` plus one. Every pair can be sent again after its error flit, and traffic to the slice continues after the 33rd.
   * - aged_write_back_pending
     - The age limit expires while the context's last accepted contribution is still in the adder or the side queue.
     - The error flit leaves after that write-back, and nothing is written into a freed context.
   * - age_limit_below_spread
     - ``age_limit`` 1 and an embedding of two contributions whose second flit is sent more than two ticks after the first (512 cycles in releases 1.0 and 1.1, 2,048 in release 1.2).
     - An error flit for T, S at the limit. The late flit opens a new context, which ends with a second error flit for T, S. ``AGEDN`` rises by two.
   * - descriptor_write_in_sweep
     - A descriptor write of a table above 0 in the first cycles after ``rst_core_n`` rises, repeated until ``STATUS`` bit 0 is 1, then traffic on that table.
     - Every write before ``STATUS`` bit 0 is 1 answers ``CORE_RESET``. The first ``OK`` write stays, and the traffic on the table completes without ``RX_ERRN`` counts.
   * - reset_unspent_credits
     - The sender holds unspent credits and the receive buffers hold flits when ``rst_core_n`` falls. The sender's counter is cleared by the same reset.
     - After the sweep each port returns exactly eight credits, and no flit is dropped for a full buffer.
   * - reset_mid_egress
     - ``rst_core_n`` falls while an embedding of four flits is half sent on an egress port.
     - No further flit of that embedding leaves after the reset, and traffic after the reload completes.
   * - egress_shared_port
     - Slices 0 and 2 complete four-flit embeddings in the same cycle, with ``tx0_ready`` toggling.
     - The four flits of each embedding leave together and in index order.
   * - duplicate_open_and_closed
     - Concatenate mode. A position is sent twice before the embedding completes, and in a second embedding once more after it completes but before its readout ends.
     - Both duplicates are dropped and counted in ``DROPN``, and both embeddings are correct.
   * - duplicate_after_free
     - Concatenate mode. A duplicate of a position arrives after its embedding has left egress.
     - The duplicate opens a new context, which ends with an error flit for T, S at the age limit. ``AGEDN`` rises by one and ``DROPN`` is unchanged.
   * - all_contributions_lost
     - No contribution of T, S is sent after it was counted in flight at the issuing side.
     - Nothing of T, S leaves egress, ``OCCUPANCYN`` and ``AGEDN`` are unchanged.
   * - contract_edge_plus_one
     - One embedding more than the contract allows on one slice, with ``age_limit`` 0. Each embedding sends its first flit before any embedding sends its second.
     - Outside the contract. The slice input stops at the first flit that finds no free context, with the flits that would complete the other embeddings behind it, and nothing of that slice leaves egress. The case shows why the limit equals the number of contexts.
