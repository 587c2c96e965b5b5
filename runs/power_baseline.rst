Power baseline
==============

``make power-breakdown`` splits the power of both levels at the corner and
activity of sign-off's figure: typ_1p20V_25C, mode ``func``, parasitics
extracted from each final DEF, and the ``+test=workload`` run of each level's
sign-off bench on the final netlist. It gives the split by kind, by clock
domain and, at the top, by unit, the flop counts that bound clock gating,
each SRAM's chip-select share, and the same split for an idle block.

Main line
---------

The main line's baseline is run ``power-6ca61d2``: ``make power-breakdown
power-breakdown-case`` at commit ``6ca61d2`` on a clean tree, with the inputs
pointed at the final layouts and reports of sign-off run signoff-eec7c3d
(partition DEF ``ec612239f529``, top DEF ``684e6e40c72a``)::

   F=/var/cache/isernia-fdc/final/build
   make power-breakdown power-breakdown-case POWER_SLICE_FINAL=$F/fdc_slice/final \
     POWER_TOP_FINAL=$F/fdc_top/final POWER_SLICE_VIEWS=$F/fdc_slice/views \
     POWER_SLICE_REPORT=$F/signoff/fdc_slice/report.json POWER_TOP_REPORT=$F/signoff/fdc_top/report.json

It wrote into ``build/power`` of its own checkout. Its tables are
``runs/power_tables_6ca61d2.rst``, written by ``scripts/power_breakdown.py``
in that run and committed as it wrote them. Every activity file of the run
is byte for byte the one of sign-off's step ``power-breakdown`` in
signoff-eec7c3d, and so are the timer's figures, so the timer's columns
below equal that step's (``runs/power_tables_eec7c3d.rst``). The corrected
columns weigh the pins that the timer misreads again (section Caveats). In
mW at typ_1p20V_25C:

.. list-table::
   :header-rows: 1

   * - Part
     - Clock network
     - Registers
     - Logic
     - SRAMs
     - Leakage
     - Total, corrected
     - Total, timer
     - Idle, corrected
     - Idle, timer
   * - ``fdc_slice``, own bench
     - 10.448
     - 1.858
     - 2.507
     - 10.706
     - 0.007
     - 25.527
     - 26.104
     - 9.434
     - 14.755
   * - ``fdc_top`` cells
     - 17.425
     - 0.304
     - 0.532
     - 0.137
     - 0.006
     - 18.405
     - 26.621
     - 17.400
     - 27.020
   * - ``fdc_top``, partitions in place
     - 56.610
     - 1.921
     - 2.813
     - 11.945
     - 0.033
     - 73.323
     - 95.041
     - 55.137
     - 86.038
   * - ``fdc_top``, partitions as 4 x own bench
     - 59.217
     - 7.738
     - 10.562
     - 42.961
     - 0.033
     - 120.511
     - 131.039
     - 55.137
     - 86.039

The power recovery job is judged on the corrected totals, 25.527 mW for
the partition on its own bench and 120.511 mW for the block counted as
sign-off counts it, on these inputs and runs. Sign-off's ``power_mw``
(26.155 and 131.164 mW in signoff-eec7c3d) is reported beside them but
carries the timer's errors (section Caveats), which would credit clock
gating with up to twice what it saves on the flops and hide most of an SRAM
access that is saved. Sign-off has no bar on power, so it passes either way.

The corrected reading moves the split more than the totals. The flops'
clock pins fall from 9.609 to 5.856 mW in the partition and from 17.852 to
9.540 mW in the top's cells, while the SRAMs rise from 7.108 to 10.706 mW in
the partition. Idle, the block draws 55.1 mW corrected, 75% of its 73.3 mW
in place on the workload, where the timer read idle as 91% of busy. The
top's own cells no longer read more idle than busy (17.400 against
18.405 mW).

The make target ``power-breakdown-case`` stopped, as it must, on a missing
partition activity file in the same run.

The sections from Run on describe the method and discuss the figures of the
development run ``power-rel11`` on the release 1.1 layouts, as the timer
read them before the correction. Clock domain, unit, gating and chip-select
tables of the main line are in the generated file named above.

Release 1.2 baseline
--------------------

Release 1.2 recovers power by clock gating. Its targets are judged on the
corrected figures of the breakdown, against the baselines and targets held
in ``flow/power/targets_1.2.json``, which the breakdown reads.

The top's workload run loads the gain tables for its first 747 us, so the
whole-run figure says little about acquisition. The acquisition window opens
at the first rising edge of ``trig_line`` in that run, 747,098.228 ns, and
lasts 272,280.928 ns to its end. It is counted in a third run of the top's
sign-off bench, with ``+test=workload +power_from_ns=747098.228``, and the
other runs keep their windows. The probe records the time of the first
rising edge of ``trig_line``, and the run stops unless that edge falls on
the first picosecond of the window, so a changed bench or netlist cannot
move the window unnoticed.

Run ``power-2204aa7`` is ``make power-breakdown power-breakdown-case`` at
commit ``2204aa7`` on a clean tree, with the inputs and command of section
Main line. It took 16 min 13 s at 4 threads, 241 s of it in the top's
whole-run simulation and 430 s in the acquisition run. Its tables are
``runs/power_tables_2204aa7.rst``, written by ``scripts/power_breakdown.py``
in that run and committed as written. Every table of ``power-6ca61d2`` comes
out figure for figure, from the same activity files. Only the SPEF files
differ, in their date line. In mW at typ_1p20V_25C:

.. list-table::
   :header-rows: 1

   * - Row
     - Part
     - Corrected
     - Timer
     - Sign-off ``power_mw``
     - Target, at most
   * - a
     - block, partitions in place, top workload run, whole run
     - 73.323
     - 95.041
     -
     - 47.7
   * - b
     - block idle, partitions in place
     - 55.137
     - 86.038
     -
     - 16.5
   * - c
     - block as sign-off counts it, 4 x partition own bench and top cells
     - 120.511
     - 131.039
     - 131.164
     - 102.4
   * - d
     - partition, own workload bench
     - 25.527
     - 26.104
     - 26.155
     - 23.5
   * - e
     - block, partitions in place, acquisition window
     - 120.420
     - 130.597
     -
     - 96.336

The corrected 120.420 mW is the baseline of row e, and its target is 80% of
it. In the window each partition in place draws 24.9 mW corrected, close to
the 25.5 mW of its own bench and against 13.7 mW over the whole run, and the
top's cells draw 20.7 mW. The SRAMs take 43.3 mW of the block's 120.4 mW.

The top has no clock gate yet, so the table of the top's flops and
partitions behind each clock gate holds one ungated row a run: 3,733 flops,
3,134 of them with an enable, and the four partitions, with 9.540 mW of flop
clock pins on the workload run. The trace and the table were tried on a copy
of the final top netlist edited by hand and not kept, with one
``sg13g2_slgcp_1`` ahead of the clock pin of ``u_slice0`` and one ahead of
five ``u_slicer`` flops. ``u_slice0`` stayed a ``clk_core`` sink behind its
gate, the gate and the leaf buffer above it were placed on ``u_slice0`` by
the sinks below, and the table counted one partition and five flops behind
the gates. The breakdown now stops if the clock trace misses the clock pin
of a partition.

``power-breakdown-case`` also runs the top's idle bench with the window set
to open at the first edge of ``trig_line``, which never comes there. In
``power-2204aa7`` both of its cases stopped as they must::

   power_breakdown: FAILED: missing partition activity file: build/power/case/missing.saif
   power_activity: fdc_top: no activity: the window opens at 20000.000 ns, and trig_line never rose in the run

A window start that misses the edge was seen to stop once, on the top's
workload run with ``+power_from_ns=745000``, which is how the start was
found::

   power_activity: fdc_top: no activity: the window opens at 745000.000 ns, and trig_line first rose at 747098.228 ns

Not checked in that run:

- In a partition in place, the flops on its ungated clock read the rate of
  the clock in the partition's own constraints (2 / 7.843 ns), not the
  toggles counted at its clock pin. This was found true and mended before
  the release 1.2 run (section Caveats, Gated clocks).
- The top's gate table was not run through the timer on a gated netlist,
  only on the hand-edited copy with made-up power. The release 1.2 run
  below ran it on the gated layouts.
- A top gate whose name starts with a unit's prefix (``u_run_merge.``, for
  example) is placed on that unit by name, even when it feeds a partition.

Release 1.2
-----------

The power-breakdown step of sign-off run signoff-8c3830a (``make
power-breakdown power-breakdown-case`` on a clean checkout of release 1.2,
``8c3830a``, on its final layouts, partition DEF ``c4d0aea3b33c`` and top
DEF ``abe3a3f6da37``) took 660 s beside the release run and CI. Its tables
are ``runs/power_tables_8c3830a.rst``, committed as the script wrote them.
The benches, windows and settings are those of the baseline runs.

.. list-table:: Release 1.2 targets (corrected reading, mW at typ_1p20V_25C)
   :header-rows: 1

   * - Row
     - Figure
     - Baseline
     - Release 1.2
     - Timer
     - Sign-off
     - Target
   * - a
     - block, partitions in place, whole workload run
     - 73.323
     - 28.195
     - 23.685
     -
     - 47.7
   * - b
     - block idle, partitions in place
     - 55.137
     - 4.883
     - 6.282
     -
     - 16.5
   * - c
     - block as sign-off counts it
     - 120.511
     - 83.263
     - 77.955
     - 78.406
     - 102.4
   * - d
     - partition, own workload bench
     - 25.527
     - 19.234
     - 17.563
     - 17.671
     - 23.5
   * - e
     - block, partitions in place, acquisition window
     - 120.420
     - 85.100
     - 79.067
     -
     - 96.336

Every row passes. Where the power went:

- The partition's own bench falls from 25.527 to 19.234 mW, 5.8 mW of it
  in the clock network (10.448 to 4.635 mW) and 0.4 mW in its logic. The flop clock pins fall
  from 5.856 to 2.078 mW and the tree buffers from 4.541 to 2.428 mW. 260
  flops stay on the free clock, and their clock pins draw 0.714 mW.
- The top's own cells fall from 18.405 to 6.325 mW on the workload run:
  flop clock pins 9.540 to 1.604 mW, tree 7.885 to 3.576 mW. The 590 flops
  on free clocks draw 1.389 mW at their clock pins, the 3,163 behind gates
  0.216 mW.
- In place, each partition falls from 13.73 to 5.47 mW on the workload run
  and to its leakage, 0.007 mW, idle. Its gate at the top passes 41.4% of
  the core clock's edges on the workload run, 94.9% in the acquisition
  window and none idle.
- In the acquisition window the partitions run almost all the time, so the
  saving there (120.420 to 85.100 mW) comes from the gates inside them and
  the top's own gates.
- The SRAM figures do not change, since gating changes no access.

The idle figure holds only the top's free-clock flops, its tree above the
gates and the gate cells (4.855 mW), with the partitions stopped. Sign-off's
own ``power_mw`` reads each level on its own bench, where no top gate stops
the partition, and carries the timer's errors.

Run
---

``power-rel11`` is ``make power-breakdown`` on a working tree of the main
line, made before the power files were committed, with the inputs pointed at
the release 1.1 layouts and at the benches that sign-off ran on them (the
checkout of ``658ad66``)::

   make power-breakdown POWER_SLICE_FINAL=$REL/build/fdc_slice/final \
     POWER_TOP_FINAL=$REL/build/fdc_top_eco/final POWER_SLICE_VIEWS=$REL/build/fdc_slice/views \
     POWER_SLICE_REPORT=$REL/build/signoff/fdc_slice/report.json \
     POWER_TOP_REPORT=$REL/build/signoff/fdc_top_eco/report.json POWER_BENCH_ROOT=$REL \
     POWER_SLICE_DESIGN=$REL/designs/fdc_slice.json POWER_TOP_DESIGN=$REL/designs/fdc_top_eco.json

with ``REL`` the release 1.1 checkout and build in ``/var/cache/isernia-fdc/rel11``.
It took 6 min 58 s at 4 threads: 10 s for the partition's two simulations,
245 s and 11 s for the top's, and about 150 s for the extraction and the 16
timing sessions. The run writes ``build/power/breakdown/power_tables.rst``,
whose tables are copied below unchanged, and ``power.json`` with the same
figures. ``make power-tables`` writes the tables again from the timer's
reports of the last run.

Generated by ``scripts/power_breakdown.py`` for power-rel11, make power-breakdown on the release 1.1 layouts and sign-off benches. Power in mW at typ_1p20V_25C in mode func, on parasitics extracted from each final DEF.

Inputs:

- ``fdc_slice`` netlist: ``/var/cache/isernia-fdc/rel11/build/fdc_slice/final/fdc_slice.v (sha256 bec4f6e234e7)``
- ``fdc_slice`` def: ``/var/cache/isernia-fdc/rel11/build/fdc_slice/final/fdc_slice.def (sha256 ec612239f529)``
- ``fdc_slice`` spef: ``build/power/fdc_slice/fdc_slice_typ.spef (sha256 679869e2db93)``
- ``fdc_slice`` workload: ``build/power/fdc_slice/workload.saif (sha256 f27f2aac207a)``
- ``fdc_slice`` idle: ``build/power/fdc_slice/idle.saif (sha256 47191c113f18)``
- ``fdc_top`` netlist: ``/var/cache/isernia-fdc/rel11/build/fdc_top_eco/final/fdc_top.v (sha256 52de843beae3)``
- ``fdc_top`` def: ``/var/cache/isernia-fdc/rel11/build/fdc_top_eco/final/fdc_top.def (sha256 d57cd4936427)``
- ``fdc_top`` spef: ``build/power/fdc_top/fdc_top_typ.spef (sha256 a8de6968e7d9)``
- ``fdc_top`` workload: ``build/power/fdc_top/workload.saif (sha256 5f6511c18da7)``
- ``fdc_top`` idle: ``build/power/fdc_top/idle.saif (sha256 edff668e16fe)``

On the main line the defaults read ``build/fdc_slice/final``,
``build/fdc_top/final``, ``build/fdc_slice/views``, the checkout's benches
and ``build/signoff/<level>/report.json``.

How the figures are made
------------------------

Activity
~~~~~~~~

Each run simulates the final netlist with the kit's cell functions, the
SRAM models of the kit and the partition's final netlist in all four places.
A generated module beside the bench counts the toggles and the time high of
every net of the level, and, in the top's runs, of every net inside the four
partitions. A change to or from an unknown value is not counted. The script
then writes a SAIF with each cell pin at the activity of its net, which the
timer reads with ``read_saif``. The simulator's own SAIF writer was tried
first and had not finished the top's workload after 35 minutes, while the
counters take 245 s.

The workload runs are sign-off's: the bench of each level's design file
with ``+test=workload`` and its first clock's period, over the whole run
(125.3 us for the partition, 1019.4 us for the top, as in sign-off's
``workload_ns``). The idle runs use two benches of the breakdown under
``tests/power``. Each resets the level, writes the weights, thresholds and
commit, and at the top ``TRIG_PERIOD``, ``CAM_WINDOW`` and ``MIN_RUN``, reads
back a register, and then counts 4,000 cycles (partition) or 10,000 core
cycles (top) with all clocks running, no pixels, no camera bursts, a still
encoder, ``rec_tready`` high and acquisition never started. The gain tables
are not loaded, because no gain is read while idle.

Power
~~~~~

The timer is OpenSTA with the flow platform's typical cell Liberty, the kit's
typical SRAM views, the partition's typical timing view at the top, the
``func`` constraints and the extracted SPEF. Each instance's internal,
switching and leakage power is written out and must add up to
``report_power``'s total within 0.1%. A second pass holds every register and
SRAM pin but the clock at its measured duty with no toggles, and the chip
selects off. The internal power of a flop in that pass is what its clock pin
draws, and that of an SRAM is its clock pin at the deselected energy. The
kinds are then:

- clock network: tree buffers and inverters, clock gates, the flops' clock
  pins and the SRAMs' deselected clock pins;
- registers: the rest of each flop's internal power, and the switching of
  its output net;
- logic: every other cell;
- SRAMs: the rest of each SRAM's internal power, and the switching of its
  output nets;
- leakage: of every cell, in its own column.

At the top each partition appears twice. In place, it is the partition's
final netlist with the nets counted in the top's run. By its own bench, it
is the partition's workload figure, which is how sign-off counts a hardened
block at the top.

Units and clock domains
~~~~~~~~~~~~~~~~~~~~~~~

Registers, tie cells and SRAMs carry their unit in their name
(``u_run_merge.g_slice[2].u_rle.close_run[4]$_DFFE_PP0P_``), and the clock
they are on comes from a trace of the netlist from each clock port through
buffers, inverters and clock gates. A cell with a generated name
(``_12345_``, ``rebuffer*``, ``input*``) is placed by these rules, in this
order:

- a clock tree cell is split over the units of the registers, SRAMs and
  partition clock pins below it, by their count;
- any other cell takes the units of the registers, SRAMs and partitions that
  its outputs reach through logic, shared evenly when there are several;
- a cell whose outputs reach none of them, such as an output port buffer,
  takes the units that its inputs come from in the same way;
- what neither cone places stays unattributed.

Clock domains follow the same rules, with the clock of each register in
place of its unit.

Results
-------

Kinds
~~~~~

.. list-table:: Power by kind, workload runs
   :header-rows: 1

   * - Part
     - Clock network
     - Registers
     - Logic
     - SRAMs
     - Leakage
     - Total
   * - ``fdc_slice``, own workload bench
     - 14.288
     - 2.180
     - 2.522
     - 7.108
     - 0.007
     - 26.104
   * - ``fdc_top`` cells
     - 25.995
     - 0.349
     - 0.506
     - 0.002
     - 0.006
     - 26.858
   * - ``u_slice0`` in place
     - 14.251
     - 0.466
     - 0.575
     - 1.856
     - 0.007
     - 17.155
   * - ``u_slice1`` in place
     - 14.197
     - 0.465
     - 0.574
     - 1.856
     - 0.007
     - 17.099
   * - ``u_slice2`` in place
     - 14.173
     - 0.464
     - 0.572
     - 1.856
     - 0.007
     - 17.071
   * - ``u_slice3`` in place
     - 14.193
     - 0.464
     - 0.573
     - 1.856
     - 0.007
     - 17.093
   * - ``fdc_top``, partitions in place
     - 82.809
     - 2.207
     - 2.801
     - 7.425
     - 0.033
     - 95.276
   * - ``fdc_top``, partitions as 4 x own bench
     - 83.146
     - 9.068
     - 10.593
     - 28.435
     - 0.034
     - 131.276

.. list-table:: Clock network in detail, workload runs
   :header-rows: 1

   * - Part
     - Tree buffers and inverters
     - Clock gates
     - Flop clock pins
     - SRAM clock pins
     - Clock network
   * - ``fdc_slice``, own bench
     - 4.541
     - 0.042
     - 9.609
     - 0.096
     - 14.288
   * - ``fdc_top`` cells
     - 8.139
     - 0.000
     - 17.855
     - 0.002
     - 25.995

The clock network is 55% of the partition and 97% of the top's own cells,
and the flops' clock pins are its largest part at both levels. The top has
no clock gate. In place, a partition draws 17.1 mW, against 26.1 mW on its
own bench, because the top's workload gives it fewer lines for its length:
its gain table is selected in 20.5% of the cycles, against 77.0%.
The whole block draws 95.3 mW with its partitions in place and 131.3 mW
counted as sign-off counts it.

Clock domains
~~~~~~~~~~~~~

.. list-table:: Power by clock domain, workload runs (top with its partitions in place)
   :header-rows: 1

   * - Part
     - Clock network
     - Registers
     - Logic
     - SRAMs
     - Leakage
     - Total
   * - ``fdc_slice`` clk
     - 14.288
     - 2.180
     - 2.522
     - 7.108
     - 0.007
     - 26.104
   * - ``fdc_top`` clk_ahb
     - 0.286
     - 0.010
     - 0.007
     - 0.000
     - 0.000
     - 0.303
   * - ``fdc_top`` clk_cam
     - 4.606
     - 0.170
     - 0.115
     - 0.000
     - 0.001
     - 4.892
   * - ``fdc_top`` clk_core
     - 77.918
     - 2.026
     - 2.679
     - 7.425
     - 0.032
     - 90.081

Units
~~~~~

.. list-table:: Top by unit, workload run, partitions in place
   :header-rows: 1

   * - Part
     - Clock network
     - Registers
     - Logic
     - SRAMs
     - Leakage
     - Total
   * - run-length encoders
     - 2.735
     - 0.024
     - 0.019
     - 0.000
     - 0.000
     - 2.779
   * - run queues
     - 5.564
     - 0.002
     - 0.015
     - 0.000
     - 0.001
     - 5.582
   * - run merger
     - 2.378
     - 0.005
     - 0.011
     - 0.000
     - 0.001
     - 2.395
   * - register bank
     - 1.455
     - 0.021
     - 0.023
     - 0.000
     - 0.000
     - 1.500
   * - sequencer
     - 5.085
     - 0.027
     - 0.038
     - 0.000
     - 0.001
     - 5.151
   * - camera receiver and FIFO
     - 4.773
     - 0.181
     - 0.122
     - 0.000
     - 0.001
     - 5.077
   * - slicer
     - 1.447
     - 0.083
     - 0.088
     - 0.000
     - 0.000
     - 1.618
   * - record FIFO
     - 2.356
     - 0.005
     - 0.009
     - 0.002
     - 0.001
     - 2.373
   * - reset and level synchronizers
     - 0.105
     - 0.001
     - 0.001
     - 0.000
     - 0.000
     - 0.107
   * - ``u_slice0``
     - 14.257
     - 0.466
     - 0.581
     - 1.856
     - 0.007
     - 17.167
   * - ``u_slice1``
     - 14.206
     - 0.465
     - 0.628
     - 1.856
     - 0.007
     - 17.162
   * - ``u_slice2``
     - 14.217
     - 0.464
     - 0.600
     - 1.856
     - 0.007
     - 17.144
   * - ``u_slice3``
     - 14.231
     - 0.464
     - 0.665
     - 1.856
     - 0.007
     - 17.223
   * - unattributed
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000

.. list-table:: How the power of the top's cells was placed on units
   :header-rows: 1

   * - Rule
     - Power
   * - by name or clock
     - 18.210
   * - clock tree, by the sinks below
     - 8.139
   * - fan-out cone, one owner
     - 0.449
   * - fan-out cone, shared evenly
     - 0.059
   * - fan-in cone, one owner
     - 0.001
   * - unattributed
     - 0.000

Nothing stays unattributed. The cone rules place 0.51 mW, of which
0.06 mW is shared between units.

Bounds for clock gating
~~~~~~~~~~~~~~~~~~~~~~~

A flop holds its value through an enable where synthesis mapped it to an
enable register, whose name ends in ``$_DFFE_...``, ``$_SDFFE_...`` or
``$_SDFFCE_...``. The clock pins of these flops bound what gating them can
save on the flops themselves. Gating them would also stop the tree buffers
below each gate, which the bound leaves out.

.. list-table:: Top flops with an enable, workload run
   :header-rows: 1

   * - Unit
     - Flops
     - With an enable
     - Clock pins of all
     - Clock pins of those with an enable
   * - run-length encoders
     - 380
     - 188
     - 1.932
     - 0.964
   * - run queues
     - 776
     - 736
     - 3.948
     - 3.743
   * - run merger
     - 306
     - 159
     - 1.637
     - 0.837
   * - register bank
     - 235
     - 220
     - 0.899
     - 0.833
   * - sequencer
     - 681
     - 638
     - 3.509
     - 3.306
   * - camera receiver and FIFO
     - 868
     - 765
     - 3.417
     - 3.007
   * - slicer
     - 158
     - 152
     - 0.788
     - 0.756
   * - record FIFO
     - 313
     - 276
     - 1.654
     - 1.458
   * - reset and level synchronizers
     - 16
     - 0
     - 0.071
     - 0.000
   * - all
     - 3733
     - 3134
     - 17.855
     - 14.905

.. list-table:: Partition flops behind each clock gate, own workload bench
   :header-rows: 1

   * - Gate
     - Flops
     - With an enable
     - Clock edges passed (%)
     - Flop clock pins
     - Clock pins of those with an enable
     - Tree below the gate
     - Gate cell
   * - ``u_cfg.g_group[0].u_gate.u_cell``
     - 24
     - 0
     - 0.0
     - 0.000
     - 0.000
     - 0.000
     - 0.002
   * - ``u_cfg.g_group[1].u_gate.u_cell``
     - 48
     - 0
     - 0.0
     - 0.000
     - 0.000
     - 0.000
     - 0.002
   * - ``u_cfg.g_group[2].u_gate.u_cell``
     - 48
     - 0
     - 0.0
     - 0.000
     - 0.000
     - 0.000
     - 0.002
   * - ``u_cfg.g_group[3].u_gate.u_cell``
     - 24
     - 0
     - 0.0
     - 0.000
     - 0.000
     - 0.000
     - 0.002
   * - ``u_cfg.g_group[4].u_gate.u_cell``
     - 57
     - 0
     - 0.0
     - 0.000
     - 0.000
     - 0.000
     - 0.002
   * - ``u_cfg.u_gate_request.u_cell``
     - 45
     - 0
     - 6.6
     - 0.012
     - 0.000
     - 0.007
     - 0.003
   * - ``u_cfg.u_gate_shadow.u_cell``
     - 201
     - 201
     - 0.1
     - 0.001
     - 0.001
     - 0.000
     - 0.002
   * - ``u_classify.g_gate[10].u_gate.u_cell``
     - 114
     - 0
     - 19.2
     - 0.110
     - 0.000
     - 0.039
     - 0.003
   * - ``u_classify.g_gate[6].u_gate.u_cell``
     - 102
     - 0
     - 19.2
     - 0.096
     - 0.000
     - 0.035
     - 0.003
   * - ``u_classify.g_gate[7].u_gate.u_cell``
     - 210
     - 0
     - 19.2
     - 0.209
     - 0.000
     - 0.087
     - 0.003
   * - ``u_classify.g_gate[8].u_gate.u_cell``
     - 238
     - 0
     - 19.2
     - 0.235
     - 0.000
     - 0.093
     - 0.003
   * - ``u_classify.g_gate[9].u_gate.u_cell``
     - 222
     - 0
     - 19.2
     - 0.221
     - 0.000
     - 0.086
     - 0.003
   * - ``u_interp.u_gate_p5.u_cell``
     - 29
     - 0
     - 19.2
     - 0.023
     - 0.000
     - 0.022
     - 0.003
   * - ``u_interp.u_gate_p6.u_cell``
     - 39
     - 0
     - 19.2
     - 0.035
     - 0.000
     - 0.018
     - 0.003
   * - ``u_interp.u_gate_p7.u_cell``
     - 48
     - 0
     - 19.2
     - 0.043
     - 0.000
     - 0.025
     - 0.003
   * - ``u_linebuf.u_gate_pack.u_cell``
     - 16
     - 0
     - 35.3
     - 0.023
     - 0.000
     - 0.009
     - 0.006
   * - ungated clock
     - 1929
     - 1321
     - 100.0
     - 8.598
     - 5.955
     - 
     - 

The partition's 16 gates hold 1,465 flops and the ungated clock 1,929, of
which 1,321 have an enable, with 5.96 mW of clock pins. The five
configuration group gates passed no edge in the workload, and the classifier
and interpolator gates passed 19.2% of them.

SRAM chip selects
~~~~~~~~~~~~~~~~~

Port A of each two-port macro writes and port B reads. The share is the time
with ``A_MEN`` or ``B_MEN`` high over the run, which equals the share of
cycles because the selects change on the clock. The last column is
explained under Caveats.

.. list-table:: SRAM chip selects, share of the run's clock cycles
   :header-rows: 1

   * - SRAM
     - Run
     - Macro
     - Port A select (%)
     - Port B select (%)
     - Timer's power
     - Access power per select cycle (ports)
   * - ``u_buf_bf.u_macro``
     - partition, own bench
     - 2P_512x32
     - 12.82
     - 19.23
     - 0.294
     - 1.574 (A, B)
   * - ``u_buf_df.u_macro``
     - partition, own bench
     - 2P_512x32
     - 11.22
     - 9.62
     - 0.137
     - 1.047 (A, B)
   * - ``u_buf_tr.u_macro``
     - partition, own bench
     - 2P_512x32
     - 11.22
     - 9.62
     - 0.142
     - 1.047 (A, B)
   * - ``u_gain.u_macro``
     - partition, own bench
     - 1P_512x64
     - 76.97
     - 
     - 6.633
     - not counted
   * - ``u_record_fifo.u_rec_hi.u_macro``
     - top workload
     - 2P_512x32
     - 0.68
     - 0.68
     - 0.002
     - 0.068 (A, B)
   * - ``u_record_fifo.u_rec_lo.u_macro``
     - top workload
     - 2P_512x32
     - 0.68
     - 0.68
     - 0.002
     - 0.068 (A, B)
   * - ``u_slice0.u_buf_bf.u_macro``
     - top workload
     - 2P_512x32
     - 3.35
     - 6.30
     - 0.034
     - 0.470 (A, B)
   * - ``u_slice0.u_buf_df.u_macro``
     - top workload
     - 2P_512x32
     - 3.35
     - 3.15
     - 0.018
     - 0.325 (A, B)
   * - ``u_slice0.u_buf_tr.u_macro``
     - top workload
     - 2P_512x32
     - 3.15
     - 3.15
     - 0.018
     - 0.315 (A, B)
   * - ``u_slice0.u_gain.u_macro``
     - top workload
     - 1P_512x64
     - 20.50
     - 
     - 1.845
     - not counted
   * - ``u_slice1.u_buf_bf.u_macro``
     - top workload
     - 2P_512x32
     - 3.35
     - 6.30
     - 0.034
     - 0.470 (A, B)
   * - ``u_slice1.u_buf_df.u_macro``
     - top workload
     - 2P_512x32
     - 3.35
     - 3.15
     - 0.018
     - 0.325 (A, B)
   * - ``u_slice1.u_buf_tr.u_macro``
     - top workload
     - 2P_512x32
     - 3.15
     - 3.15
     - 0.018
     - 0.315 (A, B)
   * - ``u_slice1.u_gain.u_macro``
     - top workload
     - 1P_512x64
     - 20.50
     - 
     - 1.845
     - not counted
   * - ``u_slice2.u_buf_bf.u_macro``
     - top workload
     - 2P_512x32
     - 3.35
     - 6.30
     - 0.034
     - 0.470 (A, B)
   * - ``u_slice2.u_buf_df.u_macro``
     - top workload
     - 2P_512x32
     - 3.35
     - 3.15
     - 0.018
     - 0.325 (A, B)
   * - ``u_slice2.u_buf_tr.u_macro``
     - top workload
     - 2P_512x32
     - 3.15
     - 3.15
     - 0.018
     - 0.315 (A, B)
   * - ``u_slice2.u_gain.u_macro``
     - top workload
     - 1P_512x64
     - 20.50
     - 
     - 1.845
     - not counted
   * - ``u_slice3.u_buf_bf.u_macro``
     - top workload
     - 2P_512x32
     - 3.35
     - 6.30
     - 0.034
     - 0.470 (A, B)
   * - ``u_slice3.u_buf_df.u_macro``
     - top workload
     - 2P_512x32
     - 3.35
     - 3.15
     - 0.018
     - 0.325 (A, B)
   * - ``u_slice3.u_buf_tr.u_macro``
     - top workload
     - 2P_512x32
     - 3.15
     - 3.15
     - 0.018
     - 0.315 (A, B)
   * - ``u_slice3.u_gain.u_macro``
     - top workload
     - 1P_512x64
     - 20.50
     - 
     - 1.845
     - not counted

Idle
~~~~

.. list-table:: Idle: clocks running, configured, acquisition stopped
   :header-rows: 1

   * - Part
     - Clock network
     - Registers
     - Logic
     - SRAMs
     - Leakage
     - Total
   * - ``fdc_slice``, own idle bench
     - 14.748
     - 0.000
     - 0.000
     - 0.000
     - 0.007
     - 14.755
   * - ``fdc_top`` cells
     - 27.238
     - 0.020
     - 0.021
     - 0.000
     - 0.006
     - 27.286
   * - ``u_slice0`` in place
     - 14.748
     - 0.000
     - 0.000
     - 0.000
     - 0.007
     - 14.755
   * - ``u_slice1`` in place
     - 14.748
     - 0.000
     - 0.000
     - 0.000
     - 0.007
     - 14.754
   * - ``u_slice2`` in place
     - 14.748
     - 0.000
     - 0.000
     - 0.000
     - 0.007
     - 14.754
   * - ``u_slice3`` in place
     - 14.748
     - 0.000
     - 0.000
     - 0.000
     - 0.007
     - 14.754
   * - ``fdc_top``, partitions in place
     - 86.229
     - 0.020
     - 0.021
     - 0.000
     - 0.033
     - 86.303
   * - ``fdc_top``, partitions as 4 x own idle bench
     - 86.230
     - 0.020
     - 0.021
     - 0.000
     - 0.033
     - 86.304

Idle, the block draws 86.3 mW, 91% of its 95.3 mW in place on the workload,
all but 0.07 mW of it in the clock network. The top's own cells read more
idle than busy, which comes from the timer's reading of the flops' clock
pins (section Caveats).

Against sign-off
----------------

.. list-table:: Against sign-off's figure (the top with its partitions as 4 x own bench)
   :header-rows: 1

   * - Level
     - This run
     - Sign-off
     - Difference (%)
     - Timer's groups: sequential / combinational / clock / macro
     - Sign-off's groups
   * - ``fdc_slice``
     - 26.104
     - 26.155
     - -0.19
     - 11.791 / 2.525 / 4.583 / 7.206
     - 11.817 / 2.537 / 4.582 / 7.219
   * - ``fdc_top``
     - 131.276
     - 131.399
     - -0.09
     - 18.206 / 0.508 / 8.139 / 0.004
     - 18.126 / 0.512 / 8.139 / 104.623

Both totals are within 0.2% of sign-off's ``power_mw``, so no difference
needs more than this note. Sign-off's macro group at the top holds its four
partitions at 26.155 mW each, where the breakdown's row adds the partition's
own workload figure, 26.104 mW. The clock groups agree to 1 uW, and the rest
of the gap is in the sequential and combinational groups, whose activity
differs. The breakdown's simulation starts from unknown values and leaves
changes to and from them out, where sign-off's starts from random values.

Caveats
-------

The timer (OpenSTA) misreads the kit's Liberty in three ways. The first two
are corrected in the breakdown since run ``power-6ca61d2``, the third is
not. Sign-off's figure shares all three.

- **Groups without a condition.** An input pin may have state-dependent
  ``internal_power`` groups and one more without a ``when``, which the
  Liberty means for the states that no condition covers. The timer adds
  that group on every toggle on top of the conditional ones. The flops'
  clock pins (``sg13g2_sdfrbpq_1`` and ``_2``) are hit hardest, and so are
  their D and SCD pins, the select of ``sg13g2_mux2``, the inverted input
  of ``sg13g2_nand2b``, ``nand3b`` and ``nor2b``, and the enable of the
  clock gate ``sg13g2_slgcp_1``. The corrected reading gives the group
  without a condition only the share that the conditions leave, with each
  condition weighed as the timer weighs it (the product of its pins'
  duties). A flop whose D equals its Q read at up to twice its energy, one
  with D and Q at half duty at 1.5 times.
- **SRAM states.** The timer weighs each state of an SRAM clock pin with the
  product of its pins' duties. In the two-port wrapper a port's select and
  enable are one net, so a port selected in 12.8% of the cycles was counted
  as accessed in 1.6% of them, with 11% of cycles in a state that never
  occurs. In the single-port wrapper the read enable is the inverse of the
  write enable, and a write only comes with the select, so the gain table
  was given 4.6% of its cycles in the write-and-read state (91.4 pJ) that
  never occurs and too few reads. The activity run now counts each port's
  (select, write enable, read enable) at the falling edge before every
  rising edge, and the corrected reading weighs the clock pin's states with
  those counts.
- **SRAM read data.** The timer holds no activity on an SRAM's output pins,
  whatever the SAIF or ``set_power_activity`` gives them (256 pins in the
  partition, with 156 flop D pins behind them). The read data nets draw no
  switching power, the D pins of the flops that capture them no internal
  power, and those flops' clock pin conditions see D at duty 0. Only the
  clock pins of those flops are corrected, from the measured D duty. The
  rest is not, and its size was not measured (the router's timer gives the
  gain table 0.011 mW of switching that OpenSTA leaves out).

Each run checks the corrected reading against the timer's own clock pin
pass: the flop clock pins read from the Liberty, at the timer's slews and
rates and with the timer's weights, must give its figure within 0.1%, and
so must the SRAM clock pins with the selects held off. The flops that
capture SRAM read data are left out of that check, for the reason above.
In ``power-6ca61d2`` the remaining 3,238 flops of the partition agree to
0.0002%.

The product weights remain in the corrected reading. They cost little,
because a flop's clock energy differs by less than 3% between its states.
The Q toggles give the share of edges at which D differs from Q exactly,
and any split of the remaining edges between the D=Q=1 and D=Q=0 groups
moves the hand calculations below by at most 2.1%.

.. list-table:: Pins weighed again, workload runs (``power-6ca61d2``)
   :header-rows: 1

   * - Part
     - Pins
     - Timer
     - Corrected
   * - ``fdc_slice``, own bench
     - flop clock pins
     - 9.609
     - 5.856
   * - ``fdc_slice``, own bench
     - other flop pins
     - 1.316
     - 0.994
   * - ``fdc_slice``, own bench
     - SRAM clock pins
     - 7.020
     - 10.532
   * - ``fdc_top`` cells
     - flop clock pins
     - 17.852
     - 9.540

The generated tables give every part and both runs. The router's timer
counts a flop's clock pin once per edge, and on the whole runs its flop
clock pins equal the corrected figure to 1 uW (9.540 against 9.540 mW at
the top, 5.234 against 5.234 mW on the partition's idle run), where its
totals differ for other reasons (18.273 against 18.405 mW at the top).

Gated clocks
~~~~~~~~~~~~

The timer takes the activity of a clock's whole network from the clock's
period, 2 toggles per 7.843 ns, whatever the activity file gives the clock
port, the tree buffers and the clock pins on it. Only the nets behind a
clock gate take their counted toggles. That was harmless while every clock
ran through every run. In release 1.2 each partition in place runs behind a
clock gate of the top, and in the top's idle run every partition gate is
shut once the configuration is written. On the gated layouts, in that run,
``u_slice0`` counted no toggle at ``clk``, yet the timer read the ungated
flop ``u_cfg.busy$_DFFE_PN0P_`` at 255.004 M toggles/s (5.476 uW), the tree
buffer ``clkbuf_4_0_0_clk`` at 3.138 uW and the gate
``u_cfg.g_group[0].u_gate.u_cell`` at 1.924 uW, and the whole partition at
2.775 mW, the figure of its own idle bench with the clock running. The
router's timer reads the period in the same way. ``set_power_activity`` is
refused on a clock port and ignored on the pins of a clock network.

Each timer session now compares the counted toggles at every clock port
with the clock's period. A clock more than 0.1% away is deleted after the
activity file is read, so that its network takes the counted toggles and
duty like any other net. The slews of the propagated clock are kept (the
pins above read the same slews to 1 fs). Free-running clocks end within 33
toggles of the period's count (0.013% over the top's workload run) and keep
their period. The generated tables list the clocks read from the count. The
clock pin of an SRAM port whose clock never toggled in the window counts no
state and is taken as zero, while a port without counts whose clock did
toggle still stops the breakdown. Nets behind the top's own gates already
took their counted toggles. In the top's workload and idle runs each of the
3,163 flop clock pins behind a top gate is read at its counted rate.

``make power-breakdown`` at ``6841970`` on the gated layouts of both levels
counted the same activity, byte for byte, as the first gated run, which had
stopped on the SRAM states. The rows of the release targets that hold
partitions in place fall as follows. The first column reads the first
gated run's timer reports again with the SRAM fix only (``--tables-only``
at ``7ceeecb``). In mW, corrected, with the timer's reading in
parentheses:

.. list-table::
   :header-rows: 1

   * - Row
     - Clock period
     - Counted toggles
   * - block in place, whole workload run
     - 49.044 (33.554)
     - 27.715 (23.206)
   * - block idle, in place
     - 12.339 (16.795)
     - 4.321 (5.722)
   * - block in place, acquisition window
     - 87.386 (80.628)
     - 84.717 (78.684)

The partition clocks passed 41.3% of the core clock's edges over the
workload run, 94.9% over the acquisition window and none in the idle run.
The rows on the partition's own bench do not change.

``make power-breakdown power-breakdown-case`` at ``6841970``, with the
inputs of the main line's baseline, read every clock from its period and
gave the baseline's figures unchanged: corrected 25.527, 18.405, 73.323,
55.137, 120.511 and 120.420 mW for the partition's own bench, the top's
cells, the block in place, the block idle, the block as sign-off counts it
and the acquisition window, and 26.104, 26.621, 95.041, 86.038, 131.039 and
130.597 mW as the timer reads them. Every table of ``power-6ca61d2`` came
out the same, line for line, beside the tables added since. Only the heading
and the digests of the newly extracted SPEF files differ.

Hand calculations
-----------------

One instance of each clock pin kind in the final netlists, on the
partition's own workload run of ``power-6ca61d2`` (125,301,056 ps, 15,974
clock cycles). The timer takes a clock pin's rate from the clock,
2 / 7.843 ns = 255.004 M toggles/s, and each toggle costs the mean of the
rise and fall energy. A passive table is linear in the input slew between
18.6 and 96.6 ps. Energies are in fJ, slews as the timer gives them at the
pin. SCE is 0 and RESET_B 1 throughout, so every group with SCE or !RESET_B
weighs 0.

``u_flat.p1_gains[0]$_DFF_P_``, ``sg13g2_sdfrbpq_1``, CLK:

- Slew 46.172 ps rising and 36.657 ps falling, so the points lie
  (46.172 - 18.6) / 78 = 0.35349 and (36.657 - 18.6) / 78 = 0.23150 of the
  way from 18.6 to 96.6 ps.
- Group without a condition: rise 10.8289 - 0.35349 x 0.3715 = 10.6976,
  fall 11.0285 - 0.23150 x 0.3192 = 10.9546, mean 10.8261 fJ.
- ``D * RESET_B * !SCE * Q``: rise 11.0728 - 0.35349 x 0.3624 = 10.9447,
  fall 10.9546, mean 10.9497 fJ.
- ``!D * RESET_B * !SCE * !Q``: rise 10.6976, fall 10.6741 - 0.23150 x
  0.3263 = 10.5986, mean 10.6481 fJ.
- D and Q have duty 0.63541 and 5,588 toggles each. The timer weighs the
  two groups 0.63541^2 = 0.40375 and 0.36459^2 = 0.13293.
- Timer: 10.8261 + 0.40375 x 10.9497 + 0.13293 x 10.6481 = 16.6624 fJ a
  toggle, x 255.004 M/s = 4.2490 uW. The timer's clock pin pass gives
  4.2490 uW.
- Corrected: 4.4209 + 1.4154 + (1 - 0.53668) x 10.8261 = 10.8523 fJ a
  toggle, 2.7674 uW, as the breakdown gives.
- Q toggles at 5,588 of 15,974 edges, so D equals Q at 65.0% of them.
  Spread over the two groups in any proportion, that gives 2.731 to
  2.781 uW.

``u_linebuf.wr_en[0]$_SDFF_PP0_``, ``sg13g2_sdfrbpq_2``, CLK:

- Slew 55.718 and 45.951 ps, fractions 0.47587 and 0.35065.
- Without a condition: rise 10.8430 - 0.47587 x 0.3707 = 10.6666, fall
  11.0206 - 0.35065 x 0.3109 = 10.9116, mean 10.7891 fJ.
- ``D * RESET_B * !SCE * Q``: rise 11.0734 - 0.47587 x 0.3456 = 10.9089,
  fall 10.9116, mean 10.9103 fJ.
- ``!D * RESET_B * !SCE * !Q``: rise 10.8301 - 0.47587 x 0.3556 = 10.6609,
  fall 10.6720 - 0.35065 x 0.3213 = 10.5593, mean 10.6101 fJ.
- D and Q duty 0.12821 with 4,096 toggles, weights 0.016437 and 0.76002.
- Timer: 10.7891 + 0.1793 + 8.0639 = 19.0323 fJ, 4.8533 uW. The timer
  gives 4.8533 uW.
- Corrected: 0.1793 + 8.0639 + 0.22354 x 10.7891 = 10.6551 fJ, 2.7171 uW.
  From the capture share (25.6% of edges) the range is 2.717 to 2.774 uW.

``u_linebuf.u_gate_pack.u_cell``, ``sg13g2_slgcp_1``:

- CLK has one group and no condition. Slew 28.145 and 26.051 ps, fractions
  0.12237 and 0.09553. Rise 7.60681 - 0.12237 x 0.27669 = 7.5730, fall
  7.52114 - 0.09553 x 0.30202 = 7.4923, mean 7.5326 fJ, 1.9209 uW. The
  timer gives 1.9209 uW, so the gate's clock pin is read right.
- GATE has a ``!CLK`` group and an identical one without a condition. At
  slews of 502.05 and 256.53 ps the mean is (19.6158 + 29.7237) / 2 =
  24.6698 fJ, and GATE toggles at 89.896 M/s, so it draws 2.2177 uW. The
  timer counts 1.5 times that, 3.3266 uW.

``u_buf_bf.u_macro``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, A_CLK and B_CLK
(scalar energies, rise only, one rising edge a cycle at 127.502 MHz):

- Port A writes: select and write enable on one net at duty 0.12821, read
  enable tied low. Timer: 0.12821^2 x 42.3165 pJ + 0.87179 x 0.12821 x
  0.5389 pJ (deselected with the write enable high) = 0.7558 pJ a cycle,
  96.37 uW.
- Port B reads: select and read enable on one net at duty 0.19231. Timer:
  0.19231^2 x 36.0099 + 0.80769 x 0.19231 x 0.3230 = 1.3819 pJ, 176.20 uW.
- The timer gives the two clock pins 272.57 uW together, as computed.
- Counted: 2,048 writes and 3,072 reads in 15,973 edges, and no other state
  with energy. A: 2,048 / 15,973 x 42.3165 = 5.4257 pJ, 691.8 uW. B:
  3,072 / 15,973 x 36.0099 = 6.9256 pJ, 883.0 uW. Together 1,574.8 uW.
- The whole instance is 293.71 uW by the timer and 1,595.95 uW corrected.

``u_gain.u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``, A_CLK:

- Select duty m = 0.76974, write enable w = 0.06411, read enable its inverse
  at 0.93589.
- Timer: m w (1 - 0.93589) x 80.0160 + m w 0.93589 x 91.4230 + m (1 - w)
  0.93589 x 68.8967 + the three deselected states = 0.2531 + 4.2220 +
  46.4520 + 0.1012 = 51.028 pJ a cycle, 6,506.2 uW. The timer gives
  6,506.2 uW.
- Counted: 1,024 writes, 11,272 reads and 3,677 deselected cycles with the
  read enable high in 15,973. (1,024 x 80.0160 + 11,272 x 68.8967 +
  3,677 x 0.3537) / 15,973 = 53.831 pJ a cycle, 6,863.5 uW.
- The whole instance is 6,632.20 uW by the timer and 6,989.59 uW corrected.

Checks on bad inputs
--------------------

``make power-breakdown-case`` runs the breakdown with the partition's
activity file missing. It stopped with exit 1 and wrote no table::

   power_breakdown: FAILED: missing partition activity file: build/power/case/missing.saif

Each other stop was seen once on a bad input, by hand:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - top DEF missing
     - ``FAILED: missing top layout (DEF): build/power/checks/missing.def``
   * - partition netlist against the top's DEF
     - ``FAILED: fdc_slice: 27328 netlist instances are not in .../fdc_top.def ...: the netlist and the
       layout are from different runs``
   * - partition SAIF with the flops, clock gates and SRAMs only
     - ``FAILED: fdc_slice workload: 79356 pins have no activity against 22038 annotated``
   * - ``Clock`` row of ``report_power`` renamed
     - ``FAILED: fdc_slice workload: unparsed line in .../groups.rpt: 'Clocks ...'``
   * - SAIF whose record names another netlist
     - ``FAILED: build/power/checks/other.saif was counted on another netlist, not on .../fdc_slice.v``
   * - constraints with an unknown command
     - ``FAILED: fdc_slice workload: the timer ended with status 1 (see .../power.log)``
   * - activity run of a test with no vectors
     - ``fdc_slice: no activity: the bench run did not pass, status 0``, and no SAIF left
   * - SRAM port states zeroed where its clock toggled (port A of ``u_buf_bf.u_macro``, workload run of
       ``u_slice0``, through the corrected reading's own function)
     - ``u_buf_bf.u_macro: no counted states of port A``
   * - clock read from the count on a port without a clock (``clk_core`` in a partition session)
     - ``power: no clock on port clk_core``, the timer ending with status 1

A time-out of the simulator or of the timer was not tried.

Not run or not checked
----------------------

- The timer's loss of SRAM read data activity (section Caveats) is not
  corrected beyond the clock pins of the capturing flops.
- The corrected reading was not applied to the router's timer, and the
  development run ``power-rel11`` below was not run again: its tables are
  the timer's reading.
- Glitches are not counted, as in sign-off: the simulation has no delays.
- The idle benches leave the gain tables unwritten and the encoder still. A
  moving web would add the position counters' activity.
- A flop's enable is read from its synthesis name, not from the netlist's
  logic. Whether the enable is ever low was not measured, so the bound
  is the clock-pin power of all such flops.
- The partitions in place are counted with the nets of the top's run, and
  their unit rows also hold the top's nets that they drive and their share
  of the top's clock tree (0.012 mW for ``u_slice0``), which the kind table
  counts with the top's cells.
- The router's timer was run on the level workloads and idle runs only.
- The router's timer was seen to read a stopped clock at its period, and
  to read it from the count once the clock is deleted, on the top's idle
  run of ``u_slice0`` by hand. It is still run on the level workloads and
  idle runs only, where every clock runs.
- The hand calculations were not repeated on the gated layouts. No
  sign-off run of release 1.2 exists, so the gated run sets the baseline's
  sign-off figures beside its own.
