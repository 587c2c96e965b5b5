Release 1.3 runs
================

Release 1.3 is commit ``d8684a1``: one layout of each level, built against
speed grade 2's constraints, signed off at the standard grade (127.5 MHz)
and at grade 2 (140 MHz) (plan, section Release 1.3: speed grade 2). This
record holds its sign-off and release runs, the power against release
1.2's targets, the SRAM clocks and the clock trees. The trial layouts are
in the records "Grade 2 partition trials" and "Top layout at speed
grade 2".

Sign-off run
------------

Run signoff-d8684a1 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone
of ``d8684a1`` with an empty ``build/`` and an empty HOME, in a folder
beside the locked limits, so the lock check applies. It took 1 h 37 min,
with ``make ci`` on the same commit beside it for the first 50 minutes.
The four configurations signed off:

.. code-block:: text

   SIGNOFF PASS fdc_slice: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fdc_slice_g2: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fdc_top: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS fdc_top_g2: 31 passed; not applicable: frozen, faults, record

The script ended with 27 of its 28 steps passed. The step that failed is
the clock report (below). ``runs/signoff.csv`` was renewed by ``--record``
for all four configurations and is committed as that run wrote it, and
the record step found every recorded figure of the four runs in it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdc_slice``
     - ``fdc_slice_g2``
     - ``fdc_top``
     - ``fdc_top_g2``
   * - setup at func slow (ns)
     - +0.882
     - +0.510
     - +0.762 (flat +0.762)
     - +0.084 (flat +0.085)
   * - hold at fast (ns)
     - +0.084
     - +0.084
     - +0.100 (flat +0.084)
     - +0.100 (flat +0.084)
   * - shift setup at slow (ns)
     - +37.093
     - +37.093
     - +2.115
     - +1.415
   * - static IR drop
     - 0.038%
     - 0.042%
     - 0.031% (summed 0.044%)
     - 0.034% (summed 0.044%)
   * - sign-off ``power_mw``
     - 17.739
     - 19.477
     - 78.571
     - 86.057
   * - cells without buffers and ties
     - 21,820
     - 21,820
     - 13,526
     - 13,526
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 99.795% / 98.990%
     - 99.795% / 98.990%
   * - mutants, all / control, default draw
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The final DEFs are ``92768448b722`` (partition) and ``5a4214cbc1ce`` (top),
the first twelve digits of their SHA-256. The partition is at 61.0%
utilization (sign-off's figure; the floorplan check reads 60.1% on the
placed design), against 62%.

The grade 2 partition runs its bench at 7.143 ns (``designs/fdc_slice_g2.json``).
The grade 2 top runs the locked bench at the standard period, since 3 of
its 6 runs fail at 7.143 ns: the top's test cases set trigger periods and
tag windows in core cycles for the standard grade, and the bench's camera,
which keeps its 10 ns clock, then misses its tag windows
(``STATUS.FRAMING``). The grade 2 top's power check runs the workload at
7.143 ns on the vectors that the model writes for that period
(``tests/cases/grade2``, trigger period 724 cycles), and its bench passes
there.

Own checks
----------

Every step ran at both grades where it times. Passed: audit, floorplan,
equivalence, scan shift, four-state run, ``FILTER_COUNT`` preload, the
partition clock gate bench and its five failing cases, the gated top and
the flat-field unit against release 1.1 with their failing cases, the
layout gate at both grades, the trigger report at both grades (every
trigger output +2.150 ns or more) with its failing cases, the strict
antenna deck on both GDS (worst ratio 198.17 in the partition and 198.71
in the top's own wiring, none at 200) with its failing case, flat timing
and summed drop at both grades, the power breakdown and its case, the
coupling bound at both grades (84 checks each) and its cases, hand-off
and its checks (each grade's constraints against its own run), and the
filter paths at both grades (all 36 figures positive at each; close path
+1.855 ns standard, +1.177 ns grade 2 at func slow; worst hold +0.138 ns).

The clock report failed at both grades on one item of each session: five
clock tree leaf buffers drive nothing, so their nets carry no parasitics.

.. code-block:: text

   FAIL  func_slow/parasitics   3 clock network drivers without full parasitics clkbuf_leaf_31_clk/X,clkbuf_leaf_33_clk/X,clkbuf_leaf_53_clk/X
   FAIL  func_slow/parasitics   2 clock network drivers without full parasitics clkbuf_leaf_56_clk_core/X,clkbuf_leaf_95_clk_core/X

In the final DEFs each of these nets holds its driver alone. The SRAM
clock step moves the SRAM clock pins off their leaf nets and removes tree
buffers left without loads, but these five stayed; the cause was not
traced. Sign-off's checks pass with them, and every other item of the
report passed. They stay in the release layouts. The fix, removing clock
buffers without loads after the repair that follows the SRAM clock step,
is not made.

SRAM clocks
-----------

Late clock arrival at each SRAM's clock pin against its read registers,
from ``make clock-report`` on the final layouts (the arrivals are the same
at both grades). Read setup is the standard grade's; grade 2 takes 0.7 ns
from it.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Slow: SRAM / read registers min, mean, max (ns)
     - Lead over the earliest, slow / fast
     - Read setup, slow (ns)
     - Outgoing setup, slow (ns)
     - Shift hold into the read registers, fast (ns)
   * - ``u_gain``
     - 0.886 / 1.771, 1.813, 1.838
     - +0.885 / +0.369
     - +1.288
     - +3.385
     - +0.169
   * - ``u_buf_bf``
     - 0.740 / 1.705, 1.742, 1.759
     - +0.966 / +0.405
     - +1.188
     - +1.968
     - +0.153
   * - ``u_buf_df``
     - 0.757 / 1.770, 1.775, 1.784
     - +1.013 / +0.420
     - +1.232
     - +5.956
     - +0.154
   * - ``u_buf_tr``
     - 0.750 / 1.779, 1.794, 1.829
     - +1.029 / +0.428
     - +1.237
     - +6.311
     - +0.166
   * - ``u_record_fifo.u_rec_lo``
     - 2.989 / 3.744, 3.755, 3.765
     - +0.755 / +0.295
     - +0.966
     - +4.844
     - +0.197
   * - ``u_record_fifo.u_rec_hi``
     - 2.810 / 3.692, 3.717, 3.742
     - +0.882 / +0.329
     - +1.069
     - +4.640
     - +0.166

The top's core registers see the clock at a mean of 3.986 ns (late, slow)
with a register skew of 0.584 ns, against 4.257 and 0.648 ns in release
1.2. The record "Top layout at speed grade 2", section Clock insertion
delay, says where the insertion delay comes from.

Path classes on the release layouts
-----------------------------------

Worst setup of each path class of the plan at the slow corner, in ns, on
the parasitics of the four sign-off runs (``scripts/path_classes.sh`` for
the partition, ``make top-classes`` for the top, run by hand on the
sign-off outputs after the run; port paths can read a few ps off sign-off,
whose figures rule).

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - Standard
     - Grade 2
   * - BF, DF, TR line buffer reads
     - partition
     - +1.188, +1.232, +1.237
     - +0.510, +0.554, +0.559
   * - gain table read
     - partition
     - +1.288
     - +0.610
   * - ``pix_valid``, ``cfg_req``, ``rst_n`` inputs
     - partition
     - +0.889, +1.076, +1.207
     - +0.611, +0.798, +0.829
   * - read registers, outgoing
     - partition
     - +1.964
     - +1.686
   * - all other logic
     - partition
     - +1.432
     - +0.754
   * - record FIFO reads, ``u_rec_lo``, ``u_rec_hi``
     - top
     - +0.966, +1.069
     - +0.288, +0.391
   * - ``rec_tdata`` and ``rec_tlast`` outputs
     - top
     - +1.808
     - +1.130
   * - ``rec_tready`` into the ``rec_tdata`` registers
     - top
     - +0.762
     - +0.084
   * - AHB read crossing (7.8 and 7.1 ns bounds)
     - top
     - +2.115
     - +1.415
   * - ``label_invalid``
     - top
     - +1.784
     - +1.106
   * - paths to the partition pins
     - top
     - +2.318
     - +1.640
   * - read registers, outgoing
     - top
     - +4.640
     - +3.962

Hold is the same at both grades (sign-off's worst at fast: +0.084 ns in
the partition, +0.100 ns at the top). The ``rec_tdata`` registers see the
clock at 3.535 to 3.628 ns at slow, before the mean of the core registers
(3.797 ns, midway between early and late arrival as this session reads it).

Clock trees
-----------

From ``make clock-report`` and ``make clock-report-g2`` in the same run.
The trees are one layout's, so latency and skew are the same at both
grades; the gate enables are timed against each grade's period. Latency is
the late arrival at the sinks in ns (minimum, mean, maximum), register skew
the spread over the registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency, slow
     - Register skew, slow / fast
     - Worst gate enable setup at slow, standard / grade 2
   * - ``clk`` (partition)
     - 0.740 / 1.791 / 1.879
     - 0.173 / 0.073
     - +1.072 / +0.794
   * - ``clk_core`` (top)
     - 1.873 / 3.982 / 4.277
     - 0.584 / 0.295
     - +0.917 / +0.239
   * - ``clk_cam``
     - 1.333 / 1.369 / 1.407
     - 0.074 / 0.054
     - +6.196 / +6.196
   * - ``clk_ahb``
     - 0.735 / 0.739 / 0.746
     - 0.011 / 0.011
     - no gates

The partition's earliest sinks are its SRAM clock pins (0.740 ns at slow),
and the top's its partition clock pins (1.873 ns).

Power
-----

``make power-breakdown`` in the same run, at the standard grade, corrected
reading at the typical corner:

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.2
     - Release 1.3
     - Target, at most
     - Timer, 1.3
   * - a. block in place, whole workload run
     - 28.195
     - 28.289
     - 47.7
     - 23.773
   * - b. block idle
     - 4.883
     - 4.808
     - 16.5
     - 6.207
   * - c. block as sign-off counts it
     - 83.263
     - 83.444
     - 102.4
     - 78.124
   * - d. partition, own workload bench
     - 19.234
     - 19.306
     - 23.5
     - 17.633
   * - e. block in place, acquisition window
     - 85.100
     - 85.137
     - 96.336
     - 79.090

All in mW; all five targets are met. Sign-off's ``power_mw`` is 17.739 and
78.571 mW at the standard grade and 19.477 and 86.057 mW at grade 2.

Continuous integration
----------------------

Run ci-d8684a1 is ``.ci/run`` on a clean clone of ``d8684a1`` with an empty
HOME, beside the sign-off run: 24 passed, 0 failed, about 50 minutes.
Its early checks and layout gates judge grade 2.

Release run
-----------

Run release-d8684a1 is ``make release`` in the same clone after the
sign-off run, started while that run's last own checks went on (31
minutes). The four release runs signed off, and the script's steps all
passed (8 of 8):

.. code-block:: text

   SIGNOFF PASS fdc_slice: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fdc_slice_g2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fdc_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS fdc_top_g2: 32 passed; not applicable: frozen, faults

The record check is included in each, against ``runs/signoff.csv`` as the
sign-off run renewed it.
