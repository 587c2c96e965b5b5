Release 1.0 from a clean checkout of 4962670
============================================

``make signoff`` and then ``make release`` ran on a fresh clone of commit
``4962670`` with an empty ``build/``. The two runs are called signoff-4962670
and release-4962670. The commit insets the top's core from its die, builds
the partition's views on the sign-off extraction, commits both levels' views
and adds the hand-off views and checks to ``make signoff``. The README's
figures and the pictures in ``doc/pictures`` come from these runs.

.. code-block:: text

   PASS  slice-build  (147 s)
   PASS  top-build  (105 s)
   PASS  top-views  (75 s)
   PASS  slice-signoff  (2712 s, beside the steps above)
   PASS  top-signoff  (1445 s)
   PASS  audit  (10 s)
   PASS  floorplan  (4 s)
   PASS  scan-sim  (11 s)
   PASS  xcheck  (14 s)
   PASS  flat-timing  (96 s)
   PASS  ir-sum  (3 s)
   PASS  handoff  (102 s)
   PASS  handoff-check  (339 s)
   13 passed, 0 failed       (81 minutes on 15 cores)

   SIGNOFF PASS fdc_slice: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS fdc_top: 31 passed; not applicable: lock, frozen, faults

``make release`` then ran the sign-off command with ``--release`` at both
levels side by side (21 minutes):

.. code-block:: text

   PASS  fdc_slice-run  (617 s, beside the steps above)
   PASS  fdc_slice-verdict  (0 s)
   PASS  fdc_top-run  (1282 s, beside the steps above)
   PASS  fdc_top-verdict  (0 s)
   4 passed, 0 failed

   SIGNOFF PASS fdc_slice: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS fdc_top: 31 passed; not applicable: lock, frozen, faults

In the release run both levels' DRC ran the kit's main rules only, as the
command does for a release of over 10,000 cells, and neither ran density.

The lock check has nothing to compare in a clone outside the working tree;
``signoff lock`` in the working tree gives LOCK PASS. Both runs passed the
``rebuilt`` check (the committed views equal the built ones) and the
``record`` check against ``runs/signoff.csv`` of signoff-406746e, so the
file was not renewed. The top's DRC ran the kit's main rules with the
partitions and SRAMs as black boxes, and no density rules
(``[decks] extra_rules = false``); the partition's ran the main and extra
rules.

The final DEFs are the partition's of signoff-406746e (``ec612239f529``),
whose layout this commit does not change, and a new top (``25f8dc4708a6``).
An incremental build of the working tree gave the same two DEFs.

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
   fdc_top   func  slow  setup   +0.163  u_record_fifo.u_rec_lo.u_macro > u_record_fifo.read_data[18]
   fdc_top   func  slow  hold    +0.256  u_record_fifo.write_data[53] > u_record_fifo.u_rec_hi.u_macro
   fdc_top   func  typ   setup   +1.859  rec_tready > u_record_fifo.rec_tdata[57]
   fdc_top   func  typ   hold    +0.149  u_record_fifo.write_data[53] > u_record_fifo.u_rec_hi.u_macro
   fdc_top   func  fast  setup   +2.358  rec_tready > u_record_fifo.rec_tdata[57]
   fdc_top   func  fast  hold    +0.091  u_record_fifo.write_data[53] > u_record_fifo.u_rec_hi.u_macro
   fdc_top   shift slow  setup   +0.936  u_ahb_slave.req_addr[1] > u_regs.rdata[21]
   fdc_top   shift slow  hold    +0.256  u_record_fifo.write_data[53] > u_record_fifo.u_rec_hi.u_macro
   fdc_top   shift typ   setup   +3.846  u_ahb_slave.req_addr[1] > u_regs.rdata[21]
   fdc_top   shift typ   hold    +0.149  u_record_fifo.write_data[53] > u_record_fifo.u_rec_hi.u_macro
   fdc_top   shift fast  setup   +5.359  u_ahb_slave.req_addr[11] > u_regs.rdata[30]
   fdc_top   shift fast  hold    +0.091  u_record_fifo.write_data[53] > u_record_fifo.u_rec_hi.u_macro

Against signoff-406746e the top's setup slack rose from +0.146 to +0.163 ns
and its hold slack went from +0.092 to +0.091 ns. Shift setup at the top fell
from +1.176 to +0.936 ns on a register read path of the AHB slave, which the
shift mode times on the 50 ns fabric clock with the functional port budgets.

Flat timing and drop
--------------------

.. code-block:: text

   session                  check  from>to                  flat  own run flat - own
   func_slow_1p08V_125C     setup  all                     0.163    0.163      0.000
   func_fast_1p32V_m40C     hold   all                     0.059    0.091     -0.032
   shift_fast_1p32V_m40C    hold   top>partition           0.166    0.155      0.011
   shift_fast_1p32V_m40C    hold   partition>top           0.343    0.332      0.011
   75 passed, 0 failed

   PASS  fdc_slice/VDD/share   0.0455 % (0.546 mV at clkbuf_leaf_89_clk), pass at its own bar of 1.5 %
   PASS  fdc_top/VDD/share     0.05292 % (0.635 mV at _19113_), pass at its own bar of 1.5 %
   PASS  sum/VDD/u_slice0      0.0455 % inside + 0.003167 % at its pins (0.038 mV) = 0.04867 % of 1.2 V, at most 3
   16 passed, 0 failed

The worst flat hold path is inside a partition, as before: the partition's
own +0.059 ns.

Hand-off
--------

``make handoff`` wrote both folders and ``make -k handoff-check`` passed all
eight checks.

.. code-block:: text

   fdc_slice slow: 262 port checks compared, largest difference +0.0021 ns (output scan_out[3] max)
   fdc_slice typ: 262 port checks compared, largest difference -0.0025 ns (input cfg_req max)
   fdc_slice fast: 262 port checks compared, largest difference -0.0009 ns (output scan_out[3] min)
   fdc_top slow: 511 port checks compared, largest difference -0.0098 ns (input ahb_haddr[3] max)
   fdc_top typ: 511 port checks compared, largest difference -0.0090 ns (input ahb_haddr[3] max)
   fdc_top fast: 511 port checks compared, largest difference -0.0062 ns (input ahb_haddr[3] max)
   fdc_slice: 136 pins (134 signal), 136 GDS label names, outline 1314.000 x 1314.000 um
   fdc_top: 273 pins (271 signal), 273 GDS label names, outline 3349.920 x 2832.480 um
   fdc_slice setup, slow corner, func   hand-off +0.3574 ns  sign-off SPEF +0.3574 ns  report.json +0.3574 ns
   fdc_slice hold, fast corner, func    hand-off +0.0590 ns  sign-off SPEF +0.0590 ns  report.json +0.0590 ns
   fdc_top setup, slow corner, func     hand-off +0.1627 ns  sign-off SPEF +0.1627 ns  report.json +0.1627 ns
   fdc_top hold, fast corner, func      hand-off +0.0908 ns  sign-off SPEF +0.0908 ns  report.json +0.0908 ns
   NETLIST CHECK PASS (both levels): same modules, ports, cells and connections

The first manifests named the commit as ``4962670…-dirty``, because the
run's own logs lay untracked in the checkout. With the logs moved out,
``make handoff`` ran again in the same build: the manifests name
``4962670`` and every file has the checksum of the first run but the three
SPEF files of each level, whose ``*DATE`` line alone differs.
``make handoff-cases`` then passed on the same build: each check failed on
its broken copy.

Antenna
-------

The stricter antenna deck (``make antenna-strict-fdc_top``, 31 minutes) ran
on the top's GDS of the incremental build, whose DEF is the clean run's. It
lists every gate from a ratio of 100.

.. code-block:: text

   worst in fdc_top: 199.94 on TopMetal2, gate at (2.94,421.92)
   worst in fdc_slice: 199.15 on TopMetal2, gate at (1074.86,1242.61)
   worst in RM_IHPSG13_2P_512x32_c2_bm_bist: 133.82 on TopMetal2
   worst in RM_IHPSG13_1P_512x64_c2_bm_bist: 122.02 on TopMetal2
   items listed from a ratio of 100: 3594; worst 199.94; at or over 200: 0; other rules: 0

The top's worst ratio rose from 197.46 to 199.94 with the new layout, a gate
2.94 um from the west edge, and stands 0.06 under the limit.

Coupling over the partitions
----------------------------

``make coupling-bound`` at ``38d1711`` ran on the sign-off outputs of
signoff-4962670 (run coupling-38d1711). It adds the routing script's
estimate of the coupling between the top's TopMetal1 wires and the
partition wires below them, twice over, to ground in both levels' SPEF, and
runs flat timing with and without it.

.. code-block:: text

   u_slice1: 2201 nets, 10900.4 fF added (factor 2, corner scale 1.12), most 45.95 fF on scan_in_buffered_3
   top: 57 nets, 14230.8 fF added (factor 2, corner scale 1.12), most 485.03 fF on net5123
   func_slow_1p08V_125C     setup  all                       0.163      0.163      0.000
   func_slow_1p08V_125C     hold   all                       0.171      0.171      0.000
   largest loss of slack at one endpoint
   func_slow_1p08V_125C     setup  0.716 ns at u_sequencer.count_at_trigger[23]$_DFFE_PP0P_/SCD (5.228 to 4.511 ns)
   func_slow_1p08V_125C     hold   0.100 ns at u_slice1/u_linebuf.df_word[0]$_DFF_P_/SCD (1.881 to 1.781 ns)
   func_fast_1p32V_m40C     hold   0.035 ns at u_slice1/u_linebuf.df_word[0]$_DFF_P_/SCD (0.695 to 0.659 ns)
   84 passed, 0 failed

No worst slack of any session moves. The estimate errs high: it applies the
plane value to every wire over a partition, with the factor of 2 on both
setup and hold, and spreads each net's addition over all its nodes.
Crosstalk noise is not analysed. ``make coupling-bound-case`` failed on each
of its six bad inputs in the same run.
