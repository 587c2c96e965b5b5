Top testbench against five mutant draws
=======================================

The sign-off command's mutant check draws 30 mutants over all modules of
``fdc_top``, the partitions included, and 20 more in control logic. The bars
are 85% of all (26 of 30) and 70% of control (14 of 20). Release 1.1 passed
at the default draw and at seed 5, and failed at seeds 7 (80%) and 3 (63%),
because no test reached label line 32, no check read ``ahb_hrdata`` right
after a write, and the queue-side filter was judged only where the run
queues overflow at ``MIN_RUN`` 2 and 3.

One bench run was added and two extended, then the check was run at the default
draw and at seeds 3, 5, 7 and 11. The RTL did not change. The runs used
the working tree while the main line moved from ``47af153`` to
``0f1ef38``, whose commits change no RTL, bench or vector file of the top.

A second round extended ``resets`` and ``long`` again, to answer three of
seed 7's survivors and to reach label line 256, and ran seeds 7 and 3 once
more. The RTL did not change, and the main line stood at ``d0a73ce``.

New tests
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - What it reaches
   * - ``long`` (new)
     - One acquisition of 389 triggers at ``TRIG_PERIOD`` 658, every group a
       label line of alternating labels (4,096 runs of one column), DF(2) a
       burst of one beat. ``MIN_RUN`` is 0 for label lines 0 to 23 and 2
       from line 24 on. After each LINE record the bench reads
       ``LINE_COUNT``, ``DROP_COUNT`` and ``FILTER_COUNT`` and compares them
       with the model. Four more acquisitions of queue probes follow, at
       ``MIN_RUN`` 4, 8, 16 and 32.
     - Line numbers 0 to 128 in the records (bits 0 to 7), ``LINE_COUNT``
       up to 128, ``DROP_COUNT`` past 65,536 after line 20 (about 3,400
       refused runs a line), ``FILTER_COUNT`` up to 430,080 (bits 12 to 18
       at line ends), a burst whose first beat is also its last.
   * - ``ahb`` (extended)
     - A read in the data phase that directly follows a write's data phase,
       for every register (same register and another one, every partition
       register, a gain in each slice), a read in the second cycle of an
       ERROR response, and ``STATUS`` cleared in two writes after a camera
       reset has set ``CAM_RESET``. ``HWDATA`` changes as soon as the
       write's data phase ends.
     - The slave's pipelined address phase, including the one taken in an
       ERROR response's second cycle, and ``ahb_hrdata`` right after every
       kind of write.
   * - ``workload`` (extended)
     - After the committed set has been loaded, a set that would leave every
       pixel background is written to the shadows without a COMMIT. The
       seven label lines that follow must keep the committed labels, and
       COMMIT must read 0.
     - A load of the shadows that the note does not allow (a pending flag
       left set, a weight group clocked without its load).
   * - ``resets`` (second round)
     - A set whose words are all nonzero (every weight 4, every threshold
       1) is written to the shadows without a COMMIT, and a third core
       reset follows. The bench then writes only the
       nonzero words of a second set (``WEIGHT_HI[1]`` with ``w[1][4]`` = 4
       and ``THRESHOLD[1]`` = 400, two shadow writes), reads all nine back,
       writes COMMIT and runs one acquisition of eight triggers. DF(1)
       differs from DF(0) and DF(2) at columns 2040 to 2047 and 3072 to 3081
       (raw 800 against 100), where the bubble product
       ``w[1][4] * |D1 - D0|`` is 632 to 780. BF(1) differs from BF(0) and
       BF(2) at columns 3070 and 3071.
     - Shadow weights at their reset value in every slice, not only in
       slice 0, which alone is read back. Bit 9 of the bubble product on
       both column parities of slices 1 and 3, in both label lines.
   * - ``long`` (second round)
     - 257 groups instead of 129, 773 triggers in the first acquisition.
     - Line numbers and ``LINE_COUNT`` up to 256 (bit 8),
       ``FILTER_COUNT`` up to 954,368 (bit 19).

Why 658 cycles
~~~~~~~~~~~~~~

A label line needs BF(n), DF(n), TR(n) and BF(n+1) as complete lines
(interface note, section Classify rule). A complete burst is 512 beats and
at least 4 idle camera cycles, 5,160 ns or 657.9 core cycles, so a shorter
period pushes every complete burst later until one leaves its window. Short
lines are faster: a one-beat line is padded at one pair a cycle, and a
period of about 550 cycles would carry it. But a group of short lines is no
label line, so it adds nothing to ``LINE_COUNT``, ``DROP_COUNT`` or
``FILTER_COUNT``, and at 658 cycles every group counts. The run keeps one
one-beat line, DF(2), which makes line 1 an invalid label line and leaves
line 2 out of the numbers.

Queue probes
~~~~~~~~~~~~

A run removed by ``MIN_RUN`` never takes a queue entry. A queue-side
comparison that is too lenient lets short runs into one queue, and the
record stage removes them again, so it shows only when that queue
overflows and refuses a run. One queue alone never overflows: a port closes
at most one run per pair, 0.78 a cycle at the camera's pace, and the
arbiter pops one run a cycle. It overflows when the other three queues take
their share of the pops. In each probe line one slice has an inclusion on
every other column (one run of one column per pair, all on one encoder
port) and the other three slices hold runs of exactly ``MIN_RUN`` columns,
one column apart, which are kept. Eight lines per ``MIN_RUN`` cover each
slice and port. The correct RTL refuses no run in these lines.

A copy of the run merger with a comparator made lenient in one slice and
port (``build/tb_top/mut``, threshold bit 2, 3, 4 or 5 cleared) failed the
``long`` run at ``MIN_RUN`` 4, 8 and 16, with ``FILTER_COUNT`` short of the
model after the first probe line of that slice, and passed at 32. At 32 the
kept runs of three slices take 0.14 pops a cycle, and 0.86 is left for the
crowded queue, more than its 0.78. So a lenient comparison on threshold
bits 5 to 12 cannot show at ``MIN_RUN`` 32 or above, and at 4,096 nothing
inside a slice is kept at all. The ``MIN_RUN`` 32 acquisition stays in the
run as a check of the correct result.

The same copy also showed the new counter checks failing: a line number bit
5, 6 or 7 cleared, a ``LINE_COUNT`` bit 5, 6 or 7 cleared, ``DROP_COUNT`` bit
16 and ``FILTER_COUNT`` bits 17 and 18 cleared each failed the ``long`` run,
and a test folder without ``counts.hex`` (``build/tb_top/nocounts``) failed
it at once. The read-after-write checks failed on mutants of the sign-off
draws, for example "read after a write (1000) reads 00000000 right after a
write to 1000".

Partial weight set
~~~~~~~~~~~~~~~~~~

The labels of the partial set are bubbles at the DF steps and background
elsewhere. The scratch and inclusion classes keep weights and thresholds of
0, so a weight that a reset leaves behind or that reads differently in one
slice shows as a scratch or an inclusion wherever its feature is nonzero.
The three seed 7 survivors were placed from the sign-off netlist:

- Mutant 30 leaves slice 2's shadow ``w[2][3]`` (scratch, ``|B1 - B0|``)
  out of the reset. The shadows hold 4 from the stale set, and the BF step
  at columns 3070 and 3071 gives ``S_2`` of about 400 there.
- Mutant 5 inverts bit 3 at the output of slice 1's shadow ``w[3][4]``
  (inclusion, ``|D1 - D0|``). The synthesized shadow register holds its
  value through that output, so every shadow write to another register
  flips the stored bit, and the weight reads wrong only after an even
  number of such writes. A full set written in register order makes three
  writes after ``WEIGHT_HI[3]``, which hid it. The partial set makes two
  after the reset, so the weight is 8, and ``S_3`` = 2 ``S_1`` turns the
  bubbles at columns 2040 to 2047 into inclusions.
- Mutant 12 clears bit 9 of the odd columns' product ``w[1][4] * |D1 - D0|``
  in slice 3. The products of 632 to 780 then fall to 120 to 268, below
  the threshold of 400, and the bubble run at columns 3072 to 3081 breaks
  up.

The model gives the same differences for the first two (the labels of the
partial set with ``w[2][3]`` = 4 differ at columns 3070 and 3071, and with
``w[3][4]`` = 8 at columns 2040 to 2047). A copy of the vectors in which the
second set also writes ``w[2][3]`` = 4 in every slice
(``build/tb_top/badcases``) failed the ``resets`` run in the first label
line of that acquisition, with "RUN record 42bfe00020000000 is not in the
model".

A first version of the phase took the survivors' weights from the shadow
array's element numbers and wrote a different set. It passed on the RTL
and missed all three mutants when the ``resets`` run was repeated against them, so its two draws
were stopped and their folders reused.

Bench time and coverage
-----------------------

Run ``build/tb_top/bench2`` (``--only bench,coverage``) passed 17 of 17
bench items. The runs took 28.9 s of simulation together, against 20.1 s
before (``build/tb_top/bench_base``). After the second round, run
``build/tb_top/bench3`` passed 17 of 17 items in 36.4 s, while a mutant
draw used six other cores. The figures move by about 20% with the
machine's load: the same ``long`` run took 5.6 s in ``build/tb_top/bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - ``bench2`` (s)
     - ``bench3`` (s)
   * - workload
     - 1 ms
     - 2.20
     - 2.08
   * - framing
     - 1 ms
     - 2.78
     - 3.08
   * - resets
     - 716 us, then 805 us
     - 1.26
     - 1.88
   * - ahb
     - 197 us
     - 0.31
     - 0.41
   * - dma_stall
     - 1 ms
     - 2.72
     - 1.95
   * - web
     - 943 us
     - 2.06
     - 2.23
   * - banks
     - 897 us
     - 1.46
     - 1.83
   * - filter
     - 2 ms
     - 3.28
     - 3.45
   * - filter_stall
     - 2 ms
     - 2.97
     - 3.50
   * - filter_resets
     - 1 ms
     - 2.34
     - 2.79
   * - long
     - 3 ms, then 5 ms
     - 6.80
     - 11.41
   * - resets, random start
     - 716 us, then 805 us
     - 1.50
     - 1.79

Coverage in ``bench3`` is 99.648% of lines (1,417 of 1,422) and 98.818% of
branches (585 of 592), the same as in ``bench2``. The one-beat burst covers
the slicer's move from IDLE to PAD. The 36.4 s leave 3.6 s of the 40 s
budget under that load, so the bench has little room for another run of
this length.

Mutant draws
------------

Each draw wrote its own folder under ``build/tb_top/``. The command was
``signoff run signoff/fdc_top.toml --only mutants --out build/tb_top/<folder> --seed <N> -j 4``,
with no ``--seed`` for the default draw. The first five ran with the
``long`` and ``ahb`` changes, before the ``workload`` change. Seeds 5 and 3,
whose survivors the ``workload`` change answers, ran again after it.

.. list-table::
   :header-rows: 1

   * - Draw
     - Folder
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Verdict
   * - default
     - ``mutants_seed_default``
     - 27 of 30, 90%
     - 18 of 20, 90%
     - pass
   * - seed 3
     - ``mutants_seed3``
     - 20 of 30, 66.7%
     - 19 of 20, 95%
     - fails the bar for all modules
   * - seed 5
     - ``mutants_seed5``
     - 29 of 30, 96.7%
     - 20 of 20, 100%
     - pass
   * - seed 7
     - ``mutants_seed7``
     - 24 of 30, 80%
     - 19 of 20, 95%
     - fails the bar for all modules
   * - seed 11
     - ``mutants_seed11``
     - 26 of 30, 86.7%
     - 18 of 20, 90%
     - pass
   * - seed 3, again
     - ``mutants_seed3_b``
     - 22 of 30, 73.3%
     - 19 of 20, 95%
     - fails the bar for all modules
   * - seed 5, again
     - ``mutants_seed5_b``
     - 30 of 30, 100%
     - 20 of 20, 100%
     - pass
   * - seed 7, second round
     - ``mutants_seed7_c``
     - 27 of 30, 90%
     - 19 of 20, 95%
     - pass
   * - seed 3, second round
     - ``mutants_seed3_c``
     - 22 of 30, 73.3%
     - 19 of 20, 95%
     - fails the bar for all modules

After the first round seeds 3 and 7 were below the bar for all modules.
Their survivors are listed below, most in release 1.0 logic and in the
partitions. At seed 3 the ``long`` run alone caught ``rec_tdata[5]`` stuck
at 0 (mutant 13), which no run reached before.

The second-round draws ran with ``-j 6``, two at a time. Seed 7 now passes:
the ``resets`` run catches mutants 5, 12 and 30, and 4, 26, 27 and 93
survive. Seed 3 is still below the bar and needs four more catches. Its
catches are those of ``mutants_seed3_b``, and only the run that caught
mutants 27 and 101 changed. Of its eight survivors over all modules and the
one in control logic (96), all but mutant 7 are in the out-of-reach list,
and mutant 7 has no test.

On the committed bench
~~~~~~~~~~~~~~~~~~~~~~

The bench of commit ``eec7c3d`` holds both rounds. Its default draw ran in
the sign-off run signoff-eec7c3d, and seeds 5 and 11 ran again on it with
``-j 3`` (``mutants_seed5_final``, ``mutants_seed11_final``). Seeds 3 and 7
are those of the second round, which ran on the same bench files.

.. list-table::
   :header-rows: 1

   * - Draw
     - Run or folder
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Verdict
   * - default
     - signoff-eec7c3d
     - 27 of 30, 90%
     - 18 of 20, 90%
     - pass
   * - seed 3
     - ``mutants_seed3_c``
     - 22 of 30, 73.3%
     - 19 of 20, 95%
     - fails the bar for all modules
   * - seed 5
     - ``mutants_seed5_final``
     - 30 of 30, 100%
     - 20 of 20, 100%
     - pass
   * - seed 7
     - ``mutants_seed7_c``
     - 27 of 30, 90%
     - 19 of 20, 95%
     - pass
   * - seed 11
     - ``mutants_seed11_final``
     - 26 of 30, 86.7%
     - 18 of 20, 90%
     - pass

Placed encoder steps
--------------------

Every encoder speed of the earlier tests stepped at a multiple of 16 core
cycles from a free-running counter, whose phase against the triggers the
vector generator cannot know. F was therefore a multiple of 4, and the
generator kept only fractions that came out the same at every phase. Seed
3's mutant 7 (bit 3 of the divider's difference) and seed 7's mutant 27 (bit
0 of F) survived for that reason.

The encoder driver can now place its steps after the trigger that the bench
sees: a delay, then a given number of steps at the interval of the
trigger's mode, after which it stops. The ``web`` run takes a second
acquisition of 20 triggers after a core reset, with both encoder inputs held
low through the reset, so the count starts from 0 and every step of the
acquisition is a placed one. The note does not fix the delay from a trigger
to the bench or from an input change to its timestamp. The generator tries
0 to 2 and 1 to 4 cycles for them, as it does for the other web speeds, and
requires the same fractions for every pair.

Up to trigger 13 most triggers find the encoder stopped after a short
train, where F is 255 and the position does not depend on the delays.
Three follow single steps 1,020 to 1,931 cycles apart, where F comes from
the divider (5, 40 or 41, and 33 to 35) and moves with the delays by at
most two 256ths of a step. Trains run at 10 to 126 cycles a step, forward
and backward, and the count passes 0 five times. Triggers 14 to 19 find
the encoder moving backwards at 7 cycles a step, 1 to 6 cycles after its
last step, so F is the divider's quotient by 7 at every delay. Their
positions move with the delays, and the fractions of label lines 4 and 5
do not. No two consecutive steps of the acquisition are a multiple of 16
cycles apart. The last trigger places 200 steps at one cycle a step, which
only the POSITION read after the acquisition sees.

The generator also recomputes the labels with each of three faults in the
position arithmetic, and requires a changed label line under each fault at
every pair of delays. The six label lines:

.. list-table::
   :header-rows: 1

   * - Label line
     - fB
     - fD
     - Changed by
   * - 0
     - 63
     - 26
     - divider bit 3 (fB 62), count bit 16
   * - 1
     - 0
     - 24
     - count bit 16
   * - 2
     - 26
     - 39
     - F bit 0 (fB 25), count bit 16
   * - 3
     - 36
     - 10
     - count bit 16
   * - 4
     - 50
     - 35
     - count bit 16
   * - 5
     - 41
     - 6
     -

Every bit of fB and of fD takes both values, and each line's labels tell
its fB and fD from the neighbouring values.

Each mutant was applied by hand to a copy of the RTL, and the copy's bench
ran with ``--only design,bench``. Each failed the ``web`` run alone, in the
acquisition from rest, and passed the other eleven.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - First failure
   * - Seed 7 27, ``fine[0]`` stuck at 0
     - ``build/mut_fine_run2``
     - line 2: RUN record 410cd00010000002 is not in the model
   * - Seed 3 7, ``difference[3]`` stuck at 0
     - ``build/mut_divider_run2``
     - line 0: RUN record 4106400040000000 is not in the model
   * - Seed 3 11, ``count_at_trigger[16]`` stuck at 1
     - ``build/mut_count_run2``
     - line 0: RUN record 4285d00020000000 is not in the model (10 errors)

The seed 3 draw ran again (``build/mutants_seed3_enc``, ``-j 3``) while
the acquisition had its first 14 triggers, which hold all of its catches.
The ``web`` run caught mutants 7 and 11, so the draw reaches 24 of 30
(80%) over all modules and 19 of 20 in control logic. It stays two short
of the bar, and its six other survivors are in the out-of-reach list.
The seed 7 draw was not repeated.

Two reasons read again
~~~~~~~~~~~~~~~~~~~~~~

Seed 3 11 was out of reach because bit 16 of the count cancels unless the
encoder passes 65,536 steps. That does not hold for every input the note
allows. The count is two's complement and wraps, so bit 16 also changes
where N passes from 0 to -1, and after a core reset N is 0. One step
backwards inside a label line's bracket shows the fault, which costs no
encoder time, only a short acquisition after a core reset. The acquisition
from rest carries it in label lines 0 to 4. Passing 65,536 steps upwards
instead would take 65,536 cycles (514 us of simulated time) at one cycle a
step, which the note allows, within a bracket of three trigger periods
(``TRIG_PERIOD`` of at least 21,846).

Default 26 stays out of reach, and its reason holds for every input the
note allows. The flag counts only together with ``fraction_index`` equal
to the trigger index at a DF tag. A fraction is computed at every DF
trigger from DF(1) on, whether its lines arrive or not, and it is ready 25
cycles after the trigger, well inside the shortest period of 64. A flag
left over therefore always holds the previous DF trigger's index, three
apart modulo 8. Acquisition start and the core reset clear it in both
designs.

Bench time
~~~~~~~~~~

The ``web`` run grows from 943 us to 1,124 us of simulated time, and the
acquisition from rest costs more per microsecond than the register
traffic before it. The committed bench (``build/bench_base3``, a copy of
``2ff6df4``) and the new one (``build/bench_final``) ran back to back, with
a load average of 2.3 to 4.6 on 15 cores. The machine's load moved the
unchanged runs by up to 1 s between the two, so only the ``web`` figures
compare. Nine more runs of ``web`` from each build, taken in turn (five
timed by the wall clock, four by CPU time), gave medians of 1.9 s before
and 2.4 s after.

.. list-table::
   :header-rows: 1

   * - Run
     - ``bench_base3`` (s)
     - ``bench_final`` (s)
   * - web
     - 2.05
     - 2.25
   * - all twelve
     - 33.4
     - 37.4

Survivors
---------

Each survivor is either answered by a new test, out of reach of the
interface note, with the reason, or reachable by a test that was not written
in this session. The numbers are those of the draw's ``mutants.csv``.

Answered by the ``workload`` change, in the second runs of seeds 5 and 3:

- Seed 5 5: slice 2's pending flag never cleared by a load, so every later
  label line loads the shadows again.
- Seed 3 14: ``commit_acked`` set at every transfer start in slice 3.
- Seed 3 19: the clock gate of slice 1's first weight group forced on, so
  those weights follow the shadows without a COMMIT.

Answered by the second round's ``resets`` change, in ``mutants_seed7_c``
(see Partial weight set):

- Seed 7 5: bit 3 of slice 1's shadow ``w[3][4]`` inverted at its output.
- Seed 7 12: bit 9 of the product ``w[1][4] * |D1 - D0|`` of slice 3's odd
  columns stuck at 0.
- Seed 7 30: slice 2's shadow ``w[2][3]`` not reset.

Answered by the ``web`` acquisition from rest (see Placed encoder steps):

- Seed 3 7: bit 3 of the divider's difference stuck at 0.
- Seed 3 11: bit 16 of the count at a trigger stuck at 1.
- Seed 7 27: bit 0 of the position's fine fraction stuck at 0.

Out of reach:

- Default 14 and seed 11 18: a clock inverted at a clock gate's or a RAM's
  clock pin in a partition. With zero-delay models the flops and the RAM
  see the same values half a cycle earlier, because the top holds the
  request fields and the pixel stream steady across that half cycle.
- Default 24 and 106, seed 3 12: a line buffer's bank choice at a line's
  first pair. The stored line reads the same as long as every line is 512
  pairs, which the partition always receives.
- Default 26: ``fraction_valid`` not cleared at a DF trigger. A stale flag
  carries the previous DF's trigger index, three apart modulo 8, so the
  index compare refuses it. This holds for every input that the note
  allows (see Two reasons read again).
- Default 93: the tag fields of a line reloaded in every cycle. The slicer
  holds ``pix_tag`` for the whole line.
- Seed 3 0: ``line_done`` stuck at 1 in ``label_invalid``. The flag is read
  only in the cycle of ``label_last``, in which ``line_done`` is 1.
- Seed 3 2: the camera reset synchronizer's first stage stuck at 1. The
  camera domain leaves its reset one cycle earlier, which the note does not
  time.
- Seed 3 15: ``ahb_hrdata`` loaded in every cycle. It then changes during
  writes and between transfers, where AHB-Lite leaves HRDATA undefined, and
  a read's data phase still ends with the right word.
- Seed 3 16: camera beats taken while the core is in reset. The camera side
  sees the end of the core reset through a synchronizer, and the mutant
  takes one beat one cycle earlier, which the note does not time.
- Seed 3 22: the acknowledge synchronizer's second flop not reset. The
  slave holds ``ahb_hreadyout`` low for two edges after its reset, by
  which time the stale value has left the synchronizer.
- Seed 3 96: the merger's line number reloaded in every cycle but the
  first pair's. The slicer changes it only at the next label line's first
  beat, two trigger periods after the LINE record.
- Seed 7 4: the arbiter's turn. The order of RUN records in a line is free,
  and which runs a full queue refuses is not specified.
- Seed 7 26: the first read tag's slot in slice 0's line buffer not reset.
  The slot is loaded in every cycle, and its valid flag, which is reset,
  is low in the one cycle after the reset in which the stale slot moves on,
  so no queue word is written with it.
- Seed 7 93: the run encoder's open class updated in bubbles. In a bubble
  the labels hold the last pair, whose class is the open one.
- Seed 11 23: the merger's wait count loaded in IDLE without a line end.
  It holds 2 in every IDLE cycle, as the line end would load it.
- Seed 11 98: the bracket flag set at the start of an acquisition. The
  line history is cleared at the same start, so no early DF passes the
  bracket.

Answered by the ``framing`` run's overflow acquisitions (see Camera FIFO
overflow and short lines): seed 11 9, 30 and 104.

Answered by the ``web`` run's placed encoder steps (see Placed encoder
steps): seed 3 7 and seed 7 27.

Line-number bits out of reach
-----------------------------

The second round's ``long`` run reaches label line 256, so bit 8 of the
records' line number and of ``LINE_COUNT`` is set once. Bits 9 to 15 are
never set. Bit 9 would need 768 more triggers, another 4.0 ms of simulated
time and about 9 s of wall time at this round's load, which the 40 s
budget does not hold. Each further bit doubles the run.

``FILTER_COUNT`` now reaches 954,368 (bit 19) at the end of the first
acquisition of ``long``. Its bits 20 to 31 and its saturation, and
``DROP_COUNT`` bits 17 to 31 and its saturation, are not reached by the
sign-off bench. Runs are refused only in label lines 0 to 23, because
from line 24 on ``MIN_RUN`` 2 removes every run of one column before it
takes a queue entry, so the longer run adds nothing to ``DROP_COUNT``. Each
label line of one-column runs adds 4,096 at most to ``FILTER_COUNT``, so
saturation would need about a million such lines. The preload bench
(``make filter-preload``) covers the filter count's saturation.

Not run
-------

- The draws at the default seed, 7 and 11 were not repeated after the
  ``workload`` change, which only adds a check.
- The draws at the default seed, 5 and 11 were not repeated after the
  second round, which appends a phase to ``resets`` and lengthens the first
  acquisition of ``long``.
- During the seed 7 and seed 3 draws of the second round, the generator
  rewrote the vector files once with identical contents. No bench or
  mutant log of either draw reports a missing or unreadable vector file.
- ``make filter-preload`` and ``make filter-preload-case`` ran on the new
  testbench files into ``build/tb_top/preload``: the preload run passes, and
  the copy whose counter wraps fails on ``FILTER_COUNT``, as before.
- ``make filter-preload`` ran again after the second round into
  ``build/tb_top/preload`` and passed. ``make filter-preload-case`` was not
  repeated.
- No draw beyond the five seeds, and no gate-level simulation of the new
  runs.

Camera FIFO overflow and short lines
------------------------------------

A third round appends four acquisitions to the ``framing`` run, to answer
seed 11's survivors 9, 30 and 104 and to reach ``STATUS.OVERFLOW``. The RTL
did not change, and the main line stood at ``2ff6df4``.

.. list-table::
   :header-rows: 1

   * - Acquisition
     - Scenario
     - What it checks
   * - 5, overflow
     - Eight triggers at ``TRIG_PERIOD`` 658. TR(0) is a short line of 200
       beats. DF(2) is a burst of one beat, and a burst of 16 beats follows
       it after the 4-cycle gap, while DF(2) is padded.
     - ``STATUS.OVERFLOW`` set, ``CTRL.ACQ`` cleared, no trigger after
       DF(2), label line 1 recorded and invalid, line 0 missing from the
       LINE records, ``OVERFLOW`` cleared by a write of 1.
   * - 6, exact fill
     - Eight triggers at 658. DF(2) is one beat, and exactly eight beats
       follow it 20 camera cycles later. The bench stops acquisition about
       190 core cycles after the DF(2) trigger, and a burst of 16 beats
       arrives 250 camera cycles after DF(2)'s own, with the FIFO still full.
     - Nothing set, label line 0 and the invalid line 1 as the model gives
       them, in the acquisition that follows the clear.
   * - 7 and 8, restart in the padding
     - ``TRIG_PERIOD`` 400 and ``CAM_WINDOW`` 320. BF(0) is one beat with 16
       beats behind it, and the overflow stops acquisition 7. The bench
       starts acquisition 8 while BF(0) is padded (151 core cycles after
       the BF(0) trigger in ``build/dev2``). DF(0) is a burst of four beats,
       sent 110 camera cycles after the new BF(0) trigger. TR(0) has no
       burst.
     - Three triggers, then a dropped line: ``STATUS`` reads 3 (the
       overflow of 7, the dropped TR(0) of 8) and no LINE record.

What the note gives for each:

- Acquisition 5. DF(2) has taken its tag when the overflow comes, so it is
  still processed (interface note, section Triggers, tags and framing),
  and it is a label line marked invalid because it is short. The first
  eight beats of the trailing burst fill the FIFO and the ninth finds it
  full. Those eight beats are popped once DF(2) has been padded, with
  acquisition off and the only window taken by DF(2), so they take no tag
  and are no framing error.
- Acquisition 6. A beat is lost only when it finds the 8-entry FIFO full
  (section Camera input), so eight beats behind an empty FIFO lose none and
  set nothing. They are popped after the stop with no window open. The
  last burst arrives with acquisition off while the FIFO is full, so its
  beats are lost and nothing is set.
- Acquisitions 7 and 8. The eight beats left of the overflowed burst are
  popped after the new BF(0) trigger, so they take the BF(0) tag by the
  rule of the pop cycle. Their burst has lost its last beat, so that line
  waits for more. The DF(0) burst is a burst of its own: its first beat
  ends the BF(0) line, which is then padded, and it takes the DF(0) tag.
  The note does not say whether the padding of a line that lost its last
  beat starts at its last beat popped or at the next burst. The DF(0)
  burst arrives about 80 core cycles after the eight beats are popped, so
  both readings pop it inside the DF(0) window. DF(0) comes before its
  trigger, which the note allows for a DF line that is no label line.

A sweep of the DF(0) lead on copies of the vectors (``build/sweep2``, on the
binary of ``build/dev2``) passed from 60 to 160 camera cycles. It failed at
40, where the DF(0) burst arrives while the eight beats still fill the FIFO
and overflows, and at 180, where it is popped after the DF(0) window.

Mutant 30 of seed 11 pops the first beat of the DF(0) burst as it cuts
the BF(0) line, and passes it nowhere. The rest of the burst is popped
without a first beat and discarded, the DF(0) window ends with no burst,
and acquisition 8 stops after two triggers. This is the only kind of input
allowed by the note that leaves a first beat waiting while a line streams.
A line streams until its last beat, a beat is lost only behind a padded
line, a lost beat during acquisition stops it, and a burst that arrives
while acquisition is off is discarded. So the burst that lost its last beat
must have arrived during one acquisition and be tagged in the next, started
during that padding.

The beats lost with acquisition off in acquisition 6 are not seen at any
port: a FIFO deeper than eight entries would pass them on, and the slicer
would discard them as well. That case checks only that nothing is set.

Mutant demonstrations
~~~~~~~~~~~~~~~~~~~~~

Each survivor was applied by hand to a copy of the worktree at ``1c449df``
(``build/mut_<name>``), and the bench ran there with ``--only
design,bench``. Only ``framing`` failed in each.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Run folder
     - First failure
   * - Seed 11 9, ``hold_valid`` stuck at 1 in the overflow event
     - ``build/mut_s11_9/build/mut_s11_9_run``
     - "STATUS after the acquisition (0004) reads 00000002, expected
       00000000" (acquisition 6)
   * - Seed 11 104, the TR(n) term of the bracket stuck at 1
     - ``build/mut_s11_104/build/mut_s11_104_run``
     - "acquisition 5: label line 0 is not in the model", then
       ``LINE_COUNT`` 2 for 1
   * - Seed 11 30, a first beat popped while a line streams
     - ``build/mut_s11_30/build/mut_s11_30_run``
     - "acquisition 8: 2 triggers, expected 3"

Out-of-reach reasons reviewed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reasons of the Survivors section were read against the note, looking for
an input that the note allows and the reason does not cover, the new
overflow and restart cases included. Each holds.

- Default 24 and 106, seed 3 12 (bank choice at a line's first pair). The
  slicer pads every tagged line and drains every longer one, so the
  partitions see exactly 512 pairs a line, and a core reset clears the
  slicer and the partitions together. A label line reads only the newest
  DF and TR lines, so a bank that never flips still holds them once each
  line has overwritten it in full. For seed 3 12, the first pair sits at an
  even index and the words are written at odd pairs, so its bank is never
  used.
- Default 93 (tag fields reloaded every cycle). ``pix_tag`` changes only
  with ``pix_sol``, and the first pair takes the tag directly, so the
  reloaded fields equal the held ones in every cycle with a pair.
- Seed 3 0 (``line_done`` in ``label_invalid``). The merger reads the
  delayed flag only with the delayed ``label_last``, which is set only
  with ``line_done``.
- Seed 3 16 (beats taken while the core is in reset). The extra beat is
  taken after the core has left reset, one camera cycle before the
  synchronized level falls, and the acquisition enable is still clear
  then, so the rest of that burst is discarded in both cases.
- Seed 11 23 (merger wait count). Label line ends are at least two lines
  apart, and the merger is back in IDLE long before the next one, so the
  count always holds the 2 of the previous IDLE cycle.
- Seed 11 98 (bracket flag at the start). The start clears the line
  history, and at most one line of the previous acquisition can complete
  after it, so DF(0) never finds BF(0) and three older lines complete.
- Seed 3 96 (merger line number reloaded). Between two label lines the
  slicer passes TR(n+1) and BF(n+2), over 1,000 cycles, and the merger
  writes the LINE record within about 100 cycles of the line end.
- Default 14 and seed 11 18 (a partition clock inverted at the request
  register's clock gate, or at the write clock of the TR line buffer). The
  request register is loaded from ``cfg_we``, ``cfg_addr`` and
  ``cfg_wdata``, which the requester must hold until ``cfg_ack``
  (interface note, section Configuration), and its outputs are first used
  in the cycle after the start, so loading it half a cycle early changes
  nothing. The TR line buffer is written only during TR lines and read
  only during label lines, and its write port sees address, data and mask
  from rising-edge registers, steady over the whole cycle, so the write
  lands half a cycle early with the same contents. Neither depends on the
  pixel or request timing that the note allows.
- Seed 3 2 (camera reset synchronizer's first stage stuck at 1). The note
  releases every reset through a synchronizer in its own domain and gives
  no cycle count, so no input tells one stage from two.
- Seed 3 15 (``ahb_hrdata`` loaded in every cycle). The word in the last
  cycle of a read's data phase is the same, and AHB-Lite reads HRDATA
  only there. This holds for every transfer sequence that the note
  allows, reads right after writes and ERROR responses included.
- Seed 3 22 (acknowledge synchronizer's second flop not reset). All clocks
  must run during a reset of at least 100 ns (section Clocks and resets),
  so the reset first stage has cleared the second flop long before the
  slave takes a transfer.
- Seed 7 4 (arbiter's turn). The mutant still serves a queue in every
  cycle in which one holds a run, so every line ends. Which queue waits,
  and so which runs a full queue refuses, the note leaves free (section
  Records).
- Seed 7 26 and 93 (tag slot not reset, open class updated in bubbles).
  Both hold for every pixel timing: the slot's valid flag is reset, and
  ``lbl_class`` holds the last label pair while ``lbl_valid`` is low
  (section Pixel processing), so a bubble repeats the open class.

Seed 11 again
~~~~~~~~~~~~~

Seed 11 ran again on the new bench (``build/mutants_seed11``, ``--seed 11
-j 3``, 965 s). It catches 28 of 30 over all modules (93.3%, bar 26) and 19
of 20 in control logic (95%, bar 14), against 26 and 18 in
``mutants_seed11_final``. The ``framing`` run catches mutants 9, 30 and 104.
Mutants 18, 23 and 98 survive, all in the out-of-reach list. The other
draws were not repeated.

Bench time and coverage
~~~~~~~~~~~~~~~~~~~~~~~

Only ``framing`` changed. It simulates 1.46 ms against 1.31 ms before
(11% more). The bench of ``2ff6df4`` (``build/base/build/bench_base2``)
and that of this round (``build/bench_final``) were run back to back, at a load average of
3.6 to 4.6 on 15 cores. Runs that did not change moved by up to 50%
between the two, so only the simulated time is a firm figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before / after
     - ``bench_base2`` (s)
     - ``bench_final`` (s)
   * - framing
     - 1.31 / 1.46 ms
     - 2.32
     - 2.26
   * - all twelve
     -
     - 31.9
     - 33.4

Coverage in ``build/cov`` (``--only coverage``) is 99.789% of lines (1,419
of 1,422) and 98.986% of branches (586 of 592), against 99.648% and 98.818%
in ``bench3``. The ``OVERFLOW`` bit of the register bank is now reached.
The lines left are three lines of the AHB slave's core-in-reset branch.

Five draws on the merged bench
------------------------------

The three rounds above were made on separate branches from ``2ff6df4``
and merged into ``a5c302d``: the overflow acquisitions of ``framing``, the
acquisition from rest of ``web``, and the cheaper runs of the record "Top
testbench time", which join the eleven tests into six runs. The two new
scenario entries first shared type 4, so the overflow acquisitions' timing
entry became type 5 in the merge. The regenerated vectors equal the
committed ones. The RTL did not change.

Each draw ran on ``a5c302d`` in the main checkout, all five side by side
with ``-j 3``, as ``signoff run signoff/fdc_top.toml --only mutants --out
build/tb18/mutants_<seed> [--seed N] -j 3``.

.. list-table::
   :header-rows: 1

   * - Draw
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Verdict
     - Survivors
   * - default
     - 27 of 30, 90%
     - 18 of 20, 90%
     - pass
     - 14, 24, 26; control 93, 106
   * - seed 3
     - 24 of 30, 80%
     - 19 of 20, 95%
     - fails the bar for all modules
     - 0, 2, 12, 15, 16, 22; control 96
   * - seed 5
     - 30 of 30, 100%
     - 20 of 20, 100%
     - pass
     -
   * - seed 7
     - 28 of 30, 93.3%
     - 19 of 20, 95%
     - pass
     - 4, 26; control 93
   * - seed 11
     - 28 of 30, 93.3%
     - 19 of 20, 95%
     - pass
     - 18, 23; control 98

Against the committed bench of ``eec7c3d``, seed 3 gains mutants 7 and 11
(``web``), seed 7 gains 27 (``web``) and seed 11 gains 9, 30 and 104
(``framing``). Seed 3 stays two catches short of the bar for all modules.
Its six survivors over all modules and the one in control logic are in
the out-of-reach list, and each reason was read again against the note
(section Out-of-reach reasons reviewed). No reachable survivor is left in
any of the five draws.

The same tree (``build/bench_merged`` in a scratch checkout of the merge,
``--only design,bench,coverage -j 4``) passed all six runs, with coverage
of 99.789% of lines (1,419 of 1,422) and 98.986% of branches (586 of 592).
The lines left are three lines of the AHB slave's core-in-reset branch.
Its six runs, repeated one after another from that build's binary on an
idle machine (load average 0.4), took 22.5 s together: 11.9 s for
``filter+filter_stall+filter_resets+long``, 4.9 s for
``web+banks+dma_stall+framing``, 2.4 s for ``workload``, 1.7 s and 1.0 s
for the two ``resets`` runs and 0.5 s for ``ahb``. The committed bench of
``eec7c3d`` took 28 to 32 s under light load in the rounds above.

The sign-off command's gate-level check also ran the new bench, on the
synthesized netlist and on the final netlist of the main line's top (DEF
``684e6e40c72a``, as in signoff-eec7c3d): ``signoff run
signoff/fdc_top.toml --only gatesim --out build/tb18/gatesim -j 8`` on
``a5c302d``. All six runs passed on both netlists from three random starts
and from all ones (12 of 12 items, 392 s). The partition's bench did not
change, so its draws and its gate-level runs were not repeated.

On a clean checkout
~~~~~~~~~~~~~~~~~~~

Two clean checkouts ran the function checks with an empty HOME. Run
ci-8d16a21 (``make ci`` on ``8d16a21``, the merged bench and this
record's first part) passed 22 of 22 steps, the function checks of both
levels among them, and built the same final DEFs as signoff-eec7c3d. Run
function-10e50c9 (``signoff run`` with ``--only
lock,design,bench,mutants,coverage`` at each level, ``-j 3`` and ``-j
4``) ran on ``10e50c9``, whose generator change writes the same vectors.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants at the default draw, all and control
   * - ``fdc_slice``
     - 9 runs pass
     - 100% (559 of 559), 100% (195 of 195)
     - 30 of 30, 19 of 20
   * - ``fdc_top``
     - 6 runs pass
     - 99.789% (1,419 of 1,422), 98.986% (586 of 592)
     - 27 of 30, 18 of 20

The lock check was not applicable in either checkout, since it compares
the limits with a folder that only the project's own working copy has
beside it.

Release 1.2, seed 3 survivor 105
--------------------------------

The draw was repeated on ``17afde3``, whose RTL and bench equal release
1.2's, as ``signoff run signoff/fdc_top.toml --only mutants --out
build/draws/top_seed3 --seed 3 -j 2`` (1,858 s). It gave the release's
figures again: 25 of 30 over all modules (fails the bar of 26) and 18 of
20 in control logic, with survivors 0, 2, 12, 18 and 23, and 101 and 105 in
control logic. Mutant 105 reads:

.. code-block:: text

   rtl/fdc_slice_gain.sv:219: u_slice2.u_prefetch.patch_valid stuck at 0 in
   'patch_valid && next_addr[s] == patch_addr', in the logic of
   u_slice2.u_prefetch.g_slot[2].u_gate.enable

The term drives both the gate of slot 2 and the patch of its word, so in
partition 2 a gain written while slot 2 holds its column never reaches the
queue. Between lines the queue holds pairs 0 to 7, and slot 2 holds pair 2
(columns 4 and 5).

The partition clock gate bench (``make gating``) now checks the gain word
that every pair takes from the queue, in all four partitions, against the
last write to its two columns. A new phase writes columns 0 to 31 of each
partition between lines and runs two lines. ``tests/gating/slot2_unpatched.patch``
applies the mutant to a copy of the RTL, in ``u_slice2`` alone, and
``make gating-case`` runs it (``build/gating/slot2_unpatched``):

.. code-block:: text

   ERROR partition 2 pair 2 took gain xxxxxxxx for column 4, expected 01004012
   ERROR partition 2 pair 2 took gain 01004012 for column 4, expected 03020040
   gating: tests/gating/slot2_unpatched.patch fails, as it must

The RTL passes the bench with 600 gain words checked (``build/gating/run``).
The gate bench is not counted by the mutant check, so seed 3 still fails the
bar for all modules. Why the top bench misses the mutant was not traced.
