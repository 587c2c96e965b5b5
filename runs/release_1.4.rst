Release 1.4 runs
================

Release 1.4 is commit ``b0041b5``: release 1.3's partition and a new top
layout, built from the top RTL with its reset crossings and restart counts
mended (design review, section Release 1.4), and signed off at both speed
grades. This record holds the sign-off and release runs and the figures
against release 1.3. The new tests are in the records "Restart and
read-reset tests" and "Reset crossing simulations".

Layout
------

The flow, constraints and settings are release 1.3's. Only the top's
synthesis netlist changed: the read word, the request fields and the
partition port fields lose their reset, the camera events gain a mask, and
the drop counter block takes the start cycle's step. Synthesis gave 14,134
cells (13,405 without buffers and ties, against 13,526), and the top was
laid out once, against grade 2's constraints, from release 1.0's floorplan
and pins. The partition was rebuilt from the same sources and gave release
1.3's final DEF (``92768448b722``) and views byte for byte. The top's final
DEF is ``3bea4ab8419e``; the same DEF came out of a build in the working
tree before the run.

Sign-off run
------------

Run signoff-b0041b5 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone
of ``b0041b5`` with an empty ``build/`` and an empty HOME, in a folder
beside the locked limits, so the lock check applies. It took 1 h 34 min,
with ``.ci/run`` on the same commit beside it for its first 38 minutes.

.. code-block:: text

   SIGNOFF PASS fdc_slice: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fdc_slice_g2: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fdc_top: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS fdc_top_g2: 31 passed; not applicable: frozen, faults, record

The script ended with 28 of its 29 steps passed (the new step
``crossing-sims`` among them). The clock report failed, as in release 1.3,
on clock tree leaf buffers that drive nothing: the partition's same three
(``clkbuf_leaf_31_clk``, ``_33_clk``, ``_53_clk``) and two at the top
(``clkbuf_leaf_50_clk_core``, ``_62_clk_core``), left by the SRAM clock
step. ``runs/signoff.csv`` was renewed for all four configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdc_top``, 1.3
     - ``fdc_top``, 1.4
     - ``fdc_top_g2``, 1.3
     - ``fdc_top_g2``, 1.4
   * - setup at func slow (ns)
     - +0.762 (flat +0.762)
     - +0.910 (flat +0.910)
     - +0.084 (flat +0.085)
     - +0.232 (flat +0.233)
   * - hold at fast (ns)
     - +0.100 (flat +0.084)
     - +0.090 (flat +0.084)
     - +0.100 (flat +0.084)
     - +0.090 (flat +0.084)
   * - shift setup at slow (ns)
     - +2.115
     - +2.410
     - +1.415
     - +1.710
   * - static IR drop (summed with the partition)
     - 0.031% (0.044%)
     - 0.039% (0.040%)
     - 0.034% (0.044%)
     - 0.043% (0.044%)
   * - sign-off ``power_mw``
     - 78.571
     - 78.349
     - 86.057
     - 85.812
   * - cells without buffers and ties (all levels)
     - 13,526 (100,806)
     - 13,405 (100,685)
     - same layout
     - same layout
   * - coverage, lines / branches
     - 99.795% / 98.990%
     - 99.794% / 98.992%
     - same
     - same
   * - mutants, all / control, default draw
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - same
     - same

The partition's figures are release 1.3's: setup +0.882 ns (+0.510 ns at
grade 2), hold +0.084 ns, shift setup +37.093 ns, IR drop 0.038% (0.042%),
utilization 61.0%, ``power_mw`` 17.739 (19.477) mW, coverage 100% and 100%,
mutants 30 of 30 and 19 of 20.

The worst grade 2 setup is now ``scan_out[1]`` in the functional mode
(+0.232 ns), with ``rec_tdata[21]`` next (+0.265 ns); the ``rec_tready``
path into the ``rec_tdata`` registers that bound release 1.3 (+0.084 ns)
is no longer the worst. The default mutant draw of the top has the
survivors of release 1.2's draw (6, 18 and 28 over all modules, 104 in
control), whose reasons stand in the record "Top clock gating".

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.4
   * - strict antenna deck, worst ratio, top / partition
     - 198.71 / 198.17
     - 198.72 / 198.17
   * - filter paths, close path setup at func slow, standard / grade 2 (ns)
     - +1.855 / +1.177
     - +2.427 / +1.749
   * - trigger report, worst output, standard / grade 2 (ns)
     - +2.820 / +2.150
     - +1.380 / +0.700
   * - coupling bound
     - pass at both grades
     - pass at both grades (75 and 84 checks each)
   * - top core registers' clock, mean arrival and skew at slow (ns)
     - 3.986 / 0.584
     - 4.022 / 0.547
   * - reset crossing simulations
     - (new)
     - 5 of 5 pass, and each fails on release 1.3's RTL

The trigger outputs lost 1.44 ns each because the top's hold repair put two
delay cells on each trigger output path (about 1.38 ns on ``trig_strobe[2]``),
against the zero minimum output delay at the fast corner. The budget is
still met at both grades. The hand-off checks, flat timing, summed drop,
layout gate, four-state check, scan shift, gating bench and proofs passed.

Power
-----

``make power-breakdown``, corrected reading, typical corner, on the final
layouts of this run:

====  ===========================================================  ========  ========  ========
Row   Part                                                         1.3       1.4       Target
====  ===========================================================  ========  ========  ========
a     block, partitions in place, top workload run, whole run      28.289    28.066    47.7
b     block idle, partitions in place                              4.808     4.519     16.5
c     block as sign-off counts it                                  83.444    83.222    102.4
d     partition, own workload bench                                19.306    19.306    23.5
e     block, acquisition window of the top workload run            85.137    85.088    96.336
====  ===========================================================  ========  ========  ========

All five release 1.2 targets are met at the standard grade.

Release run
-----------

Run release-b0041b5 is ``make release`` in the clone of signoff-b0041b5,
started once that run's hand-off step had written ``build/handoff``, while
its last own checks went on. It took 42 minutes:

.. code-block:: text

   SIGNOFF PASS fdc_slice: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fdc_slice_g2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fdc_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS fdc_top_g2: 32 passed; not applicable: frozen, faults

The top's bench took 50 to 58 s of runs there, with four runs of the
command side by side, against 42 and 43 s in the sign-off run; the command
notes that over 40 s, and passes.

CI
--

``.ci/run`` on a clean clone of ``b0041b5`` with an empty HOME
(run ci-b0041b5), beside the sign-off run: 25 passed, 0 failed.
