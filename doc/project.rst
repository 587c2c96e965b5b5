Isernia-FDC build and status
============================

The main line holds both levels as ordinary sources. ``rtl/``, ``tb/``,
``model/`` and ``tests/`` carry the release 1.1 function, the minimum run
length filter, with one module per file, and the clock gating of release
1.2 (plan, section Clock gating), with the top's reset crossings and
restart counts as mended in release 1.4 (plan, section Resets). Both levels
are synthesized from their RTL
and laid out on release 1.0's floorplans against speed grade 2's
constraints, and each layout is signed off at the standard grade and at
grade 2 (plan, section Release 1.3: speed grade 2). Every signal pin of either level
is placed on its shape in release 1.0's abstract, which is kept in
``views/fdc_slice_1.0`` and ``views/fdc_top_1.0``, and the abstract checks
hold the outlines, pins, supply pins and obstructions to them. The
committed views of the main line are in ``views/fdc_slice`` and
``views/fdc_top``.

Releases are named by commit, because tags do not travel with the branch.
Release 1.0 is ``4962670``, release 1.1 is ``658ad66``, release 1.2 is
``8c3830a``, release 1.3 is ``d8684a1`` and release 1.4 is ``b0041b5``.
Each is built by ``make signoff`` and ``make release`` on a
checkout of its commit. Release 1.1 was made as a functional ECO of the
release 1.0 top. The ECO's patch, stages, configuration, views and own
checks stay at ``658ad66``, and the record "Release 1.1 ECO of the top" in
the runs folder describes them.

Test command
------------

``make ci`` runs ``scripts/ci.sh``. Every step runs, also after a failure,
with its log in ``build/ci``, and the script ends with a line
``N passed, M failed``. The sign-off command writes each of its runs into a
folder of its own under ``build/ci/signoff``.

=================  ==================================================================
Step               What runs
=================  ==================================================================
lib                the restricted cell libraries
slice-function     ``signoff run --only lock,design,bench,mutants,coverage`` on the
                   partition
top-function       the same checks on the top
slice-synth        synthesis of the partition
slice-layout       partition layout to the final database, and its views
slice-check        partition floorplan check
slice-early        ``signoff run --early`` on the placed partition, with
                   ``signoff/fdc_slice_g2.toml``
slice-gate         layout gate on the partition's newest DEF, at grade 2
slice-equiv        equivalence of the partition's layout netlist to its RTL
top-synth          synthesis of the top against the partition's views
audit, audit-case  cell audit of both synthesized netlists, and its failing case
top-layout         top layout to the final database (``make top-finish``)
top-check          top floorplan check
top-early          ``signoff run --early`` on the placed top, with
                   ``signoff/fdc_top_g2.toml``
top-gate           layout gate on the top's newest DEF, at grade 2
top-equiv          equivalence of the top's layout netlist to its RTL
final-audit        cell audit of both routed netlists
scan-sim           scan shift simulation of both levels, and its failing case
xcheck             four-state reset check of both levels, and its failing case
filter-preload     ``FILTER_COUNT`` saturation run, and its failing case
gating             partition clock gate bench, and its failing cases
crossing-sims      reset crossing runs with wire delays on the main line's RTL, and
                   on release 1.3's RTL, where each must fail on its named check
equiv-gating       gated top against the release 1.1 RTL with gates read as load
                   enables, and its failing case
report-cases       failing cases of the strict antenna report and the routing table
=================  ==================================================================

The early checks and the layout gate judge grade 2, whose period and port
budgets are the tighter ones. The top is synthesized against the
partition's views, as in ``make signoff``, so CI builds the layout that
sign-off judges. Each layout stage is keyed by the content of its inputs,
so an incremental build gives the layout of a clean one.

Sign-off
--------

One layout per level is signed off at both speed grades, so ``make
signoff`` runs the sign-off command on four configurations:
``fdc_slice`` and ``fdc_top`` at the standard grade, and ``fdc_slice_g2``
and ``fdc_top_g2`` at grade 2, on the same GDS, netlists and RTL. It runs
``scripts/signoff.sh`` from a clean checkout. The logs are in
``build/signoff_all``, each configuration's reports in
``build/signoff/<configuration>`` and the hand-off views in
``build/handoff/<level>``. ``SIGNOFF_RECORD=1`` makes all four runs renew
``runs/signoff.csv``, and ``STEPS_DRY_RUN=1`` prints each step's command
without running it.

The two grades' runs of a level go side by side. The partition's runs take
``SIGNOFF_SLICE_JOBS`` jobs each (4 by default) and run beside the top's
build and the checks that read only the layouts. The top's runs take
``SIGNOFF_JOBS`` jobs each (6 by default). Each grade's top run reads that
grade's partition report, so it starts when that run has ended. The jobs
keep the runs and the steps beside them within the machine's 15 cores.

Memory allows the overlap. Runs of the sign-off command on copies of
release 1.2's build folders, at two and three jobs, peaked at 2.7 GB on the
partition and 4.0 GB on the top in the timing checks, with at most 1.3 GB
in one timer, and at 2.5 GB in the top's bench and gate-level runs, 2.2 GB
of it in one compiler. In the logs of release 1.2's run (signoff-8c3830a)
no DRC deck exceeded 2.2 GB, and the decks that ran at once held 3.1 GB on
the partition and 4.5 GB on the top. A job thus needs up to about 2.2 GB,
so the two top runs at six jobs each need under 30 GB of the machine's
47 GB. The strict antenna deck adds 3.3 GB.

=================  ===================================================================
Step               What runs
=================  ===================================================================
slice-build        libraries, partition synthesis, layout and views
slice-signoff,     the sign-off command on ``signoff/fdc_slice.toml`` and
slice-signoff-g2   ``signoff/fdc_slice_g2.toml``, side by side
antenna-slice      the strict antenna deck on the partition's GDS, and its failing
                   case, beside the steps that follow
top-build          top synthesis and layout (``synth-top``, ``top-finish``)
antenna-top        the strict antenna deck on the top's GDS, beside the steps that
                   follow
top-views          the top's hand-off views, ahead of its runs
audit              cell audit of both routed netlists
floorplan          floorplan checks of both levels
equiv              equivalence of both levels
scan-sim           scan shift simulation of both levels
xcheck             four-state reset check of both levels
filter-preload     ``FILTER_COUNT`` saturation run
gating             partition clock gate bench, and its failing cases
crossing-sims      reset crossing runs with wire delays on the main line's RTL, and
                   on release 1.3's RTL, where each must fail on its named check
equiv-gating       gated top against the release 1.1 RTL, and its failing case
layout-gate        layout gate on both final layouts at grade 2 (``make gate``) and
                   at the standard grade (``make gate-standard``)
trigger            trigger report of the final top at both grades, and its failing
                   case
top-signoff,       the sign-off command on ``signoff/fdc_top.toml`` and
top-signoff-g2     ``signoff/fdc_top_g2.toml``, side by side
record             with ``SIGNOFF_RECORD=1`` only: every recorded figure of the four
                   runs is in ``runs/signoff.csv``, and its failing case
power-breakdown    the power breakdown of both final layouts against the release 1.2
                   targets at the standard grade, and its failing case
coupling           the coupling bound at both grades, and its failing cases
clock-report       clock latency, skew, slew and gate enable checks of both final
                   layouts at both grades, and its failing cases
flat-timing        timing across the levels at both grades
ir-sum             static drop of the partition and the top added, at both grades
handoff            both levels' hand-off folders with both grades' constraints and
                   the manifests
handoff-check      every hand-off check at both grades, run with ``make -k``
filter-paths       ``make top-paths`` and ``make top-paths-g2`` on the hand-off folder
=================  ===================================================================

The power breakdown, the coupling bound and the clock report run beside
the flat timing and the hand-off steps. The top's views are written before
the top's runs, because the runs hold the committed copies in
``views/fdc_top`` equal to them. The manifests name the sign-off runs, so
``make handoff`` needs a finished ``make signoff``.

Three steps fail on a finding of their own:

- The strict antenna deck fails at a ratio of 200 or more, the kit's limit
  on the cumulative metal ratio of a gate without a diode (rule Ant.b). It
  runs on one core and takes about half an hour on the top.
- The coupling bound fails when the flat timing with the estimated
  coupling has a negative slack, at either grade.
- The trigger check fails when a trigger output misses its budget, and also
  when the report lacks a port, its slack or the sequencer's place.

Runs that end side by side each rewrite ``runs/signoff.csv``, so the
``record`` step reads the file back against each run's report.

Release
-------

``make release`` runs ``scripts/release.sh`` after ``make signoff``. It
runs the sign-off command's release bars on the four configurations side
by side, into ``build/release/<configuration>``. The partition's runs take
``RELEASE_SLICE_JOBS`` jobs each (2 by default) and the top's
``RELEASE_TOP_JOBS`` (5 by default), because the top's runs take about four
times as long. A configuration passes only when its run ends with SIGNOFF
PASS.

Checks run by hand
------------------

These run on the build that ``make ci`` or ``make signoff`` leaves. Some of
them are also steps of those runs, as the table says.

============================================  ========================================================
Target                                        What it gives
============================================  ========================================================
``antenna-strict-fdc_slice``,                 the kit's antenna deck made stricter, on the final GDS:
``antenna-strict-fdc_top``                    a layer's metal counts only while no diffusion is joined
                                              below it, and every ratio from 100 is listed, also a
                                              step of ``make signoff``
``coupling-bound``, ``coupling-bound-g2``     flat timing without and with an upper estimate of the
                                              coupling between the top's TopMetal1 wires and the
                                              partition wires below them, also a step of
                                              ``make signoff``
``trigger-check``, ``trigger-check-g2``       slack and wire of the trigger outputs, and the
                                              sequencer's place, on the final top
                                              (``make top-trigger-report``), judged, also a step of
                                              ``make signoff``
``filter-preload``, ``filter-preload-case``   the ``FILTER_COUNT`` saturation run and its failing
                                              case, also run by ``make ci`` (the run alone also by
                                              ``make signoff``)
``doc-tables``                                the pin table of the integration notes and the routing
                                              over the partitions
``top-paths``                                 worst setup and hold of the filter's close path, of
                                              ``MIN_RUN`` into ``min_line`` and of ``min_line``'s
                                              fan-out, at each mode and corner, in OpenSTA on the
                                              hand-off netlist, SPEF and plain SDC, also the last
                                              step of ``make signoff``
``power-breakdown``,                          the power baseline, with its record in the runs folder, also
``power-breakdown-case``                      a step of ``make signoff``; the case must stop on a missing
                                              activity file
``handoff-cases``                             each hand-off check on a broken copy
``gate-slice-case``, ``equiv-slice-case``,    the failing cases of the layout gate, equivalence,
``top-check-case``, ``flat-timing-case``,     the top floorplan check, flat timing, the summed drop,
``ir-sum-case``, ``coupling-bound-case``,     the coupling bound, the strict antenna report, the
``antenna-strict-case``,                      trigger check and the record check
``trigger-check-case``,
``record-check-case``
============================================  ========================================================

``make top-paths`` reads ``TOP_PATHS_HANDOFF`` (``build/handoff`` by
default). It stops when a group of the filter is missing from the netlist
and fails unless all 36 figures are written, but it does not judge the
slack. The
main line's figures, beside both releases', are in the record "Main-line
top from the 1.1 RTL" in the runs folder. All 36 are positive, and the
close path keeps +1.748 ns of setup at func slow.

What is closed
--------------

- The minimum run length filter of release 1.1, specified in the interface
  note (section Minimum run length) and the plan (section Release 1.1:
  minimum run length), in the reference model, the RTL and three top
  testbench runs (``filter``, ``filter_stall``, ``filter_resets``), with
  ``FILTER_COUNT`` saturation in a preload bench of its own. The main line
  carries it as ordinary sources.
- The top laid out from its RTL by the top flow, on release 1.0's outline,
  pins, supply pins and obstructions, held by the abstract check.
- The interface note, the plan and the review table, with the seven
  findings of the plan review, four cases from a second reading and four
  cases of the filter, each covered by a testbench run.
- A bit-exact reference model of the whole function, which writes the
  testbench vectors in ``tests/cases/`` (``python3 model/gen_top_cases.py``
  for the top). The top's vectors set trigger periods and tag windows in
  core cycles for the standard grade. ``--core-period 7.143 --out
  tests/cases/grade2 --only workload`` writes the workload for grade 2,
  whose trigger period is again one cycle over a full camera line (724
  cycles); the grade 2 top's power is taken from it.
- The RTL of both levels at full size, fixed at ``LANES`` = 2 (plan, section
  Line budget).
- The partition testbench (9 runs) and the top testbench (13 tests in 6
  runs), written from the interface note. The top's runs reach label line
  256, read every register back in the data phase after a write to it,
  overflow the run queues at ``MIN_RUN`` 4, 8, 16 and 32, overflow the
  camera FIFO behind a padded line (and fill it exactly without loss),
  leave a short line in each place of a bracket, and drive encoder steps
  placed after the triggers at spans that are not multiples of 16 cycles,
  so that every bit of both fractions takes both values, restart
  acquisition inside a label line and after a full record FIFO, and reset
  the core at 41 phases of a read. Coverage is 100% of lines and branches
  in the partition and 99.8% and 99.0% at the top (release 1.1: 99.6% and
  98.6%).
- The restricted cell list and the cell audit at both levels, on the
  synthesized and the routed netlists.
- Constraints by level and mode, with a written reason for each exception.
- Both releases to GDS with SIGNOFF PASS at both levels from one
  ``make signoff`` on a clean checkout and in the release run (runs
  signoff-4962670, release-4962670, signoff-658ad66 and release-658ad66).
  The main line's run is signoff-eec7c3d (SIGNOFF PASS at both levels).
- Hand-off views of both levels (GDS, netlists, abstract, Liberty at three
  corners, SPEF, plain constraints, cell audit, manifest), checked against
  the layouts: abstract against GDS, each model's port timing against the
  level's own within 10 ps optimistic and 25 ps pessimistic, the SPEF and
  the plain constraints against sign-off's slack, the netlist against the
  signed-off one, and the top's abstract against release 1.0's.
- Clock gating of release 1.2 at both levels (plan, section Clock gating):
  a gate ahead of each partition's clock pin, 66 gates on the top's
  register groups and 27 more in the partition, with the power recorded
  against the release's five targets (record "Power baseline", section
  Release 1.2, and record "Release 1.2 runs"). The gated top is proved
  equal to the release 1.1 RTL with each gate read as a load enable, and
  so is the partition but for its four flat-field stage gates (record
  "Gated RTL against the release 1.1 RTL").
- Speed grade 2 of release 1.3 at both levels: one layout per level signs
  off at 127.5 and 140 MHz (run signoff-d8684a1, four configurations), each
  SRAM clocked ahead of its read registers by query, the hand-off with each
  grade's constraints in a folder of their own, and the own checks that
  time run at both grades (records "Release 1.3 runs", "Grade 2 partition
  trials" and "Top layout at speed grade 2").
- The top's reset crossings and restart counts of release 1.4, on a new top
  layout signed off at both grades (run signoff-b0041b5): fields that cross
  under a qualifier have no reset, the camera reset masks the camera
  events, and LINE records count across a start. Reset crossing
  simulations with wire delays (``make crossing-sims``) and two top bench
  tests, each seen to fail on release 1.3's RTL (records "Release 1.4
  runs", "Reset crossing simulations" and "Restart and read-reset tests").
- The integration notes and the release notes.
- Antenna at the partition pins. Each partition input but the clock has a
  diode beside its pin inside the partition, the abstract carries its
  diffusion area, and the top diodes the clock pins and the gates that
  partitions drive.
- Reproducible layouts. At release 1.1 the clean build of signoff-658ad66
  and an incremental build of the working tree gave the same final DEFs.
- The layout gate extracts as sign-off does. It read within 18 ps of
  sign-off on the layouts of signoff-406746e and within 8 ps on the release
  1.1 top.
- The project's own checks, each seen to fail on a bad input: equivalence,
  scan shift simulation, four-state reset check, flat timing, summed drop,
  layout gate, floorplan checks, cell audit, the partition abstract's pin
  diodes, the strict antenna report, the routing table, the hand-off checks
  (the abstract comparison included), the coupling bound and the
  ``FILTER_COUNT`` saturation run.

What is open
------------

- ``signoff/pending`` is empty.
- DRC ran the kit's main rules at the top, and at both levels in the
  release runs. The partition's sign-off run also passed the extra rules,
  which the sign-off command leaves out above 10,000 cells. Neither level
  ran the density rules, and the block has no fill.
- The strict antenna deck's worst ratios stand close to the limit of 200.
  On release 1.4 (run signoff-b0041b5, a step of ``make signoff``) they
  are 198.72 in the top's own wiring and 198.17 inside the partition.
- The coupling between the top's TopMetal1 wires and the partition wires
  below them is in neither level's extraction. ``make coupling-bound`` adds
  an upper estimate of it to both levels. On release 1.1 no worst slack
  moved, and the largest loss at one endpoint was 0.716 ns of setup (run
  coupling-658ad66). Since release 1.3 it is a step of ``make signoff`` at
  both grades, and on release 1.4 it passes at each (84 checks). Crosstalk noise is not
  analysed, nor the coupling from chip metal on TopMetal2.
- The restricted cell Liberty of synthesis and layout is cut from a newer
  kit release than the one the sign-off command times with. The partition's
  slack moved by about 20 ps between them, and every signed-off figure is
  the sign-off command's.
- The IR drop is static, with ideal supplies at the TopMetal1 pins.
- 603 of 11,525 compare points of the partition's RTL check rest on random
  cycles rather than proof.
- The sign-off command's mutant check passes at its default seed and at
  seeds 3, 5, 7 and 11 on the partition, and at the default seed and seeds
  5, 7 and 11 on the top. The top stays below its bar for all modules at
  seed 3 (25 of 30 caught with the gated RTL, bar 26; the main line caught
  24). Its survivors over all modules are of the kind that the record "Top
  testbench against five mutant draws" found out of reach of the interface
  note. The record "Release 1.2 runs" (section Mutant draws) lists every
  survivor of the gated RTL.
- A partition gate held open changes power only. The mutant check leaves
  such mutants as survivors (five over the top's four seeds), because it
  simulates netlists with no internal names, where no bench can watch a
  gated clock. The partition clock gate bench answers them outside the
  check (``make gating-case``, a gate held open).
- The flat-field unit is proved alone against release 1.1's with its four
  stage gates read as load enables (``make equiv-gating-flat``), comparing
  its stage 4 fields only while ``p4_valid`` is high. That the rest of the
  partition reads them only then is not proved, and the proof of the whole
  partition gives no answer.
- ``make clock-report`` fails on five clock tree leaf buffers that drive
  nothing, three in the partition and two in the release 1.4 top (records
  "Release 1.3 runs", section Own checks, and "Release 1.4 runs"). The SRAM
  clock step left them; the fix is not made.
- The reset crossing mends rely on the crossing bound, 43 ps under the core
  period, keeping the skew between two paths of one reset under a cycle.
  The crossing simulations take one 2 ns skew and one phase per case at
  the standard period, and cannot show a synchronizer flop that resolves
  late. ``cfg_req`` is still cleared at once by the core reset (record
  "Reset crossing simulations", section Unchecked and open).
- Record line numbers and ``LINE_COUNT`` reach 256 in the top bench (bit
  8). Bits 9 to 15, ``FILTER_COUNT`` bits 20 and up and ``DROP_COUNT``
  bits 17 and up are not reached. Bit 9 alone would take 768 more
  triggers, about 4 ms of simulated time. ``FILTER_COUNT`` saturation is
  tested by the preload bench (``make filter-preload``), not by the
  sign-off bench. The runs take about 22.5 s of their 40 s on an idle
  machine (record "Top testbench against five mutant draws", section Five
  draws on the merged bench).
- Top bench tests share runs, so only the first test of a run starts from
  a reset and their order inside a run matters (record "Top testbench
  time"). The restart-in-padding case of ``framing`` depends on when the
  padding of a line that lost its last beat starts, which the interface
  note does not state. Its timing lies inside a passing window that covers
  both readings. The encoder placements of ``web`` were found by a search
  that is not part of the repository; the generator checks each of them.
- The timer reads a clock root behind a gate at its clock's period, so
  the power breakdown deletes a clock whose counted toggles differ from its
  period and reads its network from the count (record "Power baseline",
  section Caveats). Sign-off's ``power_mw`` of each level comes from its
  own bench, where no top gate stops the partition.
- The timer counts flop clock pins up to twice and weighs SRAM accesses
  wrongly, as sign-off's figure does. The power breakdown gives a corrected
  reading beside the timer's, and the record "Power baseline" (section
  Caveats) names a third error, the SRAM read data, that it leaves in.
