Isernia-FDC
===========

Isernia-FDC is the fusion and defect-classification block of a line-scan web
inspection processor. It takes bright-field, dark-field and transmission
lines from a 4,096-column camera, corrects them with per-pixel gains,
interpolates the bright-field and dark-field lines to each transmission
line's web position, labels every transmission pixel as background, bubble,
scratch or inclusion, and sends run-length defect records over AXI4-Stream.
Runs shorter than a programmable minimum length are removed before they take
a record. The block is implemented on IHP SG13G2 with a restricted cell list,
as four hardened partitions `fdc_slice` (1,024 columns each) under
`fdc_top`, with the clocks of both levels gated. One layout of each level
is signed off at two speed grades: the standard grade at 127.5 MHz and
grade 2 at 140 MHz. Release 1.4 mends the top's reset crossings and the
counts that LINE records carry across an acquisition start, on a new top
layout, with the partition of release 1.3.

![fdc_top, routed layout](doc/pictures/fdc_top.png)

The picture is drawn by `make pictures` from the final DEF of run
signoff-b0041b5 (final DEF `3bea4ab8419e`).

Targets
-------

Every figure below comes from run signoff-b0041b5, `SIGNOFF_RECORD=1 make
signoff` on a clean checkout of commit `b0041b5` (release 1.4), unless the
row names another run. That run signs off each level twice on one layout:
at the standard grade (`fdc_slice`, `fdc_top`) and at grade 2
(`fdc_slice_g2`, `fdc_top_g2`). The last column names the check behind the
figure, and the [run index](runs/README.rst) lists every run. The commits
after `b0041b5` change only documents, records, `runs/signoff.csv` and the
top's picture.

| Target | Specification | `fdc_slice` | `fdc_top` | Measured by |
|---|---|---|---|---|
| Core clock, standard grade, slow corner (1.08 V, 125 C), 5% OCV, 0.236 ns uncertainty | 127.5 MHz (7.843 ns), setup slack at least 0 | +0.882 ns | +0.910 ns (flat across the levels +0.910 ns) | slack check; flat timing |
| Core clock, grade 2, 0.214 ns uncertainty | 140 MHz (7.143 ns), setup slack at least 0 | +0.510 ns | +0.232 ns (flat +0.233 ns) | slack check of the grade 2 configurations; flat timing at grade 2 |
| Hold at every corner, 50 ps uncertainty, both grades | at least 0 | +0.084 ns | +0.090 ns (flat +0.084 ns) | slack check; flat timing |
| Camera 100 MHz and fabric 50 MHz, asynchronous; crossings and asynchronous inputs bounded | 7.8 ns, at grade 2 7.1 ns | one clock | in the setup figures above | slack, constrained and sdc checks |
| Scan shift at 20 MHz | setup slack at least 0 | +37.093 ns | +2.410 ns, at grade 2 +1.710 ns (the AHB crossing's bound) | slack check, shift mode |
| Port budgets: camera 4.5 ns, records 4.3 ns, AHB 9 ns, triggers 3.1 ns | as stated, both grades | 4.5 ns each way (3.5 ns reset), at grade 2 4.1 ns (3.2 ns), derived for the partition | sdc and slack checks pass; trigger report +0.700 ns or more at both grades | sdc and slack checks; `make trigger-check`, `trigger-check-g2` |
| Filter paths: close path, `MIN_RUN` into `min_line`, `min_line` fan-out | slack at least 0 at each mode and corner | | all 36 positive at each grade: close path setup +2.427 ns at func slow, +1.749 ns at grade 2 (grade 2 worst setup +1.131 ns, the `min_line` fan-out); worst hold +0.179 ns | `make top-paths`, `top-paths-g2` |
| Line budget | at most 544 cycles | 544 | | bench |
| Label latency | at most 11 cycles | 11 | | bench, asserted on every label pair |
| Lines lost at the camera's full rate | 0 | | 0 | bench |
| Partition utilization | 62% | 61.0% | | sign-off |
| Outlines at RTL freeze | at most 1,730,000 and 9,500,000 um2 | 1,726,596 um2 | 9,488,581 um2 | goals |
| Partition channels | at most 30 um | | 30 um | floorplan check |
| PLL keep-out, 500 x 500 um at the north-east corner | free of cells and routing | | free | floorplan and abstract checks |
| Abstracts as release 1.0 | outline, pins, supply pins and obstructions equal | equal (136 pins, 5 obstruction shapes); antenna values differ | equal (273 pins, 17 obstruction shapes); antenna values differ | abstract checks |
| Static IR drop | 3% per rail, 1.5% per level | 0.038%, at grade 2 0.042% | 0.039%, at grade 2 0.043% (partition and top added 0.040%, at grade 2 0.044%) | IR check; summed drop |
| Antenna | no violation | none; strict deck worst ratio 198.17 | none; strict deck worst ratio 198.72 | antenna check; `make antenna-strict-fdc_slice`, `antenna-strict-fdc_top` |
| Cells, without buffers and ties | about 26,000 per partition, 18,000 at the top | 21,820 | 13,405 (100,685 at all levels) | sign-off |
| Restricted cell list | no instance outside it | audit passes | audit passes | cell audit of the routed netlists |
| DRC and LVS | clean, no waiver | clean (main and extra rules) | clean (main rules) | DRC and LVS checks |
| Hand-off views | checked against the signed-off layouts, both grades | every check passes, each grade's constraints against its own run | every check passes, each grade's constraints against its own run | hand-off checks |
| Sign-off | SIGNOFF PASS at both levels and both grades | SIGNOFF PASS, 30 checks, at both grades (lock included) | SIGNOFF PASS, 31 checks, at both grades (lock included) | sign-off |

Releases
--------

Tags do not travel with the branch, so a release is named by its commit.
Each release is built by `make signoff`, and then `make release`, on a
checkout of its commit. The main line does not need their sources.

| Release | Commit | Runs | Contents |
|---|---|---|---|
| 1.0 | `4962670` | signoff-4962670, release-4962670 | both levels from RTL to GDS |
| 1.1 | `658ad66` | signoff-658ad66, release-658ad66 | minimum run length filter, made as a functional ECO of the top on the release 1.0 layout, with the partition of release 1.0 |
| 1.2 | `8c3830a` | signoff-8c3830a, release-8c3830a | clock gating at both levels, laid out from the RTL on the release 1.0 floorplans, with the release 1.1 function |
| 1.3 | `d8684a1` | signoff-d8684a1, release-d8684a1 | speed grade 2 (140 MHz) beside the standard grade, one layout of each level signed off at both, with the release 1.2 RTL |
| 1.4 | `b0041b5` | signoff-b0041b5, release-b0041b5 | the top's reset crossings and the LINE record counts across a start mended, on a new top layout signed off at both grades, with the release 1.3 partition |

The main line carries the release 1.1 function, the release 1.2 clock
gating, the release 1.3 speed grades and the release 1.4 mends as ordinary
sources in `rtl/`, `tb/`, `model/` and `tests/`, without the ECO that made
release 1.1. That ECO's patch of the sources,
its layout stages and configuration, the 1.1 top's committed views and its
own checks (base checksum, footprint, frozen cells, paths, trigger report,
equivalence, scan, four-state run, layout gate and strict antenna deck)
stay at `658ad66`. Release 1.0's abstracts are kept in
`views/fdc_slice_1.0` and `views/fdc_top_1.0`, as the pin shapes that both
layouts place and the reference of the abstract checks. The release notes
are in `doc/` and the records of the releases and of the ECO are in
`runs/`.

Power
-----

The standard grade keeps release 1.2's five power targets on the release
1.4 layouts. They are judged by `make power-breakdown` on the final
layouts of signoff-b0041b5 (its step of that run), with the corrected
reading at the typical corner and the same benches as the baseline (run
power-6ca61d2 on the layouts of signoff-eec7c3d; the acquisition window's
baseline is run power-2204aa7). The timer's reading and sign-off's
`power_mw` are given beside it, and the record "Power baseline" explains
the corrected reading.

| Figure | Baseline, corrected | Release 1.3, corrected | Release 1.4, corrected | Target | Timer, 1.4 | Sign-off `power_mw`, 1.4 standard / grade 2 |
|---|---|---|---|---|---|---|
| Block, partitions in place, top workload run, whole run | 73.323 mW | 28.289 mW | 28.066 mW | at most 47.7 mW | 23.550 mW | |
| Block idle (clocks running, configured, acquisition stopped) | 55.137 mW | 4.808 mW | 4.519 mW | at most 16.5 mW | 5.918 mW | |
| Block as sign-off counts it (4 x partition own bench + top cells) | 120.511 mW | 83.444 mW | 83.222 mW | at most 102.4 mW | 77.902 mW | 78.349 / 85.812 mW |
| Partition, own workload bench | 25.527 mW | 19.306 mW | 19.306 mW | at most 23.5 mW | 17.633 mW | 17.739 / 19.477 mW |
| Block, partitions in place, acquisition window | 120.420 mW | 85.137 mW | 85.088 mW | at most 96.336 mW (80%) | 79.040 mW | |

All five targets are met at the standard grade. Grade 2's figures are
sign-off's own, with the workload at 7.143 ns. The top's grade 2 bench
runs at the standard period, because the top's test cases set trigger
periods and tag windows in core cycles for that period, so the grade 2
top's power runs the workload on vectors that the model writes for
7.143 ns (`tests/cases/grade2`, trigger period 724 cycles).

What is open
------------

- `make signoff` ended with one own check failing: `make clock-report`
  and `make clock-report-g2` find five clock tree leaf buffers that drive
  nothing (three in the partition, `clkbuf_leaf_31_clk`, `_33_clk` and
  `_53_clk`; two at the top, `clkbuf_leaf_50_clk_core` and `_62_clk_core`),
  whose nets therefore have no parasitics. They were left when the SRAM
  clock step moved the SRAM clock pins off their leaf nets, and the step's
  pruning did not remove them; why is not traced. Every sign-off check
  passes with them. They stay in the release layouts; the fix, removing
  clock buffers without loads after the repair that follows the step, is
  not made.
- Grade 2's top closes with +0.232 ns of setup (`scan_out[1]` in the
  functional mode, then the `rec_tdata` outputs at +0.265 ns). Release
  1.3's top closed by +0.084 ns at `rec_tready`, a path that moved by
  0.17 ns with a change of repair margin (trial 32), so the margin depends
  on the layout as much as on the logic.
- The trigger outputs keep +0.700 ns of their budget at grade 2 (+1.380 ns
  at the standard grade), 1.44 ns less than in release 1.3, because the
  new layout's hold repair put two delay cells on each of them.
- The reset crossing simulations (`make crossing-sims`) cover one skew of
  2 ns and one phase per case, at the standard period. The mends rely on
  the crossing bound keeping the skew between two paths of one reset under
  a receiving cycle: with a camera reset level 9 ns late the overflow case
  fails, and with the fabric reset level 9 ns behind the request toggle the
  register bank carried a held write out again, both beyond the 7.8 ns
  bound (scratch runs, record "Reset crossing simulations"). The bound lies
  43 ps under the core period, so a skew near it together with a first
  synchronizer flop that resolves late could still bring a cleared toggle
  a cycle before its level, which RTL simulation cannot show. `cfg_req` is
  still cleared at once by the core reset and feeds the partition's request
  clock gate, so a reset within the gate's setup window of a partition edge
  can clip that edge, which RTL simulation cannot show. Whether a gain write
  that the core reset cuts lands is not stated, and the test takes either
  value.
- The read-reset test places its phases 1.3 ns or more after a fabric
  edge, because the older resets test's "OKAY after a core reset in its
  wait state" check times the response 1 ns after its edge, and a reset
  0.3 ns after an edge ended OKAY 60.7 ns later (record "Restart and
  read-reset tests"). After a stop inside a label line, `DROP_COUNT` is
  checked against a bound, because how the line's refusals split around
  the start cannot be seen at the ports.
- The grade 2 top runs its bench at the standard period, because the
  top's test cases set trigger periods and tag windows in core cycles for
  the standard grade, and 3 of its 6 runs fail at 7.143 ns (the camera
  misses its tag windows). Its power comes from the workload at 7.143 ns on
  vectors that the model writes for that period. The partition's bench
  runs at 7.143 ns at grade 2.
- The top's mutant check stays below its bar for all modules at seed 3
  (25 of 30 caught, bar 26) in release 1.2's draws. Seeds 3, 5, 7 and 11
  were not drawn again on release 1.4's RTL. The default draw passes at
  all four configurations (top 27 of 30 and 19 of 20, with release 1.2's
  survivors, partition 30 of 30 and 19 of 20).
- Five survivors of the top's draws hold a gate ahead of a partition open,
  which changes power only, and the two gain prefetch survivors (top seed
  3's 105, partition seed 7's 30) are caught by the partition clock gate
  bench (`make gating-case`). That bench runs as an own check, since the
  mutant check simulates netlists without internal names.
- The flat-field unit is proved equal to release 1.1's with its gates read
  as load enables, comparing its stage 4 fields only while `p4_valid` is
  high. That the rest of the partition takes them only then is read from
  the RTL, not proved, and the proof of the whole partition stays
  undecided ([record](runs/gating_equivalence.rst)).
- The top's bench takes 37 to 58 s of runs, as the load goes, near or
  over the 40 s that the sign-off command asks for.
- Two scripts report path classes, one for each level
  (`scripts/path_classes.sh` and `make top-classes`), and overlap. The
  benches repeat some set-up code (clocks, AHB and camera drivers) rather
  than share it.
- Neither level ran the kit's density rules, and the block has no fill.
- The restricted cell Liberty of synthesis and layout is cut from a newer
  kit release than the one the sign-off command times with.
- 603 of 11,549 compare points of the partition's RTL check rest on random
  cycles rather than proof.
- The top bench sets record line numbers up to 256 (bit 8). Bits 9 to 15,
  `FILTER_COUNT` bits 20 and up and `DROP_COUNT` bits 17 and up are not
  reached. `FILTER_COUNT` saturation is tested by a preload of the counter
  in a bench of its own (`make filter-preload`). Top bench tests share
  runs, so only the first test of a run starts from a reset. The
  restart-in-padding case of `framing` depends on when the padding of a
  line that lost its last beat starts, which the interface note does not
  state.
- The power figures of the timer, and sign-off's, count flop clock pins up
  to twice, weigh SRAM accesses wrongly and read a clock behind a gate at
  its period. The power breakdown gives a corrected reading beside them
  (record "Power baseline"), but still leaves the SRAM read data without
  activity.

The [build and status notes](doc/project.rst) give the details, the checks
that run by hand and what is closed.

Building and testing
--------------------

The project needs the `signoff` command, which is its sign-off, the
synthesis, layout, simulation and equivalence tools of the
[tool notes](tools/README.rst) in `tools/`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Yosys, KLayout,
Tcl (`tclsh`), Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. Everything
else is built from this checkout into `build/`.

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks, synthesis, both layouts
through routing, the early sign-off checks, the layout gate, equivalence,
the project's simulations and several of its failing cases, and ends with
a line `N passed, M failed`.

`make signoff` rebuilds both levels to GDS from a clean checkout, runs the
sign-off command on the four configurations (each level at the standard
grade and at grade 2), then the project's own checks at both grades, and
writes and checks the hand-off views in `build/handoff`, with each grade's
constraints in a folder of their own. With `SIGNOFF_RECORD=1` it renews
`runs/signoff.csv` for all four. `make release`, after it, runs the
sign-off command's release bars on the four configurations. Neither runs
in CI. CI's early checks and layout gate judge grade 2.

`make equiv-gating-top` compares the gated top in `rtl/` with the release
1.1 RTL, which takes the release 1.4 mends from a patch, with every clock
gate read as a load enable, and
`make equiv-gating-case` must find a wrong gate enable. Both run in CI and
in `make signoff`. `make equiv-gating-slice` does the same for the
partition, which gives no answer (record "Gated RTL against the release
1.1 RTL"), and `make equiv-gating-flat` proves the partition's flat-field
unit alone, in `make signoff`. `make clock-report` and
`make clock-report-g2` table each level's clock latency, skew, slew and gate
enable checks at every mode and corner, and each SRAM's clock against its
read registers. `make crossing-sims` runs the top's reset crossings with
wire delays between its modules, and `make crossing-sims-case` runs the
same benches on release 1.3's RTL, where each must fail.

The notes in `doc/` are the [plan](doc/plan.rst), the
[interface note](doc/interface.rst), the [design review](doc/design_review.rst),
the [integration notes](doc/integration.rst), the
[layout checks](doc/layout_checks.rst) and the release notes.
