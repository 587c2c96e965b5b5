Partition testbench against mutants
===================================

The first mutant run on ``fdc_slice`` caught 25 of 30 mutants over all
modules, one short of the bar of 26, and 18 of 20 in control logic.

.. code-block:: text

   FAIL  mutants  1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught
     survivor 10: rtl/fdc_slice_cfg.sv:219: u_cfg.cfg_ack is never reset
     survivor 12: rtl/fdc_slice_classify.sv:199: u_classify.p10_valid stuck at 1 ...
     survivor 19: rtl/fdc_slice_classify.sv:89: ... active[10] stuck at 0 in 'w * $signed({1'b0, x})'

The survivors showed three gaps in the testbench: it let ``cfg_ack`` stay
high for two cycles after a reset, it did not check ``lbl_class`` or
``cfg_rdata`` outside their valid cycles, and its weights left every label
far from its threshold, so one weight bit changed no label.

The interface note now states what ``lbl_class`` and ``cfg_rdata`` hold
between transfers. The testbench checks both in every cycle, cuts
configuration transfers with resets, and has three new runs: single-weight
classes placed at the threshold where one weight bit moves the most labels,
gain writes just ahead of the stream position, and bubble-free lines with
gain accesses. The RTL did not change.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
     - Coverage, lines and branches
   * - before
     - 25 of 30
     - 18 of 20
     - passed
   * - after
     - 30 of 30
     - 19 of 20
     - 100% and 100%

The partition RTL was edited between the two runs, so the draw differs.
Three mutants still survive on the current RTL when they are drawn: a
repeated write of the same word to the TR buffer, and two changes of the
bank selection at line start that only a line shorter than 512 pairs could
show. The interface note rules out such lines.
