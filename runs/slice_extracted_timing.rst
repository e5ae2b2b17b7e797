Slice: timing on extracted wires
================================

The first finished slice reported +70.7 ps of setup slack and -35.1 ps of hold slack,
while the routed database had shown +10.8 and +10.2. The finish stage had extracted the
wires without handing them to the timer, which then timed the design with no wire at all;
the hold misses were the receive inputs, whose first register was clocked 41 ps after the
register that the port budget counts from::

    Startpoint: in_data[124] (input port clocked by clk_core)
    Endpoint: u_in.input_flit[124]$_DFF_P_
      129.4  clock network delay (propagated)        reference register
      170.6  clock network delay (propagated)        capturing register
      -35.1  slack (VIOLATED)

Three changes followed. The estimates of every stage now follow the kit's extraction rules
(the tree had been built for wires that made it about 100 ps slower than on the extracted ones). The
routing stage extracts after the detailed route, reads the constraints again so that the
port budgets count from the mean arrival on the extracted wires, repairs setup and hold
and routes the changed nets again. The finish stage writes the extracted wires and reads
them back for its reports.

.. list-table:: Slice-7, RTL 3364c54
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - Placement (estimated wires, ideal clock)
     - +27.1 / 0
     -
     - 63.9%
   * - Clock tree (estimated wires)
     - +15.7 / 0
     - +5.6
     - 65%
   * - Routing (extracted wires)
     - +19.3 / 0
     - +11.5
     -
   * - Finish (extracted wires, fill in)
     - +19.1 / 0
     - +11.5
     - 65.3%

The worst setup path runs inside an adder lane (``g_lane[14].u_add.norm_sum[2]`` to
``sum[12]``); the worst hold path is a side-queue entry. The tree has 217.8 to 237.2 ps of
latency by the estimate and a skew of 19.4 ps; at the typical corner the worst clock-pin
slew on extracted wires is 48.2 ps. The router left no violation, and the floorplan check
passes on the placed and on the final DEF.

Not yet run: the sign-off command on the finished slice (only ``--early`` on a placed DEF,
which passed), the power grid's IR drop, DRC and LVS of the GDS, and hold at the top with
flat timing.
