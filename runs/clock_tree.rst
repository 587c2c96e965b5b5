Clock tree report
=================

Release 1.2 adds clock gates (``fdc_clock_gate``, the kit's
``sg13g2_slgcp_1``) at both levels. The clock trees of the final layouts are
measured with ``make clock-report`` before and after the gates go in. This
note holds the figures before, on the final layouts of sign-off run
signoff-eec7c3d, where the partition already has 16 gates and the top none.

Method
------

For each level, the final DEF is extracted once per corner with
``flow/common/extract_def.tcl``, as sign-off and the power breakdown extract
it. The timer (OpenSTA) then runs one session per mode (``func``, ``shift``)
and corner (slow, typ, fast), with only that corner's Liberty loaded, the
committed SDC of the mode and propagated clocks. The top reads the partition
as its timing view (``fdc_slice_CORNER.lib``) and its abstract LEF. The cells
are timed with the flow platform's Liberty, as in sign-off.

Each session writes every pin of the clock network with its early and late
arrival and its worst slew, and the script sorts the pins into sinks
(register, SRAM and partition clock pins), gate clock pins, tree pins and
antenna diodes. Per clock it gives:

- latency: the late arrival at the sinks, minimum, mean and maximum, also by
  kind of sink;
- skew: the spread of that arrival over all sinks, and over registers alone;
- pair skew: for the worst path into each register or SRAM data pin, the
  capture arrival less the launch arrival, largest over the clock;
- timer skew: the timer's own ``report_clock_skew`` figure;
- slew: the worst slew at any clock network pin;
- for every clock gate: the arrival at its clock pin and the worst setup and
  hold slack of its enable.

The Liberty marks ``sg13g2_slgcp_1`` as ``clock_gating_integrated_cell``,
with ``setup_rising`` and ``hold_rising`` arcs from ``CLK`` to ``GATE``. The
timer times the enable by these arcs: the path ends are ordinary setup and
hold checks (role ``setup`` and ``hold``, reported as a "clock gating-check
end-point"), with the capture edge at the gate's own ``CLK``. No inferred
clock gating check (role ``clock gating setup``) is made, and that is why
sign-off's report has no ``gating`` slack item. The enable slack is in its
setup and hold items. A gate high in the tree therefore sees the clock early
and its enable path is shorter by that much, which the slack includes.

The run fails on a missing input, a timer error, an unparsed or missing row
of a session's result, a clock network driver without full parasitics, a gate
count that differs from the netlist's, a gate whose enable has no setup or
hold check (unless the enable is constant), a negative enable slack, and a
clock pin over a slew limit of the SDC. ``make clock-report-case`` shows the
first, and the last three, failing:

- a partition DEF that does not exist stops the run with
  ``FAILED: missing input``;
- a session of the partition (func, typ) with two added SDC lines,
  ``set_false_path`` to ``u_cfg.g_group[0].u_gate.u_cell/GATE`` and
  ``set_max_transition -clock_path 0.05 [all_clocks]``, fails
  ``func_typ/gate_setup``, ``func_typ/gate_hold`` and ``func_typ/slew_limit``
  (1035 clock pins over 50 ps).

Command
-------

Run ``clock-085468d`` is ``make clock-report clock-report-case`` at commit
``085468d`` on a clean tree, on the final layouts of signoff-eec7c3d
(partition DEF ``ec612239f529``, top DEF ``684e6e40c72a``)::

   F=/var/cache/isernia-fdc/final/build
   make clock-report clock-report-case CLOCK_SLICE_FINAL=$F/fdc_slice/final \
     CLOCK_TOP_FINAL=$F/fdc_top/final CLOCK_SLICE_VIEWS=$F/fdc_slice/views \
     CLOCK_SLICE_SIGNOFF=$F/signoff/fdc_slice CLOCK_TOP_SIGNOFF=$F/signoff/fdc_top

With three jobs, the partition took 71 s (extraction 17 s, each session 23
to 27 s) and the top 80 s (extraction 16 s, each session 29 to 32 s). Both
passed all 47 items. The tables that the run wrote are committed unchanged as
``runs/clock_tables_085468d_fdc_slice.txt`` and
``runs/clock_tables_085468d_fdc_top.txt``, with the gate table and the
comparison with sign-off. The JSON is in ``build/clock/LEVEL``.

Before: fdc_slice
-----------------

One clock, ``clk``, with 3394 register and 7 SRAM clock pins. Mode ``shift``
has the same tree and arrivals as ``func``. Only the timer skew and the gate
setup slack differ, because of the longer period and larger uncertainty.
Latency is in ns, slew in ps, slack in ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Latency min / mean / max
     - Skew (registers)
     - Pair skew
     - Worst slew
     - Gates
     - Gate setup
     - Gate hold
   * - func
     - slow
     - 1.264 / 1.347 / 1.402
     - 0.137 (0.114)
     - 0.202
     - 141
     - 16
     - 1.024
     - 1.016
   * - func
     - typ
     - 0.781 / 0.838 / 0.874
     - 0.093 (0.079)
     - 0.130
     - 95
     - 16
     - 1.886
     - 0.585
   * - func
     - fast
     - 0.509 / 0.549 / 0.574
     - 0.065 (0.056)
     - 0.091
     - 69
     - 16
     - 2.351
     - 0.348
   * - shift
     - slow
     - 1.264 / 1.347 / 1.402
     - 0.137 (0.114)
     - 0.202
     - 141
     - 16
     - 41.917
     - 1.016
   * - shift
     - typ
     - 0.781 / 0.838 / 0.874
     - 0.093 (0.079)
     - 0.130
     - 95
     - 16
     - 42.779
     - 0.585
   * - shift
     - fast
     - 0.509 / 0.549 / 0.574
     - 0.065 (0.056)
     - 0.091
     - 69
     - 16
     - 43.244
     - 0.348

The SRAMs are clocked first (1.264 to 1.300 ns at slow, against 1.288 to
1.402 for the registers). The worst slew is at a tree buffer input behind
the gate ``u_interp.u_gate_p7.u_cell`` (``clkbuf_2_0__f__00284_/A``); the
worst at a register clock pin is 105 ps at slow and 69 ps at typ.

The gates sit high in the tree. Their clock pins see the clock at 0.59 to
0.97 ns at slow, 0.3 to 0.8 ns ahead of the registers that launch their
enables, and every enable path is shorter by that much. The worst setup is
``u_cfg.u_gate_request.u_cell``, whose enable comes from the port ``cfg_req``
with its 4.5 ns input budget (1.024 ns at slow in func). The worst hold is
``u_cfg.g_group[0].u_gate.u_cell`` at fast (0.348 ns).

Before: fdc_top
---------------

Three clocks. The core clock reaches 2789 register, 4 SRAM and 4 partition
clock pins, the camera clock 852 registers and the fabric clock 92. The top
has no clock gate. ``shift`` gives the same tree figures as ``func``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latency min / mean / max
     - Skew (registers)
     - Pair skew
     - Worst slew
   * - clk_core
     - slow
     - 1.254 / 2.751 / 3.060
     - 1.807 (0.482)
     - 1.927
     - 190
   * - clk_core
     - typ
     - 0.786 / 1.703 / 1.896
     - 1.110 (0.296)
     - 1.185
     - 137
   * - clk_core
     - fast
     - 0.530 / 1.123 / 1.244
     - 0.713 (0.185)
     - 0.764
     - 105
   * - clk_cam
     - slow
     - 0.887 / 0.943 / 0.979
     - 0.092 (0.092)
     - 0.139
     - 152
   * - clk_cam
     - typ
     - 0.545 / 0.578 / 0.599
     - 0.053 (0.053)
     - 0.085
     - 95
   * - clk_cam
     - fast
     - 0.346 / 0.367 / 0.378
     - 0.031 (0.031)
     - 0.054
     - 62
   * - clk_ahb
     - slow
     - 0.452 / 0.459 / 0.466
     - 0.014 (0.014)
     - 0.051
     - 171
   * - clk_ahb
     - typ
     - 0.283 / 0.288 / 0.291
     - 0.008 (0.008)
     - 0.032
     - 116
   * - clk_ahb
     - fast
     - 0.185 / 0.188 / 0.191
     - 0.006 (0.006)
     - 0.022
     - 79

The core clock's minimum and its skew over all sinks are the partition clock
pins (1.254 to 1.546 ns at slow), which the top's tree reaches early on
purpose, because the partition's own tree adds 1.29 to 1.40 ns to its
registers. The pair skew of the core clock is a path from a top register to
a partition pin, where the capture time includes the view's internal clock
latency. So neither figure is a real register-to-register skew across the
levels. The worst slews of the top are all at tree buffer inputs near the
roots; at register clock pins the worst is 88 ps at slow and 57 ps at typ.

Slew limit
----------

The constraints set no ``set_max_transition``, neither on the design nor with
``-clock_path``. The timer's constraints as read (written back with
``write_sdc`` in every session) have none either, so the report does not
judge clock slew against a limit. The only limits on it are the Liberty's
``max_transition`` values, which sign-off checks in its electrical step, and
sign-off's own 150 ps at typical on register clock pins.

Comparison with sign-off
------------------------

Sign-off's clock figures count register clock pins only, without SRAMs,
gates and partitions, and take each arrival midway between early and late.
Read the same way, the report's arrivals equal sign-off's ``sink`` rows at every one
of the 3394 (partition) and 3733 (top) pins in every mode and corner, to the
1 ps rounding of its file.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Sign-off
     - Here
   * - fdc_slice
     - ``clock_latency_ns`` (mean register arrival, slow)
     - 1.2831
     - 1.2831
   * - fdc_slice
     - ``clock_skew_ns`` (spread of register arrivals, slow)
     - 0.1084
     - 0.1085
   * - fdc_slice
     - ``clock_slew_ps`` (worst register clock pin, typ)
     - 68.937
     - 68.937
   * - fdc_top
     - ``clock_latency_ns`` (clk_core)
     - 2.6220
     - 2.6220
   * - fdc_top
     - ``clock_skew_ns`` (clk_core)
     - 0.4593
     - 0.4593
   * - fdc_top
     - ``clock_slew_ps``
     - 56.49
     - 56.49

The differences from the report's own table are those of definition. Its latency and
skew use the late arrival and include the SRAMs (0.137 ns of skew at slow in
the partition, where the midway register spread is 0.108), and its worst
slew is over all clock network pins, so it includes the tree buffer inputs
(141 ps at slow, 95 ps at typ in the partition). The 192 enable slacks of the
partition's gates (16 gates, setup and hold, six sessions) are within
0.1 ps of sign-off's slack at the same ``GATE`` endpoints in its
``sta.tsv``. Sign-off reads the layout from its database and its own SPEF,
and the timer here reads the final netlist and a SPEF extracted afresh from
the final DEF, so the agreement also shows that the two inputs match.

The timer skew (for example 0.990 ns for the partition, func, slow) is not a
tree figure. ``report_clock_skew`` takes a gate's ``CLK`` as a capture
register (at typ, ``u_cfg.u_gate_shadow.u_cell/CLK`` against
``u_cfg.load_stage[6]``) and adds the setup uncertainty, so it grows to 2.25
ns in ``shift`` with its 1.5 ns uncertainty. The tables keep it only beside
the other figures.

What is not checked
-------------------

- The flat view (top and the four partitions in one session) was not run.
  The top's figures at the partition pins need the partition's own latency
  added; ``make flat-timing`` gives flat slack, but no clock tree figures.
- Pair skew is taken on the worst path into each endpoint only, so a pair
  whose path is not the worst at its endpoint is not seen.
- Rise arrivals only. The trees are built of buffers and every register is
  clocked on the rising edge, so the fall arrival is not reported.
- The gate's test enable ``SCE`` has no timed path in either mode (nor in
  sign-off's files) and is not reported.
- Arrivals at a pin reached by several clocks would be ambiguous, and the
  run fails on such a pin. None exists today.
- Clock slew is judged against the SDC only. The Liberty limits are left to
  sign-off.
- The "after" figures wait for the gated layouts of release 1.2.

After clock gating
------------------

``make clock-report`` ran as a step of sign-off run signoff-8c3830a, on the
release 1.2 layouts (partition DEF ``c4d0aea3b33c``, top DEF
``abe3a3f6da37``). Its tables are committed as written, in
``runs/clock_tables_8c3830a_fdc_slice.txt`` and
``runs/clock_tables_8c3830a_fdc_top.txt``. Their heading says
``8c3830a-dirty`` because the same run had renewed ``runs/signoff.csv``
with ``--record`` before this step. Every figure of the report passed, and
its failing cases failed as they must. Late arrivals in ns at func slow:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Gates, before / after
     - Register latency min / mean / max, before
     - Register latency min / mean / max, after
     - Register skew, before / after
     - Worst gate enable setup / hold, after
     - Worst slew (ps), before / after
   * - ``fdc_slice`` clk
     - 16 / 43
     - 1.264 / 1.347 / 1.402 (SRAMs included)
     - 1.490 / 1.609 / 1.657 (SRAMs included)
     - 0.114 / 0.148
     - +0.637 / +0.907
     - 141 / 184
   * - ``fdc_top`` clk_core
     - 0 / 61
     - 2.578 / 2.753 / 3.060
     - 3.964 / 4.257 / 4.612
     - 0.482 / 0.648
     - +1.153 / +0.897
     - 190 / 232
   * - ``fdc_top`` clk_cam
     - 0 / 9
     - 0.887 / 0.943 / 0.979
     - 1.423 / 1.462 / 1.488
     - 0.092 / 0.065
     - +6.021 / +1.462
     - 152 / 171
   * - ``fdc_top`` clk_ahb
     - 0 / 0
     - 0.452 / 0.459 / 0.466
     - 0.493 / 0.498 / 0.502
     - 0.014 / 0.009
     - none
     - 171 / 174

The gates add a level to each gated branch, so the insertion delay grew by
about 0.26 ns in the partition and 1.5 ns at the top's core registers, where
the gates of the run queues and sequencer sit far from the root. The
partition clock pins see the clock at 2.290 to 2.743 ns at slow, through
the gates beside them (1.254 to 1.546 ns before), and the partition's
own tree adds about 1.6 ns.
Register skew grew from 0.482 to 0.648 ns on ``clk_core``, which sign-off's
port skew and timing checks still pass. The worst enable check of a gate
is +0.637 ns of setup (partition) and +0.897 ns of hold (top), each timed
against the gate's own clock arrival. The constraints set no clock slew
limit, so the slew is tabled but not judged.

SRAM read clocks and speed grades
---------------------------------

Speed grade 2 needs each SRAM clocked ahead of its read registers (plan,
review item S4), so the report now sets every SRAM read port against the
registers that its read data feeds. The SRAMs and their read ports are
listed in ``flow/clock.mk``: ``u_gain`` (port A) and ``u_buf_bf``,
``u_buf_df``, ``u_buf_tr`` (port B) in the partition, and
``u_record_fifo.u_rec_lo`` and ``u_rec_hi`` (port B) at the top. The read
registers are found in the netlist, by following each ``DOUT`` pin through
at most four levels of logic to the first register, so that the mode's case
analysis does not hide them. In every session the report gives:

- the late clock arrival at the SRAM's clock pin and at its read registers
  (minimum, mean and maximum), and the lead, which is the earliest read
  register's arrival less the SRAM's;
- the worst setup and hold slack of the read paths;
- the worst setup slack of the paths that the read registers launch;
- the worst hold slack into the read registers and its start point. In
  ``shift`` at the fast corner it came, at every SRAM, from the scan flop
  just before a read register in its chain (checked against the chain
  lists in ``build/LEVEL/scan/chains.txt``).

A session stops on an SRAM that the netlist does not have, and the run
fails on an SRAM whose read data feeds no register. ``CLOCK_SRAM_LEAD``
(``CLOCK_SRAM_LEAD_G2`` at grade 2) takes pairs of corner and ns, and
fails every SRAM whose lead in ``func`` at that corner is smaller. Neither is
set yet, since the targets belong to the clock script of the grade 2
layouts. ``make clock-report-case`` now also runs the partition at
``func`` slow with a 0.5 ns bound, which fails ``func_slow/sram_lead`` on
``u_gain.u_macro`` (lead +0.013 ns), and a session with
``--sram-read u_gain.u_spare A``, which stops on the missing clock pin.

``make clock-report-g2`` runs the same report with ``constraints/grade2``
and compares it with the grade 2 sign-off runs
(``build/signoff/LEVEL_g2``). Its tables go to ``build/clock/grade2/LEVEL``.
The clock tree figures are the same at both grades, because the layouts
are shared; only the slack differs.

The table below is from ``make clock-report-g2`` with the code of commit
``188783b`` on copies of the release 1.2 layouts (partition DEF
``c4d0aea3b33c``, top DEF ``abe3a3f6da37``), compared with grade 2 runs
of those layouts limited to slack, electrical, clocks and constraints. Both
levels passed all 71 items, and ``make clock-report clock-report-case``
passed at the standard grade. Times in ns, late arrivals at the slow
corner, slack at grade 2.

.. list-table::
   :header-rows: 1

   * - SRAM, port
     - Clock pin
     - Read registers min / mean / max
     - Lead
     - Read setup
     - Outgoing setup
     - Shift hold into, fast
   * - ``u_gain`` A
     - 1.526
     - 1.539 / 1.574 / 1.591 (60)
     - +0.013
     - -0.256
     - +2.593
     - +0.146
   * - ``u_buf_bf`` B
     - 1.490
     - 1.567 / 1.569 / 1.573 (32)
     - +0.077
     - -0.406
     - +1.211
     - +0.155
   * - ``u_buf_df`` B
     - 1.565
     - 1.575 / 1.583 / 1.593 (32)
     - +0.011
     - -0.382
     - +5.527
     - +0.162
   * - ``u_buf_tr`` B
     - 1.542
     - 1.584 / 1.610 / 1.623 (32)
     - +0.042
     - -0.370
     - +5.581
     - +0.221
   * - ``u_rec_lo`` B
     - 4.059
     - 4.045 / 4.076 / 4.106 (32)
     - -0.013
     - -0.519
     - +5.352
     - +0.155
   * - ``u_rec_hi`` B
     - 4.008
     - 4.047 / 4.079 / 4.108 (32)
     - +0.040
     - -0.406
     - +5.281
     - +0.135

On these layouts no SRAM is clocked more than 0.08 ns ahead of its read
registers, so every read path misses at grade 2 by 0.26 to 0.52 ns. The
fast-corner read hold is over 2.1 ns at every SRAM. ``u_gain`` has 64 read
data pins, of which 60 feed registers.
