Isernia-FDC release 1.4
=======================

Release 1.4 is commit ``b0041b5``. It mends five faults of release 1.3's
top RTL, four at reset crossings and one in the counts that the next LINE
record carries across an acquisition start, and signs off one new top
layout at both speed grades. The partition's RTL and layout are those of
release 1.3 (final DEF ``92768448b722``). A clean checkout of the release
commit gave SIGNOFF PASS at all four configurations (both levels at both
grades) in ``make signoff``, with the lock check passing, and in the
sign-off command's release run (``make release``). The runs are recorded
in the record "Release 1.4 runs".

Release 1.3 stays ``d8684a1``, release 1.2 ``8c3830a``, release 1.1
``658ad66`` and release 1.0 ``4962670``, each built by ``make signoff`` on
a checkout of its commit.

What changed
------------

The faults and their mends (design review, section Release 1.4, rows R9 to
R13):

- An acquisition start clears ``LINE_COUNT`` and ``DROP_COUNT`` only. The
  dropped and missed fields of the next LINE record carry on across it, so
  runs refused and line ends missed before a start are reported by the
  first LINE record after it (``fdc_run_merge``). The reference model
  keeps the same counts.
- The register bank's read word has no reset, so a read that the fabric
  ends OKAY after a core reset has fallen returns the word read before the
  reset, not 0 (``fdc_regs``).
- The AHB request's address and write bit have no reset and load with the
  address phase, so a transfer already in the core when the fabric reset
  falls is carried out on its own fields (``fdc_ahb_slave``).
- The partition port's ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` have no
  reset, so a partition that takes a request in the two edges before its
  own reset takes it whole (``fdc_regs``).
- The camera reset level masks the overflow and excess events in the
  register bank, so a toggle that the camera reset clears cannot set
  ``STATUS`` when a skew brings it in the cycle of the level
  (``fdc_regs``).

The plan (section Resets) states the two rules that the mends keep, and
the crossing reasons of both top configurations say them for each
crossing. The interface note states the reset behaviour as mended and
settles thirteen points where it was wrong or silent (the short-line
overflow bound among them, simulated for it: record "Short-line overflow
bound").

Tests added:

- Top bench ``restart`` (in the ``web`` run): stops by a ``CTRL`` write
  and by a camera reset in the burst of a label line with refused runs,
  and a start after line ends that found the record FIFO full. The first
  LINE record after each start must count every refused run and missed
  line end since the last LINE record.
- Top bench ``read_reset`` (in the ``ahb`` run): a core reset at 41 phases
  of a ``TRIG_PERIOD`` read and of a gain read. Every read ends with ERROR,
  or OKAY with the value before or after the reset.
- ``make crossing-sims``: fabric, core and camera resets on a copy of the
  top with wire delays between its modules (2 ns between the bits of one
  word), and ``make crossing-sims-case``, which runs the same benches on
  release 1.3's RTL, where each must fail. A step of ``make ci`` and of
  ``make signoff``.

Each new test fails on release 1.3's RTL (records "Restart and read-reset
tests" and "Reset crossing simulations"). No existing case's vectors
changed. The gating proof's golden release 1.1 RTL takes the same mends
(``tests/gating/golden_mends.patch``).

Figures
-------

From run signoff-b0041b5 (``make signoff`` on a clean checkout of the
release commit). The partition's figures are release 1.3's, since its
layout is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, standard / grade 2
     - Release 1.4, standard / grade 2
   * - ``fdc_top`` setup (ns), flat across the levels in parentheses
     - +0.762 (+0.762) / +0.084 (+0.085)
     - +0.910 (+0.910) / +0.232 (+0.233)
   * - ``fdc_top`` hold (ns), flat in parentheses
     - +0.100 (+0.084)
     - +0.090 (+0.084)
   * - ``fdc_top`` scan shift setup at 20 MHz (ns)
     - +2.115 / +1.415
     - +2.410 / +1.710
   * - static IR drop of the top, summed with the partition
     - 0.031% / 0.034% (0.044%)
     - 0.039% / 0.043% (0.040% / 0.044%)
   * - sign-off ``power_mw`` of the top
     - 78.571 / 86.057
     - 78.349 / 85.812
   * - top cells without buffers and ties
     - 13,526
     - 13,405
   * - filter paths, close path setup at func slow (ns)
     - +1.855 / +1.177
     - +2.427 / +1.749
   * - trigger outputs, worst slack against their budget (ns)
     - +2.820 / +2.150
     - +1.380 / +0.700
   * - strict antenna deck, worst ratio, top
     - 198.71
     - 198.72
   * - top coverage, lines / branches
     - 99.795% / 98.990%
     - 99.794% / 98.992%

The power targets of release 1.2 are met at the standard grade on the new
top (``make power-breakdown``, corrected reading): 28.066, 4.519, 83.222,
19.306 and 85.088 mW against 47.7, 16.5, 102.4, 23.5 and 96.336 mW.
Outlines, pins and abstracts equal release 1.0's (antenna values aside),
and the port budgets, label latency (11 cycles), line budget (544 cycles),
antenna, DRC and LVS, the cell audit, scan, the partition channels and the
PLL keep-out pass as before. The default mutant draws catch what they
caught in release 1.3 (top 27 of 30 and 19 of 20, partition 30 of 30 and
19 of 20).

Known limits
------------

- The clock report still finds clock tree leaf buffers that drive
  nothing, three in the partition and two in the new top, left by the SRAM
  clock step, so that step of ``make signoff`` failed (28 of 29 steps
  passed). Sign-off passes with them; the flow fix is not made.
- The trigger outputs lost 1.44 ns of slack, because the new layout's
  hold repair put two delay cells on each. They meet their budget at both
  grades.
- The mends rely on the crossing bound keeping the skew between two paths
  of one reset event under a receiving cycle. The crossing simulations
  cover one 2 ns skew and one phase per case, at the standard period, and
  cannot show a synchronizer flop that resolves late. ``cfg_req`` is still
  cleared at once by the core reset.
- The grade 2 top runs its bench at the standard period, as in release 1.3.
- The top's mutant check at seed 3 stays under its bar for all modules, as
  in release 1.2; seeds were not drawn again.
- The limits of release 1.0 stand (release note 1.0, section Known
  limits): DRC without density or fill, the coupling over the partitions
  an estimate, the restricted Liberty from a newer kit release, and the
  random-cycle compare points of the partition's RTL check.
