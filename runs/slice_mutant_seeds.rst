Partition testbench against five mutant draws
=============================================

The sign-off command's mutant check draws 30 mutants over all modules of
``fdc_slice`` and 20 more in control logic. The bars are 85% of all (26 of
30) and 70% of control (14 of 20). The check was run at the default draw and
at seeds 3, 5, 7 and 11 on the partition bench as committed, the
survivors were answered, and all five draws were run again. The RTL did not change, so every
draw picked the same mutants both times.

Each run wrote its own folder under ``build/tb_slice/``:
``before_mutants_<seed>`` for the first pass and ``mutants_default`` or
``mutants_seed<N>`` for the second. The command was
``signoff run signoff/fdc_slice.toml --only mutants --out build/tb_slice/mutants_seed<N> --seed <N> -j 4``,
with no ``--seed`` for the default draw.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - default
     - 30 of 30, 100%
     - 19 of 20, 95%
     - 30 of 30, 100%
     - 19 of 20, 95%
   * - seed 3
     - 25 of 30, 83.3% (fails the bar)
     - 19 of 20, 95%
     - 26 of 30, 86.7%
     - 19 of 20, 95%
   * - seed 5
     - 27 of 30, 90%
     - 16 of 20, 80%
     - 28 of 30, 93.3%
     - 17 of 20, 85%
   * - seed 7
     - 29 of 30, 96.7%
     - 19 of 20, 95%
     - 30 of 30, 100%
     - 19 of 20, 95%
   * - seed 11
     - 27 of 30, 90%
     - 17 of 20, 85%
     - 28 of 30, 93.3%
     - 17 of 20, 85%

Seed 3 failed the bar for all modules before the change. Every draw now
passes both bars, but seed 3 has no margin left. One more survivor there
would fail it.

New tests
---------

Five survivors were reachable from the interface note, and each now fails a
run.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Caught by
   * - 1 (seed 3)
     - ``u_prefetch.patch_valid`` is never reset
     - ``gain_ahead``
   * - 27 (seed 5)
     - bit 0 of fD stuck at 0 for the first pair of a line
     - ``gain_ahead``
   * - 29 (seed 11)
     - ``u_prefetch.patch_gain[0]`` stuck at 1
     - ``gain_ahead``
   * - 96 (seed 5)
     - ``commit_set_before`` stuck at 0 in the load of ``pending``
     - ``cfg_stream``
   * - 28 (seed 7)
     - ``cfg_ack`` inverted in ``cfg_ack && commit_acked``
     - ``gap0``

The gain table keeps the last gain write and lays it over every prefetched
word of that column, and a reset must drop it. The labels never depended
closely enough on one column for this to show. The ``gain_ahead`` run now
ends with 14 more lines (36 lines, 9 label lines). A last gain write of 200
in all three fields goes to column 700, whose raw pixels are 1000, and the
committed set scores T + B + D for class 1 and its negative for class 2,
with thresholds of 585 and -585. Column 700 then sits exactly at both
thresholds, and a gain one step off in any field moves one pixel by one and
the label away from background. Columns 0 and 1 also sum to 585, from
stored BF and DF lines that differ by 105. The first pair's fractions are
42 and 21 in one label line and 21 and 42 in the next, so every fraction
bit of the first pair is tried at both values and any wrong bit moves B or
D. A reset follows, the set is committed again, and a further label line
checks that column 0 uses its own gain and not the last one written. The
generator checks these properties before it writes the vectors. It stops
with an error when the stored levels differ by only 50 or the raw pixel is
1020, so the check was seen to fail.

The ``cfg_stream`` run now has a COMMIT that is acknowledged in the cycle
in which a label line's first pair enters, while an earlier COMMIT is still
pending. That line loads the shadows and the flag must stay set, which the
COMMIT read during the line checks. A new op flag in the testbench holds
the line until the write is acknowledged and starts it in that cycle. The
testbench fails the run if the line does not start exactly then. With the
start delayed by one cycle, a trial copy of the testbench
(``build/tb_slice/check_at_start``) reported "line 16 did not start in the
acknowledge cycle", and the RTL then cleared the flag as the interface note
requires.

The ``gap0`` run reads COMMIT after each of its two loads, with no transfer
since the COMMIT write. The flag must read 0.

Survivors left
--------------

No test written from the interface note can fail on the survivors below.
All but two are equivalent to the RTL on every legal input, and the two
``is_shadow`` mutants change only when a transfer is acknowledged.

.. list-table::
   :header-rows: 1

   * - Survivors
     - Change
     - Reason
   * - 14 and 23 (seed 3), 24 and 92 (seed 5), 6, 92, 95 and 98 (seed 11)
     - a pipeline flop is never reset (``tag1_valid``, ``tag2_valid`` and
       ``tag2_addr`` of the read tags, ``p6_valid`` and ``p9_valid``)
     - Its input is a flop that the reset clears at once, so the first
       clock edge of the reset clears it too. Before that edge it feeds
       only flops held in reset, or clock gates of data registers that are
       written again before they are read.
   * - 105 (default)
     - ``u_flat.p1_sol`` is never reset
     - It can hold a 1 from the pins for the first cycle after the release.
       That loads the line tag register with the reset value of the tag and
       sends a write bank down stages 2 to 4, all before a pair may enter
       (4 cycles after the release). Every line then starts with its first
       pair, which loads the tag again.
   * - 21 (seed 3) and 103 (seed 5)
     - ``is_shadow`` is always true
     - A write to COMMIT or to an unmapped register then also holds off the
       next transfer while a weight load is under way, for up to 9 cycles.
       Only the acknowledge is later. The interface note gives no
       acknowledge latency, so no test written from it can fail.
   * - 94 (seed 3)
     - ``start`` inverted in the load of ``b1_bank``
     - ``b1_bank`` then follows the newest BF bank during the label line.
       The label line issues its last read before the next line can start,
       so the value only changes after a line shorter than 512 pairs.
   * - 29 (seed 3)
     - BF lines also pulse the TR buffer's write enable
     - The TR buffer's address and data registers hold its last write, so
       the same word is written again with its own contents.
   * - 3 (seed 5)
     - a line buffer's address register loads in every cycle except the
       write
     - The cycle before an odd pair holds the even pair of the same word,
       or a bubble whose index is already the odd pair's, so the address
       is the same.
   * - 91 (seed 5)
     - the pack register also loads on bubbles and ignored lines
     - The even pair of each word loads it again before the odd pair
       writes the word.
   * - 94 (seed 7)
     - a gain write also sends a read tag down the gain pipeline
     - Its extra done pulse comes two cycles after the write's own, before
       the configuration port can present another gain access.
   * - 2 (seed 11)
     - ``patch_wait`` runs from 3 to 0 in one step
     - The configuration port cannot issue the next gain write until four
       cycles after the last one, when the full count has ended too.

Bench and coverage
------------------

The bench still has 9 runs, all in Verilator. Run ``build/tb_slice/bench``
(``--only bench,coverage -j 4``) passed 12 of 12 bench items and kept
coverage at 559 of 559 lines and 195 of 195 branches. The nine runs took
0.36 s of simulation together, and the whole check took 13 s with the
build. ``bench_line_cycles`` stays at 544.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulation, nine runs
     - Check with build
     - Lines
     - Branches
   * - ``before_bench``
     - 0.394 s
     - 16 s
     - 100%
     - 100%
   * - ``bench``
     - 0.36 s
     - 13 s
     - 100%
     - 100%

The vectors of ``cfg_stream``, ``gain_ahead`` and ``gap0`` changed, and the
other six are the same as before. The pixel model did not change, so the
top vectors are unaffected.

Run ``build/tb_slice/gatesim`` (``--only gatesim -j 4``) passed all nine
runs on the synthesized and the final netlists that were in the build
folder at the time, from three random starts and from all ones (18 of 18
items).

What was not run
----------------

The whole sign-off run and ``make ci`` were not run for this record, and
no draws other than the five above were tried.

Release 1.2, seed 7 survivor 30
-------------------------------

The draw was repeated on ``17afde3``, whose RTL and bench equal release
1.2's, as ``signoff run signoff/fdc_slice.toml --only mutants --out
build/draws/slice_seed7 --seed 7 -j 1`` (235 s). It passed again with 29 of
30 and 19 of 20, and survivors 30 and 92 (control). Mutant 30 reads:

.. code-block:: text

   rtl/fdc_slice_gain.sv:219: u_prefetch.next_addr[21] stuck at 0 in
   'next_addr[s] == patch_addr', in the logic of
   u_prefetch.g_slot[5].u_gate.enable (Yosys's $eq, pin A, bit 3 of 9)

Bit 21 is address bit 3 of slot 5. With it read as 0, slot 5 matches the
write patch of pair 5 when it loads pair 13, and lays the last gain written
to column 10 or 11 over column 26 or 27, in every line until the next gain
write. The partition bench does not reach this case.

The partition clock gate bench (``make gating``) now checks the gain word
of every pair against the last write to its columns, and its new phase
writes column 10 last in each partition. ``tests/gating/slot5_match.patch``
applies the mutant to a copy of the partition RTL, so all four partitions
carry it, and ``make gating-case`` runs it (``build/gating/slot5_match``):

.. code-block:: text

   ERROR partition 0 pair 13 took gain 030000a0 for column 26, expected 020001a0
   ERROR partition 1 pair 13 took gain 030100a0 for column 26, expected 020101a0
   gating: tests/gating/slot5_match.patch fails, as it must

Each partition fails in both lines of the phase. The RTL passes the bench
(``build/gating/run``). The partition bench is locked and did not change,
so the draw's figures stay as above.
