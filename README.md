Isernia-FDC
===========

Isernia-FDC is the fusion and defect-classification block of a line-scan web
inspection processor. It takes bright-field, dark-field and transmission
lines from a 4,096-column camera, corrects them with per-pixel gains,
interpolates the bright-field and dark-field lines to each transmission
line's web position, labels every transmission pixel as background, bubble,
scratch or inclusion, and sends run-length defect records over AXI4-Stream.
Runs shorter than a programmable minimum length are removed before they take
a record. The block is implemented on IHP SG13G2 with a restricted cell list
at 127.5 MHz, as four hardened partitions `fdc_slice` (1,024 columns each)
under `fdc_top`. Release 1.2 gates the clocks of both levels, which cuts
the block's power by 62% on the top's workload run and by 91% while idle,
with the function and the pins unchanged.

![fdc_top, routed layout](doc/pictures/fdc_top.png)

The picture is drawn by `make pictures` from the final DEF of run
signoff-8c3830a (final DEF `abe3a3f6da37`).

Targets
-------

Every figure below comes from run signoff-8c3830a, `SIGNOFF_RECORD=1 make
signoff` on a clean checkout of commit `8c3830a` (release 1.2), unless the
row names another run. The last column names the check behind the figure,
and the [run index](runs/README.rst) lists every run. The commits after
`8c3830a` change only documents, records, CI steps and own checks.

| Target | Specification | `fdc_slice` | `fdc_top` | Measured by |
|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.236 ns uncertainty | 127.5 MHz (7.843 ns), setup slack at least 0 | +0.272 ns | +0.159 ns (flat across the levels +0.159 ns) | slack check; flat timing |
| Hold at every corner, 50 ps uncertainty | at least 0 | +0.075 ns | +0.098 ns (flat +0.080 ns) | slack check; flat timing |
| Camera 100 MHz and fabric 50 MHz, asynchronous | met | one clock | in the setup figure above | slack check |
| Scan shift at 20 MHz | setup slack at least 0 | +36.882 ns | +0.399 ns | slack check, shift mode |
| Port budgets: camera 4.5 ns, records 4.3 ns, AHB 9 ns, triggers 3.1 ns | as stated | 4.5 ns, derived for the partition | sdc and slack checks pass (the trigger report was not run again) | sdc and slack checks |
| Filter paths: close path, `MIN_RUN` into `min_line`, `min_line` fan-out | slack at least 0 at each mode and corner | | all 36 positive: close path setup +1.951 ns at func slow (main line +1.748), worst hold +0.149 ns | `make top-paths` |
| Line budget | at most 544 cycles | 544 | | bench |
| Label latency | at most 11 cycles | 11 | | bench, asserted on every label pair |
| Lines lost at the camera's full rate | 0 | | 0 | bench |
| Partition utilization | 62% | 61.3% | | sign-off |
| Outlines at RTL freeze | at most 1,730,000 and 9,500,000 um2 | 1,726,596 um2 | 9,488,581 um2 | goals |
| Partition channels | at most 30 um | | 30 um | floorplan check |
| PLL keep-out, 500 x 500 um at the north-east corner | free of cells and routing | | free | floorplan and abstract checks |
| Abstracts as release 1.0 | outline, pins, supply pins and obstructions equal | equal (136 pins, 5 obstruction shapes); antenna values differ | equal (273 pins, 17 obstruction shapes); antenna values differ | abstract checks |
| Static IR drop | 3% per rail, 1.5% per level | 0.058% | 0.037% (partition and top added 0.061%) | IR check; summed drop |
| Antenna | no violation | none | none | antenna check |
| Cells, without buffers and ties | about 26,000 per partition, 18,000 at the top | 21,820 | 13,527 (100,807 at all levels) | sign-off |
| Restricted cell list | no instance outside it | audit passes | audit passes | cell audit of the routed netlists |
| DRC and LVS | clean, no waiver | clean (main and extra rules) | clean (main rules) | DRC and LVS checks |
| Hand-off views | checked against the signed-off layouts | 6 of 6 checks pass, the abstract against release 1.0's included | 6 of 6 checks pass, the abstract against release 1.0's included | hand-off checks |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS (30 checks, lock included) | SIGNOFF PASS (31 checks, lock included) | sign-off |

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

The main line carries the release 1.1 function and the release 1.2
clock gating as ordinary sources in `rtl/`, `tb/`, `model/` and `tests/`,
without the ECO that made release 1.1. That ECO's patch of the sources,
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

Release 1.2 is judged by `make power-breakdown` on the final layouts of
signoff-8c3830a (its step of that run), with the corrected reading at the
typical corner and the same benches as the baseline (run power-6ca61d2 on
the layouts of signoff-eec7c3d; the acquisition window's baseline is run
power-2204aa7 on the same layouts). The timer's reading and sign-off's
`power_mw` are given beside it. The record "Power baseline" explains the
corrected reading.

| Figure | Baseline, corrected | Release 1.2, corrected | Target | Timer, 1.2 | Sign-off `power_mw`, 1.2 |
|---|---|---|---|---|---|
| Block, partitions in place, top workload run, whole run | 73.323 mW | 28.195 mW (-61.5%) | at most 47.7 mW | 23.685 mW | |
| Block idle (clocks running, configured, acquisition stopped) | 55.137 mW | 4.883 mW (-91.1%) | at most 16.5 mW | 6.282 mW | |
| Block as sign-off counts it (4 x partition own bench + top cells) | 120.511 mW | 83.263 mW (-30.9%) | at most 102.4 mW | 77.955 mW | 78.406 mW (baseline 131.164) |
| Partition, own workload bench | 25.527 mW | 19.234 mW (-24.7%) | at most 23.5 mW | 17.563 mW | 17.671 mW (baseline 26.155) |
| Block, partitions in place, acquisition window | 120.420 mW | 85.100 mW (-29.3%) | at most 96.336 mW (80%) | 79.067 mW | |

All five targets are met. The top's own cells draw 6.325 mW on the
workload run (18.405 mW before), and each partition in place draws 0.007
mW idle, its leakage, because its gate at the top stays shut.

What is open
------------

- The top's mutant check stays below its bar for all modules at seed 3
  (25 of 30 caught, bar 26; the main line caught 24). The default draw and
  seeds 5, 7 and 11 pass at the top, and all five draws pass at the
  partition. The [record of release 1.2's runs](runs/release_1.2.rst)
  lists every survivor.
- Five survivors of the top's draws hold a gate ahead of a partition open,
  which changes power only. The sign-off command's mutant check simulates
  netlists without internal names, so no bench of it can watch a gated
  clock, and the partition clock gate bench, which sees them, could not be
  declared as its extra bench. That bench runs as an own check, and
  `make gating-case` shows it failing on a gate held open. Two survivors
  in a gate enable of the gain prefetch (top seed 3's 105, partition seed
  7's 30) were not answered with a test.
- The four flat-field stage gates of the partition are not proved against
  the release 1.1 RTL (no answer within 1,200 s). The rest of the
  partition and the whole top are proved with every gate read as a load
  enable ([record](runs/gating_equivalence.rst)).
- The top's bench now takes about 51 s of runs under load, over the 40 s
  that the sign-off command asks for. The top's shift-mode setup slack
  fell from +1.581 to +0.399 ns.
- The strict antenna deck, the coupling bound and the trigger report were
  not run again on the release 1.2 layouts. On the main line's top the
  strict deck's worst ratio was 199.86 (limit 200) and the coupling bound
  moved no worst slack but shift setup.
- Neither level ran the kit's density rules, and the block has no fill.
- The restricted cell Liberty of synthesis and layout is cut from a newer
  kit release than the one the sign-off command times with.
- 604 of 11,549 compare points of the partition's RTL check rest on random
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
sign-off command on each level and then the project's own checks, and
writes and checks the hand-off views in `build/handoff`. With
`SIGNOFF_RECORD=1` it renews `runs/signoff.csv`. `make release`, after it,
runs the sign-off command's release bars on `fdc_slice` and `fdc_top`.
Neither runs in CI.

`make equiv-gating-top` compares the gated top in `rtl/` with the release
1.1 RTL, with every clock gate read as a load enable, and
`make equiv-gating-case` must find a wrong gate enable. Both run in CI and
in `make signoff`. `make equiv-gating-slice` does the same for the
partition, which gives no answer (record "Gated RTL against the release
1.1 RTL"). `make clock-report` tables each level's clock latency, skew,
slew and gate enable checks at every mode and corner.

The notes in `doc/` are the [plan](doc/plan.rst), the
[interface note](doc/interface.rst), the [design review](doc/design_review.rst),
the [integration notes](doc/integration.rst), the
[layout checks](doc/layout_checks.rst) and the release notes.
