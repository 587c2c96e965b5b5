Restart and read-reset tests
============================

Two tests were added to the top testbench, and both were run on the release
1.3 RTL and on the main line's RTL with the same bench and vectors.

- ``restart`` runs after ``framing`` in the ``web`` run and uses the case
  folder ``top_restart``. It has three pairs of acquisitions with TR lines
  that label every other column (2,048 runs a line), so the run queues
  refuse runs all along a label line. In the first pair acquisition is
  stopped by a ``CTRL`` write of 0 at beat 200 of the burst of DF(1) and
  started again 20 core cycles later. The second pair does the same with a
  100 ns camera reset in place of the write, and the camera cuts its burst
  at the reset. In the third pair ``rec_tready`` is held low through six
  label lines, the stream is drained and acquisition is started again for
  one label line.
- ``read_reset`` runs after ``ahb`` in its run and uses the folder
  ``top_read_reset``, which holds no acquisition. A core reset of 100 ns
  falls during a read of ``TRIG_PERIOD`` (777 written) at 41 phases from
  31.3 to 131.3 ns after the read's address phase, and during a read of
  GAIN[517] of slice 1 (0x3EB5B77D written) at 41 phases from 91.3 to
  191.3 ns, in 2.5 ns steps. Each read must end with ERROR, or OKAY with
  the value before the reset or after it, and the register is read again
  once the reset is over.

The sink checks the first LINE record after each start against the model.
Its dropped field plus the runs received must equal the runs of every label
line since the last LINE record that was written, and its missed field must
count the line ends that found the record FIFO full before the start. We
also check the counters as the interface note defines them. ``LINE_COUNT``
counts the old label line's end after the start, and the generator writes
the expected values from the model's counters. ``DROP_COUNT`` read before
the stop, added to ``DROP_COUNT`` read after the old line's LINE record,
must not exceed that record's dropped field. After the held stream,
``DROP_COUNT`` must equal the dropped fields of the two LINE records that
were written plus every run of the four missed lines.

How the runs were made
----------------------

The release 1.3 RTL was taken with ``git archive d8684a1 rtl`` into a
scratch folder under ``build/``. The folder links ``tb/``, ``tests/`` and
``designs/`` back to the main line's checkout. Both copies were built in Verilator 5.046
with the kit's SRAM models and the bench's clock gate cell model, without
optimization, and each run was started with ``+period_ns=7.843``. On the
main line the sign-off command's bench step was also run, as
``signoff run signoff/fdc_top.toml --only design,bench -j 2``.

Release 1.3 RTL
---------------

The ``web`` run with ``restart`` ends with 7 errors. Every one of them comes
from ``restart``, because the earlier tests of the run pass:

.. code-block:: text

   ERROR sink: line 0: 685 runs received + 738 dropped, model has 2048
   ERROR DROP_COUNT 486 before the stop and 738 after the start, but line 0 counts 738 dropped
   ERROR sink: line 0: 604 runs received + 822 dropped, model has 2048
   ERROR DROP_COUNT 480 before the stop and 822 after the start, but line 0 counts 822 dropped
   ERROR sink: line 0 reports 0 missed line ends, 4 are missing
   ERROR sink: line 0: 685 runs received + 1363 dropped, model has 10240
   ERROR DROP_COUNT reads 1363 after a restarted acquisition, expected -6829
   BENCH FAIL 7 errors, first: DROP_COUNT 486 before the stop and 738 after the start, but line 0 counts 738 dropped

The start clears the record fields, so each LINE record counts only the
refusals after the start. In the held case the four missed line ends and
their 8,192 runs are not reported at all.

The ``ahb`` run with ``read_reset`` ends with 32 errors. Every
``TRIG_PERIOD`` read whose reset falls 61.3 to 98.8 ns after its address
phase ends OKAY with 0, as does every gain read with a fall from 121.3 to
158.8 ns:

.. code-block:: text

   ERROR read 0008 with a core reset 61.3 ns after its address phase: OKAY with 00000000, expected 00000309 or 000003e8
   ERROR read 0008 with a core reset 98.8 ns after its address phase: OKAY with 00000000, expected 00000309 or 000003e8
   ERROR read 5814 with a core reset 121.3 ns after its address phase: OKAY with 00000000, expected 3eb5b77d
   ERROR read 5814 with a core reset 158.8 ns after its address phase: OKAY with 00000000, expected 3eb5b77d
   58 of 82 reads under a core reset ended OKAY
   BENCH FAIL 32 errors, first: read 0008 with a core reset 61.3 ns after its address phase: OKAY with 00000000, expected 00000309 or 000003e8

Main line
---------

In the scratch build of the main line ``restart`` run alone and the
``ahb`` run with ``read_reset`` pass, and the sign-off bench passes with
every run (folder ``so-final2`` under the build link, 4 min 5 s):

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        11 of 11 items passed, 244 s
   figures: bench_lines_lost=0 bench_cycles=35283

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.3 RTL
     - Main line
   * - Start after a ``CTRL`` write of 0, LINE record of line 0
     - dropped 738 (1,363 not received)
     - dropped 1,363
   * - Start after a camera reset, LINE record of line 0 (invalid)
     - dropped 822 (1,444 not received)
     - dropped 1,444
   * - Start after four missed line ends, first LINE record
     - missed 0, dropped 1,363
     - missed 4, dropped 9,555 (10,240 runs, 685 received)
   * - ``TRIG_PERIOD`` read, reset 61.3 to 98.8 ns after the address phase
     - OKAY with 0 (16 phases)
     - OKAY with 777
   * - Gain read, reset 121.3 to 158.8 ns after the address phase
     - OKAY with 0 (16 phases)
     - OKAY with 0x3EB5B77D
   * - Sign-off bench, ``web`` run / ``ahb`` run
     - not run
     - 2.47 ms / 248 us simulated, 7.1 s / 0.7 s

The new tests add about 0.35 ms of simulated time, 293 us in the ``web``
run and 61 us in the ``ahb`` run, which is about 1 s at the sign-off
bench's speed of 350 us/s. The runs took 36.6 s in all. An earlier run of
the same bench (``so-final1``, before the last message change) took 42 s
under more load and noted that it was over 40 s, so the figure moves with
the load on the machine.

What was not checked
--------------------

- The core clock keeps one phase against each fabric phase, so a gain read
  with its reset 108 ns after its address phase ended ERROR on both RTLs
  here (108.8 ns). The window of 121.3 to 158.8 ns still fails on release
  1.3.
- The split of a line's refusals at the start cannot be seen at the ports,
  so ``DROP_COUNT`` after a start inside a label line is checked against a
  bound and not an exact figure. The refusals in the cycle of the start
  are not aimed at.
- ``ahb_transfer`` allows an OKAY up to 60 ns after a core reset falls, but
  it times the response 1 ns after the edge that sampled it. A fall 0.3 ns
  after a fabric edge gave OKAY at 60.7 ns on the main line, which that
  check fails. The phases of ``read_reset`` lie 1.3 ns or more after an
  edge, and the check itself was not changed.
- The camera-reset restart needs a camera that stops its burst at the
  reset. Beats of the rest of the burst would arrive while the cut line is
  padded, and the interface note says that such beats overflow the camera
  FIFO and stop the new acquisition. This was not simulated.
- The ``framing``, ``dma_stall`` and filter tests were not changed and
  their vectors were not written again. The whole generator writes every
  existing case folder byte for byte as committed.
