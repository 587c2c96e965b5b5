Isernia-FDC release 1.3
=======================

Release 1.3 is commit ``d8684a1``. It signs off one layout of each level
at two speed grades: the standard grade, with ``clk_core`` at 127.5 MHz
(7.843 ns), and grade 2 at 140 MHz (7.143 ns). The function, the register
map, the latencies in cycles, the outlines, pins and abstracts and every
other target are those of release 1.2. A clean checkout of the release commit
gave SIGNOFF PASS at all four configurations (both levels at both grades) in
``make signoff``, with the lock check passing, and in the sign-off
command's release run (``make release``). The runs are recorded in
``runs/release_1.3.rst``.

Release 1.2 stays ``8c3830a``, release 1.1 ``658ad66`` and release 1.0
``4962670``, each built by ``make signoff`` on a checkout of its commit.

What changed
------------

Speed grade 2 (plan, section Release 1.3: speed grade 2; integration notes,
section Speed grades):

- Each grade's figures (core period, setup uncertainty, crossing bound,
  partition port budgets) stand in its own ``fdc_grade.sdc``, and the grade
  2 mode files in ``constraints/grade2/`` read the standard ones with them.
  ``signoff/fdc_slice_g2.toml`` and ``signoff/fdc_top_g2.toml`` judge the
  same GDS, netlists and RTL against the grade 2 limits.
- Both layouts are built against grade 2's constraints, from release 1.2's
  synthesis netlists. No RTL changed.
- Each SRAM is clocked ahead of its read registers: after the tree is
  built, its clock pins move to a buffer of their own, hung by query on the
  lowest net of its tree path that gives 0.8 ns (partition) or 0.9 ns (top)
  of lead at the slow corner.
- The top's AHB read crossing is sized by script after the tree, the
  ``rec_tdata`` registers and their ``rec_tready`` fan-out are placed at the
  east record pins, and the layout holds the partition output pins to
  250 fF.
- The grade 2 top's bench runs at the standard period, because the top's
  test cases set trigger periods and tag windows in core cycles for the
  standard grade. Its power is taken from the workload at 7.143 ns on
  vectors that the model writes for that period (``tests/cases/grade2``).

Checks added or extended: ``make signoff`` and ``make release`` run all four
configurations; the hand-off writes each grade's constraints into a folder
of its own and checks each against its own run; ``make clock-report-g2``,
``make flat-timing-g2``, ``make top-paths-g2``, ``make ir-sum-g2`` and
``make coupling-bound-g2``; the clock report's SRAM table (each SRAM's clock
against its read registers, with a lead bound); the strict antenna deck,
the coupling bound and the trigger report as steps of ``make signoff``;
the gate bench's gain prefetch cases; ``make equiv-gating-flat``. CI's early
checks and layout gate judge grade 2.

Figures
-------

From run signoff-d8684a1 (``make signoff`` on a clean checkout of the
release commit).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3, standard grade
     - Release 1.3, grade 2
   * - ``fdc_slice`` setup / hold (ns)
     - +0.272 / +0.075
     - +0.882 / +0.084
     - +0.510 / +0.084
   * - ``fdc_top`` setup / hold, flat across the levels (ns)
     - +0.159 / +0.080
     - +0.762 / +0.084
     - +0.085 / +0.084
   * - scan shift setup at 20 MHz, partition / top (ns)
     - +36.882 / +0.399
     - +37.093 / +2.115
     - +37.093 / +1.415
   * - static IR drop, partition / top / summed
     - 0.058% / 0.037% / 0.061%
     - 0.038% / 0.031% / 0.044%
     - 0.042% / 0.034% / 0.044%
   * - sign-off ``power_mw``, partition / top
     - 17.671 / 78.406
     - 17.739 / 78.571
     - 19.477 / 86.057
   * - cells without buffers and ties, partition / top
     - 21,820 / 13,527
     - 21,820 / 13,526
     - same layout
   * - partition utilization
     - 61.3%
     - 61.0%
     - same layout
   * - filter paths, close path setup at func slow
     - +1.951 ns
     - +1.855 ns
     - +1.177 ns

The power targets of release 1.2 are met at the standard grade on the new
layouts (``make power-breakdown``, corrected reading): 28.289, 4.808,
83.444, 19.306 and 85.137 mW against 47.7, 16.5, 102.4, 23.5 and 96.336 mW.
Outlines, pins and abstracts equal release 1.0's (antenna values aside),
and the port budgets, label latency (11 cycles), line budget (544 cycles),
antenna, DRC and LVS, the cell audit, the partition channels and the PLL
keep-out pass as before. Coverage and the default mutant draws are those
of release 1.2 (the RTL did not change).

Known limits
------------

- The clock report finds five clock tree leaf buffers that drive nothing,
  left by the SRAM clock step, so that step of ``make signoff`` failed
  (27 of 28 steps passed). Sign-off passes with them; the flow fix is not
  made.
- The grade 2 top closes by +0.084 ns at ``rec_tready``, a path that moved
  by 0.17 ns with a change of repair margin.
- The grade 2 top runs the locked bench at the standard period, because
  its test cases are set in core cycles for that period, and takes its
  power from a grade 2 workload that the model writes.
- The top's mutant check at seed 3 stays under its bar for all modules, as
  in release 1.2; seeds were not drawn again, since the RTL did not change.
- The limits of release 1.0 stand (``doc/release_1.0.rst``, section Known
  limits): DRC without density or fill, the coupling over the partitions
  an estimate, the restricted Liberty from a newer kit release, and the
  random-cycle compare points of the partition's RTL check (603 of
  11,549).
