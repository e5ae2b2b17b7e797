Slice: scan order and hold buffers
==================================

After the clock tree of slice-2, hold repair inserted 5,677 buffers, and the
utilization rose from 65% at placement to 68%. Of about 5,700 hold buffers counted by the
pin that each drives, 4,834 drove a scan input (SI), 307 a flop's D and the rest the
macros' write data.

The chains had been stitched in bands across the die, so consecutive flops were close
but often in different clock-gate domains. The RTL puts wide registers that load rarely
(input FIFO entries, side-queue entries, readout hold and skid registers) behind clock
gates, each with a subtree of two or three levels under the gate. A chain step from one
gated branch to another shares only the root of the tree, so about 130 ps of each clock
path carries the 5% derate on both sides, and the step misses hold by 10 to 20 ps. Before
repair, 1,403 scan inputs had less than 5 ps of hold slack::

    Startpoint: scan_in[2] ... u_readout.skid_data[16] ... clkbuf_leaf_11__014184_
    Endpoint:   u_in.g_entry[4].stored[532] ... clkbuf_leaf_37__014228_
    -15.2   slack (VIOLATED)

The stitch now orders the flops of each clock net (the port clock or one gate's output)
together, in bands by location, and orders the groups by their own position. A chain then
crosses between gated branches only where one group ends.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain order
     - Hold buffers after the tree
     - Utilization after the tree
   * - slice-2
     - bands over the die
     - 5,677
     - 68%
   * - slice-3
     - by clock net, then bands
     - 951
     - 65%

Both runs repaired hold with a margin of 5 ps. In the final layout (slice-7) hold buffers
take 110 um2, 1.3% of the cell area, against the limit of 7%.
