Reset crossing simulations
==========================

Three faults of release 1.3's top RTL need a skew between the bits of one
word that crosses a clock or reset domain, which a zero-delay simulation at
the ports cannot give. We simulate them on the real top RTL with wire
delays on the nets between its module instances. The runner
(``tests/crossing/run_crossing.py``) writes a copy of ``rtl/fdc_top.sv`` into
the build folder in which the named connections pass through delayed nets
(``assign #2.0ns req_write_late = req_write``), and the bench
(``tests/crossing/crossing_tb.sv``) instantiates that copy with the
partition RTL in place. The bench drives only the top's ports and reads
every result over AHB, as software would. It uses internal names only to
find the edge that a reset is placed against (the register bank's state,
``cfg_req``) and to confirm that each camera error left its toggle set.

The delay goes on the slower nets alone, so the other bits of the word keep
their zero-delay arrival. The next core edge is predicted from the last two
edges, because the half period is rounded to the time precision.

- Fabric reset, no skew: a write of 777 to ``TRIG_PERIOD``, with
  ``rst_ahb_n`` falling 1 ns after the edge at which the register bank
  enters its execute state. The write must be carried out (interface note,
  Clocks and resets).
- Fabric reset with skew: ``req_write`` and ``req_addr[9:0]`` 2 ns behind
  ``req_addr[13:10]`` into the register bank, and a write of 0x123 to
  GAIN[2] of partition 0. The gain must read 0x123, and ``TRIG_PERIOD``,
  ``CTRL``, ``STATUS``, ``CAM_WINDOW``, ``MIN_RUN`` and GAIN[0] must keep
  their values.
- Core reset at a partition: GAIN[0] = 0x155, GAIN[1] = 0x0AB and
  GAIN[7] = 0x0F0 written to partition 1, then a write of 0x2AA to GAIN[7],
  with ``rst_core_n`` falling 1 ns before the first partition edge that
  sees ``cfg_req``, and ``cfg_req`` and ``cfg_we`` 2 ns behind ``cfg_addr``
  and ``cfg_wdata`` at every partition pin. GAIN[0] and GAIN[1] must keep
  their values. GAIN[7] may read either value, since the interface note
  does not say whether a write that the core reset cuts lands.
- Camera reset after an overflow, and after an excess beat: the error
  stops acquisition (``STATUS`` 010 or 001), ``STATUS`` is cleared and
  acquisition started again, and ``rst_cam_n`` falls 1 ns before a core
  edge with the camera-reset level into its core synchronizer 2 ns behind
  the receiver's reset. ``STATUS`` must read 100. The overflow comes from a
  burst of 23 beats that reaches a FIFO held by the padding of an 8-beat
  line. Its lost beats flip the toggle an odd number of times, so it stays
  set for the reset to clear, and the bench checks that it does.

Phase of the skewed fabric reset
--------------------------------

With the write bit and the low address bits late, a fabric reset that falls
1 ns before the edge that enters the execute state only drops the write on
release 1.3's RTL: by the low half of the execute cycle every field reads
0, so neither the settings clock nor a partition request is enabled, and
GAIN[2] keeps 0x0F0 with ``TRIG_PERIOD`` at 1000. The misdirected write
appears when the reset falls 1 ns before the edge that ends the execute
state. The region bits then read 0 in the low half of the cycle, while the
write bit and the local index still hold the gain write, so the settings
clock gate opens and ``TRIG_PERIOD`` takes the data. The bench uses that
phase.

Results
-------

Both targets were run as ``make SIM_THREADS=2 crossing-sims
crossing-sims-case``. Each of the ten runs took 0.1 to 0.2 s in the
simulator, and both targets together 1.5 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing line on release 1.3's RTL (``d8684a1``)
     - Main line (``2806380``)
   * - ``fabric``
     - ``ERROR TRIG_PERIOD reads 0x000003e8 (1000), expected 0x00000309 (777)``
     - ``BENCH PASS 7 checks``
   * - ``fabric_skew``
     - ``ERROR TRIG_PERIOD reads 0x00000123 (291), expected 0x000003e8 (1000)``,
       and GAIN[2] reads 0x0F0
     - ``BENCH PASS 7 checks``
   * - ``partition_skew``
     - ``ERROR GAIN[0] of partition 1 reads 0x00000000 (0), expected 0x00000155 (341)``
     - ``BENCH PASS 4 checks``, GAIN[7] reads 0x2AA
   * - ``camera_overflow``
     - ``ERROR STATUS after the camera reset reads 0x00000006 (6), expected 0x00000004 (4)``
     - ``BENCH PASS 5 checks``
   * - ``camera_excess``
     - ``ERROR STATUS after the camera reset reads 0x00000005 (5), expected 0x00000004 (4)``
     - ``BENCH PASS 5 checks``

``make crossing-sims-case`` passes only if every run fails on the check
named in the runner, so a delay that does not act is caught: without the
skew, the partition and camera runs pass on release 1.3's RTL, and the
skewed fabric run keeps ``TRIG_PERIOD``. The runner was also seen to stop
on a simulator that gives no verdict and on a time-out (exit 2), and to
fail the case target when the release named is the main line (0 of 5 runs
fail).

Unchecked and open
------------------

- Each run uses one skew (2 ns) and one phase, at the standard period.
  Grade 2 is not run.
- Exploratory runs on the main line's RTL, with the delay of the committed
  runs changed in a copy of the runner, are not reproduced by a target. The
  camera overflow run passes with the level 5, 7, 7.5 and 8 ns late, and
  fails from 9 ns with ``STATUS`` 010: the overflow event comes in the cycle
  before the level, stops acquisition, and ``CAM_RESET`` is not set. The
  mask of the main line therefore holds while the level is caught no later
  than one core edge after the toggle. The crossing bound (7.8 ns, 7.1 ns
  at grade 2) lies 43 ps under the core period, and a first synchronizer
  flop that resolves late costs the same cycle, which an RTL simulation
  cannot show.
- The request toggle into the register bank has the same structure: three
  flops against two for the fabric reset level. With that level 9 ns
  behind ``req_toggle`` (exploratory, main line), the bank entered its
  execute state during the fabric reset and carried out the held request
  again, while 2 and 7 ns gave no execution. Because the request fields now
  hold, the repeated transfer is the last one with its data, such as a
  ``STATUS`` clear that would remove an error set since. The acknowledge
  toggle into the slave, against the core reset level, has the same form
  and was not simulated.
- ``cfg_req`` is still cleared at once by the core reset and enables the
  partition's request clock gate, so a reset close to a partition edge
  moves that enable inside its window. The fields behind it hold, so the
  RTL gives a correct write or none, but a glitch or a late resolution of
  the gate is outside what these runs can show. With ``cfg_req`` and
  ``cfg_we`` 5, 7 and 9 ns late, and the fabric skew at 5, 7 and 9 ns, the
  main line passed (exploratory).
- The clock gate cell is the bench's latch model, without cell timing.
