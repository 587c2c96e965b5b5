Top clock gates of release 1.2, function and synthesis
======================================================

The top now gates each partition's clock pin and every enabled register
group of its own (interface note, section Clocks and resets, and
integration notes, section Clock gating). The RTL of ``e74877a`` has 70
gates: four ahead of the partitions and 66 on register groups. These runs
check that the function did not change and count what synthesis makes of
it. Power was not measured, because that needs a layout.

Function
--------

The sign-off command's function checks ran on the RTL of ``e74877a``
(``--only design,bench,coverage`` in ``build/so_fn``, ``--only mutants -j 2``
in ``build/so_mut``, default draw).

.. list-table::
   :header-rows: 1

   * - Check
     - Main line (function-10e50c9)
     - ``e74877a``
   * - bench, six runs
     - pass
     - pass, 42.5 s of runs under a load of 7 to 9
   * - lines
     - 99.789%
     - 99.793% (1,444 of 1,447)
   * - branches
     - 98.986%
     - 98.986% (586 of 592)
   * - mutants, all
     - 27 of 30
     - 27 of 30 (bar 26)
   * - mutants, control
     - 18 of 20
     - 18 of 20 (bar 14)

No line or branch of the new logic is left uncovered. The uncovered list
holds the AHB slave's lines 103 to 105 and the saturation arms of
``FILTER_COUNT``, ``DROP_COUNT`` and the dropped field, as before.

The survivors are 18, 26, 28, 95 and 104. Two sit in the top's changed
blocks:

- 104 holds ``state == FRACTION_SETUP`` at 1 inside the fraction operand
  gate, so ``fraction_full`` never loads and the operands load again in
  the compare cycle. A bracket with ``|num|`` at least twice ``|den|``
  then goes through the divider outside its range. No run has such a
  bracket.
- 18 holds bit 36 of the divider's remainder at 0, a bit that the bench's
  encoder spans never reach.

28 is the clear of ``fraction_valid`` at a DF trigger, unchanged logic in
the sequencer's state block. 26 and 95 are in the partition. Among the
caught mutants are the partition gate's busy term (0), a run queue entry
enable at the gate pin (16) and the merger's line gate (105).

The bench's runs took 42.5 s together, over the 40 s that the command
allows before it warns. The runs shared the machine with other jobs, and
the main line's bench was not timed in the same conditions.

Own bench
---------

``make gating`` (commit ``cb9000d``) resets the core in the middle of a
line, then starts acquisition with no configuration transfer. Each
partition gave the 512 labels of DF(1), all background, with the partition
assertions on, and no partition clock edge was stopped while ``lbl_valid``,
``pix_valid``, that partition's ``cfg_req`` or the partition reset was
active. ``make gating-case`` failed both patched copies, as it must: a hold
of 4 cycles stops each clock with ``lbl_valid`` high, and gates that ignore
the resets stop the clocks with the partition reset asserted.

The second copy showed that the labels and the prefetch assertion alone do
not find a partition that misses its reset. Its flops clear asynchronously
on ``rst_n``, and only the gain macro's MEN and WEN need a clock edge, so
the bench checks the gate against the reset directly.

Synthesis
---------

``make synth-top`` with one thread, the partition a black box without a
timing view, on the main line (``539448b``) and on ``e74877a``. Flops are
counted from the netlist by their clock net, and an enable is read from
the register's name.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``539448b``
     - ``e74877a``
   * - cells
     - 18,301
     - 14,264
   * - flops
     - 3,733
     - 3,753
   * - clock gate cells
     - 0
     - 70
   * - flops behind a gate
     - 0
     - 3,163
   * - flops on a free clock with an enable
     - 3,134
     - 255
   * - estimated slack at 7.84 ns
     - +0.15 ns
     - +0.13 ns

.. list-table:: Flops on a free clock with an enable, by unit
   :header-rows: 1

   * - Unit
     - ``539448b``
     - ``e74877a``
     - What is left
   * - camera receiver and FIFO
     - 765
     - 29
     - pointers, beat count
   * - run queues
     - 736
     - 0
     -
   * - sequencer
     - 638
     - 32
     - period counter, strobe count, settle, ``fraction_valid``
   * - record FIFO
     - 276
     - 20
     - write address, output valid bits
   * - register bank
     - 220
     - 98
     - the AHB slave (92 flops, kept on ``clk_ahb``)
   * - run-length encoders
     - 188
     - 0
     -
   * - run merger
     - 159
     - 15
     - state, step and wait counters
   * - slicer
     - 152
     - 41
     - tag window count, pair count, bracket history
   * - partition clocks
     -
     - 20
     - the four hold counters

The 20 new flops are the hold counters. Cells fall by 4,037, mostly the
load multiplexers that the gate enables replace.

Not checked
-----------

- Power on the workload and idle runs, and the duty of each gate.
- Clock gating checks on the gate enables, which need the clock tree. The
  partition gates take ``pix_valid`` through one OR gate.
- Gate-level simulation, equivalence, scan and the four-state check with
  the gates.
- Mutant draws other than the default.
