Isernia-FDC design review
=========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it step by step. The cases
covered area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the block's own hazards.
Only faults that could be shown with a failing case were kept, and the plan
was fixed as the table says.

A second reading of the fixed plan found four more faults (rows 8 to 11),
each with its failing case, and the plan was fixed for them too.

Tests are ``+test=NAME`` runs of ``tb/fdc_slice_tb.sv`` (partition) and
``tb/fdc_top_tb.sv`` (top), run by the bench check of the ``signoff``
command. Power findings are covered by its grid, macros and ir checks.
"passes" means that the named runs passed in the bench check of run
signoff-406746e, ``make signoff`` on a clean checkout of commit ``406746e``,
with the RTL of that commit. The runs are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The camera leaves only 4 idle cycles between lines, so a new line
       reaches the partitions 5 to 7 core cycles after the last pair, not 32.
       Controls switched at line start then changed the labels of up to 10
       columns per slice at the end of the previous label line. Holding the
       new line back 32 cycles instead overflows the camera FIFO.
     - high
     - A partition takes a new line in the cycle after the last pair of the
       previous one, and each line-start control travels with its own pairs.
       The 544-cycle line budget is 512 pairs and up to 32 bubbles.
     - partition ``gap0`` and ``bubbles``, top ``workload``
     - passes
   * - 2
     - Turned by 90 degrees, an SRAM has its Metal4 supply pins parallel to
       the Metal5 straps. Ten of the 18 SRAMs (two line buffers per partition
       and both record FIFO SRAMs) get no grid connection.
     - high
     - Turned SRAMs get vertical TopMetal1 straps over both the VDD and the
       VDDARRAY bands, joined to the Metal4 pins by stacked vias. SRAMs in R0
       or MX keep the Metal5 straps.
     - grid and macros checks of ``fdc_slice`` and ``fdc_top``, ir check of
       ``fdc_slice``
     - grid, macros and ir pass at the partition and at the top
       (signoff-406746e)
   * - 3
     - Triggers BF, DF, TR, BF, DF fire and the camera misses the second BF.
       Bursts matched to tags in order put the DF line in the BF slot and the
       TR line in the DF slot, and every later bracket stays one illumination
       off. Lines triggered before a restart take the new tags the same way.
     - high
     - Each trigger opens a tag with a window shorter than the trigger
       period, and a burst takes the oldest open tag whose window holds its
       first beat. A tag left without a burst, or a burst without a tag, is a
       framing error. A label line whose DF line fails after its labels have
       started ends with an invalid LINE record.
     - top ``framing``
     - passes
   * - 4
     - A weight write waits for the core when ``rst_core_n`` falls. Clearing
       the handshake looks like an acknowledge, so the write ends OKAY and
       never happens. A transfer started during the reset ends the same way.
     - high
     - A core-in-reset level is synchronized into ``clk_ahb``. While it is set
       every transfer, including one already in its wait state, gets the
       two-cycle ERROR response.
     - top ``resets`` and ``ahb``
     - passes
   * - 5
     - Partitions own Metal1 to TopMetal1 and TopMetal2 belongs to the chip.
       The top has no layer that crosses the partition TopMetal1 straps, so
       the partitions are left off the top's grid and the top's share of the
       drop has no path.
     - medium
     - Partition TopMetal1 straps run to the outline on an 84 um pitch with
       the same offsets in every copy, 16 pitches to the 1,344 um step. The
       top continues them across channels and strips, ties them to its Metal5
       and exposes TopMetal1 as its supply pins.
     - grid and ir checks of ``fdc_top``, summed drop of a partition and the
       top
     - grid and ir pass at the top (signoff-406746e); a partition and the
       top add up to 0.049% of drop
   * - 6
     - A full weight set takes at least eight AHB writes of 130 to 160 ns
       each. With shadows loading at every line start, about 8 to 22% of the
       updates made while lines stream give a label line a mix of old and
       new values.
     - medium
     - Shadows load together at the first label line after a write to
       COMMIT, and a pending flag can be read.
     - partition ``cfg_stream``, top ``workload``
     - passes
   * - 7
     - ``rec_tready`` stays low while a line of alternating labels closes
       4,096 runs. The record FIFO fills before the line ends, its LINE record
       is lost, and with it ``rec_tlast`` and the drop count, so later lines
       arrive as one packet.
     - medium
     - Run records are refused and counted as dropped while fewer than three
       entries are free, which keeps two for LINE records. A line end that
       finds the FIFO full is counted in the next LINE record.
     - top ``dma_stall``
     - passes
   * - 8
     - The flops that drive the address and enables of ``u_gain`` clear
       asynchronously in a core reset and can change inside the macro's setup
       and hold window, which corrupts gains that must survive the reset. RTL
       simulation and static timing both look clean.
     - high
     - The top asserts and releases the partition reset synchronously to
       ``clk_core``, so the SRAM controls change only after a clock edge,
       inside timed paths. The 100 ns minimum reset covers those cycles.
     - partition ``reset`` (gains survive), top ``resets``
     - passes
   * - 9
     - Up to eight runs can close in a cycle, but one record is written per
       cycle, so runs can be lost in the per-slice queues without being
       counted.
     - medium
     - Each slice has an 8-entry run queue. A run refused by a full queue is
       counted in the dropped field of the next LINE record and in
       DROP_COUNT.
     - top ``dma_stall`` with dense defects
     - passes
   * - 10
     - When the web stops or reverses, a fraction of 64/64 wraps to 0, a zero
       span gives 0/0, and reversed brackets give a negative fraction.
     - medium
     - Fractions use signed positions, round half up and saturate at 63, and
       are 0 for a zero span, a zero numerator or opposite signs (interface
       note, section Positions and fractions), in the reference model and in
       the RTL.
     - top ``web``
     - passes
   * - 11
     - The acknowledge and the core-in-reset level pass separate
       synchronizers, and the fabric side can see the cleared acknowledge a
       cycle before the level. A write lost in a core reset then ends OKAY.
     - high
     - The acknowledge passes one more flop than the level, the level
       overrides completion, and the fabric's request toggle is cleared only
       from the level.
     - top ``resets`` (core reset swept over an AHB wait state)
     - passes

Release 1.1
-----------

The minimum run length filter (interface note, section Minimum run length)
was worked through the run merger in the same way before its RTL was
written. Tests are runs of ``tb/fdc_top_tb.sv``, which carries them as
ordinary sources on the main line. "passes" means that the named runs
passed in the bench check of run signoff-658ad66 (release 1.1), where the
release's patch added the same runs to the testbench.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 12
     - A run of 6 labels across a slice edge, 3 on each side, with
       ``MIN_RUN`` = 5. Judged by the encoders, each part is short and the
       run is removed, though its record would carry 6.
     - high
     - Runs at slice edges are judged at the record stage, by the merged
       length in the record; only runs inside a slice are judged at the
       encoder.
     - top ``filter`` (runs across each slice edge)
     - passes
   * - 13
     - ``MIN_RUN`` written while a line is labelled. If the encoders read it
       directly, runs closed before the write and after it, and the edge
       runs merged at the line end, are judged by different values within
       one line.
     - medium
     - The run merger takes ``MIN_RUN`` into ``min_line`` at each label
       line's first labels, and judges the whole line by it.
     - top ``filter`` and ``filter_stall`` (writes in the middle of a label
       line)
     - passes
   * - 14
     - A removed edge run reaches the record FIFO while fewer than three
       entries are free. If the FIFO judged it, it would be refused and
       counted as dropped.
     - medium
     - The record stage drops a short run before the FIFO's write, so the
       FIFO never sees it.
     - top ``filter_stall``
     - passes
   * - 15
     - A write to ``FILTER_COUNT`` (0x0020) with the register bank's
       three-bit index lands on index 0, ``CTRL``, and starts acquisition.
     - high
     - The bank decodes four bits, so 0x0020 is read-only and writes to it
       are ignored.
     - top ``ahb``
     - passes

Release 1.2
-----------

The power recovery plan (plan, section Clock gating) was read in the same
way before its RTL was written, against the record "Power baseline" (run
power-6ca61d2). The findings are R1 to R5 below. "Covered by" names the
test, check or run that answers each one, and the status is that of the
release 1.2 sign-off run given in the release note.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The top bench's ``resets`` run restarts the core and then touches
       only top registers before the next acquisition. A gate ahead of a
       partition that opens only for pixels, labels and configuration
       gives the partition no edge between the reset and the first pair,
       so the reset taken on the clock and the SRAM enables that clear
       synchronously never clear, and pair 0 reads a stale gain word
       before the 4-cycle prefetch. A gate that shuts on the edge that
       raises ``lbl_valid`` holds it high.
     - high
     - Each partition gate opens with the core reset, stays open while the
       partition reset is asserted and for 16 cycles after the last cycle
       with the partition reset, ``pix_valid`` or that partition's
       ``cfg_req`` (interface note, section Partition ``fdc_slice``,
       subsection Clock, which needs 11).
     - own bench ``make gating`` (core reset in a line, then pixels with no
       configuration, RTL assertions on; gate checked against the reset,
       ``lbl_valid``, ``pix_valid`` and ``cfg_req`` in every cycle), seen to
       fail with a 4-cycle hold and with gates that ignore the resets
       (``make gating-case``); top ``resets``
     - passes
   * - R2
     - About 745 of the top workload run's 1,019 us load the gain tables,
       and the acquisition takes about 272 us. Stopping the partitions
       between configuration writes alone would meet a whole-run cut of
       35% with no saving while lines stream.
     - high
     - The acquisition window is measured on its own, from the first
       trigger to the end of the run, with its own target of a 20% cut.
       Its baseline (120.420 mW, run power-2204aa7) was measured on the
       baseline layouts before any RTL change.
     - ``make power-breakdown``, row "acquisition window" of the release
       1.2 targets
     - passes
   * - R3
     - 4 x 25.527 = 102.108 mW, so a partition at its baseline leaves the
       top cells 0.29 mW to meet 102.4 mW, and a gate at the top ahead of
       the partitions does not show in sign-off's count.
     - medium
     - A target of 23.5 mW for the partition on its own bench, which leaves
       the top cells about 8.4 mW. The partition gates its enabled groups
       and its flat-field stages.
     - ``make power-breakdown``, rows "partition, own workload bench" and
       "block as sign-off counts it"
     - passes
   * - R4
     - The idle benches, their includes and the clock gate cell model of
       the activity runs could change and move the idle figure without
       failing the lock check.
     - medium
     - These files are locked with the testbench. The breakdown keeps its
       windows and settings, and the acquisition window is added beside
       them.
     - sign-off's ``lock`` check at both levels; run power-2204aa7 gave
       the baseline's figures again with the new window in place
     - passes
   * - R5
     - The top's default draw catches 27 of 30 (bar 26). Two survivors in
       gating logic that the locked bench cannot see would fail it, and a
       test outside the bench is never counted.
     - medium
     - Each gate's enable replaces its group's load enable, so a gate held
       shut or open changes the function and the bench sees it. The
       survivors left are gates ahead of the partitions held open, which
       change power only. The partition clock gate bench checks that every
       such gate shuts once its hold has run out. It cannot be declared as
       an extra bench, because the mutant check simulates netlists with no
       internal names, so it runs as a check of its own.
     - sign-off's ``mutants`` check at the default draw and seeds 3, 5, 7
       and 11 at both levels (record "Release 1.2 runs", section Mutant
       draws); ``make gating-case`` on a gate held open
     - open: the gate held open is answered outside the mutant check, and
       the top's seed 3 stays under its bar for all modules, as on the
       main line

Cases that held without a change include the partition area and pinwheel, the
die with the PLL keep-out clear of the north-east partition, the line buffer
contents at each DF line, one BF read a cycle on port B, the 19-bit scores,
the tag width, the gain address map, the SRAM read into a flop at the pin
edge, the port budgets, the camera drain rate, single-domain scan chains and
the scan flop and clock gate cells on the list.

Release 1.3
-----------

The speed grade 2 plan (plan, section Release 1.3: speed grade 2) was read
in the same way before any change, against the standard grade's slack on
the release 1.2 layouts. The findings are S1 to S4 below. The status is that
of the release 1.3 sign-off run given in the release note. R6 to R8 come
from a reading of release 1.2 as landed.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The 64 ``rec_tdata`` registers launch the outputs (+0.35 ns on
       release 1.2's layout, about -0.33 ns at grade 2) and also take
       ``rec_tready`` through the take enable. Clocking them earlier to
       meet the output budget takes the same time from the ``rec_tready``
       input path, about +0.7 ns at the slow corner today. Both 4.3 ns
       budgets meet at these registers and leave 5.26 ns for both ends
       together at grade 2.
     - medium
     - A ``rec_tready`` row in the plan's path classes. The output stage
       and its ``rec_tready`` buffer tree stay at the east pins before any
       clock offset is set, and both ends are reported at every step.
     - top path classes at every corner and both grades (``make top-classes``;
       record "Top layout at speed grade 2"); sign-off's output and input
       slack at both grades
     - passes (+0.084 ns at ``rec_tready`` at grade 2, outputs +1.100 ns or more)
   * - S2
     - The partition is at 61.3% against 62% on a fixed outline, which
       leaves about 12,000 um2. A build against a 9% shorter period, with
       more repair and early SRAM clock branches, adds area, and the outline
       cannot grow because the top floorplan and the abstract stand.
     - medium
     - A grade 2 trial layout first, its cells and utilization recorded,
       release 1.2's synthesis settings kept, and repair aimed at the
       plan's path classes.
     - partition trials 1 to 4 with cells and utilization (record "Grade 2
       partition trials"); the floorplan check at 62%
     - passes (61.0%)
   * - S3
     - The hand-off writes one constraint file per level, mode and corner.
       With the same mode names at both grades, the second grade's files
       replace the first's, the constraint check judges only one grade, and
       both configurations list the same committed views.
     - medium
     - Each grade's constraints in a folder of their own, each checked
       against its own sign-off run. The LEF, Liberty, SPEF, netlist and GDS
       are written once and compared by both configurations. The
       integration notes give both grades' clocks and budgets.
     - ``make handoff`` and ``make -k handoff-check`` (arcs, slack and SDC
       checks at each grade against its own run); ``make handoff-grade-case``
       fails on a grade mix-up
     - passes
   * - S4
     - The plan needs each SRAM clocked about 0.5 ns (slow) ahead of its
       read registers, but gives no means. After gating the earliest
       partition sink is at 1.490 ns, SRAMs included, and the gain table
       sits about 1.1 mm from the ``clk`` pin. Delaying the read registers
       instead moves the cost onto their outgoing paths (about -0.3 ns
       after) and onto fast-corner shift hold from the scan flop ahead of
       each (+0.075 ns on the partition).
     - medium
     - The clock script states how each SRAM's early arrival is built
       (a buffer of its own on its tree path, found by query) and its
       target at each corner. The read registers' outgoing paths and shift
       hold are reported after every change.
     - ``make clock-report`` and ``make clock-report-g2`` (each SRAM's clock
       pin against its read registers at each corner, with a lead bound of
       0.5 ns at slow; the read registers' outgoing setup and the shift hold
       into them); ``make clock-report-case``
     - passes for every SRAM; the report's step failed on five clock
       buffers without loads (release note 1.3)
   * - R6
     - Two gate enables of the gain prefetch slots survive the mutant
       draws: the top's seed 3 mutant 105 (slot 2 of ``u_slice2`` loses
       its patch term) and the partition's seed 7 mutant 30 (address bit 3
       of slot 5 read as 0 in the patch match). A gain written while its
       slot holds the column never reaches that slot, or slot 5 lays the
       last write to pair 5 over pair 13. Neither bench writes gains that
       way.
     - medium
     - The partition clock gate bench checks the gain word that every pair
       takes from the queue against the last write to its two columns, in
       all four partitions, and writes columns 0 to 31 between lines with
       column 10 last. The RTL did not change.
     - own bench ``make gating`` (600 gain words checked);
       ``make gating-case`` runs both mutants on a copy of the RTL, and each
       fails ("partition 2 pair 2 took gain 01004012 for column 4",
       "partition 0 pair 13 took gain 030000a0 for column 26")
     - passes; not counted by the mutant check, so the top's seed 3 stays
       under its bar
   * - R7
     - The four flat-field stage gates of the partition were not proved
       against release 1.1, because the proof of the whole partition gave
       no answer within 1,200 s.
     - medium
     - The flat-field unit is proved alone against the release 1.1 unit,
       with its gates read as load enables. Its stage 4 fields are compared
       only while ``p4_valid`` is high, since the line buffers and the
       interpolation take them only then. The rest of the partition was
       already proved with the release 1.1 unit.
     - ``make equiv-gating-flat`` (equal, 33 s) and
       ``make equiv-gating-flat-case`` (stage 3 gate opened one cycle
       early, not equal in frame 5); record "Gated RTL against the release
       1.1 RTL", section Flat-field unit alone
     - passes, in ``make signoff``; the whole partition stays undecided
   * - R8
     - The strict antenna deck (worst ratio 199.86 of 200 on the main
       line), the coupling bound and the trigger report were run by hand
       and were not run again on the release 1.2 layouts.
     - medium
     - Each is a step of ``make signoff`` that fails the run on a finding,
       at both grades where it times.
     - ``make antenna-strict-fdc_slice``, ``antenna-strict-fdc_top``,
       ``coupling-bound``, ``coupling-bound-g2``, ``trigger-check``,
       ``trigger-check-g2``, each with a failing case
     - passes

Release 1.4
-----------

A reading of release 1.3's top RTL against the interface note found the
five faults R9 to R13 below, each shown on that RTL. R9 and R10 show in
zero-delay simulation at the ports. R11 to R13 need a skew between the bits
of one word that crosses a clock or reset domain, which the constraints
allow, since each crossing path is bounded on its own. Every mend lies in
the top's RTL, and the partition is unchanged. The status is that of the
release 1.4 sign-off run given in the release note.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 18 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R9
     - An acquisition start while a label line is still processed (a
       ``CTRL`` write of 0 and then 1, or a camera reset and a start)
       cleared the dropped and missed counts of the next LINE record, so
       that record left out the runs refused and the line ends missed
       before the start. With runs of 1 to 4 columns a label line's record
       said 158 where 244 runs were lost, and after a full record FIFO
       nothing reported four missed line ends.
     - high
     - A start clears ``DROP_COUNT`` and ``LINE_COUNT`` only, and the
       cycle's refusals and line end count as in any other cycle. The
       reference model keeps the next LINE record's counts across a start.
     - top bench test ``restart`` in the ``web`` run (stops by ``CTRL``
       and by a camera reset inside a label line, and a start after a full
       record FIFO); fails on release 1.3's RTL ("line 0: 685 runs received
       + 738 dropped, model has 2048"; record "Restart and read-reset tests")
     - passes (run signoff-b0041b5)
   * - R10
     - A core reset that falls while the fabric already holds the
       acknowledge of a finished read (61 to 98 ns after the address phase
       of a ``TRIG_PERIOD`` read) ended the read OKAY with data 0, because
       the reset cleared the register bank's read word.
     - high
     - The read word has no reset, so a read that ends OKAY returns the word
       read before the reset.
     - top bench test ``read_reset`` in the ``ahb`` run (41 phases of a
       ``TRIG_PERIOD`` read and of a gain read); fails on release 1.3's RTL
       ("OKAY with 00000000")
     - passes (run signoff-b0041b5)
   * - R11
     - A fabric reset in the cycle in which the register bank executes a
       write cleared the request's address and write bit, so the write was
       dropped, or, with 2 ns of skew between the address bits, a gain write
       landed in ``TRIG_PERIOD``, ``CTRL``, ``STATUS``, ``CAM_WINDOW`` or
       ``MIN_RUN``.
     - high
     - The request's address and write bit have no reset and load with the
       address phase, like its data.
     - ``make crossing-sims`` (fabric reset, with and without skew);
       ``make crossing-sims-case`` fails on release 1.3's RTL (record "Reset
       crossing simulations")
     - passes (run signoff-b0041b5)
   * - R12
     - A core reset as a gain write reached a partition cleared the
       configuration port's address and data while ``cfg_req`` and
       ``cfg_we``, 2 ns slower, still held the request, so the partition
       wrote 0 into GAIN[0], which no reset may clear.
     - high
     - ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` have no reset, so a
       partition that takes the request in the two edges before its own
       reset takes it whole.
     - ``make crossing-sims`` (core reset at a partition); its case target
     - passes (run signoff-b0041b5)
   * - R13
     - A camera reset after an earlier overflow or excess beat, with the
       camera reset level 2 ns slower to the core than the event toggle
       that it clears, set ``STATUS.OVERFLOW`` or ``STATUS.FRAMING`` again
       beside ``STATUS.CAM_RESET``.
     - medium
     - The camera reset level masks both events in the register bank.
     - ``make crossing-sims`` (camera reset after an overflow and after an
       excess beat); its case target
     - passes (run signoff-b0041b5); holds while the skew stays under one
       core cycle
