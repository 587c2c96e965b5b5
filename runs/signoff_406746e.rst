Whole sign-off from a clean checkout of 406746e
===============================================

``make signoff`` ran on a fresh clone of commit ``406746e`` with an empty
``build/`` and ``SIGNOFF_RECORD=1``. It built both levels, ran the sign-off
command on each and then the project's own checks. The run is called
signoff-406746e. ``runs/signoff.csv`` and the pictures in ``doc/pictures``
come from it.

.. code-block:: text

   PASS  slice-build  (90 s)
   PASS  top-build  (91 s)
   PASS  slice-signoff  (2026 s, beside the steps above)
   PASS  top-signoff  (1200 s)
   PASS  audit  (8 s)
   PASS  floorplan  (4 s)
   PASS  scan-sim  (10 s)
   PASS  xcheck  (15 s)
   PASS  flat-timing  (78 s)
   PASS  ir-sum  (3 s)
   10 passed, 0 failed

   SIGNOFF PASS fdc_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fdc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check has nothing to compare in a clone outside the working tree,
and ``signoff lock`` passes in the working tree. The record check wrote the
figures instead of comparing them, as ``--record`` does. The top's DRC ran
the kit's main rules with the partitions and SRAMs as black boxes, and no
density rules (``[decks] extra_rules = false``); the partition's ran the main
and extra rules.

Worst paths
-----------

Worst setup and hold path of each mode and corner, read from the sign-off
command's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of each level
(ns).

.. code-block:: text

   fdc_slice func  slow  setup   +0.357  u_buf_bf.u_macro > u_linebuf.bf_word[17]
   fdc_slice func  slow  hold    +0.171  u_linebuf.wr_data[33] > u_buf_df.u_macro
   fdc_slice func  typ   setup   +1.625  pix_valid > u_prefetch.pair_index[8]
   fdc_slice func  typ   hold    +0.102  u_linebuf.wr_data[33] > u_buf_df.u_macro
   fdc_slice func  fast  setup   +2.150  pix_valid > u_prefetch.pair_index[8]
   fdc_slice func  fast  hold    +0.059  u_linebuf.rd_addr[20] > u_buf_bf.u_macro
   fdc_slice shift slow  setup  +36.895  u_linebuf.bf_word[1] > scan_out[3]
   fdc_slice shift slow  hold    +0.171  u_linebuf.wr_data[33] > u_buf_df.u_macro
   fdc_slice shift typ   setup  +37.539  u_linebuf.bf_word[1] > scan_out[3]
   fdc_slice shift typ   hold    +0.102  u_linebuf.wr_data[33] > u_buf_df.u_macro
   fdc_slice shift fast  setup  +37.898  u_linebuf.bf_word[1] > scan_out[3]
   fdc_slice shift fast  hold    +0.059  u_linebuf.rd_addr[20] > u_buf_bf.u_macro
   fdc_top   func  slow  setup   +0.146  u_record_fifo.u_rec_lo.u_macro > u_record_fifo.read_data[25]
   fdc_top   func  slow  hold    +0.242  u_record_fifo.write_data[29] > u_record_fifo.u_rec_lo.u_macro
   fdc_top   func  typ   setup   +1.688  rec_tready > u_record_fifo.rec_tdata[58]
   fdc_top   func  typ   hold    +0.145  u_record_fifo.write_data[29] > u_record_fifo.u_rec_lo.u_macro
   fdc_top   func  fast  setup   +2.272  rec_tready > u_record_fifo.rec_tdata[58]
   fdc_top   func  fast  hold    +0.092  u_record_fifo.write_data[29] > u_record_fifo.u_rec_lo.u_macro
   fdc_top   shift slow  setup   +1.176  u_ahb_slave.req_addr[1] > u_regs.rdata[11]
   fdc_top   shift slow  hold    +0.242  u_record_fifo.write_data[29] > u_record_fifo.u_rec_lo.u_macro
   fdc_top   shift typ   setup   +3.986  u_ahb_slave.req_addr[1] > u_regs.rdata[11]
   fdc_top   shift typ   hold    +0.145  u_record_fifo.write_data[29] > u_record_fifo.u_rec_lo.u_macro
   fdc_top   shift fast  setup   +5.502  u_ahb_slave.req_addr[1] > u_regs.rdata[11]
   fdc_top   shift fast  hold    +0.092  u_record_fifo.write_data[29] > u_record_fifo.u_rec_lo.u_macro

Hold across the levels
----------------------

Flat timing reads both netlists with each level's own parasitics. Flat hold
is now +0.059 ns at the fast corner, the partition's own figure, where it was
+0.030 ns on the layouts of signoff-e057fb8 and signoff-6e1fe67. The earlier
figure came from the restricted copy of the cell Liberty, which is cut from
a newer kit release than the one sign-off times with; flat timing now uses
the sign-off one. The ten worst flat hold paths all start and end inside a
partition: the line buffer's read address and write data into the BF and DF
SRAMs, repeated in the four copies.

.. code-block:: text

   session                  check  from>to                  flat  own run flat - own
   func_slow_1p08V_125C     setup  all                     0.146    0.146      0.000
   func_fast_1p32V_m40C     hold   all                     0.059    0.092     -0.033
   func_fast_1p32V_m40C     hold   top>partition           0.203    0.188      0.015
   func_fast_1p32V_m40C     hold   partition>top           0.384    0.374      0.011
   func_fast_1p32V_m40C     hold   partition>partition     0.059    0.059      0.000
   shift_slow_1p08V_125C    setup  all                     1.176    1.176     -0.000

   worst hold paths, func_fast_1p32V_m40C, clock arrival at launch and capture in ns
     1   0.059 hold  0.910  0.979  u_slice2/u_linebuf.rd_addr[20]/Q > u_slice2/u_buf_bf.u_macro/B_ADDR[2]
     2   0.059 hold  0.971  1.046  u_slice0/u_linebuf.rd_addr[20]/Q > u_slice0/u_buf_bf.u_macro/B_ADDR[2]
     5   0.060 hold  0.967  1.051  u_slice0/u_linebuf.wr_data[33]/Q > u_slice0/u_buf_df.u_macro/A_DIN[1]
     9   0.062 hold  0.907  0.975  u_slice3/u_prefetch.write_gain[29]/Q > u_slice3/u_gain.u_macro/A_DIN[29]
   75 passed, 0 failed

Antenna
-------

The sign-off antenna check passed at both levels. The stricter deck
(``make antenna-strict-fdc_top``) ran once on the top's GDS, listing every
gate from a ratio of 100. It ran on the GDS of the incremental build of the
same commit, whose DEF is the clean run's and whose GDS differs from the
clean run's only in the date fields of its library and structure records
(checked record by record).

.. code-block:: text

   worst in fdc_top: 197.46 on TopMetal2, gate at (3039.9,1272.42)
   worst in fdc_slice: 199.15 on TopMetal2, gate at (1074.86,1242.61)
   worst in RM_IHPSG13_2P_512x32_c2_bm_bist: 133.82 on TopMetal2
   worst in RM_IHPSG13_1P_512x64_c2_bm_bist: 122.02 on TopMetal2
   items listed from a ratio of 100: 3478; worst 199.15; at or over 200: 0; other rules: 0

Both worst ratios are within 3 of the limit of 200. The partition's is a
net inside it, which its own sign-off check passes.

Summed drop
-----------

.. code-block:: text

   PASS  fdc_slice/VDD/share   0.0455 % (0.546 mV at clkbuf_leaf_89_clk), pass at its own bar of 1.5 %
   PASS  fdc_top/VDD/share     0.05425 % (0.651 mV at clkbuf_leaf_0_clk_core), pass at its own bar of 1.5 %
   PASS  sum/VDD/u_slice0      0.0455 % inside + 0.003417 % at its pins (0.041 mV) = 0.04892 % of 1.2 V, at most 3
   16 passed, 0 failed

Clean and incremental builds
----------------------------

The working tree was built incrementally through the commits of this
closure, then brought to ``406746e`` by ``make slice-views top-finish``, which
reran only the partition's finishing and views stages. Both builds give the
same final DEFs, and the top's sign-off slack on the incremental build
(``--only`` electrical, slack, antenna, routing, placement, equiv, structure,
crossings) equals the clean run's.

.. list-table::
   :header-rows: 1

   * - Item
     - Clean (signoff-406746e)
     - Incremental
   * - ``fdc_slice.def`` sha256
     - ec612239f529d645
     - ec612239f529d645
   * - ``fdc_top.def`` sha256
     - 4dbc20fc03a8ce20
     - 4dbc20fc03a8ce20
   * - Top setup, hold (ns)
     - +0.146, +0.092
     - +0.146, +0.092

Layout gate against sign-off
----------------------------

``make gate-slice gate-top`` on the same layouts, with the gate's new
extraction (one corner a session, maximum and minimum RC):

.. list-table::
   :header-rows: 1

   * - Level, check
     - Gate
     - Sign-off
   * - ``fdc_slice`` setup, slow
     - +0.360
     - +0.357
   * - ``fdc_slice`` hold, fast
     - +0.062
     - +0.059
   * - ``fdc_top`` setup, slow
     - +0.128
     - +0.146
   * - ``fdc_top`` hold, fast
     - +0.093
     - +0.092

The top's setup differs by 18 ps. That share comes from the router's own
extractor, which the gate uses; the same gate script run with OpenROAD's
reads the sign-off figure on the layout of signoff-6e1fe67.
