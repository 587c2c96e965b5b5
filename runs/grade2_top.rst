Top layout at speed grade 2
===========================

The top is laid out against grade 2's constraints (core clock 7.143 ns,
setup uncertainty 0.214 ns, crossing bound 7.1 ns) and has to sign off at
both grades on that one layout. Synthesis keeps release 1.2's netlist and
its standard constraints. Trials 1 to 3 read release 1.2's partition
views, on which the partition clock pins' ``min_period`` item misses at
grade 2 and is left aside. From trial 4 on, the top reads the partition's
grade 2 views.

Each trial is judged with ``signoff run --only slack,electrical,clocks`` at
both grades, and the path classes are timed with ``make top-classes`` on the
final DEF and the SPEF of that sign-off run (``flow/fdc_top/grade_classes.tcl``,
summary in ``classes_GRADE/summary.txt`` of the run folder). All run folders
are under ``/var/cache/isernia-fdc/wt-top2``.

Trial 1: the layout against grade 2's constraints
-------------------------------------------------

Only the flow's constraints changed (commit ``11477da``). The layout took
2 minutes with 4 threads and has 20,453 cells (397,274 um2 of standard
cells, against 400,297 um2 in release 1.2's sign-off record).

The grade 2 run ``so_g2_t1`` fails setup at the slow corner by 0.468 ns,
on 64 of 8022 endpoints, all of them record FIFO reads. Built against the
shorter period, the record outputs and the AHB crossing now pass, which on
release 1.2's layout missed by 0.329 and 0.301 ns. The standard run
``so_std_t1`` passes slack, electrical and clocks (setup +0.210, hold
+0.091 ns).

Slack by class in ns, setup at slow, typical and fast, hold at the same
corners, grade 2 against the standard grade:

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Grade 2
     - Standard
   * - record FIFO read, ``u_rec_lo`` ``B_DOUT`` to ``read_data``
     - setup
     - -0.385 / +2.578 / +4.258
     - +0.293 / +3.256 / +4.936
   * - record FIFO read, ``u_rec_hi`` ``B_DOUT`` to ``read_data``
     - setup
     - -0.468 / +2.533 / +4.240
     - +0.210 / +3.211 / +4.918
   * - record FIFO reads, both
     - hold
     - +6.224 / +3.695 / +2.240
     - same
   * - ``rec_tdata`` and ``rec_tlast`` outputs
     - setup
     - +0.986 / +1.645 / +2.006
     - +1.664 / +2.323 / +2.684
   * -
     - hold
     - +1.072 / +0.646 / +0.414
     - same
   * - ``rec_tready`` into the ``rec_tdata`` registers
     - setup
     - +0.119 / +1.087 / +1.629
     - +0.797 / +1.765 / +2.307
   * -
     - hold
     - +0.663 / +0.378 / +0.227
     - same
   * - AHB read crossing ``req_addr`` to ``u_regs.rdata``
     - bound
     - +0.529 / +3.201 / +4.710 (7.1 ns)
     - +1.229 / +3.901 / +5.410 (7.8 ns)
   * - ``label_invalid``, from ``u_cam_fifo.read_ptr``
     - setup
     - +2.271 / +4.110 / +5.132
     - +2.949 / +4.788 / +5.810
   * -
     - hold
     - +0.810 / +0.460 / +0.267
     - same
   * - partition ``pix_valid`` and ``cfg_req`` pins
     - setup
     - +1.203 / +3.524 / +4.739
     - +1.881 / +4.202 / +5.417
   * -
     - hold
     - +1.800 / +1.030 / +0.618
     - same
   * - all other logic
     - setup
     - +0.132 (slow)
     - +0.810 (slow)
   * -
     - hold
     - +0.281 / +0.163 / +0.091
     - same
   * - read registers' outgoing paths
     - setup
     - +4.982 (slow)
     - +5.660 (slow)
   * -
     - hold
     - +0.434 / +0.251 / +0.141
     - same
   * - shift mode
     - setup
     - +0.530 (slow, the AHB crossing)
     - +1.230
   * -
     - hold
     - +0.281 / +0.163 / +0.091
     - same

The tightest other path at grade 2 is the partition clock gate's enable
from the partition reset synchronizer
(``u_slice_reset.stage2`` to ``u_partition_clock.g_slice[1].u_gate.u_cell/GATE``),
timed against the gate's early clock. The worst hold of the layout is an
SRAM input (``u_rec_lo`` ``B_ADDR[7]``, +0.091 ns at fast), and the fast
shift hold out of the read registers is a scan path
(``read_data[56]`` to ``write_data[37]/SCD``, +0.141 ns).

Record FIFO SRAM clocks against their read registers, late arrival in ns
(read registers minimum / mean / maximum):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``u_rec_lo`` clock pins
     - its read registers
     - ``u_rec_hi`` clock pins
     - its read registers
   * - slow
     - 4.113
     - 4.150 / 4.153 / 4.157
     - 4.183
     - 4.144 / 4.149 / 4.155
   * - typical
     - 2.547
     - 2.570 / 2.573 / 2.576
     - 2.583
     - 2.566 / 2.569 / 2.573
   * - fast
     - 1.670
     - 1.686 / 1.688 / 1.691
     - 1.684
     - 1.684 / 1.686 / 1.688

Both SRAMs are clocked with their read registers, within 40 ps, so the
whole 6.95 ns access (slow, late derate) lands in one period. The core
registers see the clock at 3.908 / 4.132 / 4.340 ns at slow (sign-off's
sink rows, skew 0.432 ns).

Trial 2: record FIFO SRAMs clocked ahead of their read registers
-----------------------------------------------------------------

After the clock tree, each record FIFO SRAM's clock pins (``A_CLK`` and
``B_CLK``, one net) move to a buffer of their own, hung on the lowest net
of the SRAM's own tree path whose arrival is ahead of the mean late
arrival of its read registers by the target (0.6 ns at slow). The tree is timed again
after each step up the path. Both SRAMs hang on their branch 4 levels above
their old leaf buffer (``clknet_16_2__f_clk_core``), which the placement
estimate put 0.72 and 0.75 ns ahead, and the old leaf buffers were removed.
This trial and the next ran a first version of the step, written for the
top. Before commit it was replaced by the partition's procedure, moved to
``flow/common/sram_clocks.tcl`` and given its SRAM table and targets by
``flow/fdc_top/sram_clocks.tcl``. Trial 4 runs the committed one.

Both record FIFO reads went from -0.385 and -0.468 to +0.351 ns at grade 2.
Their hold at fast dropped from +2.24 to +1.98 ns, and the SRAM input holds
rose from +0.091 to +0.135 ns. The read registers' outgoing setup and the
fast shift hold out of them changed little (+4.982 to +5.227 and +0.141 to
+0.148 ns), because the registers kept their clock. This layout missed
the AHB crossing instead (-0.364 ns on ``req_addr[2]`` to ``rdata[6]``, in
both modes), on the same weak drivers as release 1.2's layout:

::

   rebuffer8518/X (sg13g2_buf_2)    311.5 fF  0.992 ns slew  0.707 ns
   _13513_/Y (sg13g2_a21oi_1)        97.4 fF  1.271 ns slew  1.294 ns
   _13514_/Y (sg13g2_nand3_1)        57.3 fF  0.983 ns slew  1.250 ns
   hold10713/X (sg13g2_dlygate4sd2_1)                         0.670 ns

Trial 3: AHB read crossing sized by script
------------------------------------------

After the timing repair of the clock tree stage, the worst paths from
``req_addr`` to ``u_regs.rdata`` are walked, and every driver whose output
slew is over 0.35 ns is sized up, or given a ``sg13g2_buf_4`` at its pin
where the restricted list has no larger cell (``a22oi_1``, ``nand3_1``).
Delay cells are left where hold repair put them, because the read word's
other paths need them. With one path per read word bit, 31 cells were sized
and 28 buffered. The crossing came to +0.326 ns, but one ``a22oi_1`` into
103 fF and a ``buf_1`` into 182 fF on ``rdata[16]`` were not on the worst
path of their bit at the clock tree stage and stayed. The worst grade 2
path is now a core path into the same bit (``u_regs.state[1]`` to
``rdata[16]``, +0.211 ns) through those two cells. The repair now takes up
to 16 paths per bit.

Trial 4: the partition's grade 2 views and the common SRAM clock procedure
--------------------------------------------------------------------------

The top now reads the partition's grade 2 views (partition trial 3, whose
own SRAMs lead their read registers by 0.8 ns) and runs the committed
``flow/common/sram_clocks.tcl``. The procedure's arrival pattern named the
partition's clock ``clk`` and had to accept ``clk_core``. With the new
views the partition clock pins' ``min_period`` passes and the core
registers sit 0.34 ns earlier (mean 3.849 ns at slow), and slack passes at
both grades (grade 2 +0.169, standard +0.847 ns). The SRAM clocks came out
0.585 and 0.591 ns ahead at slow, so the record FIFO reads kept only +0.169
and +0.181 ns. The crossing repair with 16 paths per bit brought the AHB
crossing to +1.295 ns at grade 2.

Electrical failed at both grades on one pin:
``u_slice3/cfg_rdata[10]`` drives 307.1 fF against the view's 300 fF. Repair
had sized the net to the limit on estimated wires and routing added the
rest.

Trial 5: SRAM lead 0.8 ns, repair under the capacitance limits
---------------------------------------------------------------

Two changes for two classes. The record FIFO SRAMs' lead at slow goes from
0.6 to 0.8 ns (0.35 ns at fast), as in the partition. Repair keeps 10%
under every capacitance limit (``CAP_MARGIN = 10``), so that routing no
longer takes a partition output past the view's 300 fF.

The layout passes slack, electrical and clocks at both grades: grade 2
setup +0.253 and hold +0.095 ns (``so_g2_t5``), standard +0.931 and +0.095 ns
(``so_std_t5``). The SRAM clocks came out 0.733 ns (``u_rec_lo``) and 0.925
ns (``u_rec_hi``) ahead at slow, the two SRAMs hanging on different nets, and the
reads have +0.292 and +0.488 ns. The core registers came 0.3 ns earlier
on this tree (mean 3.537 ns at slow) and went back to 3.852 ns in trial 6,
so the tree's latency moves by that much from build to build. The worst
grade 2 path is now
``rec_tready`` into ``rec_tdata[1]`` (+0.253 ns), with the record outputs at
+1.434 ns and the ``rec_tdata`` registers at 3.540 to 3.568 ns, on the mean.

Trial 6: record port stage at the east pins
-------------------------------------------

The 64 ``rec_tdata`` registers launch the record outputs and take
``rec_tready`` through their load enable, so both 4.3 ns port budgets end
at them. Global placement had left them west of the SRAM column, 300 um and
a turn from their pins, with the ``rec_tready`` fan-out (an input buffer, a
chain of ``rebuffer`` cells and one ``a22oi``/``o21ai`` pair per bit)
stretched between. After global placement, ``flow/fdc_top/record_port.tcl``
moves each register to the strip between the SRAMs and the east edge at
its pin's height, and the 160 cells between ``rec_tready`` and their D pins
follow their loads, nearest the registers first. The clock tree then
builds their branch with the rest of the core clock, and they land on the
mean arrival (3.748 to 3.774 ns against a mean of 3.852 ns at slow).

``rec_tready`` into the registers gains 0.160 ns (+0.253 to +0.413 ns at
grade 2), and the outputs give up 0.401 ns of their larger margin (+1.434
to +1.033 ns). Hold at fast is +0.229 and +0.202 ns. Both grades pass
slack, electrical and clocks (grade 2 +0.235 / +0.094 ns, ``so_g2_t6``;
standard +0.913 / +0.094 ns, ``so_std_t6``). The worst grade 2 path moved
to the ``u_rec_hi`` read (+0.235 ns), whose lead came out at 0.762 ns on
this tree against 0.925 ns in trial 5.

The registers sit 0.09 ns before the mean at slow. Their clock was not
moved further, because both ends now pass with room and the port skew
check allows 0.214 ns either way.

Trial 7: SRAM lead 0.9 ns
-------------------------

The SRAM step stops at the first tap within 0.05 ns of its target on the
placement estimate, and on the sign-off extraction the SRAM clocks of
trials 5 and 6 came up to 0.04 ns short of the 0.8 ns lead. With the target at 0.9 ns at slow
(0.4 ns at fast), both SRAMs hang one level higher
(``clknet_15_5_0_clk_core``) and lead by 0.915 and 0.897 ns at slow and
0.354 and 0.345 ns at fast. The reads have +0.403 and +0.370 ns at grade 2,
the SRAM inputs keep +3.213 ns of setup at slow and +0.187 ns of hold at
fast, and the reads' own hold at fast is +1.898 ns.

Both grades pass slack, electrical and clocks: grade 2 +0.315 / +0.087 ns
(``so_g2_t7``), standard +0.993 / +0.087 ns (``so_std_t7``). The worst
grade 2 path is ``rec_tready`` into ``rec_tdata[25]`` (+0.315 ns, with the
registers at 3.806 ns against a mean of 3.888 ns), and the worst hold is a
camera data input (``cam_data[51]``, +0.087 ns at fast). The layout before
the clock tree is trial 6's.

Clock insertion delay
---------------------

Release 1.2's gating raised the core registers' mean arrival by 1.5 ns, to
4.257 ns at slow. Reading the tree of trial 1 gate by gate:

- The partition clock gates sit 8 to 10 levels from the root, and their
  partition pins see the clock at 2.38 to 2.79 ns (1.25 to 1.55 ns before
  gating). The view adds the partition's own tree, 1.53 ns at the lowest
  slew in release 1.2's view, so the partition registers see the clock at
  about 3.9 to 4.4 ns.
- The tree builder counts that insertion delay when it balances, so it
  brings every top register to the partition registers' arrival. The gates
  of the top's own groups sit 16 to 19 levels down (clock pins at 3.38 to
  3.91 ns), and 117 of the 919 clock nets have one load, in chains such
  as ``clkbuf_8_1_0`` to ``clkbuf_15_2_0`` on the record FIFO's branch
  (eight buffers, seven of them with a single load, 1.2 ns).

So the 1.5 ns is the partition gate, placed beside each partition pin far
from the south clock pin, plus the partition's own gate level, which the
top's registers are padded to follow. It costs grade 2 slack in three
places:

- Input port budgets count from the mean arrival, and the 5% late and
  early derates on the reference and capture clock paths take about 10% of
  the insertion delay from every input path (0.41 ns at 4.13 ns). This is
  the ``rec_tready`` class.
- Clock gate enables are timed against the gate's own, early clock. The
  partition gates see the clock about 2 ns before the registers that open
  them: ``u_slice_reset.stage2`` to the ``u_slice1`` gate was the worst
  other path of trial 1 (+0.132 ns).
- Register paths whose clocks part high in the tree pay the derate on both
  branches.

What reduced it here: on the partition's grade 2 views the partition pins
see the clock at 1.91 to 2.21 ns and the core registers at a mean of 3.852
ns in trial 6, against 4.132 ns in trial 1
(sign-off's sink rows, midway between early and late; release 1.2's 4.257
ns is the clock report's late arrival). The partition gate enables are no
longer among the tightest paths (worst other path +0.425 ns). The tree builder's ``-no_insertion_delay`` would drop the partition's
own tree from the balance and take about 1.8 ns off the top's registers,
but it moves the whole partition interface by the same amount, against
the partition pins' hold at fast (+0.463 ns) and the partition outputs'
setup into the top. It was not tried.

Trials
------

Grade 2 slack at slow (setup) and fast (hold), in ns. The partition views
are release 1.2's in trials 1 to 3 and the partition's grade 2 trial 3
from trial 4 on.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
     - T3
     - T4
     - T5
     - T6
     - T7
   * - change
     - grade 2 constraints
     - SRAM lead 0.6
     - crossing sizing
     - new views, common SRAM step
     - lead 0.8, cap margin
     - record port at the pins
     - lead 0.9
   * - grade 2 setup / hold
     - -0.468 / +0.091
     - -0.364 / +0.081
     - +0.211 / +0.091
     - +0.169 / +0.094
     - +0.253 / +0.095
     - +0.235 / +0.094
     - +0.315 / +0.087
   * - standard setup / hold
     - +0.210 / +0.091
     - +0.336 / +0.081
     - +0.889 / +0.091
     - +0.847 / +0.094
     - +0.931 / +0.095
     - +0.913 / +0.094
     - +0.993 / +0.087
   * - electrical, clocks
     - pass, pass
     - pass, pass
     - pass, pass
     - fail (307 fF), pass
     - pass, pass
     - pass, pass
     - pass, pass
   * - record FIFO reads, lo / hi
     - -0.385 / -0.468
     - +0.351 / +0.351
     - +0.355 / +0.356
     - +0.169 / +0.181
     - +0.292 / +0.488
     - +0.274 / +0.235
     - +0.403 / +0.370
   * - SRAM lead slow, lo / hi
     - 0.040 / -0.034
     - 0.758 / 0.753
     - 0.761 / 0.758
     - 0.585 / 0.591
     - 0.733 / 0.925
     - 0.785 / 0.762
     - 0.915 / 0.897
   * - SRAM lead fast, lo / hi
     - 0.018 / 0.002
     - 0.305 / 0.302
     - 0.304 / 0.304
     - 0.230 / 0.233
     - 0.294 / 0.370
     - 0.302 / 0.290
     - 0.354 / 0.345
   * - record outputs, setup / hold
     - +0.986 / +0.414
     - +1.167 / +0.389
     - +0.800 / +0.419
     - +0.677 / +0.492
     - +1.434 / +0.218
     - +1.033 / +0.202
     - +0.914 / +0.201
   * - ``rec_tready`` to ``rec_tdata``, setup / hold
     - +0.119 / +0.227
     - +0.490 / +0.191
     - +0.627 / +0.195
     - +0.584 / +0.188
     - +0.253 / +0.396
     - +0.413 / +0.229
     - +0.315 / +0.227
   * - AHB read crossing (7.1 ns)
     - +0.529
     - -0.364
     - +0.326
     - +1.295
     - +1.156
     - +1.498
     - +1.456
   * - ``label_invalid``, setup / hold
     - +2.271 / +0.267
     - +1.725 / +0.275
     - +1.696 / +0.277
     - +1.660 / +0.182
     - +1.557 / +0.179
     - +1.918 / +0.176
     - +2.225 / +0.175
   * - partition pins, setup / hold
     - +1.203 / +0.618
     - +0.957 / +0.613
     - +1.004 / +0.634
     - +1.053 / +0.655
     - +1.198 / +0.596
     - +1.389 / +0.463
     - +1.451 / +0.557
   * - other logic, setup
     - +0.132
     - +0.206
     - +0.232
     - +0.263
     - +0.430
     - +0.425
     - +0.417
   * - read registers out, setup / shift hold
     - +4.982 / +0.141
     - +5.227 / +0.148
     - +5.156 / +0.152
     - +3.291 / +0.126
     - +3.300 / +0.128
     - +3.101 / +0.094
     - +2.934 / +0.105
   * - shift setup (slow)
     - +0.530
     - -0.364
     - +0.326
     - +1.295
     - +1.156
     - +0.838
     - +1.087
   * - core registers, mean / skew (slow)
     - 4.132 / 0.432
     - 4.183 / 0.473
     - 4.187 / 0.504
     - 3.849 / 0.452
     - 3.537 / 0.468
     - 3.852 / 0.557
     - 3.888 / 0.547
   * - cells, um2
     - 20,453, 397,274
     - 19,911, 396,091
     - 20,102, 396,332
     - 20,565, 401,011
     - 19,945, 393,667
     - 20,108, 395,214
     - 20,159, 395,294

The "other logic" row leaves out the named classes and the read word
``u_regs.rdata``, whose core paths share the crossing's cells (trial 3's
worst path). From trial 4 on, the read registers' worst outgoing setup
path is a scan path across the die (``read_data[40]`` to the slicer's
``pix_data[67]/SCD``), which keeps over 3 ns. Run folders are ``so_g2_tN`` and ``so_std_tN``.

Layout checks on trials 6 and 7
-------------------------------

``make top-check`` passes on both placements (trial 7 keeps trial 6's):
channels 30 um, the PLL keep-out free of cells, wires and pins on every
layer, pins on their sides, no TopMetal2. ``signoff run
signoff/fdc_top_g2.toml --only placement,macros,grid,routing,antenna``
passes all five checks on both layouts (``so_g2_t6_layout``,
``so_g2_t7_layout``). The partition utilization in ``make top-check`` is
read from release 1.2's partition placement, which is all this build
folder holds.

Both layouts keep the top abstract equal to release 1.0's (outline, 273
pins and 17 obstruction shapes, antenna values aside), checked with
``scripts/compare_abstract.py`` on an abstract written from each final
database as the hand-off writes it (``abstract_t6``, ``abstract_t7``).

What was not run
----------------

- No whole sign-off at either grade: lock, function, equivalence, RTL,
  structure, crossings, DRC, LVS, the constraint checks, ``rebuilt`` and
  ``levels`` were not run on these layouts. The crossing repair only swaps
  cells for larger ones of the same function and adds buffers, and the
  record port step only moves cells, but no equivalence check has seen
  the result.
- Power and IR drop: ``--only power,ir`` on trial 6 (``so_g2_t6_ir``)
  stopped with an error, because the top's grade 2 configuration reads the
  partition's whole grade 2 sign-off report
  (``build/signoff/fdc_slice_g2/report.json``), which this build folder
  does not have.
- The layout gate (``make gate-top``) and the clock report still read the
  standard grade's constraints, and the hand-off, flat timing and filter
  path checks were not run at grade 2.
- Trials 4 to 7 read the partition's grade 2 trial 3 views, copied into the
  build folder. The top must be built again on the partition's final
  views.
- The partition still runs its own copy of the SRAM clock procedure. It is
  to use ``flow/common/sram_clocks.tcl`` from integration on.
