Isernia-FDC plan
================

Isernia-FDC is the fusion and defect-classification block of the line-scan web
inspection processor. A 4,096-column camera sends lines taken under three
strobes in turn: bright-field (BF), dark-field (DF) and transmission (TR). The
block corrects each line with a per-pixel flat-field gain, keeps recent lines
per illumination, interpolates the BF and DF lines that bracket a TR line to
that line's web position, and scores six features per pixel with a linear
classifier. Each TR pixel of a label line becomes background, bubble,
scratch or inclusion. The top run-length encodes the labels, merges runs
across slices and sends defect records to the DMA. It also drives the line
trigger and the strobes and derives the interpolation fractions from the
encoder.

The exact rules for ports, tags, fractions, labels, registers and records are
in the interface note ("Isernia-FDC interface"). This plan covers how the
block is built to meet them.

The block is closed on IHP SG13G2 with the restricted cell list at 127.5 MHz.
It has about 122,000 cells and 18 SRAMs as placed (estimate).

Hierarchy
---------

The block has two levels. ``fdc_slice`` is a hardened partition that handles
one 1,024-column slice at two columns per cycle. ``fdc_top`` holds four
copies of it and the logic common to all slices.

================  ======================  ====================================
Instance          Module                  Contents
================  ======================  ====================================
``u_slice0..3``   ``fdc_slice``           slice k is columns 1024k to 1024k+1023
``u_gain``        ``fdc_sram_1p``         gain table, 512x64, in each partition
``u_buf_bf``      ``fdc_sram_2p``         BF line buffer, 512x32
``u_buf_df``      ``fdc_sram_2p``         DF line buffer, 512x32
``u_buf_tr``      ``fdc_sram_2p``         TR line buffer, 512x32
``u_rec_lo/hi``   ``fdc_sram_2p``         record FIFO at the top, 512x64 together
================  ======================  ====================================

The top units are:

- ``fdc_cam_rx`` captures beats at the west pins, frames bursts and writes an
  8-entry asynchronous FIFO (``fdc_cam_fifo``) into ``clk_core``.
- ``fdc_slicer`` pops beats as they arrive, matches bursts to trigger tags,
  pads short lines and drives the four pixel buses in the same cycle.
- ``fdc_sequencer`` decodes and timestamps the encoder, fires the triggers and
  computes fB and fD with a sequential divider.
- ``fdc_rle`` and ``fdc_run_merge`` track the open runs of all four slices
  from eight labels per cycle, join runs across slice edges and queue closed
  runs per slice.
- ``fdc_record_fifo`` holds records in the two SRAMs and drives ``rec_*``
  through a two-entry output stage.
- ``fdc_ahb_slave`` (fabric domain) and ``fdc_regs`` (core domain) pass each
  transfer across a request and acknowledge toggle handshake.

SRAMs, clock gates and synchronizers sit behind wrappers (``fdc_sram_1p``,
``fdc_sram_2p``, ``fdc_clock_gate``, ``fdc_sync``, ``fdc_reset_sync``). The
SRAM wrappers tie the BIST inputs off and hold ``A_DLY`` and ``B_DLY`` at 1.

Clocks and modes
----------------

The three clocks are asynchronous to each other. The partition has a single
clock port, ``clk``, driven by ``clk_core``.

=============  ========  ===================  ==========================================
Clock          Pin side  Setup uncertainty    Logic
=============  ========  ===================  ==========================================
``clk_core``   south     0.236 ns             partitions, slicer, sequencer, merger,
                                              record FIFO, register bank, FIFO read side
``clk_cam``    west      0.300 ns             camera receiver, FIFO write side
``clk_ahb``    south     0.600 ns             AHB slave
=============  ========  ===================  ==========================================

There are two modes:

- ``func``: the clocks at their normal periods, ``scan_mode`` and ``scan_en``
  at 0.
- ``shift``: all clock ports at 50 ns (20 MHz), ``scan_mode`` and
  ``scan_en`` at 1.

Each crossing between clocks goes through a two-flop synchronizer, Gray
pointers or the toggle handshake. The encoder inputs are asynchronous and pass
two-flop synchronizers into ``clk_core``. Crossing paths carry a maximum delay
of at most 7.8 ns (just under a core period; 7.1 ns at speed grade 2) with
no hold check, so that a Gray pointer or handshake word settles within one
receiving cycle. Speed grade 2 (section Release 1.3: speed grade 2) runs
``clk_core`` at 7.143 ns with 0.214 ns of setup uncertainty.

Clock gating
~~~~~~~~~~~~

Release 1.2 cuts the clock power, which is most of the block's power. The
record "Power baseline" (run power-6ca61d2, corrected reading) gives the
clock network 56.6 of 73.3 mW with the partitions in place on the top's
workload run and 55.1 of 55.1 mW idle. The trees alone draw about 26 mW,
so gates at the leaves alone cannot meet the idle figure. A gate sits
ahead of each partition's clock pin, so that a whole partition tree stops,
and each enabled register group of both levels is gated at the root of
its own branch, so that the leaf buffers below each gate stop with its flops.

Every gate is an ``fdc_clock_gate`` (the kit's integrated clock gate,
``sg13g2_slgcp_1``) with its test enable on ``scan_en``, so that shift
clocks every flop and capture uses the functional enables. Gating is on
from reset. No register bit, port or software step turns it on or off.
Where a gate serves a register group, its enable replaces the group's load
enable in the RTL instead of repeating it. Each gate is open while the
reset of its domain is asserted, and a gate whose group clears
synchronously (the partition, the SRAM enables) stays open for as many
cycles after the release as the reset sequence needs.

Gates ahead of the partitions, one per partition at the top
(``clk_core``). Each sits beside its partition's clock pin and is the
root of that partition's whole tree:

- Open while the partition reset is asserted, and for 16 cycles after the
  last cycle in which any of these held: partition reset asserted,
  ``pix_valid`` high, that partition's ``cfg_req`` high. 16 cycles cover
  the 4-cycle gain prefetch after reset, the 11-cycle label latency plus
  the cycle in which ``lbl_valid`` falls, and the gain-table write and
  prefetch patch that follow a configuration acknowledge.
- Expected duty (estimate from the baseline activity): idle 0% once the
  configuration is written; top workload about 30% for each partition
  while the gain tables load (only the partition being written is open)
  and most of the acquisition, which carries about 92% of the lines' cycles
  as pairs.

Gates inside the partition (``clk``), each at the root of its group's
branch, beside the 16 gates of release 1.0 (configuration groups, classifier
and interpolation stages, word packing):

===============================  ========  ==================================  ============  =========
Group                            Flops     Enable                              Own bench     Idle
===============================  ========  ==================================  ============  =========
gain prefetch slot s (8 gates)   69 each   slot s filled or patched            about 10%     0%
read queue slot s (4 gates)      96 each   first read word of slot s returns   about 3%      0%
read queue B1 slot s (4 gates)   32 each   second read word of slot s returns  about 3%      0%
line-buffer write port i (3)     41 each   pair written to buffer i            about 12%     0%
read data at the macros          96        read tag returns                    about 20%     0%
configuration read data          32        read acknowledge                    under 1%      0%
gain write and patch words       60        configuration gain access           under 1%      0%
===============================  ========  ==================================  ============  =========

The flat-field stages p1 to p4 may also be gated by the valid bit of the
stage before them, as the interpolation and classifier stages already
are. They are kept only if the own-bench figure needs them, because they
hold their last values instead of loading invalid data.

Gates at the top, each at the root of its group's branch:

=============================  =========  =====  ===================================  ==============  =====
Group                          Clock      Flops  Enable                               Top workload    Idle
=============================  =========  =====  ===================================  ==============  =====
camera FIFO entry e (8)        clk_cam    82     beat written to entry e              under 2%        0%
camera hold register           clk_cam    80     beat held                            under 10%       0%
run queue entry (32)           clk_core   23     run written to that entry            under 1%        0%
sequencer groups               clk_core   640    trigger, encoder step, divider busy  under 5%        0%
slicer pixel and tag outputs   clk_core   110    beat popped or line start            about 20%       0%
run encoders and merger        clk_core   340    label valid, run closed, record      about 20%       0%
record FIFO data stages        clk_core   256    record written or popped             under 1%        0%
register bank groups           clk_core   120    register write or read request       under 1%        0%
=============================  =========  =====  ===================================  ==============  =====

The free-running position timestamp, the pointers and counters that change
in most cycles, the synchronizers and the AHB slave (92 flops) stay on the
free clocks. The duties above are estimates from the baseline activity.
The release 1.2 breakdown measures each gate's share of clock edges on the
workload, acquisition and idle runs.

As built, the partition has 43 gates (27 new, the flat-field stages
included) and keeps 260 of its 3,394 flops on the free clock. The top has
70 gates (four ahead of the partitions, 66 on register groups) and keeps
590 of its 3,753 flops on free clocks, the 20 flops of the partition gates'
hold counters included. The activity runs of the power breakdown measured
these shares of clock edges passed:

=====================================  ==============  ============  ===========  =====
Gate                                   Own bench       Top workload  Acquisition  Idle
=====================================  ==============  ============  ===========  =====
ahead of each partition                                41.4%         94.9%        0%
gain prefetch slot s                   8.9 to 9.9%
flat-field stages 1 to 4               70.5%
read queue slots                       2.4%
line-buffer write ports                11.2 to 12.8%
read words at the macros               9.6 and 19.2%
camera FIFO entries                                    3.1%          11.8%        0%
camera hold register                                   25.1%         94.0%        0%
slicer pixel bus                                       19.7%         73.7%        0%
run-length encoders                                    6.3%          23.6%        0%
run queue entries                                      under 0.1%    0.1%         0%
sequencer and divider groups                           0 to 1.6%     0 to 2.1%    0%
record FIFO and merger record stage                    0.7 to 1.0%   2.6 to 3.6%  0%
register bank groups                                   0 to 3.2%     0 to 0.2%    0%
=====================================  ==============  ============  ===========  =====

The partition's own bench shows only its own gates, and the top's runs
show the partition gates ahead of them. The figures come from the
breakdown's gate tables (record "Power baseline", section on release 1.2).

The clock tree builder treats each gate as a sink of the tree above it and
builds a tree below it. Skew and insertion delay per clock and level are
measured on the final layouts before and after, and every gate's enable is
timed by the clock gating checks at every corner and mode with the gate's
own clock arrival, which is early for a gate high in the tree.

Resets
------

Each clock domain has its own active-low reset (``rst_core_n``,
``rst_cam_n``, ``rst_ahb_n``). A reset is asserted asynchronously and released
through ``fdc_reset_sync`` in that domain. The partition reset is the
exception. The top asserts and
releases it synchronously to ``clk_core``, two flops after ``rst_core_n``
changes. The flops that drive the gain table's address and enables then change
only after a clock edge, inside timed paths. An asynchronous clear there could
land in the SRAM's setup and hold window and corrupt a gain that must survive
the reset. In ``shift`` the synchronizers are bypassed by ``scan_mode``.

A reset of one domain must not change what another domain, or a partition
in its last two edges before its own reset, can still take. The rules:

- A field that crosses under a qualifier has no reset: the AHB request's
  address, write bit and data, the register bank's read word, and the
  partition port's ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``. Each is held
  from before its qualifier changes until the next transfer, so a reset
  that clears the qualifier leaves the far side a whole transfer or none.
- A qualifier that a reset clears (request and acknowledge toggles, camera
  event toggles, the camera FIFO's write pointer) passes one flop more than
  the in-reset level of its domain. The crossing bounds keep the skew
  between the two paths under one receiving cycle, so the cleared qualifier
  reaches the receiver's decision no earlier than the level, and the
  receiver gives the level priority when both come in one cycle.

The minimum low time is 100 ns for each reset. It was derived from the
slowest clock and the deepest pipeline that a reset has to clear:

- 100 ns is five ``clk_ahb`` cycles. Each synchronizer and handshake that a
  reset must clear sees it on the far side, including the core-in-reset level
  in the fabric domain.
- 100 ns is twelve ``clk_core`` cycles, which covers the 11-cycle partition
  pipeline. The partition reset is delayed by two flops at both edges and
  lasts as long.
- 100 ns is ten ``clk_cam`` cycles.

=================  ===================================================================
Reset alone        Effect
=================  ===================================================================
``rst_core_n``     Clears the partitions except their gain tables, the core units,
                   weights, thresholds and the acquisition enable, and both sides of
                   the camera FIFO. AHB transfers end with ERROR while it lasts,
                   but one acknowledged before the fall can end OKAY.
``rst_cam_n``      Clears the receiver and the camera FIFO. It ends a burst as a short
                   line and, during acquisition, stops it with ``STATUS.CAM_RESET``.
``rst_ahb_n``      Clears the AHB slave and both sides of the handshake. A transfer
                   already in the core completes there without a response.
=================  ===================================================================

The interface note (section Clocks and resets) has the full rules. All clocks
must run during a reset, and resets may come in any order and overlap.

Targets
-------

========================  ===========================================================
Item                      Target
========================  ===========================================================
Setup                     slow corner (1.08 V, 125 C) with 5% OCV, max RC
Hold                      slow and fast corners, 50 ps uncertainty
Setup uncertainty         3% of the period
Core clock                127.5 MHz (7.843 ns)
Partition utilization     62%, macros included
Partition channels        at most 30 um
Static IR drop            3% per rail in total, 1.5% at each level
Cells (estimate)          26,000 per partition, 18,000 at the top
Line time                 at most 544 cycles per line in a partition
Label latency             11 cycles from pair to label, in all partitions
========================  ===========================================================

Port budgets hold in the ``func`` mode (scan ports in ``shift``) and count
from the mean clock arrival at the port registers. Inputs are driven by
``sg13g2_buf_4`` and outputs drive 20 fF. The last column is what is left
inside the block for the path between the pin and its register.

=========  =====================  ============  ==========  =================
Side       Ports                  Clock         Budget      Left inside
=========  =====================  ============  ==========  =================
West       ``cam_*`` in           ``clk_cam``   4.5 ns      5.2 ns
East       ``rec_*`` in and out   ``clk_core``  4.3 ns      3.3 ns
South      ``ahb_*`` in and out   ``clk_ahb``   9.0 ns      10.4 ns
North      ``trig_*`` out         ``clk_core``  3.1 ns      4.5 ns
North      ``enc_a``, ``enc_b``   none          async       synchronizer
South      ``scan_*``             chain clock   10 ns       38.5 ns
Partition  ``pix_*``, ``lbl_*``,  ``clk``       4.5 ns      3.1 ns
           ``cfg_*``, ``rst_n``
=========  =====================  ============  ==========  =================

Each port is registered beside its pins. The margins above are for one flop
and the wire to it. The partition budget is not a requirement. The longest top wire to
a partition pin is about 2.7 mm, which needs about 2 ns when buffered
(estimate), and the top is given 4.5 ns of the period each way.

Cell list
---------

Yield review approved a subset of the kit's cells. A script in ``flow/lib``
builds the restricted libraries from the installed kit by removing cells, and
does not add or edit any. An audit by cell at each level must find no instance
outside the list, hold and repair buffers included.

=========================================  ===================================
Removed cells                              Reason
=========================================  ===================================
``sg13g2_nand4_1``                         four-input NAND
``sg13g2_nor4_1``, ``sg13g2_nor4_2``       four-input NOR
``sg13g2_mux4_1``                          four-input mux
``sg13g2_a221oi_1``                        five-input AOI
``sg13g2_ebufn_*``, ``sg13g2_einvn_*``     tri-state drivers
``sg13g2_dlh*``, ``sg13g2_dll*``           latches (the clock gates stay)
``sg13g2_sdfbbp_1``                        flop with set and reset
``sg13g2_sighold``                         bus holder
=========================================  ===================================

``sg13g2_buf_16`` and ``sg13g2_inv_16`` stay in the library for the clock
trees only. Logic may not use them.

Note the consequences for the RTL:

- There is no lockup latch, and a scan chain must not cross clock domains.
- The kit has no flop with a set alone. A register that resets to 1 (for
  example ``TRIG_PERIOD``, reset 1000) is mapped to a reset flop with its
  value inverted on both sides.
- The run merger must update its open runs from eight labels in one core
  cycle with these cells.

Throughput and latency
----------------------

Line budget
~~~~~~~~~~~

A partition takes one pair of columns a cycle with ``LANES`` = 2. A slice
line of 1,024 columns is 512 pairs, and 544 cycles are budgeted for it, which
allows 32 bubbles. The partition does not stall.

At the camera's full rate a line is 512 beats and 4 idle cycles at 10 ns,
5,160 ns in all, or 658 core cycles. One lane would need 1,024 cycles a line
and could not keep up with the camera, so the design is fixed at ``LANES`` =
2. The partition fits at that size, and elaboration stops on any other
value.
The slicer pops beats as they arrive. At the partition pins a line from the
camera is therefore spread over about 653 cycles with a bubble after about
every fourth pair, and the next line starts 5 to 7 cycles after the last
pair. The first pair of a line may also come in the cycle right after the last
pair of the previous one. Each line-start control (tag fields, weight load,
classifier clock enable) travels down the pipeline with the pairs of its line.

Label latency
~~~~~~~~~~~~~

The top merges the four slices in lockstep, so a label leaves its partition
11 cycles after its pair enters, in all four partitions. No SRAM access is a
combinational part of this path. The gain words are read ahead of the stream
into a flop queue, because the column order is known. The stored B0, B1, D0
and T words are queued ahead in the same way, except the first word of a
label line. That read starts when the line's first pair leaves stage 1 and
lands in the flops at the SRAM pin edge as the pair reaches stage 6.

=======  ===========================================================
Stage    Work
=======  ===========================================================
1        pixel, tag and head-of-queue gain registers
2        flat-field products ``r * gain``
3        round, shift and saturate (corrected pixels, also written
         to the line buffer)
4 to 6   D1 carried while the first stored words are read
7        B, D, ``|B1 - B0|`` and ``|D1 - D0|``
8        weighted sums of the first five features, ``|B - D|``
9        full 19-bit scores with the sixth product
10       threshold compares and pairwise score compares
11       winner (lower class on a tie) into the label register
=======  ===========================================================

SRAM read timing
~~~~~~~~~~~~~~~~

The SRAMs give read data 6.6 ns after the clock at the slow corner. Read data
is registered in a flop at each SRAM's pin edge and then pipelined to the
datapath. The margin on that first flop is small:

==================================================  ==========
Item                                                ns
==================================================  ==========
Period                                              7.843
Setup uncertainty                                   -0.236
SRAM clock to output, slow corner                   -6.6
5% OCV on the access                                -0.33
Flop setup, slow corner (estimate)                  -0.2
Clock skew and wire to the flop (estimate)          -0.2
Left (estimate)                                     about 0.3
==================================================  ==========

The register must therefore be placed at the pin edge, and no logic may sit
between ``A_DOUT`` or ``B_DOUT`` and it. The SRAM models have slow, typical
and fast views, so these figures do not rest on a typical-only model.

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

=====================================  ==================================
Item                                   Size
=====================================  ==================================
Gain table, 784.48 x 191.34 um         0.150 mm2
Three line buffers, 685.49 x 219.77    0.452 mm2
Macros                                 0.60 mm2
Cells (estimate, 26,000 cells)         about 0.47 mm2
Outline at 62%                         1.07 / 0.62 = 1.73 mm2
Side                                   about 1,314 um
Step (side and 30 um channel)          1,344 um = 16 x 84 um
=====================================  ==================================

The step is a whole number of TopMetal1 strap pitches (84 um), so the straps
of all four copies fall on one grid that the top continues (section Power
grid). 84 um is also a multiple of the 0.48 um site and the 0.42 um pitch of
the horizontal layers.

Inside the partition the four SRAMs form a pinwheel. Each one sits in a
corner, flush with two edges of the core, and turns its pin edge towards the
middle. Two SRAMs cannot share an edge, because any two of them are longer
than the side (two line buffers are 1,371 um). The pinwheel leaves a free
stretch of each edge for pins and the middle for the datapath. Each read
path starts at a pin edge that faces the logic it feeds.

=======  =============  ===========  =====================================
Edge     SRAM           Orientation  Reason
=======  =============  ===========  =====================================
north    ``u_gain``     R0           from the north-west corner
west     ``u_buf_df``   R90          D0 meets the live DF pair next to the
                                     pixel pins
east     ``u_buf_bf``   R270         read twice a label pair (B0, B1), next
                                     to the classifier and label pins
south    ``u_buf_tr``   MX           only feeds T to the classifier
=======  =============  ===========  =====================================

=======  =======================================  ======  =============
Edge     Pins                                     Count   Free stretch
=======  =======================================  ======  =============
west     ``pix_*``                                37      437 um
east     ``lbl_*``                                6       409 um
south    ``cfg_*``, ``clk``, ``rst_n``, scan      91      409 um
=======  =======================================  ======  =============

The SRAMs block Metal1 to Metal4. Pins lie only on the free stretches, so no
signal has to cross an SRAM, and read data runs from each pin edge to the
middle over the core. The partition routes on Metal1 to Metal5 and keeps
TopMetal1 for its grid.

Die
~~~

The top is a rectangle of about 3,350 x 2,830 um (1.18:1, estimate). The four
partitions sit in a 2 x 2 array on the 1,344 um step, all in R0. Slice k
goes to column k mod 2 and row k div 2: ``u_slice0`` south-west,
``u_slice1`` south-east, ``u_slice2`` north-west and ``u_slice3``
north-east. Partition origins sit on a 3.36 um grid, which holds whole sites
and whole tracks of both routing pitches, so partition pins land on the top's
tracks in all four copies.

===========================================================  =========
Width                                                        um
===========================================================  =========
West strip (camera receiver, FIFO, slicer, sequencer)        150
Two partitions and a channel (2 x 1,314 + 30)                2,658
East column (keep-out and 40 um, merger, record FIFO)        540
Total                                                        3,348
===========================================================  =========

===========================================================  =========
Height                                                       um
===========================================================  =========
South strip (AHB slave, register bank, clock, reset, scan)   150
Two partitions and a channel                                 2,658
North margin (wires to the north pins)                       20
Total                                                        2,828
===========================================================  =========

The totals are rounded up to the 3.36 um grid. The core is inset from the
die by 2.4 um (five sites) at the sides and 3.78 um (one row) at the bottom
and top, as in the partition, so that no shape of the edge rows or of the
strap vias on the outer rails reaches past the outline. With the core equal
to the die, these reached up to 0.63 um beyond it.

The chip's camera-receiver PLL needs a 500 x 500 um keep-out in the
north-east corner, free of cells and routing on all layers that the block
uses. It lies in the east column, about 40 um clear of the north-east
partition. The record FIFO SRAMs are turned by 90 degrees below it, because
at 685 um they are wider than the column. Turned (R270), each is 220 um wide
with its pins facing west towards the merger and FIFO logic. They stand one
above the other, 40 um in from the east edge to let the ``rec_*`` wires
pass, and the ``rec_*`` pins are on the east edge below the keep-out.

The sequencer's logic stays where placement puts it, in the south strip and
the east column beside the register bank and the merger, which hold its
configuration, reset tree and fraction consumers. Only its trigger registers
and the two stages of each encoder synchronizer sit at the north end of the
west strip, under the encoder and trigger pins, so that each trigger output
leaves a register at its pin and the five millimetres to the rest of the
sequencer fall inside the core clock cycle. The whole sequencer was first
planned under the pins. Moved there after global placement, it left 945
paths failing by up to 8.45 ns, and the repair that followed added 12,000
buffers and overflowed global routing by 557,000 tracks. The record "Top
closure" in the runs folder has the figures before and after.

Routing over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes signals over the partitions on TopMetal1, in the gaps between
the partitions' own TopMetal1 supply straps. A partition routes on Metal2 to
Metal5 and holds nothing on TopMetal1 but its straps, so its abstract
obstructs Metal1 to Metal5 over the whole outline and leaves TopMetal1 open.
TopMetal2 is left to the chip.

The channels alone cannot carry the top's wiring. The first routed top
overflowed by 4,479 tracks, 95% of them in the channel between the partition
rows, where the configuration buses of ``u_slice2`` and ``u_slice3`` ran
along it. The channels cannot be widened within the die-area goal: the array
step must stay a whole number of 84 um strap pitches, so the next channel
after 30 um is 114 um, which adds 0.24 to 0.28 mm2 where 0.011 mm2 are left.

In the final top (run signoff-4962670), 57 nets run 77.0 mm on TopMetal1
over the partitions. The configuration, reset and scan nets of ``u_slice2``
and ``u_slice3`` cross the lower partitions once each from south to north,
and the pixel buses of ``u_slice1`` and ``u_slice3`` use the gaps beside the
column channel. No top wire on another layer reaches more than 1.22 um into
a partition, which is pin access. ``scripts/over_partition_routes.py``
lists every such net with its track, from the routed top.

Two straps 4 um wide on the 84 um pitch leave 38 um, which holds 14 or 15
TopMetal1 tracks at a pitch of 2.28 um. The busiest gap uses 5 of its 15.

The coupling between a top wire and the partition's wires below it is in
neither level's extraction, because the top's sign-off reads each partition
through its Liberty view. By the kit's extraction rules a TopMetal1 wire
couples at most 0.082 fF/um to what lies under it, and one crossing of a
partition Metal5 wire adds about 0.16 fF. The median partition net under a
top wire gains 1.0 fF, and the most, 20.5 fF, goes to a scan net of
``u_slice1`` with 955 um of its own wire. The top's longest net over the
partitions gains up to 217 fF.

``make coupling-bound`` adds these estimates, twice over for an aggressor
that switches the other way, to ground on both sides: in a copy of the
top's SPEF and of the partition's SPEF for each instance. Flat timing with
them keeps every worst slack of the release 1.0 layout (run
coupling-38d1711). The largest loss at one endpoint is 0.72 ns of setup
at a sequencer register that keeps 4.5 ns, and 0.10 ns of hold (slow) at a
partition register that keeps 1.78 ns. Crosstalk noise and glitches between
the levels are not analysed.

Sign-off
--------

Each level is signed off by the ``signoff`` command with a configuration
of its own, ``signoff/fdc_slice.toml`` and ``signoff/fdc_top.toml``. Each
includes the level's locked limits file. The partition is run first, because
the top's levels check needs a passing partition run on the same GDS and RTL.

- ``make signoff`` rebuilds both levels from a clean checkout to GDS, runs
  the command on both configurations and then the project's scripts.
- Those scripts cover what the command does not measure: a scan shift
  simulation through every chain, a short four-state simulation in which no
  control output is unknown after reset, flat timing across the hierarchy,
  the summed IR drop and the floorplan and scan targets above.
- The testbenches are ``tb/fdc_slice_tb.sv`` and ``tb/fdc_top_tb.sv``, with
  one run per ``+test=NAME``.
- A target that is not met yet stays listed in ``signoff/pending`` with its
  figure until a run passes.

Open points
-----------

The interface note (section Partition ``fdc_slice``) gives the partition's
line budget as 544 cycles, which is its capacity. At the top, pairs follow
the camera beats and a line spans about 653 cycles, so the partition must
not depend on the number of bubbles in a line. The top testbench covers the
camera-paced case, and the partition testbench runs lines of up to 32
bubbles and lines with none.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The whole
sign-off run of the partition and the layout and timing checks of the top
asked for no further RTL change. A later RTL change needs a reason from a
report, a review or a failing test.

The outlines, from the placed designs:

==============  ============  =============  ================
Level           Width (um)    Height (um)    Area (mm2)
==============  ============  =============  ================
``fdc_slice``   1,314.00      1,314.00       1.727
``fdc_top``     3,349.92      2,832.48       9.489
==============  ============  =============  ================

The partition sits at 61.7% utilization (sign-off), against the target of
62%.

Release 1.1: minimum run length
-------------------------------

Release 1.1 adds ``MIN_RUN`` and ``FILTER_COUNT`` (interface note, section
Minimum run length) to the run merger, the register bank and the AHB decode
of ``fdc_top``. This function is the reason for the RTL change after the
freeze. The partition does not change.

- ``MIN_RUN`` is 13 bits, because a run can be a whole line of 4,096
  columns. ``min_line`` in the run merger takes it at the first labels of
  each label line, so every run of a line, across slice edges too, is
  judged by one value.
- A run that closes inside a slice is judged as it leaves the encoder, by
  the registered length beside its valid bit, and takes no queue entry
  when short. The encoders still update their open runs from the eight
  labels of a cycle as before, so the label latency and the line budget
  stay as they were.
- A run at a slice edge is judged at the record stage by the merged length
  in its record, so the record FIFO never sees it. The same test there
  passes every queued run, which was judged by the same ``min_line``.
- Removed runs are counted per cycle (up to eight from the encoders and one
  from the record stage) into ``filter_step``, and ``FILTER_COUNT`` adds it
  and saturates, as ``DROP_COUNT`` does.
- The register bank decodes four address bits instead of three, so
  ``0x0020`` no longer aliases ``CTRL``, and the AHB decode maps ``0x001C``
  and ``0x0020``.

The compare of a closed run's length with ``min_line`` sits in front of the
run queues, on the run merger's close path. ``make top-paths`` reports the
worst setup and hold of that path, of ``MIN_RUN`` into ``min_line`` and of
``min_line``'s fan-out at each mode and corner.

The main line carries the function as ordinary sources in ``rtl/``,
``tb/``, ``model/`` and ``tests/``, and the top flow lays ``fdc_top`` out
from that RTL with release 1.0's floorplan, so the outline, pins, supply
pins and obstructions stay those of release 1.0. Release 1.1 itself
(``658ad66``) was a functional ECO on the release 1.0 layout, described in
the record "Release 1.1 ECO of the top" in the runs folder.

Release 1.3: speed grade 2
--------------------------

Grade 2 runs the core clock at 140 MHz (7.143 ns). The camera, fabric and
shift clocks, the port budgets in ns, the function, the latencies in cycles,
the outlines, pins and abstracts are those of the standard grade. One layout
per level is built against grade 2's constraints and signed off at both
grades, so a part can be sold at either speed without a second layout.

=================================  ===============  ===============
Figure                             Standard grade   Grade 2
=================================  ===============  ===============
Core clock period                  7.843 ns         7.143 ns
Core setup uncertainty (3%)        0.236 ns         0.214 ns
Hold uncertainty                   0.050 ns         0.050 ns
Crossing and asynchronous bound    7.8 ns           7.1 ns
Partition port budget, each way    4.5 ns           4.1 ns
Partition reset budget             3.5 ns           3.2 ns
Sign-off configurations            ``fdc_slice``,   ``fdc_slice_g2``,
                                   ``fdc_top``      ``fdc_top_g2``
=================================  ===============  ===============

The grade's figures stand in ``constraints/fdc_grade.sdc`` and
``constraints/grade2/fdc_grade.sdc``. The grade 2 mode files in
``constraints/grade2/`` read the standard mode files with those figures, so
both grades keep one arrangement by clock and interface. The partition's
budgets at grade 2 keep the standard grade's shares of the period (57% each
way, 45% for the reset). The grade 2 top run takes the partition's grade 2
run as its level report. The LEF, Liberty, SPEF, netlist and GDS are
written once, and both configurations compare against the same copies.

Path classes
~~~~~~~~~~~~

The first grade 2 trial layouts were built with release 1.2's synthesis
netlists and scripts, changing only the constraints that the layout reads
(partition trial 1 in the record "Grade 2 partition trials", top trial 1
in the record "Top layout at speed grade 2", the top on release 1.2's
partition views). The table
gives the worst setup slack of each class at the slow corner, in ns, on
those layouts at both grades. Grade 2 costs about 0.68 ns on a
single-cycle path.

===========================================  =========  ========  ========  ==============================
Class                                        Level      Standard  Grade 2   Fix
===========================================  =========  ========  ========  ==============================
BF line buffer, ``B_DOUT`` to ``bf_word``    partition  +0.294    -0.384    SRAM clocked early
DF line buffer, ``B_DOUT`` to ``df_word``    partition  +0.335    -0.343    SRAM clocked early
TR line buffer, ``B_DOUT`` to ``tr_word``    partition  +0.271    -0.407    SRAM clocked early
Gain table, ``A_DOUT`` to ``read_word``      partition  +0.409    -0.269    SRAM clocked early
``rst_n`` recovery                           partition  +0.358    -0.044    repair at the grade's budget
``pix_valid`` input                          partition  +0.580    +0.302    none needed
``cfg_req`` input                            partition  +1.630    +1.352    none needed
Read registers, outgoing paths               partition  +2.191    +1.913    reported at each change
All other logic                              partition  +0.667    -0.011    repair
Record FIFO ``u_rec_lo``, ``B_DOUT``         top        +0.293    -0.385    SRAM clocked early
Record FIFO ``u_rec_hi``, ``B_DOUT``         top        +0.210    -0.468    SRAM clocked early
``rec_tdata`` and ``rec_tlast`` outputs      top        +1.664    +0.986    stage kept at the east pins
``rec_tready`` into the same registers       top        +0.797    +0.119    stage kept at the east pins
AHB read crossing to ``u_regs.rdata``        top        +1.229    +0.529    repaired at the grade's bound
``label_invalid``                            top        +2.949    +2.271    none needed
Paths to the partition pins                  top        +1.881    +1.203    none needed
Read registers, outgoing paths               top        +5.660    +4.982    reported at each change
All other logic                              top        +0.810    +0.132    none needed
===========================================  =========  ========  ========  ==============================

Hold is the same at both grades. The tightest on the partition trial was
the SRAM input hold (+0.060 ns, fast corner, shift mode), and on the top
trial +0.091 ns at the SRAM inputs. The partition trial used 61.1% of its
core and the top trial had 20,453 cells.

Built against grade 2's constraints, the top's repair already met the
record port and the AHB crossing that release 1.2's layout missed at grade
2 (-0.329 and -0.301 ns). The SRAM reads are the only classes that the
layout's repair cannot close, because no logic may stand between an SRAM
pin and its register.

SRAM clocks
~~~~~~~~~~~

An SRAM gives its read data 6.9 ns after its clock at the slow corner with
the late derate (6.56 ns in Liberty), so a read register fed straight from
the pin closes at 7.143 ns only if the SRAM is clocked ahead of it. At the
fast corner the access is about 2.2 ns with the early derate, so an early
SRAM clock costs no hold on the read side. It widens the SRAM input holds,
which are the tightest holds of both levels. On the first trial layouts
every SRAM was clocked within 0.07 ns of its read registers' mean arrival.

The clock script moves each SRAM's clock pins, after the tree is built and
before timing repair, onto a buffer of their own. The buffer hangs on the
lowest net of that SRAM's tree path (found by query from the SRAM's clock
pin towards the root) whose arrival meets the target at the slow corner.
Tree buffers left without loads are removed. The target is the mean late
arrival at the SRAM's read registers less the lead.

=========================  ==========================  ==========  ==========
SRAM                       Read registers              Lead, slow  Lead, fast
=========================  ==========================  ==========  ==========
``u_buf_bf``               ``u_linebuf.bf_word``       0.8 ns      0.3 ns
``u_buf_df``               ``u_linebuf.df_word``       0.8 ns      0.3 ns
``u_buf_tr``               ``u_linebuf.tr_word``       0.8 ns      0.3 ns
``u_gain``                 ``u_prefetch.read_word``    0.8 ns      0.3 ns
``u_record_fifo.u_rec_lo`` ``read_data`` bits 0-31     0.9 ns      0.4 ns
``u_record_fifo.u_rec_hi`` ``read_data`` bits 32-63    0.9 ns      0.4 ns
=========================  ==========================  ==========  ==========

The slow corner picks the net, and the fast lead is reported against its
own target. The first trials aimed at 0.6 ns and landed at 0.59 to 0.76 ns,
which left some reads under +0.2 ns at grade 2, so the leads were raised
(records "Grade 2 partition trials" and "Top layout at speed grade 2").
The script takes the lowest net that meets the slow target in full at the partition, and one
within 50 ps of it at the top. ``flow/common/sram_clocks.tcl`` holds the
procedure, and each level's ``sram_clocks.tcl`` its table.

The read registers keep their place in the tree, so their outgoing paths
and the shift hold from the scan flop ahead of each do not move. Both are
reported after every change, with each SRAM's arrival against its read
registers at each corner (``make clock-report``, ``make clock-report-g2``).

Record port and AHB crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 ``rec_tdata`` registers launch the outputs and also take
``rec_tready`` through the take enable, so both 4.3 ns budgets meet at the
same registers and leave 2 x 7.143 - 8.6 - 2 x 0.214 = 5.26 ns for both
ends together. The registers and the ``rec_tready`` buffer tree stay at the
east pins, their clock stays near the mean arrival, and both ends are
reported at every step.

On release 1.2's layout the AHB read crossing from ``u_ahb_slave.req_addr``
to ``u_regs.rdata`` had +0.40 ns against the standard grade's 7.8 ns bound.
A drive-1 buffer drove 135 fF, an ``a21oi_1`` drove 105 fF at a 1.4 ns
slew, and a 0.44 ns delay cell stood on the path. The grade 2 layout is
repaired against the 7.1 ns bound, and the delay cell stays only on the
branch of that net whose hold needs it.

As built
~~~~~~~~

The release 1.3 layouts (run signoff-d8684a1) sign off at both grades:

=========================  ====================  ====================
Figure                     Standard grade        Grade 2
=========================  ====================  ====================
``fdc_slice`` setup, hold  +0.882, +0.084 ns     +0.510, +0.084 ns
``fdc_top`` setup, hold    +0.762, +0.100 ns     +0.084, +0.100 ns
Flat setup, hold           +0.762, +0.084 ns     +0.085, +0.084 ns
Partition utilization      61.0%                 61.0%
=========================  ====================  ====================

The worst grade 2 path of the top is ``rec_tready`` into the ``rec_tdata``
registers. The trigger outputs, a class that the table above left out,
missed grade 2 on release 1.2's layout by up to 0.32 ns in the trigger
report, on chains of hold delay cells after their port buffers. On the
grade 2 layout they keep +2.150 ns. No RTL changed.
