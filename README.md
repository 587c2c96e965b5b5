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
under `fdc_top`.

![fdc_top, routed layout](doc/pictures/fdc_top.png)

The picture is drawn by `make pictures` from the final DEF of run signoff-eec7c3d
(`684e6e40c72a`, the same DEF as the working tree's).

Targets
-------

The main line lays the top out from its RTL on the outline, pins and
obstructions of release 1.0. Every figure below comes from run signoff-eec7c3d, the
main line's `SIGNOFF_RECORD=1 make signoff` on a clean checkout of commit
`eec7c3d`.
The last column names the check behind the figure, and the
[run index](runs/README.rst) lists every run. The RTL and both layouts
have not changed since `eec7c3d`, so that run stands. The top testbench
has changed: its runs, coverage and mutant draws on the new bench come
from commit `a5c302d` and from runs ci-8d16a21 and function-10e50c9 (see
[the record of the top's mutant seeds](runs/top_mutant_seeds.rst)).

| Target | Specification | `fdc_slice` | `fdc_top` | Measured by |
|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.236 ns uncertainty | 127.5 MHz (7.843 ns), setup slack at least 0 | +0.357 ns | +0.114 ns (flat across the levels +0.114 ns) | slack check; flat timing |
| Hold at every corner, 50 ps uncertainty | at least 0 | +0.059 ns | +0.093 ns (flat +0.059 ns) | slack check; flat timing |
| Camera 100 MHz and fabric 50 MHz, asynchronous | met | one clock | in the setup figure above | slack check |
| Scan shift at 20 MHz | setup slack at least 0 | +36.895 ns | +1.581 ns | slack check, shift mode |
| Port budgets: camera 4.5 ns, records 4.3 ns, AHB 9 ns, triggers 3.1 ns | as stated | 4.5 ns, derived for the partition | sdc and slack checks pass; trigger outputs +2.948 ns or more | sdc and slack checks; `make top-trigger-report` |
| Filter paths: close path, `MIN_RUN` into `min_line`, `min_line` fan-out | slack at least 0 at each mode and corner | | all 36 positive: close path setup +1.748 ns at func slow (release 1.0 +2.631, 1.1 +0.311), worst hold +0.163 ns | `make top-paths` |
| Line budget | at most 544 cycles | 544 | | bench |
| Label latency | at most 11 cycles | 11 | | bench, asserted on every label pair |
| Lines lost at the camera's full rate | 0 | | 0 | bench |
| Partition utilization | 62% | 61.7% | | sign-off |
| Outlines at RTL freeze | at most 1,730,000 and 9,500,000 um2 | 1,726,596 um2 | 9,488,581 um2 | goals |
| Partition channels | at most 30 um | | 30 um | floorplan check |
| PLL keep-out, 500 x 500 um at the north-east corner | free of cells and routing | | free | floorplan and abstract checks |
| Abstract as release 1.0 | outline, pins, supply pins and obstructions equal | | equal (273 pins, 17 obstruction shapes); antenna values differ | abstract check |
| Static IR drop | 3% per rail, 1.5% per level | 0.046% | 0.060% (partition and top added 0.049%) | IR check; summed drop |
| Antenna | no violation | none | none | antenna check |
| Cells, without buffers and ties | about 26,000 per partition, 18,000 at the top | 23,326 | 17,058 (110,362 at all levels) | sign-off |
| Restricted cell list | no instance outside it | audit passes | audit passes | cell audit of the routed netlists |
| DRC and LVS | clean, no waiver | clean (main and extra rules) | clean (main rules) | DRC and LVS checks |
| Hand-off views | checked against the signed-off layouts | 5 of 5 checks pass | 6 of 6 checks pass, the abstract against release 1.0's included | hand-off checks |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | sign-off |

Releases
--------

Tags do not travel with the branch, so a release is named by its commit.
Each release is built by `make signoff`, and then `make release`, on a
checkout of its commit. The main line does not need their sources.

| Release | Commit | Runs | Contents |
|---|---|---|---|
| 1.0 | `4962670` | signoff-4962670, release-4962670 | both levels from RTL to GDS |
| 1.1 | `658ad66` | signoff-658ad66, release-658ad66 | minimum run length filter, made as a functional ECO of the top on the release 1.0 layout, with the partition of release 1.0 |

The main line carries the release 1.1 function as ordinary sources in
`rtl/`, `tb/`, `model/` and `tests/`, without the ECO that made release
1.1. Its patch of the sources, its layout stages and configuration,
the 1.1 top's committed views and the ECO's own checks (base checksum,
footprint, frozen cells, paths, trigger report, equivalence, scan, four-state
run, layout gate and strict antenna deck) stay at `658ad66`. Release 1.0's
abstract is kept in `views/fdc_top_1.0` as the reference of the abstract
check. The release notes are in `doc/` and the records of both releases
and of the ECO are in `runs/`.

What is open
------------

- Neither level ran the kit's density rules, and the block has no fill.
- The strict antenna deck's worst ratios stand close to the limit of 200
  (main line, `make antenna-strict-fdc_top` on the final GDS `684e6e40c72a`:
  199.86 on a top net in the east column, 199.15 inside the partition).
- The coupling between the top's TopMetal1 wires and the partition wires
  below them is an estimate, in neither level's extraction.
- The restricted cell Liberty of synthesis and layout is cut from a newer
  kit release than the one the sign-off command times with.
- 603 of 11,525 compare points of the partition's RTL check rest on random
  cycles rather than proof.
- The sign-off command's mutant check passes at its default seed and at
  seeds 5, 7 and 11 at both levels, but the top stays below its bar for
  all modules at seed 3 (24 of 30 caught, bar 26). Its survivors are out
  of reach of the interface note: 0 (the line-done term of a label line's
  invalid flag), 2 (the first stage of the camera reset synchronizer), 12
  (a line buffer's bank at a line's first pair), 15 (the load enable of
  the AHB read data), 16 (the camera receiver's core-in-reset gate), 22
  (the reset of the acknowledge synchronizer's second stage) and, in
  control logic, 96 (the merger's line number reload). The
  [record of the top's mutant seeds](runs/top_mutant_seeds.rst) gives
  each reason, read against the note for every input it allows.
- The top bench sets record line numbers up to 256 (bit 8). Bits 9 to 15,
  `FILTER_COUNT` bits 20 and up and `DROP_COUNT` bits 17 and up are not
  reached. Bit 9 alone would take 768 more triggers, about 4 ms of
  simulated time. `FILTER_COUNT` saturation is tested by a preload of the
  counter in a bench of its own (`make filter-preload`).
- Top bench tests now share runs (six runs for eleven tests), so only the
  first test of a run starts from a reset, and their order inside a run
  matters. The restart-in-padding case of `framing` depends on when the
  padding of a line that lost its last beat starts, which the interface
  note does not state. Its timing was chosen inside a passing window of 60
  to 160 camera cycles that covers both readings.
- The power figures of the timer, and sign-off's, count flop clock pins up
  to twice and weigh SRAM accesses wrongly. The power breakdown gives a
  corrected reading beside them (record "Power baseline"), but still
  leaves the SRAM read data without activity.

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

`make equiv-gating` compares the gated RTL in `rtl/` with the release 1.1
RTL at both levels, with every clock gate read as a load enable, and
`make equiv-gating-case` must find a wrong gate enable. The record "Gated
RTL against the release 1.1 RTL" in `runs/` gives the method and what it
leaves out. Neither runs in CI yet.

The notes in `doc/` are the [plan](doc/plan.rst), the
[interface note](doc/interface.rst), the [design review](doc/design_review.rst),
the [integration notes](doc/integration.rst), the
[layout checks](doc/layout_checks.rst) and the release notes.
