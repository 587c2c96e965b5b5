Isernia-FDC interface
=====================

This note gives what is seen at the ports and registers of ``fdc_top`` and of
its partition ``fdc_slice``. The testbenches and the reference model are
written from it. Numbers given here are given only here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset
     - Minimum reset low time
   * - ``clk_core``
     - 7.843 ns (127.5 MHz); 7.143 ns (140 MHz) at speed grade 2
     - ``rst_core_n``
     - 100 ns
   * - ``clk_cam``
     - 10 ns
     - ``rst_cam_n``
     - 100 ns
   * - ``clk_ahb``
     - 20 ns
     - ``rst_ahb_n``
     - 100 ns

The three clocks are asynchronous to each other. Every reset is asserted
asynchronously and released through a synchronizer in its own clock domain,
except the partition reset, which the top asserts and releases synchronously
to ``clk_core`` (two flops after ``rst_core_n`` changes). 100 ns covers five
``clk_ahb`` cycles, so every handshake that a reset must clear sees it on the
far side. All clocks must run during a reset. Resets may be applied in any
order and may overlap.

The clocks are gated inside the block, from reset on. No register bit, port
or software step turns gating on or off, and it cannot be seen at the
ports. Every register and output behaves as it would with free-running
clocks. While ``scan_en`` is high every gate is open.

What a reset of one domain alone does:

- ``rst_core_n``: clears the partitions (but not the gain tables), the slicer,
  sequencer, run merger, record FIFO pointers, the register bank (weights,
  thresholds, ``MIN_RUN`` and the acquisition enable included) and the core
  side of the
  camera FIFO and of the AHB handshake. The camera side of the FIFO is cleared
  too, because it sees the synchronized core reset. While the core is in reset
  every AHB transfer ends with an ERROR response, including one already in
  its wait state that the core had not acknowledged when the reset fell, and
  ``rec_tvalid`` is low.
- ``rst_cam_n``: clears the camera receiver and both sides of the camera FIFO.
  A burst that is cut by it is ended as a short line. During acquisition it
  also stops acquisition and sets ``STATUS.CAM_RESET``.
- ``rst_ahb_n``: clears the AHB slave and both sides of the handshake. A
  transfer that is already in the core when the reset falls is carried out,
  but it is not acknowledged, and no response reaches the fabric.

No port takes a transfer while the logic behind it is in reset: beats are not
captured while the camera domain or the core is in reset, and
``ahb_hreadyout`` is low while the slave is in reset. The slave's reset lasts from the fall of
``rst_ahb_n`` until two ``clk_ahb`` cycles after it rises, so a transfer
started in the first cycle after the reset ends waits in its address phase
and then completes normally. AHB-Lite asks for HREADYOUT high during reset,
when masters keep HTRANS at IDLE, so the low level only stretches a
transfer that starts right after the release (see the integration notes).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``clk_cam``, ``rst_cam_n``
     - in
     - 1
     -
     - camera clock and reset
   * - ``cam_data``
     - in
     - 80
     - ``clk_cam``
     - four taps of two 10-bit pixels
   * - ``cam_valid``
     - in
     - 1
     - ``clk_cam``
     - beat valid
   * - ``rec_tdata``
     - out
     - 64
     - ``clk_core``
     - record
   * - ``rec_tvalid``, ``rec_tlast``
     - out
     - 1
     - ``clk_core``
     - AXI4-Stream valid, last (with LINE records)
   * - ``rec_tready``
     - in
     - 1
     - ``clk_core``
     - AXI4-Stream ready
   * - ``clk_ahb``, ``rst_ahb_n``
     - in
     - 1
     -
     - fabric clock and reset
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``clk_ahb``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``clk_ahb``
     - AHB-Lite slave outputs
   * - ``enc_a``, ``enc_b``
     - in
     - 1
     - none
     - quadrature encoder, synchronized to ``clk_core``
   * - ``trig_line``
     - out
     - 1
     - ``clk_core``
     - line trigger
   * - ``trig_strobe[2:0]``
     - out
     - 3
     - ``clk_core``
     - strobes: bit 0 bright-field (BF), 1 dark-field (DF), 2 transmission (TR)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - 6
     -
     - scan chains

Camera input
------------

A line is a burst of 512 beats with ``cam_valid`` high in every cycle. Tap k
(``cam_data[20k+19:20k]``) carries the next two columns of slice k, the even
column in the low 10 bits, so beat j of a line holds columns
``1024k + 2j`` and ``1024k + 2j + 1`` of every slice k. Bursts are separated by
at least 4 cycles with ``cam_valid`` low.

- A burst that ends before 512 beats is a short line. It is padded with zero
  pixels to 512 pairs.
- Beats past the 512th of one burst are discarded and count as a framing
  error during acquisition, also in a stale burst.
- A beat that finds the 8-entry camera FIFO full is lost, and during
  acquisition sets ``STATUS.OVERFLOW`` and stops acquisition. This also
  happens to a burst that arrives while a short line is still being padded
  (one pair a cycle). At the full line rate the spacing of the triggers
  rules that out only while the camera's delay after one trigger exceeds
  its delay after the next by less than about 151 - 0.28 L core cycles,
  for a short line of L beats (21 cycles at L = 470). At speed grade 2 the
  bound is about 217 - 0.4 L (28 cycles at L = 470). Each cycle of
  ``TRIG_PERIOD`` above the full line rate raises the bound by one.

Triggers, tags and framing
--------------------------

Writing 1 to ``CTRL.ACQ`` starts acquisition, and is ignored while
acquisition runs. The first trigger fires
``TRIG_PERIOD`` core cycles after the write reaches the core, and one follows
every ``TRIG_PERIOD`` cycles. Triggers take the illuminations in the fixed
order BF, DF, TR, starting with BF. At a trigger ``trig_line`` and the strobe
of that illumination are high for 16 core cycles.

``TRIG_PERIOD`` and ``CAM_WINDOW`` count core cycles, so software sets them
for the speed grade. A full camera line and its 4 idle camera cycles take
5.16 us, which is 658 core cycles at the standard grade and 723 at speed
grade 2.

Each trigger opens a tag. ``trig_line`` rises in the trigger cycle, and the
window runs from that cycle for ``CAM_WINDOW`` core cycles. ``CAM_WINDOW``
must be less than ``TRIG_PERIOD``. If it is not, a trigger that finds the
previous tag still open ends that tag as a dropped line. The fractions of a
tag are ready at most 25 core cycles after its trigger, so the camera's
first beat must reach the core at least 32 cycles after the trigger. A DF
burst that comes earlier may or may not be a label line. When it is one,
its labels are exact. The slicer pops camera beats as they reach the core.
A beat is popped 2 ``clk_cam`` cycles and then 3 ``clk_core`` edges after
the ``clk_cam`` edge that samples it at the pins, about 5 core cycles. A
burst takes the oldest open tag whose window holds the cycle in which its
first beat is popped, and that tag is closed.

- A tag whose window ends with no burst is a framing error (a dropped line).
- A burst that finds no open tag during acquisition is a framing error (an
  extra line), except before the first trigger of an acquisition, where it is
  discarded as stale without error.
- Bursts that arrive while acquisition is off are discarded.
- A framing error, a FIFO overflow or a camera reset during acquisition clears
  ``CTRL.ACQ``, sets its bit in ``STATUS`` and stops triggering. Triggering
  stops two cycles after the cycle that causes the error, so a trigger in
  those cycles still fires. Lines already tagged are still processed.

Positions and fractions
-----------------------

The encoder inputs pass two-flop synchronizers. Each change of one of the two
synchronized inputs counts one step (x4 decoding). The count N (24 bits, two's
complement, wrapping) goes up when ``enc_a`` leads ``enc_b``
(00, 10, 11, 01, 00) and down in the other order. A change of both inputs in
one cycle is ignored. The level of the inputs when the core reset ends is no
step. Every counted step is timestamped with a free-running 32-bit count of
core cycles. A change of ``enc_a`` or ``enc_b`` is counted, and timestamped,
at the third ``clk_core`` edge after the first edge that samples it. Let t1
be the time of the last step and t0 that of the step before it.

A trigger's time t is the first edge after ``trig_line`` rises, and it takes
the steps counted before t. The trigger gets the position
``P = 256 * N + s * F`` (32 bits, eight fraction bits), where s is +1 if the
last step went up and -1 if it went down,
and ``F = min(255, floor(256 * (t - t1) / (t1 - t0)))``. F is 0 while fewer than
two steps have been counted since the core reset.

Lines are triggered in groups n of BF(n), DF(n) and TR(n). The fractions of
TR(n) are taken against BF(n) and BF(n+1), and against DF(n) and DF(n+1):

- ``num = P(TR(n)) - P(BF(n))`` and ``den = P(BF(n+1)) - P(BF(n))``, signed.
- fB is 0 if den is 0, if num is 0, or if num and den differ in sign.
  Otherwise ``fB = min(63, floor((128 * |num| + |den|) / (2 * |den|)))``,
  which is 64 * num / den rounded half up and saturated.
- fD alike, with DF(n) and DF(n+1).

The pair (fB, fD) goes in the tag of DF(n+1).

Classify rule
-------------

DF(n+1) is a label line (classify flag set) when BF(n), DF(n), TR(n) and
BF(n+1) were all received as complete lines, each with its own tag, in the
same acquisition. A short line is never used as B0, B1, D0 or T. When DF(n+1)
itself is short, its labels have already started, so the line is finished
with padding and its LINE record is marked invalid.

Partition ``fdc_slice``
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; reset, asserted and released synchronously by the top
   * - ``pix_valid``
     - in
     - 1
     - a pair of columns in this cycle
   * - ``pix_sol``
     - in
     - 1
     - first pair of a line (with ``pix_valid``)
   * - ``pix_data``
     - in
     - 20
     - raw pixels, even column in bits 9:0, odd column in bits 19:10
   * - ``pix_tag``
     - in
     - 15
     - line tag, valid with ``pix_sol``
   * - ``lbl_valid``, ``lbl_sol``
     - out
     - 1
     - a pair of labels, first pair of a label line
   * - ``lbl_class``
     - out
     - 4
     - labels, even column in bits 1:0, odd column in bits 3:2
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1
     - configuration request, write
   * - ``cfg_addr``
     - in
     - 12
     - configuration word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - scan chains

Tag fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - illumination
     - 0 BF, 1 DF, 2 TR, 3 none (the line is ignored)
   * - 2
     - classify
     - with DF: this line is a label line
   * - 8:3
     - fB
     - BF fraction, 0 to 63 (in 64ths)
   * - 14:9
     - fD
     - DF fraction, 0 to 63

The first pair after a reset may enter 4 cycles after ``rst_n`` is released,
while the gain prefetch fills. Every line is exactly 512 pairs. ``pix_valid`` may be low between pairs, for
any number of cycles, and the first pair of the next line may come in the
cycle after the last pair of the previous one. The partition never stalls.
Its line budget is 544 cycles (512 pairs and 32 bubbles), which it must
sustain back to back. At the top, lines arrive at the camera's pace, about
653 cycles of pairs and bubbles followed by 5 to 7 idle cycles. Each line-start control (tag fields, weight load) travels with its own
pairs, so a new line never changes how an earlier line's pairs are handled.

Pixel processing
~~~~~~~~~~~~~~~~

For column c of the slice, the gain word holds the BF, DF and TR gains in bits
9:0, 19:10 and 29:20. A raw pixel r of illumination i becomes
``min(255, (r * gain_i + 512) >> 10)``. Each line of illumination i is stored
in that illumination's line buffer, which holds the last two complete lines.

In a label line the live DF pixel is D1. For each column:

- B0 and B1 are the older and newer stored BF lines, D0 the stored DF line, T
  the stored TR line.
- ``B = B0 + ((fB * (B1 - B0) + 32) >>> 6)`` and
  ``D = D0 + ((fD * (D1 - D0) + 32) >>> 6)``, where ``>>>`` is an arithmetic
  shift (rounding toward minus infinity).
- Features x0 to x5 are T, B, D, ``|B1 - B0|``, ``|D1 - D0|`` and ``|B - D|``,
  all 8-bit unsigned.
- Class k (1 bubble, 2 scratch, 3 inclusion) has score
  ``S_k = sum over f of w[k][f] * x_f`` (signed 8-bit weights, 19-bit signed
  sum) and threshold ``th[k]`` (19-bit signed).
- The label is the k with the highest ``S_k`` among those with
  ``S_k > th[k]``, the lower k on a tie, and 0 (background) when there is none.

The labels of a pair leave exactly 11 cycles after the pair enters: if
``pix_valid`` is high in cycle n, ``lbl_valid`` is high in cycle n + 11.
``lbl_sol`` marks the label pair of the line's first pair. Lines that are not
label lines give no labels. ``lbl_class`` holds the last label pair while
``lbl_valid`` is low, and is 0 after reset.

Configuration
~~~~~~~~~~~~~

A transfer starts in a cycle where ``cfg_req`` is high and ``cfg_ack`` is low.
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are held until ``cfg_ack``, which is
high for one cycle, with ``cfg_rdata`` for a read. ``cfg_rdata`` is 0 with a
write's acknowledge and after reset, and holds its value between
acknowledges. The requester may keep
``cfg_req`` high in the ``cfg_ack`` cycle to present the next transfer.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Access
     - Contents
   * - 0x000 + c
     - GAIN[c], c = 0 to 1023
     - RW
     - 9:0 BF gain, 19:10 DF gain, 29:20 TR gain; 31:30 read 0
   * - 0x400 + 2k - 2
     - WEIGHT_LO[k], k = 1 to 3
     - RW
     - bytes 0 to 3 are w[k][0] to w[k][3]
   * - 0x401 + 2k - 2
     - WEIGHT_HI[k]
     - RW
     - bytes 0 and 1 are w[k][4] and w[k][5]; 31:16 read 0
   * - 0x407 + k
     - THRESHOLD[k]
     - RW
     - 18:0 signed threshold, read sign-extended
   * - 0x40C
     - COMMIT
     - RW
     - write: load the weight set; read: bit 0 is the pending flag
   * - other
     -
     - RW
     - writes are ignored, reads give 0

Weights and thresholds are written to shadow registers and read back from
them. A shadow write acknowledged in the cycle in which a label line's first
pair enters is part of that line's set. A write to COMMIT sets the pending flag. The first label line whose
first pair enters after the COMMIT acknowledge loads all shadows into the
active set at that pair, clears the flag, and uses the new set for all of its
labels. Weights and thresholds are cleared by the partition reset, so every
pixel is background until a set is committed.

The gain table is a single-port SRAM that the pixel stream reads ahead of the
pairs. A configuration access to it waits for a cycle without a pair, which
the prefetch does not need. At the camera's pace such a cycle comes every few
cycles, but a stream with no bubble holds the access until the stream pauses. A gain
write acknowledged 16 or more cycles before a pair enters applies to that
pair. For a pair that enters less than 16 cycles after the acknowledge, the
old or the new gain may be used, and the order is free. Gains are not cleared
by any reset.

Clock
~~~~~

The top may stop ``clk`` while the partition is idle. A stopped partition
keeps its state and goes on from it when the clock returns, but some of its
work continues for a few cycles after the input that started it. The clock
must run in every cycle in which ``rst_n`` is low, ``pix_valid`` is high or
``cfg_req`` is high, and in the cycles that follow as given below. A cycle
runs when the rising edge that ends it reaches the partition.

.. list-table::
   :header-rows: 1

   * - After the last cycle with
     - Running cycles
     - Work that continues
   * - ``rst_n`` low
     - 11
     - The gain prefetch reads 8 gain words. The last one lands in the
       queue at the end of the 11th cycle.
   * - ``pix_valid`` high
     - 11
     - The labels of the last pair leave in the 11th cycle, and
       ``lbl_valid`` falls at its end. A shadow write that waits for a
       weight load lands at most 10 cycles after the label line's first
       pair. The line-buffer writes end after 5 cycles, and the reads of a
       label line stop once 4 words wait ahead of the pairs.
   * - ``cfg_ack`` high
     - 1
     - ``cfg_ack`` falls at the end of its own cycle. The wait between two
       gain writes and the copy of the COMMIT pending flag settle one cycle
       later.

The acknowledge comes at most one cycle after the last cycle with
``cfg_req`` high, so a transfer needs the clock for 2 cycles after that
cycle. Nothing else in the partition changes without an input: it has no
free-running counter, and the prefetch, the read queue and a posted shadow
write move only after a pair, a transfer or a reset. Counts of cycles in
this note, such as the 4 cycles before the first pair after a reset and the
16 cycles after a gain write, are counts of running cycles.

Registers at the top
--------------------

AHB-Lite transfers must be 32-bit (``ahb_hsize`` = 2) and word aligned. Any
other size, an unaligned address, or an address not in this table gets the
two-cycle ERROR response. ``ahb_hburst`` and ``ahb_hprot`` are not decoded,
and each beat of a burst is a transfer of its own. Every accepted transfer
has at least one wait state, while it crosses into ``clk_core`` and back.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Contents
   * - 0x0000
     - CTRL
     - RW
     - bit 0 ACQ: write 1 starts acquisition, write 0 stops it; reads 1
       while acquiring
   * - 0x0004
     - STATUS
     - R, W1C
     - bit 0 FRAMING, bit 1 OVERFLOW, bit 2 CAM_RESET; sticky, write 1 clears
   * - 0x0008
     - TRIG_PERIOD
     - RW
     - 15:0 core cycles between triggers, at least 64; reset 1000. A write
       during acquisition applies from the next trigger on
   * - 0x000C
     - CAM_WINDOW
     - RW
     - 15:0 tag window in core cycles, below TRIG_PERIOD; reset 500. A
       write applies from the next trigger's tag
   * - 0x0010
     - POSITION
     - R
     - encoder count N, sign-extended
   * - 0x0014
     - LINE_COUNT
     - R
     - 15:0 label lines since the start of acquisition
   * - 0x0018
     - DROP_COUNT
     - R
     - run records dropped since the start of acquisition (saturating at
       0xFFFFFFFF)
   * - 0x001C
     - MIN_RUN
     - RW
     - 12:0 minimum run length, reset 0. See Records, section Minimum run
       length
   * - 0x0020
     - FILTER_COUNT
     - R
     - runs removed by the minimum run length since the start of
       acquisition (saturating at 0xFFFFFFFF)
   * - 0x1000 + 4i
     - partition register 0x400 + i
     - RW
     - i = 0 to 5, 8 to 10 and 12. Writes go to all four partitions at
       once; reads come from ``u_slice0``
   * - 0x4000 + 0x1000s + 4c
     - GAIN[c] of slice s
     - RW
     - s = 0 to 3, c = 0 to 1023

Bits that the table does not name read 0, and writes to them are ignored.
Writes to the read-only registers are accepted and ignored. Starting
acquisition clears the line count, the drop count, the filter count and the
bracket history, so the first label line is DF(1) of the new acquisition.
The counts take every line end, refused run and removed run after the
start, those of a label line of the last acquisition included. The start
does not clear the dropped and missed fields of the next LINE record.

Handshake with the core
~~~~~~~~~~~~~~~~~~~~~~~

The AHB slave passes each transfer to the register bank with a request toggle
and waits for an acknowledge toggle. The fabric side keeps a synchronized
core-in-reset level, and the acknowledge passes one more flop than that level,
so an acknowledge that the core reset clears is never seen before the level.
While the level is set, a waiting transfer and every new one end with ERROR,
and the fabric's request toggle is cleared to match the core's cleared
acknowledge. A transfer that the core acknowledged before its reset fell can
still end OKAY, and a read then returns the word read before the reset. A
transfer in the first cycle after a reset ends is accepted once the
synchronizers have passed the release; until then it gets ERROR.

Records
-------

Records leave on ``rec_*`` as AXI4-Stream beats. ``rec_tdata`` and
``rec_tlast`` are stable while ``rec_tvalid`` is high and ``rec_tready`` is
low.

.. list-table:: RUN record (``rec_tlast`` low)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - type, 01
   * - 57:56
     - class, 1 to 3
   * - 55:44
     - start column, 0 to 4095
   * - 40:28
     - length, 1 to 4096
   * - 15:0
     - line number
   * - others
     - 0

.. list-table:: LINE record (``rec_tlast`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - type, 10
   * - 50
     - invalid: the label line's own DF line was short
   * - 47:32
     - dropped run records since the previous LINE record, saturating
   * - 31:24
     - line ends missed since the previous LINE record, saturating
   * - 15:0
     - line number
   * - others
     - 0

A run is a longest stretch of equal non-zero labels in one label line of
4,096 columns, slice edges included. The line number counts label lines from
0 at the start of acquisition, missed ones included. The line number of
DF(n+1) is n, so a group whose bracket fails leaves a gap in the numbers.
LINE_COUNT counts label line ends, written or missed.

- All RUN records of a line come before its LINE record, and lines come in
  order. The order of RUN records within a line is free.
- Each slice has an 8-entry run queue. A run that closes while its slice's
  queue is full is refused. A run record is also refused while fewer than
  three entries of the 512-entry record FIFO are free, so two always remain
  for LINE records. Every refused run is counted in the dropped field of the
  next LINE record that is written, and in DROP_COUNT.
- A line end that finds the record FIFO full writes no LINE record. It is
  counted in the missed field of the next LINE record. Behind its 512
  entries the FIFO holds up to three more records in its output registers.

So every run of a label line is either in a RUN record before the line's LINE
record, counted as dropped, or removed by the minimum run length and counted
in ``FILTER_COUNT``.

Minimum run length
~~~~~~~~~~~~~~~~~~

A run whose length is below ``MIN_RUN`` is removed: it takes no entry of its
slice's run queue and no entry of the record FIFO, so it is never refused and
is not counted as dropped, neither in the LINE record nor in ``DROP_COUNT``.
Each removed run adds one to ``FILTER_COUNT``, which saturates at
0xFFFFFFFF. ``MIN_RUN`` = 0 and 1 keep every run, as a block without the
register does, so software that never writes it sees no change.

- A run is judged by its length as its RUN record would carry it: a run that
  crosses one or more slice edges is judged by its merged length, never by
  the part in one slice.
- ``MIN_RUN`` is 13 bits wide, because the longest run is a whole label line
  of 4,096 columns. ``MIN_RUN`` = 4096 keeps only such a run, and any value
  above 4096 removes every run.
- Each label line is judged by one value: the ``MIN_RUN`` in force when the
  line's first labels reach the run merger, 12 core cycles after the line's
  first pair enters the partitions. A write to ``MIN_RUN`` therefore takes
  effect from the next label line on. A run that is open when the write
  lands, and every other run of that label line, is judged by the old value.
  A write whose transfer ends while no label line is being labelled applies
  to the next label line.
- ``FILTER_COUNT`` counts a removed run a few cycles after its removal:
  during the line for a run inside a slice, and at the line end for a run
  at a slice edge. So it is complete once the line's LINE record is written
  or missed, and it never falls during a line.
  Starting acquisition and ``rst_core_n`` clear it.

