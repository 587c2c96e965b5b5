Runs
====

Each row is one layout run of one level. Slack is read by the layout gate or
the partition report script on that stage's database, setup at the slow
corner and hold at the fast corner, with 5% derates and the specification's
uncertainty. Before the clock tree, clocks are ideal, so hold at placement
says little. Overflow is global routing's, against the reduced capacity that
the flow sets. A run named ``ci-COMMIT`` is ``make ci`` from a clean checkout
of that commit, ``signoff-COMMIT`` a whole run of the sign-off command on the
layout built from that commit, ``release-COMMIT`` the command's release run
after it, ``coupling-COMMIT`` ``make coupling-bound`` at that commit on the
sign-off outputs named, ``top-COMMIT`` the command's layout and
timing checks on the top, and ``function-COMMIT`` the command's function
checks (lock, design, bench, coverage and mutants at the default draw) at
both levels on a clean checkout with an empty HOME. A run named ``trial-N`` was made on a working tree before the
commit named, and its figures are not reproduced by a committed state.

The rows of the 1.1 top (``fdc_top_eco``) and trials 6 to 13 belong to the
release 1.1 ECO. Its stages stay at ``658ad66``, and the main line lays the
top out from its RTL with the top flow, so its runs are named by the
commits that follow.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area, utilization
   * - trial-1 (before ``d1b892b``)
     - ``fdc_slice``
     - placement
     - +0.238
     - 0
     - -0.613 (ideal clocks)
     - not routed
     - not routed
     - 60%
   * - trial-1 (before ``d1b892b``)
     - ``fdc_slice``
     - global route
     - +0.276
     - 0
     - +0.100
     - 1 edge, 1 track
     - not routed
     - 1,047,183 um2, 61%
   * - trial-2 (before ``88c916d``)
     - ``fdc_top``
     - placement, timing-driven off
     - -2.13
     - -175.85
     - not read
     - not routed
     - not routed
     - not read
   * - trial-2 (before ``88c916d``)
     - ``fdc_top``
     - placement, timing-driven on
     - 0.000
     - 0
     - +0.068
     - not routed
     - not routed
     - partitions 60.4%
   * - trial-2 (before ``88c916d``)
     - ``fdc_top``
     - detailed route (sign-off ``slack``)
     - +0.066
     - 0
     - +0.004
     - 4,479 tracks on 1,277 edges
     - 0 (router); 118 shorts and 8 spacing on TopMetal1 at sign-off
     - not read
   * - ci-35645a6
     - ``fdc_slice``
     - placement
     - +0.373
     - 0
     - -0.618 (ideal clocks)
     - not routed
     - not routed
     - 1,036,585 um2, 61%
   * - ci-35645a6
     - ``fdc_slice``
     - clock tree
     - +0.624
     - 0
     - +0.100
     - not routed
     - not routed
     - 1,053,341 um2, 62%
   * - ci-35645a6
     - ``fdc_slice``
     - global route
     - +0.614
     - 0
     - +0.100
     - 3 edges, 3 tracks
     - not routed
     - 1,056,032 um2, 62%
   * - ci-35645a6
     - ``fdc_top``
     - placement
     - -0.15 (``clk_core``), -1.76 (``rst_ahb_n`` to ``ahb_hreadyout``)
     - not read
     - +0.066
     - not routed
     - not routed
     - 7,589,900 um2, 80% of the core with partitions
   * - signoff-e057fb8
     - ``fdc_slice``
     - whole sign-off run, SIGNOFF PASS
     - +0.307
     - 0
     - +0.047
     - none after repair
     - 0 (router), DRC and LVS clean
     - 451,425 um2 of cells, 61.7%
   * - top-1807e75
     - ``fdc_top``
     - routed, ECO, GDS; sign-off layout and timing checks pass
     - +0.143
     - 0
     - +0.064
     - 0
     - 0 (router); DRC not finished
     - 398,261 um2 of cells
   * - signoff-6e1fe67
     - ``fdc_top``
     - whole sign-off run, SIGNOFF FAIL on antenna alone (1 net)
     - +0.103
     - 0
     - +0.106
     - 0
     - 0 (router), DRC and LVS clean
     - 401,331 um2 of cells, 80.2% with partitions
   * - ci-6e1fe67
     - ``fdc_top``
     - routed from a clean checkout; sign-off slack and antenna pass
     - +0.068
     - 0
     - +0.091
     - 0
     - 0 (router)
     - not read
   * - ci-fd43ea5
     - both levels
     - ``make ci`` from a clean checkout, 19 passed, 0 failed; the top's layout is that of ci-6e1fe67
     - as ci-6e1fe67
     - 0
     - as ci-6e1fe67
     - 0
     - 0 (router)
     - as ci-6e1fe67
   * - trial-3 (before ``bc54498``)
     - ``fdc_top``
     - placement, whole sequencer moved under the north pins
     - -8.45 before repair, -0.27 after
     - -6.15 after repair
     - not read
     - 557,687 tracks
     - not routed
     - 12,122 buffers added by repair
   * - trial-4 (before ``bc54498``)
     - ``fdc_top``
     - global route, sequencer left to placement
     - 0.000 (2 ends repaired)
     - 0
     - not read
     - 1 track
     - not routed
     - not read
   * - trial-5 (before ``406746e``)
     - ``fdc_top``
     - whole run before the port buffers, SIGNOFF FAIL on electrical (3 ports) and record
     - +0.137
     - 0
     - +0.094
     - 0
     - 0 (router), DRC and LVS clean
     - not read
   * - signoff-406746e
     - ``fdc_slice``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +0.357
     - 0
     - +0.059
     - 0
     - 0 (router), DRC (main and extra rules) and LVS clean
     - 450,750 um2 of cells, 61.7%
   * - signoff-406746e
     - ``fdc_top``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, own checks 10 of 10
     - +0.146
     - 0
     - +0.092
     - 0
     - 0 (router), DRC (main rules) and LVS clean
     - 398,092 um2 of cells, 80.2% with partitions
   * - ci-348b506
     - both levels
     - ``make ci`` from a clean checkout, 21 passed, 0 failed; the same final DEFs as signoff-406746e
     - as signoff-406746e
     - 0
     - as signoff-406746e
     - 0
     - 0 (router)
     - as signoff-406746e
   * - ci-7b0128d
     - both levels
     - ``make ci`` from a clean checkout, 21 passed, 0 failed; the same final DEFs as signoff-406746e
     - as signoff-406746e
     - 0
     - as signoff-406746e
     - 0
     - 0 (router)
     - as signoff-406746e
   * - signoff-4962670
     - ``fdc_slice``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; the layout of signoff-406746e, new views
     - +0.357
     - 0
     - +0.059
     - 0
     - 0 (router), DRC (main and extra rules) and LVS clean
     - 450,750 um2 of cells, 61.7%
   * - signoff-4962670
     - ``fdc_top``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, own and hand-off checks 13 of 13
     - +0.163
     - 0
     - +0.091
     - 0
     - 0 (router), DRC (main rules) and LVS clean
     - 401,866 um2 of cells, 80.6% with partitions
   * - release-4962670
     - both levels
     - ``make release`` after signoff-4962670, SIGNOFF PASS at both levels
     - as signoff-4962670
     - 0
     - as signoff-4962670
     - 0
     - DRC (main rules) and LVS clean
     - as signoff-4962670
   * - ci-4962670
     - both levels
     - ``make ci`` from a clean checkout, 21 passed, 0 failed; the same final DEFs as signoff-4962670; layout gate +0.360 and +0.154 setup, +0.062 and +0.090 hold
     - as signoff-4962670
     - 0
     - as signoff-4962670
     - 0
     - 0 (router)
     - as signoff-4962670
   * - ci-471137d
     - both levels
     - ``make ci`` from a clean checkout with an empty HOME, 21 passed, 0 failed; the same final DEFs as signoff-4962670
     - as signoff-4962670
     - 0
     - as signoff-4962670
     - 0
     - 0 (router)
     - as signoff-4962670
   * - coupling-38d1711
     - both levels
     - ``make coupling-bound`` on the sign-off outputs of signoff-4962670, 84 passed, 0 failed
     - +0.163 (unchanged)
     - 0
     - +0.059 flat (unchanged)
     - not routed again
     - not checked
     - as signoff-4962670
   * - trial-6 (before ``6821689``)
     - ``fdc_top``
     - ECO, new cells where the netlist update puts them, release 1.0's timing ECO alone
     - -3.92 (router)
     - -473.3 (router)
     - +0.090 (router)
     - not read
     - 0 (router)
     - not read
   * - trial-7 (before ``6821689``)
     - ``fdc_top``
     - ECO, first places at the mean of the standard-cell neighbours, leaf copies, repair on global routes
     - -0.023
     - -0.023
     - +0.096
     - not read
     - 0 (router)
     - not read
   * - trial-8 (before ``6821689``)
     - ``fdc_top``
     - ECO, released cells locked through the repairs
     - -0.088
     - -0.088
     - +0.096
     - not read
     - 0 (router)
     - not read
   * - trial-9 (before ``6821689``)
     - ``fdc_top``
     - ECO, first places at the median of all neighbours, repair of the whole design
     - -0.514
     - -2.109
     - +0.096
     - not read
     - 0 (router)
     - not read
   * - trial-10 (before ``6821689``)
     - ``fdc_top``
     - ECO, median of drivers and loads, repair fenced to the changed nets
     - -0.194
     - -0.790
     - +0.096
     - not read
     - 0 (router)
     - not read
   * - trial-11 (before ``6821689``)
     - ``fdc_top``
     - ECO, first place on the medoid of the neighbours
     - -0.090
     - -0.207
     - +0.096
     - not read
     - 0 (router)
     - not read
   * - trial-12 (before ``afd50de``)
     - ``fdc_top``
     - ECO, routed repair on an exact extraction with 0.25 ns margin
     - -0.006
     - -0.006
     - +0.105
     - not read
     - 0 (router)
     - not read
   * - trial-13 (before ``960077a``)
     - ``fdc_top``
     - ECO, margin 0.5 ns; supply rules set again on the base
     - +0.169
     - 0
     - +0.105
     - not read
     - 0 (router)
     - not read
   * - signoff-658ad66
     - ``fdc_slice``
     - ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout: SIGNOFF PASS, 29 passed, layout of release 1.0 (DEF ``ec612239f529``)
     - +0.357
     - 0
     - +0.059
     - 0
     - 0
     - 1,726,596 um2, 61.7%
   * - signoff-658ad66
     - 1.1 top (``fdc_top_eco``)
     - the same run: the release 1.0 top rebuilt and held to its checksum, the ECO, SIGNOFF PASS, 31 passed, 16 of 16 steps, DEF ``d57cd4936427``
     - +0.169 (flat +0.169)
     - 0
     - +0.105 (flat +0.059)
     - not read
     - 0
     - 9,488,581 um2
   * - release-658ad66
     - both levels
     - ``make release`` after signoff-658ad66: SIGNOFF PASS at both levels with ``--release`` (30 and 32 passed), 27 minutes
     - as signoff-658ad66
     - 0
     - as signoff-658ad66
     - as signoff-658ad66
     - 0
     - as signoff-658ad66
   * - ci-fe58e94
     - all levels
     - ``make ci`` from a clean checkout with an empty HOME, 28 passed, 0 failed, 25 minutes; the same final DEFs as signoff-658ad66 (ECO ``d57cd4936427``)
     - +0.161 (gate, 1.1 top)
     - 0
     - +0.102 (gate, 1.1 top)
     - 0
     - 0 (router)
     - as signoff-658ad66
   * - coupling-658ad66
     - both levels
     - ``make coupling-bound`` on the outputs of signoff-658ad66, 84 passed, 0 failed
     - +0.169 (unchanged)
     - 0
     - +0.059 flat (unchanged)
     - not routed again
     - not checked
     - as signoff-658ad66
   * - trial-14 (``58501ab``)
     - ``fdc_top``
     - main line: the 1.1 netlist through the top flow; abstract check failed on 84 moved pins
     - +0.151
     - 0
     - +0.090
     - not read
     - 0 (router)
     - 9,488,581 um2
   * - trial-15 (``35708d8``)
     - ``fdc_top``
     - every signal pin on its release 1.0 shape; four-state check failed on ``scan_out[5]``
     - +0.094
     - 0
     - +0.090
     - not read
     - 0 (router)
     - 9,488,581 um2
   * - trial-16 (``738ef7e``)
     - ``fdc_top``
     - chain ends skip the AHB read data, DEF ``684e6e40c72a``
     - +0.114
     - 0
     - +0.093
     - not read
     - 0 (router)
     - 9,488,581 um2
   * - ci-eec7c3d
     - all levels
     - ``make ci`` from a clean checkout with an empty HOME, 22 passed, 0 failed, about 35 minutes beside other runs; final DEFs as signoff-eec7c3d
     - gate as trial-16
     - 0
     - gate as trial-16
     - 0
     - 0 (router)
     - as signoff-eec7c3d
   * - signoff-eec7c3d
     - ``fdc_slice``
     - ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout: SIGNOFF PASS, 29 passed, DEF ``ec612239f529`` (as both releases)
     - +0.357
     - 0
     - +0.059
     - 0
     - 0
     - 1,726,596 um2, 61.7%
   * - signoff-eec7c3d
     - ``fdc_top``
     - the same run: the top from its RTL, SIGNOFF PASS, 30 passed, DEF ``684e6e40c72a``
     - +0.114 (flat +0.114)
     - 0
     - +0.093 (flat +0.059)
     - not read
     - 0
     - 9,488,581 um2
   * - coupling-eec7c3d
     - both levels
     - ``make coupling-bound`` on the outputs of signoff-eec7c3d, 84 passed, 0 failed
     - +0.114 (unchanged; shift +1.581 to +1.537)
     - 0
     - +0.059 flat (unchanged)
     - not routed again
     - not checked
     - as signoff-eec7c3d
   * - ci-8d16a21
     - all levels
     - ``make ci`` from a clean checkout with an empty HOME, on the merged top bench: 22 passed, 0 failed, about 40 minutes beside other runs; function checks at both levels pass (top coverage 99.789% and 98.986%, default mutant draw 27 of 30 and 18 of 20); final DEFs as signoff-eec7c3d
     - gate as trial-16
     - 0
     - gate as trial-16
     - 0
     - 0 (router)
     - as signoff-eec7c3d
   * - function-10e50c9
     - both levels
     - the sign-off command's function checks on a clean checkout with an empty HOME: ``fdc_slice`` coverage 100% and 100%, mutants 30 of 30 and 19 of 20; ``fdc_top`` six bench runs pass, coverage 99.789% and 98.986%, mutants 27 of 30 and 18 of 20 (lock not applicable outside the project's own folder)
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - not built
   * - trial-17 (``6ee6950``, built again at ``1d60e75``)
     - both levels
     - release 1.2's gated RTL, partition pins as the pin placer left them (record "Release 1.2 runs")
     - +0.262 / +0.313 (sign-off slack check)
     - 0
     - +0.064 / +0.092
     - not read
     - 0 (router)
     - partition 61%
   * - trial-18 (``9d913a9``)
     - both levels
     - partition pins on release 1.0's shapes
     - +0.272 / +0.159 (sign-off slack check)
     - 0
     - +0.075 / +0.098
     - not read
     - 0 (router)
     - as signoff-8c3830a
   * - trial-19 (``19dc2db`` less ``6838c1d``)
     - ``fdc_slice``
     - trial-18 without the flat-field stage gates
     - +0.273 (sign-off slack check)
     - 0
     - +0.071
     - not read
     - 0 (router)
     - 1,046,871 um2, 61%
   * - signoff-8c3830a
     - ``fdc_slice``
     - ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of release 1.2: SIGNOFF PASS, 30 passed (lock included), DEF ``c4d0aea3b33c``
     - +0.272
     - 0
     - +0.075
     - 0
     - 0
     - 1,726,596 um2, 61.3%
   * - signoff-8c3830a
     - ``fdc_top``
     - the same run: SIGNOFF PASS, 31 passed (lock included), DEF ``abe3a3f6da37``
     - +0.159 (flat +0.159)
     - 0
     - +0.098 (flat +0.080)
     - not read
     - 0
     - 9,488,581 um2
   * - release-8c3830a
     - both levels
     - ``make release`` in the clone of signoff-8c3830a: SIGNOFF PASS ``fdc_slice`` (31 passed) and ``fdc_top`` (32 passed), record included
     - as signoff-8c3830a
     - 0
     - as signoff-8c3830a
     - not read
     - 0
     - as signoff-8c3830a
   * - ci-fe70bd5
     - all levels
     - ``make ci`` (``.ci/run``) from a clean checkout with an empty HOME, on the layout gate timed in OpenROAD: 24 passed, 0 failed, 46 minutes beside other runs; final DEFs as signoff-8c3830a. The run before it on ``b5a0dc6`` had 23 passed, 1 failed: the layout gate, timed by the router, read the top's ``rec_tdata[30]`` at -0.028 ns where sign-off reads +0.349 ns
     - +0.272 / +0.159 (gate)
     - 0
     - +0.075 / +0.098 (gate)
     - not read
     - 0 (router)
     - as signoff-8c3830a
   * - trial-20 (``c13871a``)
     - ``fdc_slice``
     - final layout built against grade 2's constraints, release 1.2's netlist (record "Grade 2 partition trials", trial 1)
     - +0.271 / -0.407 (sign-off slack check, standard / grade 2)
     - not read
     - +0.060
     - not read
     - not read
     - 27,453 cells, 61.1%
   * - trial-21 (``514e30a``)
     - ``fdc_slice``
     - SRAM clocks 0.6 ns ahead of their read registers (trial 2)
     - +0.665 / +0.183
     - 0
     - +0.082
     - not read
     - not read
     - 26,879 cells, 60.8%
   * - trial-22 (``13a197d``)
     - ``fdc_slice``
     - lead 0.8 ns (trial 3)
     - +0.764 / +0.325
     - 0
     - +0.080
     - not read
     - 0 (sign-off routing, DRC and LVS at grade 2)
     - 26,829 cells, 60.8%
   * - trial-23 (``876a1e3``)
     - ``fdc_slice``
     - lead met in full (trial 4)
     - +0.882 / +0.510
     - 0
     - +0.084
     - not read
     - 0 (sign-off routing, DRC and LVS at grade 2)
     - 26,794 cells, 60.9%
   * - trial-24 (``11477da``)
     - ``fdc_top``
     - final layout built against grade 2's constraints, release 1.2's partition views (record "Top layout at speed grade 2", trial 1)
     - +0.210 / -0.468 (sign-off slack check, standard / grade 2)
     - not read
     - +0.091
     - not read
     - not read
     - 20,453 cells
   * - trial-25 (before ``81a6f7c``)
     - ``fdc_top``
     - record FIFO SRAMs 0.6 ns ahead (trial 2)
     - +0.336 / -0.364
     - not read
     - +0.081
     - not read
     - not read
     - not read
   * - trial-26 (before ``81a6f7c``)
     - ``fdc_top``
     - AHB read crossing sized by script (trial 3)
     - +0.889 / +0.211
     - 0
     - +0.091
     - not read
     - not read
     - not read
   * - trial-27 (``d3de38d``)
     - ``fdc_top``
     - the partition's grade 2 views, shared SRAM clock step (trial 4); electrical failed, 307 fF on a partition output
     - +0.847 / +0.169
     - 0
     - +0.094
     - not read
     - not read
     - not read
   * - trial-28 (``b74f512``)
     - ``fdc_top``
     - lead 0.8 ns, repair 10% under capacitance limits (trial 5)
     - +0.931 / +0.253
     - 0
     - +0.095
     - not read
     - not read
     - not read
   * - trial-29 (``41e7e02``)
     - ``fdc_top``
     - record port stage at the east pins (trial 6)
     - +0.913 / +0.235
     - 0
     - +0.094
     - not read
     - not read
     - not read
   * - trial-30 (``a8a3c3f``)
     - ``fdc_top``
     - lead 0.9 ns (trial 7)
     - +0.993 / +0.315
     - 0
     - +0.087
     - not read
     - 0 (sign-off routing)
     - not read
   * - trial-31 (``95726c4``)
     - both levels
     - both grade 2 flows together; the top's electrical check failed at both grades, ``u_slice3/cfg_rdata[10]`` 302.7 fF against 300
     - +0.882 / +0.510 (partition); top passes both grades, figures not read
     - 0
     - +0.084 (partition)
     - not read
     - not read
     - partition 60.9%
   * - trial-32 (``95726c4``, top repair margin 20%)
     - ``fdc_top``
     - electrical passes; grade 2 setup fails at ``rec_tready`` to ``rec_tdata[38]``
     - +0.594 / -0.084
     - -0.257 (grade 2)
     - +0.108
     - not read
     - not read
     - not read
   * - trial-33 (``29138dd``)
     - ``fdc_top``
     - partition output pins held to 250 fF in the layout's SDC, margin 10%
     - +0.762 / +0.084
     - 0
     - +0.100
     - not read
     - not read
     - not read
   * - trial-34 (``6763c21``, top repair margin 15%)
     - ``fdc_top``
     - not taken; trial-33's limit is aimed at the one net
     - +0.769 / +0.091
     - 0
     - +0.099
     - not read
     - not read
     - not read
   * - signoff-d8684a1
     - ``fdc_slice``, ``fdc_slice_g2``
     - ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of release 1.3: SIGNOFF PASS at both grades, 30 passed each (lock included); 27 of 28 steps of the script passed, the clock report failing on five clock buffers without loads; DEF ``92768448b722``
     - +0.882 / +0.510 (standard / grade 2)
     - 0
     - +0.084
     - 0
     - 0
     - 1,726,596 um2, 61.0%
   * - signoff-d8684a1
     - ``fdc_top``, ``fdc_top_g2``
     - the same run: SIGNOFF PASS at both grades, 31 passed each (lock included); DEF ``5a4214cbc1ce``
     - +0.762 / +0.084 (flat +0.762 / +0.085)
     - 0
     - +0.100 (flat +0.084)
     - not read
     - 0
     - 9,488,581 um2
   * - ci-d8684a1
     - all levels
     - ``.ci/run`` from a clean checkout with an empty HOME, beside signoff-d8684a1: 24 passed, 0 failed, about 50 minutes; early checks and layout gate at grade 2
     - +0.510 / +0.084 (gate, grade 2)
     - 0
     - +0.084 / +0.100 (gate)
     - not read
     - 0 (router)
     - as signoff-d8684a1
   * - release-d8684a1
     - all levels
     - ``make release`` in the clone of signoff-d8684a1: SIGNOFF PASS at all four configurations (``fdc_slice`` and ``fdc_slice_g2`` 31 passed, ``fdc_top`` and ``fdc_top_g2`` 32 passed), record included
     - as signoff-d8684a1
     - 0
     - as signoff-d8684a1
     - not read
     - 0
     - as signoff-d8684a1
   * - trial-35 (before ``b0041b5``)
     - ``fdc_top``
     - top laid out on the mended RTL in the working tree, sign-off ``slack``, ``electrical`` and ``clocks`` at both grades; the same final DEF as signoff-b0041b5
     - +0.910 / +0.232 (standard / grade 2)
     - 0
     - +0.090
     - not read
     - 0 (router)
     - 398,016 um2 of cells
   * - signoff-b0041b5
     - ``fdc_slice``, ``fdc_slice_g2``
     - ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of release 1.4: SIGNOFF PASS at both grades, 30 passed each (lock included); 28 of 29 steps of the script passed, the clock report failing on five clock buffers without loads; DEF ``92768448b722``, as release 1.3
     - +0.882 / +0.510 (standard / grade 2)
     - 0
     - +0.084
     - 0
     - 0
     - 1,726,596 um2, 61.0%
   * - signoff-b0041b5
     - ``fdc_top``, ``fdc_top_g2``
     - the same run: SIGNOFF PASS at both grades, 31 passed each (lock included); DEF ``3bea4ab8419e``
     - +0.910 / +0.232 (flat +0.910 / +0.233)
     - 0
     - +0.090 (flat +0.084)
     - not read
     - 0
     - 9,488,581 um2
   * - ci-b0041b5
     - all levels
     - ``.ci/run`` from a clean checkout with an empty HOME, beside signoff-b0041b5: 25 passed, 0 failed, 38 minutes; early checks and layout gate at grade 2
     - +0.510 / +0.232 (gate, grade 2)
     - 0
     - +0.084 / +0.090 (gate)
     - not read
     - 0 (router)
     - as signoff-b0041b5
   * - release-b0041b5
     - all levels
     - ``make release`` in the clone of signoff-b0041b5: SIGNOFF PASS at all four configurations (``fdc_slice`` and ``fdc_slice_g2`` 31 passed, ``fdc_top`` and ``fdc_top_g2`` 32 passed), record included, 42 minutes
     - as signoff-b0041b5
     - 0
     - as signoff-b0041b5
     - not read
     - 0
     - as signoff-b0041b5

Records
-------

- ``top_placement_timing.rst``: the top's first placement and timing-driven
  placement.
- ``slice_mutants.rst``: the partition testbench against mutants.
- ``top_ahb_release.rst``: AHB transfers right after a fabric reset.
- ``slice_backend.rst``: the partition's clock tree, grid, routing and
  sign-off.
- ``top_backend.rst``: the top's channel congestion, routing and timing
  ECO.
- ``top_signoff_6e1fe67.rst``: the first whole sign-off run of the top, and
  the checks across the levels.
- ``top_closure.rst``: the partition pin diodes, the top's content stamps,
  the sequencer and the trigger registers.
- ``signoff_406746e.rst``: ``make signoff`` from a clean checkout, SIGNOFF
  PASS at both levels, with the worst paths, antenna ratios, summed drop,
  flat hold paths and the clean and incremental builds compared.
- ``release_1.0.rst``: release 1.0, ``make signoff`` and ``make release``
  from a clean checkout of ``4962670``, with the worst paths, flat timing,
  drop, hand-off checks, antenna ratios and the coupling bound.
- ``release_1.1.rst``: release 1.1, ``make signoff`` and ``make release``
  from a clean checkout of ``658ad66``, with flat timing, drop, hand-off
  checks and the hand checks on the same outputs.
- ``eco_1.1.rst``: the release 1.1 ECO of the top, its closure (trials 6 to
  13, each judged by the sign-off command's slack check unless the row says
  router), footprint and the paths through the new logic. The ECO is kept at
  ``658ad66``.
- ``top_main_line.rst``: the main line's top laid out from its RTL
  (trials 14 to 16), the filter's placement and paths against both
  releases.
- ``signoff_eec7c3d.rst``: the main line's ``make signoff`` from a clean
  checkout of ``eec7c3d``, with flat timing, drop, hand-off checks and the
  hand checks on the same outputs.
- ``power_baseline.rst``: the main line's power baseline by
  ``make power-breakdown``, with the release 1.2 targets and the
  acquisition window's baseline (run ``power-2204aa7``).
- ``top_mutant_seeds.rst`` and ``slice_mutant_seeds.rst``: the top and
  partition testbenches against the sign-off command's mutant check.
- ``top_bench_time.rst``: where the top testbench's time went, and the
  runs made cheaper without dropping a check.
- ``top_clock_gating.rst``: the top's clock gates of release 1.2, their
  function checks and synthesis.
- ``clock_tree.rst``: both levels' clock trees before and after release
  1.2's gates, by ``make clock-report``.
- ``gating_equivalence.rst``: the gated RTL against the release 1.1 RTL,
  with every gate read as a load enable.
- ``release_1.2.rst``: release 1.2, ``make signoff`` and ``make release``
  from a clean checkout of ``8c3830a``, the power against its targets, the
  mutant draws and the trial layouts (trials 17 to 19).
- ``grade2_partition.rst`` and ``grade2_top.rst``: the grade 2 trial
  layouts of each level (trials 20 to 30), with slack by path class at both
  grades, cells, utilization and SRAM clock arrivals.
- ``release_1.3.rst``: release 1.3, ``make signoff`` and ``make release``
  from a clean checkout of ``d8684a1`` at four configurations, the SRAM
  clocks, the clock trees and the power against release 1.2's targets.
- ``overflow_bound.rst``: the delay difference between two camera bursts
  that overflows the camera FIFO behind a short line, simulated at both
  grades for the interface note.
- ``restart_bench.rst``: the top bench's restart and read-reset tests on
  the release 1.3 RTL and on the main line.
- ``release_1.4.rst``: release 1.4, ``make signoff`` and ``make release``
  from a clean checkout of ``b0041b5`` at four configurations, the new top
  against release 1.3 and the power against release 1.2's targets.
