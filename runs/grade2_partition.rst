Grade 2 partition trials
========================

The partition ``fdc_slice`` is closed at speed grade 2 (``clk`` at 7.143 ns,
0.214 ns setup uncertainty) on one layout built against the grade 2 func
mode, and the same layout signs off at the standard grade (7.843 ns). This
record gives each trial layout with its slack by path class at both grades,
its cells and utilization, and the clock arrival at each SRAM against its
read registers.

Method
------

Each trial is built in the worktree with ``make slice-finish slice-views``
(four threads, three for trial 2) from release 1.2's synthesis netlist, which
was not rebuilt. Sign-off judges the final layout twice, each run into its
own folder under ``build/``::

   signoff run signoff/fdc_slice_g2.toml --only slack,electrical,clocks --out build/so_g2_tN
   signoff run signoff/fdc_slice.toml --only slack,electrical,clocks --out build/so_std_tN

The path classes come from ``scripts/path_classes.sh``, which times the
sign-off run's netlist and parasitics in OpenSTA with one grade's mode
files, one session per mode and corner, and ``scripts/path_classes_table.py``.
Setup is read at func slow. Hold is the worst of both modes at slow and fast.
On port paths the class figures can differ from sign-off's by up to 25 ps,
because that session picks another register as the reference of the port
budgets. Sign-off's figures rule where the two differ.

Utilization is that of ``scripts/check_floorplan.py`` on the final DEF.
Cells are the final DEF's instances less fill cells, tap cells and macros.
The abstract of each trial was compared with release 1.0's by
``scripts/compare_abstract.py``, as ``make handoff-abstract-slice`` does.

Trials
------

==========  ===========  ========================================  ===============  ===============  ======  ======
Trial       Commit       Change                                    Grade 2 setup /  Standard setup   Cells   Util.
                                                                   hold (ns)        / hold (ns)
==========  ===========  ========================================  ===============  ===============  ======  ======
release     ``8c3830a``  release 1.2 layout, built against the     -0.406 / +0.075  +0.272 / +0.075  27,316  61.2%
1.2                      standard grade
1           ``c13871a``  layout built against grade 2              -0.407 / +0.060  +0.271 / +0.060  27,453  61.1%
2           ``514e30a``  SRAM clocks 0.6 ns ahead of their read    +0.183 / +0.082  +0.665 / +0.082  26,879  60.8%
                         registers at slow
3           ``13a197d``  the lead raised to 0.8 ns                 +0.325 / +0.080  +0.764 / +0.080  26,829  60.8%
4           ``876a1e3``  no tolerance on the 0.8 ns lead           +0.510 / +0.084  +0.882 / +0.084  26,794  60.9%
==========  ===========  ========================================  ===============  ===============  ======  ======

Trial 1 also missed recovery by 0.044 ns at grade 2 (``rst_n`` to
``u_cfg.shadow_weight[2][4][7]``, four endpoints). Electrical and clocks
passed at both grades in every trial, and the abstracts of trials 2 to 4
equal release 1.0's (136 pins, 5 obstruction shapes, antenna values aside).

=================  ===================================  =========================================
Trial              Sign-off runs                        Layout and views
=================  ===================================  =========================================
release 1.2        ``probe/slice_g2``, signoff-8c3830a  release 1.2 final layout
1                  ``so_g2_t1``, ``so_std_t1``          ``trials/t1``
2                  ``so_g2_t2``, ``so_std_t2``          ``trials/t2``
3                  ``so_g2_t3``, ``so_std_t3``          ``trials/t3``
4                  ``so_g2_t4``, ``so_std_t4``          ``trials/t4``
=================  ===================================  =========================================

The folders are under ``/var/cache/isernia-fdc/wt-slice2``, except the
grade 2 run on release 1.2's layout, which is
``/var/cache/isernia-fdc/probe/slice_g2``. Release 1.2's standard figures
are those of sign-off run signoff-8c3830a in ``runs/signoff.csv``.

Slack by class
--------------

Worst slack in ns. The release 1.2 column was timed on the layout of that
run with the same scripts.

=====================================  ===========  ======  ======  ======  ======  ========
Setup at slow                          Release 1.2  1       2       3       4       4, std.
=====================================  ===========  ======  ======  ======  ======  ========
line buffer BF, ``B_DOUT`` to word     -0.406       -0.384  +0.183  +0.325  +0.510  +1.188
line buffer DF, ``B_DOUT`` to word     -0.382       -0.343  +0.305  +0.545  +0.554  +1.232
line buffer TR, ``B_DOUT`` to word     -0.370       -0.407  +0.220  +0.356  +0.559  +1.237
gain table, ``A_DOUT`` to read word    -0.256       -0.269  +0.399  +0.517  +0.610  +1.288
input ``pix_valid``                    +0.342       +0.302  +0.405  +0.501  +0.611  +0.889
input ``cfg_req``                      +0.382       +1.352  +0.859  +0.718  +0.798  +1.076
input ``rst_n`` (recovery)             +0.608       -0.020  +0.561  +0.605  +0.829  +1.207
read registers, outgoing               +1.188       +1.913  +1.447  +1.694  +1.686  +1.964
SRAM inputs                            +3.631       +3.698  +4.301  +3.878  +4.157  +4.835
all other logic                        +0.264       -0.011  +0.330  +0.522  +0.754  +1.432
=====================================  ===========  ======  ======  ======  ======  ========

=====================================  ===========  ======  ======  ======  ======
Hold, both grades                      Release 1.2  1       2       3       4
=====================================  ===========  ======  ======  ======  ======
SRAM reads (worst of four)             +2.187       +2.179  +1.953  +1.862  +1.833
inputs ``pix_valid``, ``cfg_req``,     +0.132       +0.161  +0.134  +0.128  +0.131
and ``rst_n``
read registers, outgoing               +0.122       +0.118  +0.110  +0.112  +0.116
SRAM inputs                            +0.080       +0.060  +0.084  +0.080  +0.084
all other logic                        +0.084       +0.098  +0.085  +0.092  +0.093
into read registers, shift, fast       +0.146       +0.140  +0.139  +0.143  +0.153
shift, fast (worst)                    +0.080       +0.060  +0.084  +0.080  +0.084
=====================================  ===========  ======  ======  ======  ======

The grade only changes setup, so hold is the same at both grades on one
layout. The worst hold of every trial is an SRAM input at fast
(``u_prefetch.write_gain[24]`` to ``u_gain.u_macro/A_DIN[56]`` in trial 1),
and shift hold at fast equals it.

SRAM clock arrivals
-------------------

Late arrival in ns at each SRAM's clock pins, and its lead on the mean late
arrival of its read registers (``bf_word``, ``df_word``, ``tr_word`` in
``u_linebuf``, ``read_word`` in ``u_prefetch``). The two clock pins of a
line buffer are on one net and within 1 ps of each other in trials 2 and 3.

==========  ======  ================  ================  ===============================
SRAM        Corner  Trial 1           Trial 4           Trial 4 read registers
                    arrival / lead    arrival / lead    min / mean / max
==========  ======  ================  ================  ===============================
u_buf_bf    slow    1.675 / +0.064    0.740 / +1.003    1.705 / 1.742 / 1.759
u_buf_df    slow    1.683 / +0.090    0.757 / +1.018    1.770 / 1.775 / 1.784
u_buf_tr    slow    1.731 / +0.060    0.750 / +1.044    1.779 / 1.794 / 1.829
u_gain      slow    1.736 / +0.038    0.886 / +0.927    1.771 / 1.813 / 1.838
u_buf_bf    fast    0.688 / +0.034    0.295 / +0.420    0.700 / 0.715 / 0.722
u_buf_df    fast    0.695 / +0.040    0.302 / +0.422    0.722 / 0.724 / 0.727
u_buf_tr    fast    0.695 / +0.049    0.297 / +0.436    0.725 / 0.733 / 0.747
u_gain      fast    0.709 / +0.020    0.355 / +0.386    0.725 / 0.742 / 0.751
==========  ======  ================  ================  ===============================

The targets are the mean late arrival of the read registers less 0.8 ns at
slow and less 0.3 ns at fast. On the routed layout of trial 4 every SRAM
leads by 0.93 to 1.04 ns at slow and 0.39 to 0.44 ns at fast, so all meet
their targets. Trial 3's leads were 0.78 to 1.01 ns at slow and 0.33 to
0.42 ns at fast.

Trial 1: the grade 2 constraints alone
--------------------------------------

Built against grade 2 with nothing else changed, the layout keeps release
1.2's SRAM read paths (-0.41 to -0.26 ns), because no logic sits between
``B_DOUT`` or ``A_DOUT`` and the read register and the SRAMs were clocked
only 0.02 to 0.09 ns ahead of those registers. The repair after the tree
ended on them::

   [INFO LPN-0116] The worst path runs from u_buf_tr.u_macro/B_CLK to u_linebuf.tr_word\[27\]$_DFF_P_/D, with slack -0.448.
   [INFO RSZ-0032] Inserted 499 hold buffers.

With the worst path out of reach, the repair also left ``rst_n`` as a chain
of 15 buffers, 11 of them drive 1 or 2, which missed recovery by 0.044 ns
against its 3.2 ns grade 2 budget, and one classifier path
(``u_classify.p8_gap`` to ``p9_sum_a``) at -0.011 ns.

Trials 2 to 4: each SRAM clocked ahead
--------------------------------------

``flow/fdc_slice/sram_clocks.tcl`` runs after the tree is built and before
timing repair. For each SRAM it takes the mean late arrival of the read
registers at each corner, sets the target at that less the lead (0.8 ns at
slow and 0.3 ns at fast from trial 3 on), and moves the SRAM's clock pins to a new
``sg13g2_buf_8`` of their own. The buffer is hung on the SRAM's old leaf net
first and then on each net above it in turn, until the arrival at the slow
corner meets the target (within 0.05 ns of it in trials 2 and 3). Tree
buffers left without loads are removed. The slow corner steers, and the
fast corner follows from the same net. The flow log of trial 4 gives the
choice, on estimated parasitics::

   sram_clocks: u_buf_bf slow on clknet_1_0_0_clk, arrival 0.872 ns, target 1.056 ns, read registers 1.856 ns
   sram_clocks: u_buf_df slow on clknet_1_0_0_clk, arrival 0.919 ns, target 1.053 ns, read registers 1.853 ns
   sram_clocks: u_buf_tr slow on clknet_1_0_0_clk, arrival 0.930 ns, target 1.070 ns, read registers 1.870 ns
   sram_clocks: u_gain slow on clknet_2_0_0_clk, arrival 0.978 ns, target 1.075 ns, read registers 1.875 ns

The read registers keep their clock, so their outgoing paths and the shift
hold from the scan flop ahead of them stay where they were (setup over
+1.4 ns, hold +0.110 ns or more, shift hold into them +0.139 ns or more). The
earlier SRAM clock widens the SRAM input holds, and hold repair needed 264,
266 and 237 buffers instead of 499. The SRAM inputs keep at least +3.88 ns
of setup.

At a 0.6 ns lead (trial 2) the line buffer BF read was still the worst path
at +0.183 ns. Trial 3 raised the lead to 0.8 ns. BF is then the worst path
at +0.325 ns, because its buffer stopped 0.01 ns short of the target. DF went
one net higher than needed, since the net below gave only about 0.74 ns, and
leads by 1.0 ns. That costs nothing but SRAM input setup. Trial 4 drops the
tolerance, so that BF and TR also climb to a level 1 net of the tree. Every
SRAM read then has over +0.51 ns at grade 2, and BF's is still the worst
path of the partition (+0.510 ns). The next classes are ``pix_valid``
(+0.611 ns) and the gain read (+0.610 ns).

With the reads in reach, the repair closed the reset tree (+0.56 to
+0.83 ns of recovery) and the classifier paths (+0.33 to +0.75 ns).

Other checks
------------

=================================================  ==========  ============================================
Check                                              Trial       Result and run
=================================================  ==========  ============================================
sign-off routing, antenna, DRC, LVS (grade 2)      3           pass, ``so_g2_t3_layout`` (DRC took 37 min)
sign-off routing, antenna, DRC, LVS (grade 2)      4           pass, ``so_g2_t4_layout`` (DRC took 44 min)
sign-off power and IR drop (standard grade)        4           pass, 17.739 mW against release 1.2's
                                                               17.672 mW (signoff-8c3830a), 0.038% drop,
                                                               ``so_std_t4_power``
layout gate, standard grade (``make gate-slice``)  3           pass, +0.764 / +0.080 ns
layout gate, grade 2 func mode (by hand)           3           pass, +0.325 / +0.080 ns
=================================================  ==========  ============================================

The gate is not yet set to the grade 2 mode in the Makefile. It was run on
trial 3 with ``scripts/flow_gate.py`` and ``--sdc
constraints/grade2/fdc_slice_func.sdc``, the rest of its command as
``make gate-slice`` gives it.

Not checked
-----------

- DRC, LVS, antenna and routing on trials 1 and 2, power and IR drop on
  trials 1 to 3, and the remaining sign-off checks on every trial.
- ``make power-breakdown`` against the five power targets.
- The top with these views, and flat timing across the levels.
- ``make clock-report`` on the trial layouts. The SRAM arrivals above come
  from the class sessions, and sign-off's clocks check passed.
- The layout gate (``make gate-slice``) still times the partition with the
  standard grade's func mode.
- The views are written from the final SDC, which is grade 2's. Whether the
  timing models differ between the grades (the setup uncertainty, for
  example) was not compared.
