Gated RTL against the release 1.1 RTL
=====================================

Release 1.2 replaces the load enables of many register groups by clock gates
(``fdc_clock_gate``) and adds gates to groups that loaded in every cycle
before. This record compares the gated RTL with the main line RTL of release
1.1 (``539448b``, whose ``rtl/`` equals ``0d3e29f``) at both levels, with each
gate read as a load enable.

Method
------

Both sides are elaborated and flattened by Yosys (``read_slang``). The SRAM
macros are cut at their pins, which become ports on both sides. At the top,
``fdc_slice`` is read from its port list only and is cut the same way.

``scripts/gates_as_enables.py`` then reads every ``sg13g2_slgcp_1`` as an
enable:

- every flop and memory write port clocked by the gate's ``GCLK`` is moved to
  the gate's ``CLK`` and loads only when ``GATE | SCE`` is high, and a gate
  below another gate takes both enables;
- a synchronous reset below a gate acts only when the gate is open, as in
  the gated circuit;
- a gate whose ``GCLK`` reaches a box pin passes the clock unchanged
  (``GCLK = CLK``). This holds only for the four gates ahead of the
  partitions' ``clk`` pins;
- ``scan_en`` and ``scan_mode`` are tied to 0, so ``SCE`` is 0.

The release 1.0 gates of the partition are present on both sides and are
read the same way.

The two sides form one miter of all outputs, with every register at 0 at the
start and the resets as free inputs. ABC's ``dprove`` pairs registers by
signal correspondence and proves the miter by induction, so a register that
now holds where it loaded in every cycle before needs no partner as long as
the outputs agree. A time-out or any answer other than "equivalent" fails.

.. code-block:: text

   make equiv-gating-slice                  # rtl/ against 539448b, partition
   make equiv-gating-top                    # rtl/ against 539448b, top
   make equiv-gating-top EQUIV_GATES_RTL=DIR    # another gated copy
   make equiv-gating-scratch                # 539448b with tests/gating/scratch_gates.patch
   make equiv-gating-case                   # rtl/ with tests/gating/wrong_enable.patch, must end in exit 1
   make equiv-gating-flat                   # the flat-field unit alone, see below
   make equiv-gating-flat-case              # the unit with tests/gating/flat_wrong_enable.patch, must end in exit 1

Other routes
------------

The equivalence checker was tried first on the scratch copy of the
partition, with its option that reads a library clock gate as an enable.
It accepts only a cell netlist as the second design, so RTL against RTL was
refused. The synthesized gated partition against the 1.1 RTL gave no answer
within 600 s, both with the read data gate and with only the one-to-one slot
gates (with the synthesis stages as hints). The tool notes under ``tools/``
keep the lines it reported.

Yosys' ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` pair registers by
name and proved the one-to-one slot gates of the partition in 217 s. They
left 60 points of the read data register unproved, because ``equiv_struct``
pairs that register across both sides, and 647 points in the run queues,
where the gated and the 1.1 write logic differ in structure. The miter with
``dprove`` was taken instead, so registers are not paired by name.

Results
-------

The scratch copy is the main line RTL with the eight gain prefetch slots and
the gain read data gated in the partition, and the 32 run queue entries and
a gate ahead of ``u_slice0`` at the top. The real gated RTL was read from the
release 1.2 branches before they landed: the partition files from
``b65504a``, the rest from ``fb0f120``. Times are for the proof alone, on one
thread.

.. list-table::
   :header-rows: 1

   * - Level
     - Gated RTL
     - Gates
     - Register bits given enables
     - Result
     - Time
   * - ``fdc_slice``
     - main line (no new gates)
     - 16
     - 3,205
     - equal
     - 6 s
   * - ``fdc_top``
     - main line (no new gates)
     - 0
     - 0
     - equal
     - 2 s
   * - ``fdc_slice``
     - scratch copy
     - 25
     - 3,745
     - equal
     - 80 s
   * - ``fdc_top``
     - scratch copy
     - 33
     - 736
     - equal
     - 6 s
   * - ``fdc_top``
     - scratch copy, wrong run queue enable
     - 33
     - 736
     - not equal, output differs in frame 7
     - 0 s
   * - ``fdc_slice``
     - ``b65504a``
     - 43
     - 4,884
     - no answer within 1,200 s, fails
     - 1,200 s
   * - ``fdc_top``
     - ``fb0f120``
     - 70, 4 of them passed
     - 3,163
     - equal
     - 81 s

Landed RTL
~~~~~~~~~~

On the landed RTL (``rtl/`` of ``23ab8ed``, the same as in the release
commit), run by hand with ``make equiv-gating-top equiv-gating-case`` and,
for the partition, with ``scripts/gating_equiv.sh`` on a copy of ``rtl/``
with the flat-field stage gates taken out (commit ``6838c1d`` reverted):

.. list-table::
   :header-rows: 1

   * - Level
     - Gated RTL
     - Gates
     - Register bits given enables
     - Result
     - Time
   * - ``fdc_top``
     - ``rtl/`` of ``23ab8ed``
     - 70, 4 of them passed
     - 3,163
     - equal
     - 78 s
   * - ``fdc_top``
     - the same with the wrong run queue enable (``make equiv-gating-case``)
     - 70
     - 3,163
     - not equal, output differs in frame 7, exit 1
     - 0 s
   * - ``fdc_slice``
     - ``rtl/`` of ``23ab8ed`` without the flat-field stage gates
     - 39
     - 4,592
     - equal
     - 82 s
   * - ``fdc_slice``
     - ``rtl/`` of ``23ab8ed``
     - 43
     - 4,884
     - not run again (no answer within 1,200 s on ``b65504a``, whose
       partition RTL is the same)
     -

So every gate of the partition but the four of the flat-field stages is
proved against release 1.1, and the top is proved whole. ``make signoff``
and ``make ci`` run ``equiv-gating-top`` and ``equiv-gating-case``. The
partition target stays out of both until it can be decided.

The partition's 43 gates include the flat-field stages 1 to 4, which now
hold behind the valid bit before each. ``dprove`` ran its bounded check to
6 frames and then spent the rest of the budget in signal correspondence.
ABC's ``scorr -F 4`` followed by ``pdr`` on the same miter gave no answer
within 900 s either.

A wrong enable was also tried in the partition (the gain read data gate
opened by ``tag0_valid``, one cycle early). It gave no answer within 600 s,
and a bounded check reached 10 frames in 380 s without a difference, because
the miter holds the classifier's products on both sides. The case target
therefore runs at the top, where the miter is half the size.

Flat-field unit alone
---------------------

The whole partition stays undecided, so the flat-field unit
(``rtl/fdc_slice_flat.sv``) is proved on its own against the release 1.1
unit of ``539448b``, with its four stage gates read as enables by the same
script. The rest of the partition was proved with the unit as in release
1.1 (the 82 s row above).

The gated unit is not equal to the 1.1 unit at its ports. Between pairs its
stage 4 fields (``p4_illum``, ``p4_label``, ``p4_index``, ``p4_frac_b``,
``p4_frac_d``, ``p4_pixels``) hold the last pair, where the 1.1 unit loaded
them in every cycle. Every reader takes them only with ``p4_valid`` high:
the line buffers' pack enable and write ports, and the interpolation's
``p4_take``. The proof therefore reads the unit through a view module
(``flow/equiv/fdc_slice_flat_view.sv``) that zeroes these six fields while
``p4_valid`` is low. The stage 1 outputs, ``p4_valid`` and ``p4_sol`` are
compared in every cycle.

``dprove`` gave no answer on this miter: with its PDR step raised to 800 s
(``dprove -T 800``, run by hand on the miter of ``build/equiv_gates/flat``)
it stopped undecided after 802 s. The script's ``pdr`` engine first merges
equal registers with ``scorr`` and then runs ABC's ``pdr`` alone, and
decides the unit.

.. list-table::
   :header-rows: 1

   * - Target and folder
     - Gated unit
     - Gates
     - Register bits given enables
     - Result
     - Time
   * - ``make equiv-gating-flat``, ``build/equiv_gates/flat``
     - ``rtl/`` of ``e2c6316``, the release's unit
     - 4
     - 292
     - equal (630 latches, 5,978 AND nodes)
     - 33 s
   * - ``make equiv-gating-flat-case``, ``build/equiv_gates/case_flat``
     - the same, stage 3 gate opened by ``p1_valid``
     - 4
     - 292
     - not equal, output asserted in frame 5, exit 1
     - 1 s
   * - by hand, ``build/equiv_gates/flat_unmasked``
     - ``rtl/``, stage 4 fields compared in every cycle
     - 4
     - 292
     - not equal, output asserted in frame 4
     - 0 s

The last row shows that the view is needed, and that the unmasked fields do
differ between pairs.

With the script's new options in place, ``make equiv-gating-top
equiv-gating-case`` gave the results above again on ``e2c6316``: the top
equal in 74 s, and the wrong run queue enable not equal in frame 7, exit 1
(``build/equiv_gates/top``, ``build/equiv_gates/case_top``).

Together with the partition proof without these gates, this covers the
four flat-field stage gates against release 1.1. The step between the two
rests on the readers of the stage 4 fields named above, which were read
from the RTL and not proved. The whole partition with all 43 gates is still
undecided, and ``equiv-gating-flat`` is not yet part of ``make signoff`` or
``make ci``.

The ``pdr`` engine was also tried on the whole partition
(``scripts/gating_equiv.sh --top fdc_slice --engine pdr``, all 43 gates,
``build/equiv_gates/slice_pdr``). ``scorr`` took the miter from 6,810 to
5,178 latches, and ``pdr`` was still in frame 11 when the budget ran out:
undecided within 1,800 s, exit 2.

Not covered
-----------

- The enables of the four gates ahead of the partition clock pins. They are
  read as passing the clock, so this proof says nothing about when a
  partition clock stops. The partition clock bench and its assertions cover
  them.
- The four flat-field stage gates of the partition (292 register bits) in
  a proof of the whole partition. They are proved in the unit alone (see
  Flat-field unit alone), with the stage 4 fields compared only behind
  ``p4_valid``.
- Shift and capture with ``scan_en`` or ``scan_mode`` high.
- The gate cell itself (its latch and glitch freedom), which is taken as an
  ideal enable, and the gates' timing.
- The three top clocks are stepped as one clock, so crossings are compared
  only with all clocks ticking together.
- An ``x`` of the RTL is read as 0 on both sides.
- The SRAM contents. Macro outputs are free inputs, equal on both sides.
