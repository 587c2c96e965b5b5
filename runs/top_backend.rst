Top routing and ECO
===================

The first routed top had 4,479 tracks of global-route overflow on 1,277
edges, 95% of them in the horizontal channel between the partition rows.
Repair buffers and read-mux gates sat in that channel and drove the
broadcast ``cfg_wdata`` and ``cfg_addr`` buses and the ``cfg_rdata`` of the
upper partitions along it, and antenna diodes placed far from their pins
added horizontal wire on the pixel buses. Sign-off also found 118 shorts and
8 spacing errors on TopMetal1, because the top routed on a copy of the
partition abstract without its TopMetal1 obstruction.

The channel was kept free of cells, the partition diodes were given a row of
their own, the top's Metal5 straps were moved off the channel and the pins
were spaced. The buses now cross the lower partitions on TopMetal1,
between their straps
(135 mm of TopMetal1 signal wire). The partition abstract no longer
obstructs TopMetal1, where it holds only its supply straps. The record-FIFO
read flops sit at the mean of their two SRAM pins, and a scripted ECO on the
routed database settles timing against extracted wires and reroutes 50
pixel nets whose antenna ratio was too high.

.. list-table::
   :header-rows: 1

   * - Step
     - Global-route overflow
     - Setup WNS (slow)
   * - first routed top
     - 4,479 tracks on 1,277 edges
     - not read
   * - channel free of cells, diode row, straps off the channel
     - 0
     - -0.174 ns before ECO
   * - after the ECO
     - 0
     - +0.144 ns

.. code-block:: text

   PASS placement, electrical, slack, antenna, grid, clocks, macros, routing
   setup_slack_ns 0.143  hold_slack_ns 0.064  clock_skew_ns 0.565  router_violations 0

Not finished: DRC of the top. The whole run of this layout failed the
structure check on the unread AHB inputs and on ``scan_out[3:0]``, both
fixed afterwards in the configuration and the scan stitcher.
