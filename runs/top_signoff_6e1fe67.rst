First whole sign-off run of the top
===================================

The top built from commit ``6e1fe67`` was the first to go through a whole
run of the sign-off command with the partition's passing run beside it.
Every check but one passed, DRC (main rules, as at a release), LVS and the
levels check among them.

.. code-block:: text

   FAIL  antenna  0 of 1 items passed
     fail nets: 1 nets break an antenna rule: net4991 on Metal4 at u_slice3/pix_tag[2]
     (ratio 209.35, at most 200.00)
   SIGNOFF FAIL fdc_top (not signed off): 29 passed; failed: antenna
   setup_slack_ns 0.103  hold_slack_ns 0.106  ir_drop_pct 0.059  drc_violations 0
   power_mw 130.7  logic_cells 16130  all_levels_cells 109434

The failing net is a pixel net into a partition pin on the channel between
the partition columns, which has no row for a diode. The ECO moves such nets
above Metal4 when its estimate of their lower-metal area passes a share of
the limit. That estimate counts wire area only and read this net below the
share of 0.75 (a ratio of 150), where sign-off found 209. The share is now
0.5, in the commit after this run.

Two earlier whole runs of the top were cut off or failed before they could
judge DRC: one on ``structure`` (the unread AHB inputs and the scan tails
that kept the ports' names) and one on the partition's report path. The cell
audit of the routed top also found four ``sg13g2_inv_16`` on data nets, put
there by the flow step that repairs timing after placement, which loads the
design without the dont-use list. A pre-step hook now sets it.

The project's own checks across the levels, on this run and the partition's
run ``signoff-e057fb8``:

.. code-block:: text

   flat timing: 71 passed, 0 failed
     func_slow  setup all  flat 0.085  own 0.103
     func_fast  hold  all  flat 0.030  own 0.106
     shift_slow setup all  flat 0.386  own 0.494
   summed drop: 16 passed, 0 failed
     sum/VDD/u_slice1  0.04308 % inside + 0.00419 % at its pins = 0.04727 % of 1.2 V, at most 3

Flat timing is worse than the top's own run by up to 0.108 ns in shift mode,
because the top times the partitions by their Liberty views. It stays
positive everywhere.
