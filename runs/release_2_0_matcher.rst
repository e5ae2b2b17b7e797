Release 2.0: matcher release order and record runs
===================================================

Cause
-----

The matcher released closed, drained contexts to the readout lowest context first
(``release_pick = ready_any ? lowest(release_ready) : write_back``). While an egress port is
back-pressured, the readout's completion queue stays full, drained contexts wait, and each
free place went to the lowest waiting one. Contexts are allocated lowest first, so under
sustained load a low context nearly always waited again, and a completed embedding in a
high context waited for as long as the load lasted.

The case: tables 150 (concatenate, 8 shards, 8 granules) and 151 (sum, 2 shards, 2
granules), both egress ports ready on odd cycles only, and a new embedding of either table
opened in slice 0 or 2 whenever fewer than 25 flits wait at the senders and the slice holds
fewer than 30, its flits spread over the four receive ports, for 8,000 cycles. Both slices
share tx0, which then takes a flit every other cycle. On the old matcher about a dozen
embeddings of each slice that completed in the first few hundred cycles left only when the
traffic stopped::

    BENCH FAIL [completion_wait] cycle 7363: tx0 table 150 sample 950 left 2145 cycles after its last contribution, limit 2000
    BENCH FAIL [completion_wait] cycle 8895: tx0 table 150 sample 928 left 3716 cycles after its last contribution, limit 2000
    BENCH FAIL [completion_wait] cycle 8905: tx0 table 150 sample 48 left 7984 cycles after its last contribution, limit 2000
    BENCH FAIL [completion_wait] stopped after 10 errors

Fix
---

The pick starts above the context released last (``release_last``, five flops in each
slice, reset to 31) and wraps to the lowest waiting context, so a waiting context is passed
by each other context at most once. The same-cycle release of the last write-back is still
taken only when no context waits. Lakelet-EPC interface, Egress ports, states the bound: at
most 31 embeddings of a slice whose last contribution was accepted later leave before a
completed embedding. The commit is a4d421c.

The other picks were read for the same fault. The crossbar's allocator rotates its first
diagonal every cycle, the merger hands a port to the other slice at each embedding
boundary, and the readout's completion queue and the receive ports' slice queues are in
order. The staging banks give the accumulate read priority over the readout, but a context
is freed only by the readout, so the accumulate reads that can pass a waiting readout
belong to at most 31 other contexts of at most 254 reads each. That pick is bounded and was
left as it is (Lakelet-EPC specification, Staging memory).

Test
----

The case is the test ``completion_wait``, chained after ``contract_edge`` in the eleventh
bench run. Every completed embedding must leave within 2,000 cycles of its last
contribution. After slices 0 and 2 it loads slices 1 and 3 (tx1) the same way, and then runs
a directed part in slice 3: 32 embeddings on contexts 0 to 31 with tx1 held, those on 24 to
31 completed so that the last of them wait behind the full readout, then the one on 23, and
tx1 let go 200 cycles before the others complete. Context 23 then waits below the context
released last and is reached only when the pick wraps.

The directed part came from the first function run on the fix, whose top full draw left a
new survivor, mutant 20 (slice 3's lowest-first search of the wrapped pick loses context 23
when it is the lowest waiting context). The loaded parts never made a context wait below the
last one released in slice 3. With the directed part, ``contract_edge+completion_wait``
catches mutant 20 (c3cbb26).

.. list-table::
   :header-rows: 1

   * - Run (seed)
     - Old matcher
     - New matcher
   * - completion_wait, slices 0 and 2 (1)
     - fails, up to 7,984 cycles
     - passes, longest wait 392 cycles
   * - completion_wait, slices 1 and 3 (3)
     - not reached
     - passes, longest wait 371 cycles
   * - completion_wait, slices 0 and 2 (3)
     - not run
     - passes, longest wait 365 cycles
   * - Matcher copy that loses context 23 in slice 3's wrapped pick (3)
     -
     - fails the directed part: ``tx1 flit of table 150 sample 1679 before its embedding completed (7 of 8)``
   * - The other eleven runs (2 and 5)
     - pass
     - pass: 2.000 cycles per embedding, latency 17 cycles, 3.646 granules a cycle with random targets

Function runs (lock, design, bench, coverage, mutants) on c3cbb26 in the working tree:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants, full and control draw
     - Survivors
   * - Slice
     - 97.36%, 100%
     - 29 of 30, 20 of 20
     - 5
   * - Top
     - 97.65%, 98.95%
     - 29 of 30, 18 of 20
     - 4, 103, 106

First whole run
---------------

``make signoff`` from a fresh clone of c3cbb26 (empty build folder, no home folder, 27
December 2026 from 16:55 UTC) rebuilt the slice to the SHA-256 in eco/released.sha256,
signed it off and ran its checks and its trial ECO::

    SIGNOFF PASS epc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS signoff_epc_slice (from 148 s, took 685 s)
    PASS signoff_epc_slice_eco (from 336 s, took 1551 s)

Every own check of both levels passed (Vt, hold share, scan shift, floorplan, gate,
equivalence, spares, flat timing, reset x-check) and so did both trial ECOs, but the top's
sign-off failed its static drop::

    FAIL  ir           1 of 2 items passed, 882 s
            fail drop/VDD: 2.6779 % (at most 1.5), 18.7 mV at input28380 (301.32, 407.43)

The run was stopped there, at 17:40 UTC, and its slice results were kept.

Top static drop
---------------

The drop sat in the rows along the north edge, where the receive pins' buffers crowd (above
y = 405 um between the descriptor SRAMs: 1,647 input buffers, 1,020 repair buffers and 543
hold buffers), and it was worst at the row ends beside the descriptor SRAMs. Outside the
slices each rail is fed every 10.8 um, where an M7 strap of its net has a via stack down to
the rails. At a row that a macro's halo cuts, the strap nearest the cut overhangs the row's
end and gets no via: at x = 301.56 um the rows end at 301.59 um, and only 8 of the 26 VDD
rails between y = 395 and 408.5 um got a via there. Those ends hung on the feed 10.8 um
back, and the buffers on them dropped up to 18.7 mV where the band's interior dropped 8 to
9 mV and the rows below it 3 mV. The grid is the one of the 2.0 build, which read 0.99% on
its layout, so this placement put more of the band's buffers on the overhanging ends.

The floorplan now finds the last M7 feed of both rails on every row and blocks each row end
that lies more than half a strap pitch (5.4 um) beyond it, the end caps excepted, so that no
cell is farther from a feed than in the open core (4,446 ends, 2,943 um2, along the spine's
edges and in the north band). Every other row of the top 5.4 um is soft-blocked, so the
placer fills the pin band to about half (bdcd202). Static drop of the top, sign-off's
``--only power,ir`` with the slices at the 190.3 mW of their own run unless noted:

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
   * - Before, in the first whole run
     - 2.68%, 18.7 mV at a row end (301.32, 407.43)
     - 1.48%, 10.3 mV
   * - Row ends kept within 5.4 um of a feed (slices at their Liberty power)
     - 1.53%, 10.7 mV at a row end (69.53, 408.51)
     - 1.30%, 9.1 mV
   * - Row ends and the pin band at half density
     - 1.42%, 9.94 mV at input29384 (296.00, 406.89)
     - 1.07%, 7.5 mV

The layout figures in the rest of this record are of that layout. The pictures in runs/
(placed and routed top, congestion map, placed slice) are drawn from it in the working build,
which has the SHA-256 of eco/released.sha256; those of the 2.0 build are at fcddb7c. The
top's global route has no overflow on any layer (M3 38.6%, M2 22.4%, M5 22.1%, M4 19.8%).

Second whole run
----------------

``make signoff`` from a fresh clone of bdcd202 (27 December 2026 from 18:07 UTC) rebuilt
both levels to eco/released.sha256, and every own check and both trial ECOs passed again.
The top's sign-off passed lock to routing, static drop included, but its LVS check failed::

    FAIL  lvs          6 of 7 items passed, 578 s
            fail wells: 191 n-wells reach no tap (fill every row): 328.563,376.11 um, 328.563,404.73 um, ...

The filler skips placement blockages, so the row ends blocked beyond their feeds stayed
bare, and the pieces of well beyond them, in the short rows between the east descriptor
SRAMs, lost their taps. The finish stage now removes the blockages of one row's height
(the row ends and the pin band) before the fill, because they only steer the placer
(c7c51e7). The slice has none and rebuilt byte for byte, and the top's placement, tree and
routing stayed as they were. Sign-off's ``--only lvs`` on the new top then passed 7 of 7
items. The run was stopped at 18:47 UTC, with the top's DRC and exception audits still
running.

Record run
----------

``make signoff`` from a fresh clone of c7c51e7 with an empty build folder and no home
folder, on 15 cores, 27 December 2026 from 18:47 UTC, untouched until it ended. Both levels
were rebuilt to the SHA-256 in eco/released.sha256 (the ECO stages compare them before they
start)::

    PASS build_epc_slice (from 0 s, took 111 s)
    PASS signoff_epc_slice (from 122 s, took 679 s)
    PASS build_epc_top (from 122 s, took 263 s)
    PASS flat_timing (from 619 s, took 33 s)
    PASS xcheck_reset (from 652 s, took 49 s)
    PASS eco_epc_top (from 701 s, took 116 s)
    PASS signoff_epc_slice_eco (from 285 s, took 1686 s)
    PASS signoff_epc_top (from 801 s, took 3543 s)
    PASS signoff_epc_top_eco (from 823 s, took 5523 s)
    PASS handoff (from 6346 s, took 100 s)

    make signoff took 6446 s
    28 passed, 0 failed

    SIGNOFF PASS epc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS epc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL epc_slice_eco (not signed off): 14 passed; ...
    SIGNOFF PARTIAL epc_top_eco (not signed off): 15 passed; ...

Every own check passed at both levels (Vt, hold share, scan shift, floorplan, gate,
equivalence, spare check, flat timing, reset x-check), both trial ECOs were made and passed
their own sign-offs (frozen, placement, routing, DRC, LVS, timing and goals, and the top's
bench figures), and ``make handoff`` wrote 49 files with a manifest. The record run writes
runs/signoff.csv before the hand-off, so the manifest gives the commit as
``c7c51e7...+changes``. The top's static drop was VDD 1.42% (9.94 mV at input29384, 296.00
406.89) and VSS 1.07%.

CI (``.ci/run`` with ``CI_CORES=8``, empty environment, no home folder) passed 12 of 12
steps in 1,123 s in a clean clone of c7c51e7, beside the top's ECO sign-off of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 2.0 build
     - Slice, this run
     - Top, 2.0 build
     - Top, this run
   * - Setup slack at SS
     - +28.2 ps
     - +14.6 ps
     - +53.3 ps
     - +60.0 ps
   * - Hold slack at FF
     - +11.2 ps
     - +8.7 ps
     - +11.2 ps
     - +10.1 ps
   * - Flat timing of the top, setup and hold
     -
     -
     - +18.6 ps, +8.6 ps
     - +5.2 ps, +8.9 ps
   * - Static drop, VDD and VSS
     - 0.99%, 0.83%
     - 0.99%, 0.83%
     - 0.99%, 1.06%
     - 1.42%, 1.07%
   * - Power, workload at TT (estimate)
     - 189.6 mW
     - 190.3 mW
     - 837.0 mW
     - 840.3 mW
   * - Hold buffers, share of cell area
     - 1.24%
     - 1.45%
     - 0.96%
     - 1.36%
   * - Farthest logic cell from a spare of each type
     - 16.7 um
     - 16.4 um
     - 26.7 um
     - 27.1 um
   * - Spares (groups)
     - 1,835 (71)
     - 1,823 (71)
     - 2,690 (107)
     - 2,587 (103)
   * - Cells, synthesized and placed
     - 49,219, 58,576
     - 49,027, 59,084
     - 55,124, 81,214
     - 55,179, 81,185
   * - Coverage, lines and branches
     - 97.3%, 100%
     - 97.4%, 100%
     - 97.6%, 98.9%
     - 97.6%, 99.0%
   * - Mutants, full and control draw
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 90.0%
     - 96.7%, 90.0%

The slice's worst setup path, and the flat timing's, is inside the FP32 adders
(``u_accum.g_lane[15].u_add.norm_sum`` to ``sum``), which the matcher's change does not
touch, so the 14 ps lost there is the spread of a new placement. The top's own hold share
rose with the hold buffers of the north pin band. runs/signoff.csv holds the figures of this
run.

Unchecked
---------

- No ``make signoff RELEASE=1`` was run on this commit. The record check of a release run
  will compare with the rows this run wrote.
- The pipeline model carries the new release order, but with two contexts no cycle has two
  contexts waiting, so the order is checked by the testbench alone.
- The staging banks' accumulate-first pick was left as it is, with its bound argued above
  and not measured.
- The top's VDD drop leaves 0.08% of its limit.

Order bound and merger stages corrected
---------------------------------------

Two statements of the documents written with this change were false; the design was left
as it is and only the documents changed.

The bound of Lakelet-EPC interface, Egress ports, was stated as 31 later completions. The
release turn passes a drained context at most once for each other context, but the bound
counts from the acceptance of the embedding's last contribution, and that contribution's
add can wait in the accumulate side queue. The side queue has four entries and issues the
oldest ready entry first, and an add to a row issues no sooner than three cycles after the
one before it (forwarded from the last adder stage). When the last add enters the queue
behind three older adds to its row, the queue is full until the first of them issues; then
each of the three gaps of three cycles leaves two issue cycles, which later operations for
other rows take, since an older entry is never ready in them. Six later one-operation
embeddings are therefore written back and released before the waiting context drains. An
older entry for another row could take a gap's cycle only in place of one of the three
same-row adds, which gives fewer (five). The last of the six stands on some context other
than the waiting one, so the turn from there passes at most the other 30 contexts, and the
contexts of the six can come round again with new embeddings: 30 + 6 = 36. An abandoned
context has nothing outstanding when it is marked, so at most 31 pass it. The case that
shows 36 is given with the correction as input, cycle by cycle (three sum-mode tables, one
embedding X whose seven contributions all go to position 0, 31 other embeddings on port 0
with ``tx0`` held, then single-flit embeddings opened as the readout frees contexts); with a
chain of three adds instead, 32 left first. Neither case is in the testbench. The interface,
its Releases table and the integration notes now state 36, and the specification's
Contexts section gives the reasoning above.

The specification spoke of merger input stages for each slice (Merger and egress; Floorplan,
Merger and egress, with "about 6,500 flops in its input and output skid buffers"). The RTL
has none: each egress port has an output register and a skid register fed from its two
slices through a 2:1 select, as the specification's pipeline table already showed (cycle 15
the slice output register, cycle 16 the egress output register). The specification now
says so and gives the merger's 2,174 flops (795 um2) and where the selects and output
stages stand, read from the final DEF and netlist of run top-2.0-6: each port's select along
the spine's edge beside its south slice's egress pins, each output stage between its select
and the spine's centre line, 16 to 78 um above the south edge.
