Main line from a clean checkout of eec7c3d
==========================================

``SIGNOFF_RECORD=1 make signoff`` ran on a fresh clone of commit
``eec7c3d`` with an empty ``build/``. The run is called signoff-eec7c3d.
The commit holds the release 1.1 function as ordinary sources, the top laid
out from its RTL by the top flow (record "Main-line top from the 1.1 RTL"),
the testbenches closed against the mutant draws, and the power breakdown.
The README's figures and the picture of the top come from this run.

.. code-block:: text

   PASS  slice-build  (161 s)
   PASS  top-build  (115 s)
   PASS  top-views  (277 s)
   PASS  slice-signoff  (2863 s, beside the steps above)
   PASS  top-signoff  (1517 s)
   PASS  audit  (13 s)
   PASS  floorplan  (6 s)
   PASS  equiv  (571 s)
   PASS  scan-sim  (11 s)
   PASS  xcheck  (16 s)
   PASS  filter-preload  (1 s)
   PASS  flat-timing  (93 s)
   PASS  ir-sum  (3 s)
   PASS  power-breakdown  (391 s)
   PASS  handoff  (293 s)
   PASS  handoff-check  (452 s)
   PASS  filter-paths  (71 s)
   17 passed, 0 failed       (about 110 minutes on 15 cores, beside a make ci run)

   SIGNOFF PASS fdc_slice: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS fdc_top: 30 passed; not applicable: lock, frozen, faults, record

The final DEFs are the partition's ``ec612239f529``, release 1.0's and
release 1.1's, and the top's ``684e6e40c72a``, the same as an incremental
build of the working tree. ``SIGNOFF_RECORD=1`` made both runs write
``runs/signoff.csv``, which the next commit carries, so the record check
was not compared and the hand-off manifests name the commit
``eec7c3d...-dirty``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdc_slice``
     - ``fdc_top``
     - 1.1 top (signoff-658ad66)
   * - Setup, func slow (ns)
     - +0.357
     - +0.114
     - +0.169
   * - Hold, func fast (ns)
     - +0.059
     - +0.093
     - +0.105
   * - Setup, shift slow (ns)
     - +36.895
     - +1.581
     - +0.243
   * - Flat setup / hold across the levels (ns)
     -
     - +0.114 / +0.059
     - +0.169 / +0.059
   * - Static drop, worst rail (%)
     - 0.046
     - 0.060 (summed with a partition 0.049)
     - 0.053 (0.049)
   * - Power (mW)
     - 26.2
     - 131.2
     - 131.4
   * - Wire length (um)
     - 1,330,845
     - 2,465,746
     - 2,482,818
   * - Cells without buffers and ties, all levels
     -
     - 110,362
     - 110,362
   * - Mutants, all / control (%)
     - 100 / 95
     - 90 / 90
     - 90 / 90
   * - Coverage, lines / branches (%)
     - 100 / 100
     - 99.6 / 98.8
     - 99.6 / 98.6

The worst setup path of the top is the record FIFO's SRAM read into
``u_record_fifo.read_data[4]``, as in both releases. The shift mode's
worst setup is still the AHB read into ``u_regs.rdata[14]``, a crossing
held to 7.8 ns, at +1.581 ns (release 1.0 +0.936 ns, the 1.1 ECO +0.243
ns). The worst hold at the fast corner is the camera input ``cam_data[64]``
into ``u_cam_rx.pin_data[64]``.

All eleven hand-off checks passed: abstract against GDS at both levels,
model port timing at three corners per level, SPEF and plain constraints
against sign-off's slack, netlist against the signed-off one, and the
top's abstract against release 1.0's (273 pins, 17 obstruction shapes
equal). ``make top-paths`` in the run gave the same 36 figures as the
working tree's, tabled in the record "Main-line top from the 1.1 RTL". The
power breakdown's tables are ``runs/power_tables_eec7c3d.rst``.

Flat timing across the levels (75 checks) agrees with each level's own
run: setup +0.114 ns, hold +0.059 ns (the partition's own), shift setup
+1.581 ns. The summed drop is at most 0.049% (``u_slice0`` and ``u_slice1``,
VDD). Equivalence of both levels' final netlists to the RTL passed.

Hand checks on the same outputs
-------------------------------

- ``make coupling-bound`` in the clone (run coupling-eec7c3d): 84 checks
  passed. Only the shift mode's worst setup moves, from +1.581 to +1.537
  ns; the largest loss at one endpoint is 1.063 ns of setup at
  ``u_regs.rdata[0]`` (1.714 ns left) and 0.088 ns of hold inside
  ``u_slice1`` (2.983 ns left).
- ``make antenna-strict-fdc_top`` on the identical GDS of the working tree:
  4,113 ratios listed from 100, worst 199.86, none at 200.
- ``make top-trigger-report`` on the identical layout of the working tree:
  trigger outputs +2.948 ns or more.

CI
--

``make ci`` on a clean clone of ``eec7c3d`` with an empty HOME (run
ci-eec7c3d), beside this run, gave 22 passed, 0 failed, with the same final
DEFs.

What was not run
----------------

- Density rules and fill, at both levels, as in both releases.
- ``make release`` was not run on the main line.
