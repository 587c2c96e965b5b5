Release 1.2 runs
================

Release 1.2 is commit ``8c3830a``: the main line with clock gating at both
levels (plan, section Clock gating). This record holds its sign-off and
release runs, the power figures against the release's targets, the clock
trees before and after, the mutant draws, the equivalence against release
1.1 and the trial layouts that came before.

Sign-off run
------------

Run signoff-8c3830a is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of
``8c3830a`` with an empty ``build/`` and an empty HOME, in a folder beside
the locked limits, so the lock check applies. It took 2 h 11 min with
other runs beside it (20 of 20 steps passed). Both levels signed off:

.. code-block:: text

   SIGNOFF PASS fdc_slice: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS fdc_top: 31 passed; not applicable: frozen, faults, record

``runs/signoff.csv`` was renewed by ``--record`` in that run and is
committed as it wrote it. Every step of the script passed: audit,
floorplan, equivalence, scan shift, four-state run, ``FILTER_COUNT``
preload, the partition clock gate bench and its cases, the gated top
against release 1.1, flat timing, summed drop, power breakdown, clock
report, hand-off and its checks, filter paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdc_slice``
     - ``fdc_top``
   * - setup at func slow (ns)
     - +0.272
     - +0.159 (flat +0.159)
   * - hold at func fast (ns)
     - +0.075
     - +0.098 (flat +0.080)
   * - shift setup at slow (ns)
     - +36.882
     - +0.399
   * - static IR drop
     - 0.058%
     - 0.037% (summed 0.061%)
   * - cells without buffers and ties
     - 21,820
     - 13,527
   * - sign-off ``power_mw``
     - 17.671 (main line 26.155)
     - 78.406 (main line 131.164)
   * - coverage, lines / branches
     - 100% / 100%
     - 99.795% / 98.990%
   * - mutants, all / control, default draw
     - 30 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - final DEF
     - ``c4d0aea3b33c``
     - ``abe3a3f6da37``

The top's bench took 51 s of runs, over the 40 s the command asks for (it
says so in a note). The top's default draw left 6, 18 and 28 over all
modules and 104 in control logic: a line buffer's newest bank bit, bit 36
of the divider's remainder (never reached by the bench's encoder spans),
the DF term of the fraction valid clear, and the fraction operand state
(the main line's 104 reason, record "Top testbench against five mutant
draws").

Release run
-----------

Run release-8c3830a is ``make release`` in the same clone, started while
the last own checks of the sign-off run went on, with four jobs a level.
It took 60 min and ended with both verdicts passing:

.. code-block:: text

   SIGNOFF PASS fdc_slice: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fdc_top: 32 passed; not applicable: frozen, faults

The record check passed at both levels against the ``runs/signoff.csv``
that the sign-off run had just renewed. No extra bench is declared, so the
release run's mutant result is the sign-off bench's alone, the same as in
the sign-off run: partition 30 of 30 and 19 of 20, top 27 of 30 and 19 of
20 at the default draw.


Trial layouts
-------------

A whole layout of either level, from synthesis to the final database, took
2.5 minutes (partition) and 1.5 minutes (top) at six threads, so each idea
was judged on a routed layout rather than at the clock tree or global
route. Slack is the sign-off command's ``slack`` check on that layout
(setup at slow, hold at fast), and power is the power breakdown's corrected
reading or sign-off's ``power`` check, as named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``fdc_slice`` setup / hold (ns)
     - ``fdc_top`` setup / hold (ns)
     - Power
     - Area
   * - trial-17 (``6ee6950``, built again at ``1d60e75``)
     - the gated RTL of both levels, partition pins as the pin placer
       left them. Slack was read on the first build, power on the second,
       whose sources differ only in scripts outside the layout
     - +0.262 / +0.064
     - +0.313 / +0.092
     - breakdown (run by hand at ``6841970`` on these layouts): whole run
       27.715, idle 4.321, sign-off count 82.829, partition 19.271,
       acquisition 84.717 mW
     - partition cells 22,726 (main line 24,393)
   * - trial-18 (``9d913a9``)
     - partition pins back on release 1.0's shapes, which the top's
       floorplan needs (the pin placer had moved 132 of 136)
     - +0.272 / +0.075
     - +0.159 / +0.098
     - not measured again; the activity is that of trial-17
     - unchanged
   * - trial-19 (``19dc2db`` less ``6838c1d``)
     - trial-18 without the four flat-field stage gates of the partition
     - +0.273 / +0.071
     - not built
     - partition 18.733 mW by sign-off's ``power`` check, against 17.707
       mW with the gates (trial-17's partition)
     - partition 1,046,871 um2 (61%), 22,733 cells

The flat-field stage gates save about 1.0 mW of the partition's own-bench
power (sign-off's reading) for no area and no slack, so they stay. They are
the four gates that the equivalence against release 1.1 leaves unproved
(record "Gated RTL against the release 1.1 RTL").

Trial-18 moved the top's setup slack from +0.313 to +0.159 ns, because the
partition pins went back to release 1.0's places, where the main line's top
had them (main line +0.114 ns).

Mutant draws
------------

The sign-off command's mutant check at seeds 3, 5, 7 and 11, run by hand
with ``signoff run signoff/<level>.toml --only mutants --seed N``. The
partition's draws and the top's seed 3 ran at ``26f2880``, whose
``rtl/``, ``tb/``, ``tests/cases/`` and design files equal the release
commit's, and the top's seeds 5, 7 and 11 at ``8c3830a``. The default draw is the sign-off run's. Bars: 26 of 30 over all
modules (85%), 14 of 20 in control logic (70%).

.. list-table::
   :header-rows: 1

   * - Level, seed
     - All
     - Control
     - Survivors
   * - ``fdc_slice``, default
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 104 (``p1_sol`` never reset)
   * - ``fdc_slice``, 3
     - 27 of 30 (90.0%)
     - 17 of 20 (85%)
     - 17, 26 and 110 (valid bits never reset), 25 and 93 (shadow decode,
       bank select at a line's start), 109 (gain write wait bit)
   * - ``fdc_slice``, 5
     - 27 of 30 (90.0%)
     - 17 of 20 (85%)
     - 3 (a gain bit of a slot's fill), 22 (a tag address never reset), 24
       (a bit of a patched gain), 91 (pack enable), 92 (a valid bit never
       reset), 104 (shadow decode)
   * - ``fdc_slice``, 7
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 30 (address bit 3 of a slot's patch match, in the enable of slot
       5's gate), 92 (a gain read tag)
   * - ``fdc_slice``, 11
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
     - 1 (gain write wait count), 6, 91, 95 and 97 (valid bits never reset)
   * - ``fdc_top``, default
     - TOP_DEFAULT
     -
     - in the sign-off run
   * - ``fdc_top``, 3
     - 25 of 30 (83.3%), FAILS the bar
     - 18 of 20 (90%)
     - 0, 2, 12, 18 and 23 over all modules; 101 and 105 in control logic
   * - ``fdc_top``, 5
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 16 (a partition's configuration in flight flag), 18 (bit 2 of the
       nonzero test of partition 2's gate hold count), 108 (the fraction
       operand state), 110 (the trigger count at acquisition start)
   * - ``fdc_top``, 7
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 4 (a drop count never reset), 21 (bit 1 of the nonzero test in the
       enable of partition 3's gate), 26 (the merger's turn), 27 (a read
       tag never reset), 109 (a write port's column bit)
   * - ``fdc_top``, 11
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)
     - 20 (a line buffer's write clock inverted at the macro), 24 (the
       merger's wait count at a line end), 90 (the partition reset term of
       partition 0's gate held at 1), 94 (the nonzero test in the enable of
       partition 2's gate held at 1), 96 (a partition reset term of a gain
       table enable), 97 (the trigger count at acquisition start)

Seed 3 at the top stays under its bar for all modules, as on the main line
(24 of 30 there). Its survivors over all modules are the main line's kind:
0 (the line-done term of a label line's invalid flag), 2 (the first stage
of the camera reset synchronizer), 12 (the load enable of the AHB read
data), 18 (the camera receiver's core-in-reset gate) and 23 (the reset of
the acknowledge synchronizer's second stage). The record "Top testbench
against five mutant draws" gives the reasons for that kind, read against
the interface note.

Survivors in the new gating logic:

- Top 101 (seed 3), 18 (seed 5), 21 (seed 7), 90 and 94 (seed 11) hold a
  partition gate open for good: the nonzero test of the hold count stuck
  at 1, a bit of it changed so that the count stops above zero, or the
  reset term of the gate's busy level stuck at 1. A gate held open changes
  power only, so no bench at the ports can see it. The partition clock
  gate bench (``make gating``) checks that every partition gate shuts once
  its hold has run out, and ``make gating-case`` runs it on a copy with
  partition 1's gate held open, as 101 leaves it. It fails, as it must
  ("idle after the core reset: partition 1 clock passed 50 of 50 edges").
  That bench could not be declared as an extra bench of the sign-off
  command: the mutant check simulates a netlist with no internal names,
  and a bench that watches a gated clock inside the block does not build
  there ("Can't find definition of 'slice_clk' in dotted variable").
- Top 105 (seed 3) drops the patch term from the enable of slot 2's gate
  in ``u_slice2``, so a gain written while that slot holds its column does
  not reach the slot. Applied to the partition alone, it fails five of the
  partition bench's twelve runs (``workload``, ``bubbles``,
  ``cfg_stream``, ``reset``, ``gain_ahead``). Why the top bench does not
  see it in ``u_slice2`` was not traced.
- Partition 30 (seed 7) holds address bit 3 of slot 5's patch match at 0,
  so slot 5 takes a patch meant for another address or misses its own. The
  partition bench does not write a gain while slot 5 holds such a column.
  It was not answered with a new test in this release.

The other survivors lie in logic that gating did not change, or in the
data of the gated groups (partition 3 and 24), and were not analysed
again in this release.

CI
--

``.ci/run`` (``make ci``) on a clean clone of ``fe70bd5`` with an empty
HOME gave 24 passed, 0 failed in 46 minutes (run ci-fe70bd5), with the same
final DEFs as signoff-8c3830a. The run before it, on ``b5a0dc6``, had one
failure: the layout gate, then timed by the router, read the top's
``rec_tdata[30]`` output at -0.028 ns, where sign-off reads +0.349 ns. The
router's timer took the early arrival of the port's reference register.
The gate now extracts and times in OpenROAD and reads +0.159 and +0.098
ns, sign-off's figures. The commits after ``fe70bd5`` change only
documents and records.

Not run or weak
---------------

- The strict antenna deck, the coupling bound and the trigger report were
  not run on the release 1.2 layouts.
- The top bench's runs took 51 s under load, over the sign-off command's
  40 s.
- The duplicates tool finds repeated boilerplate between the new gate
  bench and the other top benches (clock and reset generation), between
  the gate bench's runner and the preload bench's, and between the clock
  report's helpers and those of the flat timing and summed drop scripts.
