Top: setup margin of the receive-port inputs
============================================

The top of run top-25 signed off with +12.5 ps of setup slack (func, SS), and its worst
setup paths all start at receive pins. Every receive pin (valid, header and data) loads
only flops: the eight slot registers of its port, and for the valid and header bits of the
lookup also the input register. Its budget is 430 ps before the clock and 0 ps after it,
counted from the register nearest the mean clock arrival (Lakelet-EPC specification,
Timing budgets). This record takes the time of the worst 20 setup paths and the worst 20
hold paths on these pins apart, from sign-off's own reports and from the signed-off layout
timed again at one corner a session (SS for setup, FF for hold) with sign-off's extracted
wires and the committed SDC. The second timing reproduces sign-off's worst path to 0.1 ps.

The cause is a buffering fault, not the clock and not the budget. On the worst 20 setup
paths the hold padding takes 133 to 293 ps at SS, from one to six hold cells. On five of
these bits the port buffer itself is one of them, because hold repair resized it from a
``BUFx2`` into an ``HB1xp67``. Most of it sits on the stem, between the pin and the port
buffer, where it delays every branch of the bit. None of these bits needs it. Of the 16
receive bits whose setup slack is under 30 ps, every branch keeps at least 30.9 ps of hold
slack at every corner (median 46.9 ps), against the 5 ps margin that hold repair aims at.
The bits that do limit hold (``rx0_data[298]`` and its like, +15.2 ps at FF) carry almost
no padding: their wires of 70 to 157 um give them the delay. ``rx3_header[3]`` shows the
pattern. Five ``HB1xp67`` stand within 5 um of the pin, in front of the ``BUFx3`` port
buffer that drives all nine flops, and a sixth stands beside the input register, 78 um
away::

    430.0  900.8 ^ input external delay
      2.3  903.0 ^ rx3_header[3] (in)
     28.5  931.5 ^ hold38868/Y (HB1xp67_ASAP7_75t_R)
     28.3  959.9 ^ hold39570/Y (HB1xp67_ASAP7_75t_R)
     28.5  988.4 ^ hold40323/Y (HB1xp67_ASAP7_75t_R)
     28.5 1016.9 ^ hold40935/Y (HB1xp67_ASAP7_75t_R)
     31.2 1048.1 ^ hold41470/Y (HB1xp67_ASAP7_75t_R)
     58.1 1106.3 ^ input29204/Y (BUFx3_ASAP7_75t_R)
     14.4 1120.7 ^ hold38811/A (HB1xp67_ASAP7_75t_R)
     73.8 1194.5 ^ hold38811/Y (HB1xp67_ASAP7_75t_R)
                 1194.6   data arrival time
     12.5   slack (MET)

Its nine branches keep 46.6 to 79.7 ps of hold slack at FF, so about 40 ps of FF delay on
the stem is surplus, which is some 75 ps at SS (a hold cell here is about 1.8 times as
slow at SS as at FF). The padding was put in on estimated wires and never taken out. Two
of the five stem cells and ``hold38811`` are already in the clock-tree stage's layout
(cts.def, placement estimates), and the other three came with the hold repair on global-
route estimates. By their numbering none is among the 199 cells of the repair on extracted
wires. On ``rx1_data[346]`` the port buffer ``input28139`` was a ``BUFx2`` after the clock
tree and is an ``HB1xp67`` in the final layout. It drives about 70 um of wire to three
loads and takes 133.6 ps with a 258 ps edge, which also slows the branch cell behind it
(107.5 ps).

The clock term is not the cause. The mean arrival at the top's registers is 439.3 ps at SS
in sign-off (``clock_arrival_clk_core_func_SS_ns``) and in the second timing. The figure
of 483 ps belongs to run top-23 by the layout tool's own reading. The input is launched at
the late arrival of the reference register (``u_rx3.gen_slot[3].data_q[282]``, 470.8 ps,
31.5 ps over its mid arrival) and captured at the early arrival of its flop (403.4 to
410.3 ps), so the clock takes 60.5 to 67.4 ps from each of the 20 paths. The launch side
lies 31.5 ps over the mean and the capture side 29 to 36 ps under it, mostly the 5% derate
on each side. The derate earns no reconvergence credit, because the launch is an input
delay (``clock reconvergence pessimism 0.0``), although on the worst path the reference
and the capturing flop share the tree down to ``clkbuf_leaf_11_clk_core``. This term is
about the same on every receive path, and the bits that limit hold, with little or no
padding, keep 139 to 176 ps of setup slack beside it.

Placement is secondary. The input registers of the 20 setup paths lie 49 to 144 um from
their pins (Manhattan), and the wire with the pin's own edge takes 6 to 43 ps. Three paths
whose flops stand about 140 um away also pass repeaters (89 to 116 ps), yet padding is
still their largest term.

Time budget of the worst setup paths
------------------------------------

Func mode, SS. Each path has 869.6 ps of period, 430 ps of external budget and 26 ps of
uncertainty. The clock column is the reference register's late arrival less the capturing
flop's early arrival. Padding counts every hold cell (``HB*``), port buffers that were
resized into one included, and port buffers and repeaters are the other cells. Wire
includes the pin's own edge. All times are in ps.

.. list-table::
   :header-rows: 1

   * - Pin to register
     - Slack
     - Clock
     - Padding (cells, ps)
     - Port buffers and repeaters
     - Wire
     - Setup
     - Pin to register (um)
   * - ``rx3_header[3]`` to ``u_rx3.in_lookup_q[3]``
     - +12.5
     - 64.6
     - 6, 218.8
     - 58.1
     - 16.9
     - 42.7
     - 78
   * - ``rx3_header[3]`` to ``u_rx3.gen_slot[0].header_q[3]``
     - +15.6
     - 61.9
     - 6, 218.8
     - 58.1
     - 17.4
     - 41.8
     - 91
   * - ``rx1_data[346]`` to ``u_rx1.gen_slot[3].data_q[346]``
     - +17.9
     - 67.4
     - 3, 268.6
     - 0.0
     - 11.2
     - 48.5
     - 70
   * - ``rx1_data[365]`` to ``u_rx1.gen_slot[3].data_q[365]``
     - +19.6
     - 67.4
     - 3, 283.4
     - 0.0
     - 8.3
     - 34.9
     - 63
   * - ``rx1_data[346]`` to ``u_rx1.gen_slot[1].data_q[346]``
     - +19.9
     - 66.2
     - 3, 268.6
     - 0.0
     - 11.2
     - 47.6
     - 72
   * - ``rx1_data[346]`` to ``u_rx1.gen_slot[4].data_q[346]``
     - +20.1
     - 66.0
     - 3, 268.6
     - 0.0
     - 11.2
     - 47.6
     - 73
   * - ``rx2_data[192]`` to ``u_rx2.gen_slot[6].data_q[192]``
     - +20.2
     - 60.5
     - 4, 292.7
     - 0.0
     - 6.1
     - 33.9
     - 49
   * - ``rx1_data[346]`` to ``u_rx1.gen_slot[5].data_q[346]``
     - +20.4
     - 66.2
     - 3, 268.6
     - 0.0
     - 11.2
     - 47.2
     - 72
   * - ``rx1_data[346]`` to ``u_rx1.gen_slot[0].data_q[346]``
     - +21.0
     - 64.1
     - 3, 268.6
     - 0.0
     - 11.0
     - 48.9
     - 71
   * - ``rx1_data[346]`` to ``u_rx1.gen_slot[2].data_q[346]``
     - +21.5
     - 66.5
     - 3, 268.6
     - 0.0
     - 11.2
     - 45.7
     - 70
   * - ``rx2_data[174]`` to ``u_rx2.gen_slot[7].data_q[174]``
     - +21.6
     - 64.9
     - 4, 206.5
     - 62.1
     - 9.9
     - 48.6
     - 67
   * - ``rx2_data[174]`` to ``u_rx2.gen_slot[1].data_q[174]``
     - +21.9
     - 61.8
     - 4, 206.5
     - 62.1
     - 10.0
     - 51.3
     - 72
   * - ``rx2_data[174]`` to ``u_rx2.gen_slot[5].data_q[174]``
     - +22.7
     - 63.9
     - 4, 206.5
     - 62.1
     - 9.8
     - 48.6
     - 69
   * - ``rx2_data[174]`` to ``u_rx2.gen_slot[4].data_q[174]``
     - +23.0
     - 65.6
     - 4, 206.5
     - 62.1
     - 9.9
     - 46.5
     - 70
   * - ``rx2_data[287]`` to ``u_rx2.gen_slot[7].data_q[287]``
     - +23.2
     - 66.5
     - 1, 132.9
     - 116.1
     - 21.4
     - 53.5
     - 140
   * - ``rx2_data[20]`` to ``u_rx2.gen_slot[5].data_q[20]``
     - +23.6
     - 63.7
     - 4, 160.8
     - 89.4
     - 42.5
     - 33.5
     - 144
   * - ``rx2_data[174]`` to ``u_rx2.gen_slot[2].data_q[174]``
     - +24.6
     - 62.3
     - 4, 206.5
     - 62.1
     - 10.0
     - 48.1
     - 71
   * - ``rx3_data[372]`` to ``u_rx3.gen_slot[5].data_q[372]``
     - +24.7
     - 65.1
     - 3, 170.2
     - 92.2
     - 27.1
     - 34.3
     - 140
   * - ``rx2_data[287]`` to ``u_rx2.gen_slot[4].data_q[287]``
     - +24.7
     - 66.9
     - 1, 132.9
     - 116.1
     - 21.2
     - 51.7
     - 138
   * - ``rx2_data[174]`` to ``u_rx2.gen_slot[6].data_q[174]``
     - +25.3
     - 61.7
     - 4, 206.5
     - 62.1
     - 9.9
     - 48.2
     - 68

Time budget of the worst hold paths
-----------------------------------

Func mode, FF, the corner where hold is closest. The external budget is 0 ps and the
uncertainty 8 ps. The clock column is the capturing flop's late arrival less the reference
register's early arrival (246.4 ps, mean 264.3 ps). A negative library hold time is a
credit.

.. list-table::
   :header-rows: 1

   * - Pin to register
     - Slack
     - Clock
     - Padding (cells, ps)
     - Port buffers and repeaters
     - Wire
     - Hold
     - Pin to register (um)
   * - ``rx0_data[298]`` to ``u_rx0.gen_slot[2].data_q[298]``
     - +15.2
     - 35.4
     - 0, 0.0
     - 19.5
     - 33.3
     - -5.9
     - 119
   * - ``rx0_data[298]`` to ``u_rx0.gen_slot[3].data_q[298]``
     - +15.3
     - 35.6
     - 0, 0.0
     - 19.5
     - 33.5
     - -5.9
     - 120
   * - ``rx0_data[298]`` to ``u_rx0.gen_slot[6].data_q[298]``
     - +16.0
     - 35.0
     - 0, 0.0
     - 19.5
     - 33.8
     - -5.7
     - 124
   * - ``rx0_data[367]`` to ``u_rx0.gen_slot[6].data_q[367]``
     - +17.7
     - 37.7
     - 0, 0.0
     - 39.4
     - 21.8
     - -2.3
     - 129
   * - ``rx0_data[298]`` to ``u_rx0.gen_slot[1].data_q[298]``
     - +18.3
     - 33.1
     - 0, 0.0
     - 19.5
     - 33.8
     - -6.1
     - 124
   * - ``rx2_data[509]`` to ``u_rx2.gen_slot[6].data_q[509]``
     - +18.4
     - 42.0
     - 0, 0.0
     - 42.3
     - 23.6
     - -2.6
     - 127
   * - ``rx2_data[3]`` to ``u_rx2.gen_slot[6].data_q[3]``
     - +18.6
     - 42.0
     - 1, 31.4
     - 28.0
     - 10.1
     - 0.7
     - 74
   * - ``rx0_data[389]`` to ``u_rx0.gen_slot[7].data_q[389]``
     - +18.6
     - 28.0
     - 1, 22.7
     - 17.9
     - 17.2
     - 3.3
     - 140
   * - ``rx0_data[367]`` to ``u_rx0.gen_slot[5].data_q[367]``
     - +18.7
     - 36.9
     - 0, 0.0
     - 39.4
     - 22.2
     - -2.1
     - 132
   * - ``rx0_header[13]`` to ``u_rx0.gen_slot[6].header_q[13]``
     - +18.7
     - 38.5
     - 2, 33.5
     - 21.3
     - 13.5
     - 3.2
     - 118
   * - ``rx1_data[117]`` to ``u_rx1.gen_slot[0].data_q[117]``
     - +18.8
     - 34.4
     - 1, 34.2
     - 21.9
     - 6.9
     - 1.8
     - 71
   * - ``rx1_data[489]`` to ``u_rx1.gen_slot[3].data_q[489]``
     - +18.8
     - 34.1
     - 0, 0.0
     - 30.2
     - 27.7
     - -3.0
     - 141
   * - ``rx1_data[489]`` to ``u_rx1.gen_slot[0].data_q[489]``
     - +19.0
     - 33.7
     - 0, 0.0
     - 30.2
     - 27.7
     - -2.8
     - 140
   * - ``rx0_data[298]`` to ``u_rx0.gen_slot[0].data_q[298]``
     - +19.1
     - 32.0
     - 0, 0.0
     - 19.5
     - 33.6
     - -5.9
     - 123
   * - ``rx1_data[489]`` to ``u_rx1.gen_slot[6].data_q[489]``
     - +19.1
     - 32.6
     - 0, 0.0
     - 30.2
     - 27.8
     - -1.7
     - 141
   * - ``rx0_data[240]`` to ``u_rx0.gen_slot[5].data_q[240]``
     - +19.3
     - 38.5
     - 0, 0.0
     - 24.8
     - 36.3
     - -4.7
     - 152
   * - ``rx1_data[166]`` to ``u_rx1.gen_slot[2].data_q[166]``
     - +19.3
     - 30.8
     - 1, 34.4
     - 15.8
     - 14.2
     - 6.4
     - 86
   * - ``rx0_data[128]`` to ``u_rx0.gen_slot[5].data_q[128]``
     - +19.3
     - 33.2
     - 0, 0.0
     - 25.1
     - 32.4
     - -3.1
     - 157
   * - ``rx1_data[328]`` to ``u_rx1.gen_slot[5].data_q[328]``
     - +19.3
     - 37.4
     - 1, 37.3
     - 18.3
     - 10.5
     - 1.4
     - 79
   * - ``rx0_data[367]`` to ``u_rx0.gen_slot[2].data_q[367]``
     - +19.4
     - 36.0
     - 0, 0.0
     - 39.4
     - 22.0
     - -2.1
     - 130

Fix
---

No budget changes. The top's settings give hold repair a setup guard of 40 ps
(``hold_setup_margin``, passed as ``-setup_margin`` to every ``repair_timing -hold`` of the
clock-tree and routing stages), so that it pads no path below 40 ps of setup slack and
puts the padding onto the branches that need it. The slice sets no guard, and its commands
are unchanged. Two further changes were considered and not made: hold repair on extracted
wires only, which would move over 1,600 hold cells into the repair after the first
detailed route, and ``set_dont_touch`` on the port buffers, which would also keep
``repair_design`` off them.

The trial rebuilt the top from the clock-tree stage of the signed-off top's placement,
with the same slices, on 3 threads. The clock tree and the repair at that stage came out
the same (172 hold cells), and the repairs at global route and on extracted wires placed
1,675 and 230 hold cells (1,656 and 199 before). The figures are the flow's own timing at
the finish stage, on its own extraction:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at FF
     - Router violations
   * - Before (top-25 and the first release build, identical)
     - +8.3 ps
     - +11.5 ps
     - 0
   * - With the guard (trial)
     - +30.8 ps
     - +11.5 ps
     - 0

The first clean build with the guard passed every own check but one. The flat timing of
the top with its routed slices read -1.0 ps (func, SS) on ``scan_en`` into slice 2, where
top-25 had read +14.8 ps: the guard had left one more load on a ``BUFx2`` of the
``scan_en`` tree (19.5 fF against 16.0 fF, 158 ps edge against 128 ps). The bound on
``scan_en`` is one core period to every scan enable, with clock latency ignored. The slice's
timing model counts the slice's clock insertion into its ``scan_en`` setup, so sign-off
and the top's repair saw about 160 ps of slack on the same path and never improved it. The
finish stage of the top now swaps the 933 buffers and inverters that distribute ``scan_en``
from RVT to LVT, which leaves every wire as routed. On that layout the flat timing reads
+14.6 ps setup (a path inside a slice, as before) and +10.0 ps hold.

Sign-off's figures for the layout with the guard and the ECO are in the release record.

Not checked
-----------

The trial was judged by the flow's timing, not by sign-off; the release run signs off the
layout with the guard. The surplus is inferred from the hold slack of every branch at
each corner in sign-off's slack tables (func mode). The shift mode and the TT corner were
not timed again in this analysis. The scaling of the surplus from FF to SS (1.8 for
``HB1xp67``, from ``hold39237``, 22.7 ps at FF and 41.7 ps at SS) is taken from one cell.
The reason why extracted wires need less hold than the estimates gave was not traced. Hold
and setup on the egress, ring and scan ports were not looked at.
