Isernia-FDC release 1.2
=======================

Release 1.2 is commit ``8c3830a``. It cuts the block's power by clock
gating and changes nothing that can be seen at the ports or registers. The
function, the register map, the outlines and pins of both levels and every
other target are those of the main line (release 1.1 function). A clean
checkout of the release commit gave SIGNOFF PASS at both levels in
``make signoff``, with the lock check passing, and in the sign-off
command's release run (``make release``). The runs are recorded in
``runs/release_1.2.rst``.

Release 1.1 stays ``658ad66`` and release 1.0 stays ``4962670``, each built
by ``make signoff`` on a checkout of its commit.

What changed
------------

Clock gating (plan, section Clock gating; interface note, sections Clocks
and resets and Partition ``fdc_slice``, subsection Clock; integration
notes, section Clock gating):

- The top drives each partition's ``clk`` pin through a gate of its own,
  placed beside the pin, so the whole tree of an idle partition stops. The
  gate is open while the partition reset is asserted, ``pix_valid`` is
  high or that partition's ``cfg_req`` is high, and for 16 cycles after,
  which covers the 11 that the partition needs.
- Each enabled register group of the top has a gate at the root of its
  branch (66 gates), whose enable replaces the group's load enable. 590 of
  the top's 3,753 flops stay on free clocks.
- The partition has 27 new gates (43 in all): the gain prefetch slots, the
  gain write words, the flat-field stages, the line-buffer write ports,
  read words and read queue slots, and the configuration read data. 260
  of its 3,394 flops stay on its free clock.
- Gating is on from reset. No register bit, port or software step turns
  it on or off. ``scan_en`` opens every gate, so shift reaches every flop
  and capture uses the functional enables.

Layout:

- Both levels are laid out again from the gated RTL on release 1.0's
  floorplans. The partition's pins are now placed from release 1.0's
  abstract (``views/fdc_slice_1.0``), as the top's already were, and a
  hand-off check holds the partition's abstract to it.
- The committed views of both levels (``views/fdc_slice``,
  ``views/fdc_top``) are written again from the new layouts.

Checks added: ``make gating`` (the partition clock gate bench, with two
failing cases), ``make equiv-gating-top`` (the gated top against the
release 1.1 RTL with every gate read as a load enable, with a failing
case), ``make clock-report`` (clock latency, skew, slew and every gate's
enable check at each mode and corner), and the acquisition window and
release 1.2 targets of ``make power-breakdown``.

The commits after the release commit change documents, records and own
checks only: a third failing case of the gate bench (a gate ahead of a
partition held open), and the layout gate's timing moved from the router
to OpenROAD, which reads the gated top's output ports as sign-off does.

Power
-----

Measured by ``make power-breakdown`` in the sign-off run, corrected
reading, typical corner, on the final layouts and the same benches as the
baseline (record "Power baseline").

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline, corrected
     - Release 1.2, corrected
     - Target
     - Timer, 1.2
     - Sign-off ``power_mw``, 1.2
   * - Block, partitions in place, top workload run, whole run
     - 73.323 mW (power-6ca61d2)
     - 28.195 mW (-61.5%)
     - at most 47.7 mW
     - 23.685 mW
     -
   * - Block idle (clocks running, configured, acquisition stopped)
     - 55.137 mW (power-6ca61d2)
     - 4.883 mW (-91.1%)
     - at most 16.5 mW
     - 6.282 mW
     -
   * - Block as sign-off counts it (4 x partition own bench + top cells)
     - 120.511 mW (power-6ca61d2)
     - 83.263 mW (-30.9%)
     - at most 102.4 mW
     - 77.955 mW
     - 78.406 mW (baseline 131.164)
   * - Partition, own workload bench
     - 25.527 mW (power-6ca61d2)
     - 19.234 mW (-24.7%)
     - at most 23.5 mW
     - 17.563 mW
     - 17.671 mW (baseline 26.155)
   * - Block, partitions in place, acquisition window
     - 120.420 mW (power-2204aa7)
     - 85.100 mW (-29.3%)
     - at most 96.336 mW (80% of the baseline)
     - 79.067 mW
     -

All five targets are met. The top's own cells draw 6.325 mW on the
workload run (18.405 mW before), under the 8.4 mW that the third row
leaves them. Each partition in place draws 0.007 mW idle, its leakage,
because its gate at the top stays shut once the configuration is written.
The partition's own bench saves 6.3 mW, mostly in the clock network
(10.448 to 4.635 mW): the flops of the gated groups and the tree buffers
below their gates stop.

Everything else
---------------

Every other target was checked again in the same run. Main line figures
are from run signoff-eec7c3d.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main line
     - Release 1.2
   * - ``fdc_slice`` setup / hold at 7.843 ns (ns)
     - +0.357 / +0.059
     - +0.272 / +0.075
   * - ``fdc_top`` setup / hold, flat across the levels (ns)
     - +0.114 / +0.059
     - +0.159 / +0.080
   * - scan shift setup at 20 MHz, partition / top (ns)
     - +36.895 / +1.581
     - +36.882 / +0.399
   * - static IR drop, partition / top / summed
     - 0.046% / 0.060% / 0.049%
     - 0.058% / 0.037% / 0.061%
   * - cells without buffers and ties, partition / top
     - 23,326 / 17,058
     - 21,820 / 13,527
   * - partition utilization
     - 61.7%
     - 61.3%
   * - filter paths (``make top-paths``), worst setup at func slow
     - +1.748 ns
     - +1.951 ns (all 36 figures positive, worst hold +0.149 ns)
   * - abstracts against release 1.0
     - top equal
     - both levels equal (partition 136 pins, 5 obstruction shapes; top
       273 pins, 17 obstruction shapes), antenna values aside
   * - coverage, top lines / branches
     - 99.789% / 98.986%
     - 99.795% / 98.990%
   * - coverage, partition lines / branches
     - 100% / 100%
     - 100% / 100%
   * - mutants, default draw, partition / top
     - 30 of 30, 19 of 20 / 27 of 30, 18 of 20
     - 30 of 30, 19 of 20 / 27 of 30, 19 of 20

Outlines, port budgets, label latency (11 cycles) and line budget (544
cycles), antenna, DRC and LVS, the cell audit, the partition channels and
the PLL keep-out pass as before. The hand-off checks pass at both levels, each level's abstract against
release 1.0's included.

Known limits
------------

- The top's mutant check stays below its bar for all modules at seed 3
  (25 of 30, bar 26), as the main line did (24 of 30). The release run's
  mutant result is that of the sign-off bench alone, as in every run,
  because no extra bench is declared.
- Five survivors of the top's draws hold a partition gate open, which
  changes power only. No bench that the mutant check can run sees them,
  because it simulates netlists with no internal names. The partition
  clock gate bench sees them and runs as an own check.
- The four flat-field stage gates of the partition are not proved against
  release 1.1 (record "Gated RTL against the release 1.1 RTL").
- The top bench's runs take about 51 s under load, over the sign-off
  command's 40 s.
- The top's shift-mode setup slack is +0.399 ns (main line +1.581 ns).
- The strict antenna deck, the coupling bound and the trigger report were
  not run on the release 1.2 layouts.
- The limits of release 1.0 stand (``doc/release_1.0.rst``, section Known
  limits): DRC without density or fill, the coupling over the partitions
  an estimate, the restricted Liberty from a newer kit release, and the
  random-cycle compare points of the partition's RTL check (604 of
  11,549).
