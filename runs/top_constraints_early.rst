Top: early sign-off run of the constraints
==========================================

The sign-off command's early run holds a level's SDC to its limits in both modes. On the
top's synthesized netlist (four slices as cells of the slice's slow-corner view, RTL at
cb8bda5 while edits to the receive port were under way), the first run failed on the port
drivers::

    FAIL  sdc          20 of 21 items passed, 121 s
            fail driver/func: clk_core, clk_ring, rst_core_n and 1 more: driven by
            BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The locked limits give drivers for the receive, egress and ring ports only. The top's
configuration now names the same driver and load for the clock and reset pins in
functional mode, and the early run passes what it judges::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 115 s
    PASS  constrained  19 of 19 items passed, 116 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_ring_n
    PASS  sdc          21 of 21 items passed, 120 s
    SIGNOFF PARTIAL epc_top (not signed off): 4 passed

The same synthesis named its latest path from ``scan_en`` to ``u_slice0/scan_en``,
30 ps short of the clock. The core chains and ``scan_en`` pass straight from the top's
pins to the slices' scan pins, where the slice takes 450 ps of the period itself, so the
430 ps that the top's scan pins had in functional mode left nothing for the spine. The
pins are idle in functional operation, and their budget there is now 100 ps. The synthesis
was not repeated after the change.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Early run, sdc
     - 20 of 21 passed
     - 21 of 21 passed
   * - Top scan pins, functional budget
     - 430 ps
     - 100 ps
