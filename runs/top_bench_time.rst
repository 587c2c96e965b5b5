Top testbench time
==================

The sign-off bench of ``fdc_top`` had twelve runs, which took 33 to 36 s of
their 40 s budget under load. Other cases must fit into the same runs, so the
time that checks nothing was found and removed. Every check is
still made, against the same expected records, and coverage is unchanged.

Where the time went
-------------------

Wall time follows simulated time. A core cycle costs about the same whether
the camera streams or the bench only writes registers: in the ``web`` run
of ``build/base1`` the first trigger came at 748 us of 943 us, and by a
time stamp on the run's output it took 1.4 s of the run's 1.9 s.

- The gain table. A run that uses whole camera lines first writes all
  4,096 gains. Each write takes about nine fabric cycles (182 ns), because
  the slave holds every transfer until the core acknowledges it, so the
  table takes 745 us. Nine runs loaded it, 6.7 ms of the bench's 17.35 ms.
- The wait after each acquisition. After the stop, the bench waited
  ``TRIG_PERIOD + CAM_WINDOW + 900`` cycles and then 200 more, about 2,600
  cycles after the last trigger. The last LINE record comes about 800
  cycles after that trigger.
- The filter runs. ``filter``, ``filter_stall`` and ``filter_resets`` made
  269 triggers at ``TRIG_PERIOD`` 1000. Their labels do not depend on the
  fractions, so the camera's full line rate of 658 cycles (record "Top
  testbench against five mutant draws", section Why 658 cycles) serves
  them as well.
- The bench code. A profile of the ``web`` run puts about a quarter of the
  time in the simulator's scheduler (trigger evaluation and process
  resumes), which the clocks, the camera driver and the polling loops all
  use. No single bench process stands out.

Changes
-------

The savings are in simulated time, from the runs' end times in
``build/base1`` and ``build/new5``. At the load of the paired runs below,
a millisecond of simulated time cost 2.3 to 3.0 s of wall time.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs
     - Saved
   * - Tests share a run, its reset and its gain table (``+test=A+B``).
       Three runs load the table instead of nine.
     - ``web``, ``banks``, ``dma_stall``, ``framing`` in one run,
       ``filter``, ``filter_stall``, ``filter_resets``, ``long`` in another
     - 4.47 ms
   * - ``TRIG_PERIOD`` 658 in the three filter tests. The generator writes
       the same lines, runs and removed counts, and only the scenario
       headers change.
     - ``filter``, ``filter_stall``, ``filter_resets``
     - 0.81 ms
   * - The wait after an acquisition ends on its results: the model's last
       label line closed, the camera idle for 400 cycles and a trigger
       period past the last trigger, with the old fixed count as its bound.
       The camera reset loop waits one trigger period after its trigger.
     - every run but ``workload``
     - 0.42 ms

A trigger that the stop failed to prevent comes one period after the last
one, so the shorter wait still sees it, and the 600 cycles after the
camera's last beat cover a short line padded at one pair a cycle. The sink
still checks every record that comes before the counters are read.

A test that follows another in its run starts from the state that the
earlier test left, not from a reset. Each test still writes its weights,
``TRIG_PERIOD``, ``CAM_WINDOW`` and ``MIN_RUN`` before its acquisitions,
and the order keeps ``web``, which compares ``POSITION`` with the
encoder's count, ahead of every core reset. The watchdog now gives each test of a run 4 ms from its own start (8 ms for
``long``), which is the limit every run had.

Not cut
-------

- ``long`` keeps its 773 triggers at 658 cycles. Label line 256 and
  ``LINE_COUNT`` bit 8 need 257 label lines, and every group must be a label
  line to count.
- The four queue probe acquisitions of ``long`` stay separate. One
  acquisition would need several ``MIN_RUN`` writes, which the scenario
  format does not hold, and it would save about 80 us.
- ``dma_stall`` stays at ``TRIG_PERIOD`` 1000. At 658 its sink is released
  after line 3 has ended, so line 3 gets its LINE record and the case of two
  missed line ends is lost (``build/new2``, "LINE record written into a full
  record FIFO").
- ``web`` and ``banks`` stay at 1000, because their fractions depend on the
  period and the encoder speeds, and ``framing`` because its extra, long
  and short lines are timed against it.
- ``resets`` keeps its period of 1000, because a camera reset late in the
  first burst, up to 733 cycles after the trigger, must come before the
  second trigger. Both ``resets`` runs stay, the second from a random start.
- ``workload`` keeps the fixed wait after its acquisition. Its run gives
  the cycle figure (35,283, unchanged) and the activity of the power
  figure.
- ``ahb``, ``resets`` and ``workload`` stay alone, the first two because
  they read reset values.
- The gain load itself. Its time is the slave's handshake, which the bench
  cannot shorten.
- The camera driver. Driving ``cam_data`` on the falling clock edge instead
  of 1 ns after the rising one removes a time step from every camera cycle,
  but it made the runs slower: 21.7 s and 20.6 s against 18.6 s and 18.4 s
  in the paired runs (``build/new4`` against ``build/new5``). The driver is
  unchanged.
- The polling loops of the bench, which wait one core cycle at a time. The
  profile gives them no visible share beside the design.

Runs
----

``build/base1`` is the committed bench (``2ff6df4``) and ``build/new5``
this one, each run by ``--only design,bench,coverage -j 3``, so the bench
ran beside the coverage build, at load averages of about 4 and 4.5. The
two columns therefore differ by load as well. The paired columns compare
like with like. The bench builds of both folders ran side by side, each
run after run on one thread, with the vectors of their own commits, twice,
at a load average of 4.3 to 4.7.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated (us), before, after
     - ``base1`` (s)
     - ``new5`` (s)
     - paired, first (s)
     - paired, second (s)
   * - ``workload``
     - 1,019, 1,019
     - 1.60
     - 2.66
     - 2.35, 2.19
     - 2.37, 1.35
   * - ``web``, ``banks``, ``dma_stall``, ``framing``
     - 4,159 in four runs, 1,874
     - 8.12
     - 2.63
     - 7.64, 3.40
     - 9.76, 3.25
   * - ``resets``
     - 805, 739
     - 1.66
     - 1.53
     - 1.64, 0.89
     - 1.42, 1.57
   * - ``ahb``
     - 197, 187
     - 0.26
     - 0.42
     - 0.44, 0.40
     - 0.50, 0.30
   * - ``filter``, ``filter_stall``, ``filter_resets``, ``long``
     - 10,365 in four runs, 7,094
     - 19.28
     - 15.28
     - 17.83, 10.78
     - 20.01, 10.24
   * - ``resets``, random start
     - 805, 739
     - 1.69
     - 1.45
     - 1.80, 0.90
     - 1.64, 1.74
   * - total
     - 17,350, 11,652
     - 32.60
     - 23.96
     - 31.70, 18.55
     - 35.70, 18.44

The paired totals fall by 13.1 s and 17.3 s. The older bench ran longer,
so its last runs shared the machine with fewer jobs, which favours it. Each
run's figure moves by up to 50% between the rounds, so only the totals and
the simulated times should be compared.

Coverage is 99.648% of lines (1,417 of 1,422) and 98.818% of branches (585
of 592) in both folders, with the same uncovered list. The workload's cycle
figure is 35,283 in both. The preload bench passes on this bench, and its
copy with a wrapping counter fails on ``FILTER_COUNT`` (``make
filter-preload``, ``make filter-preload-case``). A copy of the workload
vectors whose commit trigger never comes ended on the watchdog at 4.1 ms
(``build/wdog``).

The default mutant draw on this bench (``build/mutants_default``,
``--only mutants -j 3``, 953 s) catches 27 of 30 over all modules and 18 of
20 in control logic, as ``mutants_seed_default`` did, with the same five
survivors (14, 24, 26, 93 and 106). Mutants 6, 10, 19 and 29 now hang the
``ahb`` run where they failed it, and 16, 100 and 110 fail it where they
hung it. Both count as caught.

Seed 7 (``build/mutants_seed7``, 986 s) catches 27 of 30 and 19 of 20, as
``mutants_seed7_c`` did, with the same survivors (4, 26, 27 and 93). The
``resets`` run still catches mutants 5, 12 and 30, and only mutants 11 and
98 trade a failure for a hang in ``ahb``.

Not run
-------

- Seeds 3, 5 and 11 were not drawn on this bench.
- No gate-level simulation of the new runs.
- Only the first test of each run starts from a reset. The first
  acquisitions of ``banks``, ``dma_stall``, ``framing``, ``filter_stall``,
  ``filter_resets`` and ``long`` now find the line buffers and the record
  FIFO as the earlier test left them, and no run covers those tests from a
  reset any more.
- The run names changed, so the ``run`` column of the earlier draws'
  ``mutants.csv`` names runs that no longer exist.
