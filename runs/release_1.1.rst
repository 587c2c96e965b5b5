Release 1.1 from a clean checkout of 658ad66
============================================

``SIGNOFF_RECORD=1 make signoff`` and then ``make release`` ran on a fresh
clone of commit ``658ad66`` with an empty ``build/``. The two runs are
called signoff-658ad66 and release-658ad66. The commit holds the release
1.1 ECO of the top (``runs/eco_1.1.rst``), its RTL and testbench patch, the
plain hand-off constraints and the abstract comparison. The README's
figures and the pictures in ``doc/pictures`` come from these runs.

.. code-block:: text

   PASS  slice-build  (125 s)
   PASS  top-base  (108 s)
   PASS  top-eco  (60 s)
   PASS  top-views  (211 s)
   PASS  slice-signoff  (1915 s, beside the steps above)
   PASS  top-signoff  (1271 s)
   PASS  audit  (10 s)
   PASS  floorplan  (4 s)
   PASS  eco-footprint  (8 s)
   PASS  eco-equiv  (74 s)
   PASS  scan-sim  (12 s)
   PASS  xcheck  (17 s)
   PASS  flat-timing  (82 s)
   PASS  ir-sum  (3 s)
   PASS  handoff  (343 s)
   PASS  handoff-check  (474 s)
   16 passed, 0 failed       (73 minutes on 15 cores)

   SIGNOFF PASS fdc_slice: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS fdc_top_eco: 31 passed; not applicable: lock, faults, record

``make release`` then ran the sign-off command with ``--release`` on the
partition and the 1.1 top side by side:

.. code-block:: text

   PASS  fdc_slice-run  (721 s, beside the steps above)
   PASS  fdc_slice-verdict  (0 s)
   PASS  fdc_top_eco-run  (1625 s, beside the steps above)
   PASS  fdc_top_eco-verdict  (1 s)
   4 passed, 0 failed        (27 minutes)

   SIGNOFF PASS fdc_slice: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS fdc_top_eco: 32 passed; not applicable: lock, faults

The release run compared both levels' figures with the renewed
``runs/signoff.csv`` (record check, 17 of 17 items for the top).

The rebuilt release 1.0 top matched its released checksum
(``25f8dc4708a6...``) before the ECO read it, and the final DEFs are the
partition's ``ec612239f529`` (release 1.0's) and the 1.1 top's
``d57cd4936427``, the same as an incremental build of the working tree.

The record check was not compared in this run: ``SIGNOFF_RECORD=1`` made
it write ``runs/signoff.csv`` (rows for ``fdc_slice``, unchanged, and new
rows for ``fdc_top_eco``), which the next commit carries and the release
run then compared against. So the checkout was modified during the run,
and the hand-off manifests name the commit ``658ad66...-dirty``. The lock
check has nothing to compare in a clone outside the working tree;
``signoff lock`` in the working tree gives LOCK PASS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdc_slice``
     - 1.1 top
     - 1.0 top (signoff-4962670)
   * - Setup, func slow (ns)
     - +0.357
     - +0.169
     - +0.163
   * - Hold, func fast (ns)
     - +0.059
     - +0.105
     - +0.091
   * - Setup, shift slow (ns)
     - +36.895
     - +0.243
     - +0.936
   * - Flat setup / hold across the levels (ns)
     -
     - +0.169 / +0.059
     - +0.163 / +0.059
   * - Static drop, worst rail (%)
     - 0.046
     - 0.053 (summed with a partition 0.049)
     - 0.053 (0.049)
   * - Power (mW)
     - 26.2
     - 131.4
     - 130.8
   * - Wire length (um)
     - 1,330,845
     - 2,482,818
     - 2,328,655 (final DEF)
   * - Cells without buffers and ties, all levels
     -
     - 110,362
     - 109,471
   * - Sign-off's frozen figures
     -
     - 1,320 added, 106 removed, 0 moved, 0 resized
     -

The worst setup path of the 1.1 top is the record FIFO's SRAM read into
``u_record_fifo.read_data[18]`` (+0.169 ns), a released path. The shift
mode's worst setup, +0.243 ns, is the AHB read into ``u_regs.rdata[21]``
through the wider read mux, a crossing held to 7.8 ns in both modes; in
release 1.0 shift's worst was +0.936 ns. The frozen check counts cells its
own way (1,320 added and 106 removed, against 1,324 and 99 in
``make eco-footprint``, which sets fill aside); both find no released cell
moved.

Flat timing across the levels (75 checks passed) agrees with each level's
own run; the worst flat hold is the partition's own +0.059 ns. The summed
drop is at most 0.049% (``u_slice0`` and ``u_slice1``, VDD).

Hand-off
--------

All eleven hand-off checks passed: abstract against GDS at both levels,
model port timing within 2.5 ps (partition) and 8.8 ps (top, pessimistic,
``ahb_haddr[5]``), SPEF against sign-off's slack, netlist against the
signed-off one, the plain constraints against sign-off's slack (all 24
figures of the top exact to 1 fs, for example func slow setup +0.168638
and shift slow setup +0.242881 ns), and the top's abstract against release
1.0's (273 pins, 17 obstruction shapes equal; 22 antenna values on 3 pins
changed). ``make handoff-cases`` then passed
in the clone: each check, the new ones included, fails on its broken copy.

Hand checks on the same outputs
-------------------------------

- ``make antenna-strict-fdc_top_eco`` (on the identical GDS of the working
  tree): 3,802 ratios listed from 100, worst 199.94, none at 200.
- ``make eco-trigger-report``: trigger outputs +2.83 to +2.95 ns.
- ``make coupling-bound`` in the clone (run coupling-658ad66): 84 checks
  passed and no worst slack moves; the largest loss at one endpoint is
  0.716 ns of setup at ``u_regs.min_run[12]`` (scan input, 3.189 ns left)
  and 0.100 ns of hold at a partition scan input (1.697 ns left).

What was not run
----------------

- Density rules and fill, at both levels, as in release 1.0.
- The release 1.0 top's own sign-off configuration was not run; its layout
  is the ECO's base and matched its released checksum.

CI
--

``make ci`` on a clean clone of ``fe58e94`` with an empty HOME (run
ci-fe58e94) gave 28 passed, 0 failed in 25 minutes, with the same final
DEFs (partition ``ec612239f529``, release 1.0 top ``25f8dc4708a6``, 1.1 top
``d57cd4936427``). The layout gate read +0.161 ns setup and +0.102 ns hold
on the 1.1 top. An earlier CI run at ``658ad66`` failed only its ECO gate
step, on the router DRC report that ``8f456ed`` mended.

