Release 1.2: bench and function runs
====================================

Release 1.2 is a metal-only ECO on the 1.1 layouts. In every slice the matcher's tick comes
every 1,024 ``clk_core`` cycles instead of 256, so a context is abandoned between
1,024 x ``age_limit`` + 1 and 1,024 x (``age_limit`` + 1) cycles after its last
contribution, and the tick counter grows to 10 bits, all cleared by ``core_rst``. At the top
``ID`` reads ``0x0000_0000_4550_4302``, revision 0x02. The RTL diffs are
``eco/epc_slice/age_tick.rtl.patch`` and ``eco/epc_top/revision.rtl.patch``, and the bench
follows in ``eco/release_1_2.tests.patch`` (paths ``tb/...``). ``rtl/`` and ``tb/`` stay as
released, and ``make tree-1.2`` builds the release's source tree from copies of both with
the three diffs applied.

The runs below read a tree built with ``make tree-1.2 TREE_1_2=<scratch>/tree`` in the
working copy on 3317a53, with the test diff of SHA-256 ``29750059...56c7fc``. The sign-off runs read copies of
``designs/epc_*_1_2.json`` and ``signoff/epc_*_1_2.toml`` whose paths point at that tree, so
that ``build/release_1_2`` was left alone. It must be built again before the sign-off
configurations are run as committed.

Bench changes
-------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``tb/epc_bench_pkg.sv``
     - ``TICK`` = 1024, and the pipeline figures that place a tick to the cycle (below).
       Flits can be sent at a chosen edge (``timed_flits``), and an abandonment listed in
       ``age_expire`` must put its error flit on the pins at exactly the edge that the
       tick's phase gives. A failure of a chained run names the test that was running.
   * - ``tb/epc_ref_pkg.sv``
     - ``ID_VALUE`` = ``0x0000_0000_4550_4302``
   * - ``tb/epc_tb.sv``
     - New tests ``age_window``, ``tick_phase``, ``age_ctrl`` and ``id``
   * - ``tb/unit/epc_slice_tb.sv``
     - The ``age`` run takes its bounds, gaps and time-outs from ``TICK`` = 1024
   * - ``tb/unit/epc_ring_unit_tb.sv``
     - ``ID_VALUE`` = ``0x0000_0000_4550_4302``

The errors test needed no change beyond ``TICK``, because its waits and windows are
written in ticks.

Timing model
------------

Counting the first ``clk_core`` edge at which ``rst_core_n`` is high as R, the slices'
matchers leave reset after edge R + 6 (Lakelet-EPC specification, Core reset alone and
Slice reset), so their tick acts at the edges R + 1,030 + 1,024 n. An uncontended flit
sampled at edge S is decided at S + 8 (Lakelet-EPC specification, Pipeline and latency).
The error flit of a context that expires at tick T is on the egress pins at T + 4, and one
edge later when its egress port last carried the other slice, because the merger registers
the ready that it gives a new owner. After a reset the owner is the lower slice.

A decision at T - 1 is counted by the tick at T, so its context goes at T + 1,024 x
``age_limit``, 1,024 x ``age_limit`` + 1 cycles after the decision. A decision at T itself
clears the age, and the context goes 1,024 x (``age_limit`` + 1) cycles later. Because the
error flit is checked to the cycle, a context abandoned one cycle early or late fails.

.. list-table::
   :header-rows: 1

   * - Test
     - Cases
   * - ``age_window``
     - At ``age_limit`` 1 and 5, each slice gets a decision one edge before a tick and one
       at the tick, through different ports: abandoned 1,025 and 2,048, and 5,121 and 6,144
       cycles after the decision.
   * - ``tick_phase``
     - A core reset falls while the counters stand at about 890 (bits 9 and 8 set). Both
       ends of the window are then met at the first tick after the release, R + 1,030, on
       every slice at ``age_limit`` 1.
   * - ``age_ctrl``
     - ``CTRL`` written between ticks while one context a slice ages: 1 raised to 3 after
       the first tick (abandoned at the fourth tick, not the second), 6 lowered to 2 with
       every age at 3 (abandoned at the next tick), and 2 set to 0 before the second tick
       and to 2 again after the third (nothing abandoned while 0, abandoned at the fourth).
   * - ``id``
     - ``ID`` over the ring, revision field first, and a write answered ``BAD_ADDRESS``
       that leaves it unchanged.

Runs
----

Sign-off allows twelve runs, so the new tests are chained into runs that already exist.
The list is ``RELEASE_RUNS`` in ``scripts/design_json.py`` and goes into the bench's
``plusargs`` of ``designs/epc_slice_1_2.json`` and ``designs/epc_top_1_2.json``;
``designs/epc_slice.json`` and ``designs/epc_top.json`` are unchanged. Simulated time and
Verilator's wall time are those of the top's sign-off bench check.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - ``+test=workload``
     - 5 us
     - 0.70 s
   * - ``+test=latency``
     - 12 us
     - 1.14 s
   * - ``+test=sum_lockstep``
     - 8 us
     - 0.85 s
   * - ``+test=random_targets+age_window``
     - 17 us
     - 1.97 s
   * - ``+test=egress_stall+age_ctrl``
     - 19 us
     - 2.09 s
   * - ``+test=errors+rx_count``
     - 33 us
     - 3.66 s
   * - ``+test=ring+lookup_queue+id``
     - 21 us
     - 1.75 s
   * - ``+test=core_reset+tick_phase``
     - 24 us
     - 2.28 s
   * - ``+test=ring_reset``
     - 30 us
     - 3.28 s
   * - ``+test=both_resets``
     - 7 us
     - 0.79 s
   * - ``+test=contract_edge``
     - 11 us
     - 1.14 s
   * - ``+test=fp_special+fp_align``
     - 11 us
     - 1.29 s

The twelve runs take 20.9 s together at the top and 18.5 s at the slice (``rtl_simulation_s``,
17.7 s and 19.8 s in the 1.1 release run), inside the bench's budget of 40 s, which stays.
Every run ends far inside the watchdog of 400 us.

Tell-apart runs
---------------

Each bench was run once on the other release's RTL with the simulator, seed 1, four-state,
from file lists in the order of the design files (``scripts/rtl_files.py`` for the RTL, then
both SRAM models and the three bench files)::

    tools/sim_bench.sh tb12_rtl11.f tell/tb12_rtl11 TEST 1    # rtl/ with the tree's tb
    tools/sim_bench.sh tb11_rtl12.f tell/tb11_rtl12 TEST 1    # the tree's rtl with tb/

.. list-table::
   :header-rows: 1

   * - Run
     - 1.2 bench, 1.1 RTL
     - 1.1 bench, 1.2 RTL
   * - workload, latency, sum_lockstep
     - pass
     - pass
   * - random_targets (+age_window)
     - fail, ``age_window`` only
     - pass
   * - egress_stall (+age_ctrl)
     - fail, ``age_ctrl`` only
     - pass
   * - errors+rx_count
     - fail, ``errors``
     - fail, ``errors``
   * - ring+lookup_queue (+id)
     - fail, ``ring`` (4) and ``id`` (2)
     - fail, ``ring`` (4)
   * - core_reset (+tick_phase)
     - fail, ``tick_phase`` only
     - pass
   * - ring_reset, both_resets, contract_edge, fp_special+fp_align
     - pass
     - pass

The 1.2 bench on the 1.1 RTL fails in exactly the new and changed tests, and every test
chained before them passes. ``errors`` stops the run at its tenth error, so ``rx_count``
did not run there; alone on the 1.1 RTL it passes. The first lines::

    BENCH FAIL [random_targets+age_window, age_window] cycle 8559: tx0 error flit of table 140 sample 2 on the pins at cycle 8559, expected 9327 (261 cycles after the decision)
    BENCH FAIL [egress_stall+age_ctrl, age_ctrl] cycle 9071: tx0 error flit of table 142 sample 2 on the pins at cycle 9071, expected 11375 (773 cycles after the decision)
    BENCH FAIL [errors+rx_count, errors] cycle 3951: tx0 error flit of table 59 sample 2 349 cycles after its last contribution, limit 1 ticks
    BENCH FAIL [ring+lookup_queue+id, ring] cycle 485: ring read of 00000000: 0000000045504301, expected 0000000045504302
    BENCH FAIL [ring+lookup_queue+id, id] cycle 23807: ID reads revision 01, expected 02
    BENCH FAIL [core_reset+tick_phase, tick_phase] cycle 23578: tx0 error flit of table 141 sample 0 on the pins at cycle 23578, expected 24346 (261 cycles after the decision)

The 1.1 bench on the 1.2 RTL fails in ``errors``, whose contexts outlive its waits, and in
``ring``, which reads the new ``ID``::

    BENCH FAIL [errors+rx_count] cycle 5124: 4 embeddings and 0 flits still in flight after 1524 cycles
    BENCH FAIL [errors+rx_count] cycle 6255: tx0 error flit of table 60 sample 0 1110 cycles after its last contribution, limit 1 ticks
    BENCH FAIL [ring+lookup_queue] cycle 485: ring read of 00000000: 0000000045504302, expected 0000000045504301

A copy of the 1.2 RTL whose counter clears only bits 7:0 in reset fails ``tick_phase`` from
two random start states (``core_reset`` before it passes)::

    BENCH FAIL [core_reset+tick_phase, tick_phase] cycle 24603: tx1 error flit of table 141 sample 3 on the pins at cycle 24603, expected 24347 (1286 cycles after the decision)

On the 1.2 RTL the five runs with new or changed tests also pass from random start states of
``epc_top`` (``tools/sim_bench.sh ... random``, seeds 1 to 3).

Unit benches
------------

``make -C <tree>/tb/unit all`` (the tree's RTL and benches) and ``make unit`` on the
released ``tb/`` (with ``BUILD`` in the scratch folder) each passed all 13 runs: datapath,
the nine slice runs, ingress, merger and ring. The slice's ``age`` run simulates 15 us with
the 1.2 bench, against 4 us with the 1.1 bench.

Function sign-off
-----------------

::

    signoff run <scratch>/cfg/signoff/epc_top_1_2.toml --only lock,design,bench,coverage,mutants -j 4 --out <scratch>/so_top
    signoff run <scratch>/cfg/signoff/epc_slice_1_2.toml --only lock,design,bench,coverage,mutants -j 2 --out <scratch>/so_slice

Both ended ``SIGNOFF PARTIAL`` with the five checks passed, the top in 12 min 56 s and the
slice in 10 min 52 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  mutants      2 of 2 items passed, 774 s
    figures: bench_cycles_per_embedding=2 bench_latency_cycles=17

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - Lines
     - 97.28% (393 of 404)
     - 97.28% (393 of 404)
     - 97.41% (941 of 966)
     - 97.62% (943 of 966)
   * - Branches
     - 100% (145 of 145)
     - 100% (145 of 145)
     - 98.68% (373 of 378)
     - 98.94% (374 of 378)
   * - Mutants, all (bar 85%)
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
   * - Mutants, control (bar 70%)
     - 20 of 20
     - 20 of 20
     - 17 of 20
     - 18 of 20
   * - Bench, 12 runs
     - 19.8 s
     - 18.5 s
     - 17.7 s
     - 20.9 s

The draw reached the new counter three times: ``u_slice3.u_match.tick_count[0]`` inverted
(top, caught by ``random_targets+age_window``), the reset condition of ``tick_count``
inverted (slice, caught by ``egress_stall+age_ctrl``) and a constant bit of ``tick``'s reset
(slice, proved equivalent). The survivors are the ones of the 1.1 run, and no test can
reach them:

- slice, survivor 5: ``rst`` inverted in ``en | rst`` of the slice input register's clock
  gate. The gate then stays open outside reset, and the register is read only in the
  cycle after it captures a valid flit;
- top, survivor 4: bit 3 of ``~queue_pick`` in ``queue_same_older`` of the accumulate
  side queue. Entries of one row have the same in-flight state and become ready together,
  and the oldest ready entry goes first, so the order of their adds does not change;
- top, survivor 103: ``op_add`` stuck at 1 in ``incoming_ready``. It delays only a write
  whose row has an operation in flight, and no row has one when its first contribution
  arrives;
- top, survivor 106: bit 12 of ``RX_ERR0`` inverted on the hold path of the saturation
  test, which needs 2^32 counted flits.

Open points
-----------

- The exact checks rest on three pipeline figures as built (``TICK_RELEASE``,
  ``DECISION_EDGES``, ``AGE_FLIT_EDGES``), which a change of the reset pipeline or of the
  uncontended path must carry.
- Gate-level simulation of the ECO netlists and the checks beyond function were not run
  here. The whole sign-off runs of both 1.2 configurations run them (Release 1.2 run).
