Top layout at speed grade 2
===========================

The top is laid out against grade 2's constraints (core clock 7.143 ns,
setup uncertainty 0.214 ns, crossing bound 7.1 ns) and has to sign off at
both grades on that one layout. Synthesis keeps release 1.2's netlist and
its standard constraints. Until the partition's grade 2 views are ready,
the top reads release 1.2's partition views, so the partition clock pins'
``min_period`` item of the grade 2 run is left aside here.

Each trial is judged with ``signoff run --only slack,electrical,clocks`` at
both grades, and the path classes are timed with ``make top-classes`` on the
final DEF and the SPEF of that sign-off run (``flow/fdc_top/grade_classes.tcl``,
summary in ``classes_GRADE/summary.txt`` of the run folder). All run folders
are under ``/var/cache/isernia-fdc/wt-top2``.

Trial 1: the layout against grade 2's constraints
-------------------------------------------------

Only the flow's constraints changed (commit ``11477da``). The layout took
2 minutes with 4 threads and has 20,453 cells (397,274 um2 of standard
cells, against 400,297 um2 in release 1.2's sign-off record).

The grade 2 run ``so_g2_t1`` fails setup at the slow corner by 0.468 ns,
on 64 of 8022 endpoints, all of them record FIFO reads. Built against the
shorter period, the record outputs and the AHB crossing now pass, which on
release 1.2's layout missed by 0.329 and 0.301 ns. The standard run
``so_std_t1`` passes slack, electrical and clocks (setup +0.210, hold
+0.091 ns).

Slack by class in ns, setup at slow, typical and fast, hold at the same
corners, grade 2 against the standard grade:

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Grade 2
     - Standard
   * - record FIFO read, ``u_rec_lo`` ``B_DOUT`` to ``read_data``
     - setup
     - -0.385 / +2.578 / +4.258
     - +0.293 / +3.256 / +4.936
   * - record FIFO read, ``u_rec_hi`` ``B_DOUT`` to ``read_data``
     - setup
     - -0.468 / +2.533 / +4.240
     - +0.210 / +3.211 / +4.918
   * - record FIFO reads, both
     - hold
     - +6.224 / +3.695 / +2.240
     - same
   * - ``rec_tdata`` and ``rec_tlast`` outputs
     - setup
     - +0.986 / +1.645 / +2.006
     - +1.664 / +2.323 / +2.684
   * -
     - hold
     - +1.072 / +0.646 / +0.414
     - same
   * - ``rec_tready`` into the ``rec_tdata`` registers
     - setup
     - +0.119 / +1.087 / +1.629
     - +0.797 / +1.765 / +2.307
   * -
     - hold
     - +0.663 / +0.378 / +0.227
     - same
   * - AHB read crossing ``req_addr`` to ``u_regs.rdata``
     - bound
     - +0.529 / +3.201 / +4.710 (7.1 ns)
     - +1.229 / +3.901 / +5.410 (7.8 ns)
   * - ``label_invalid``, from ``u_cam_fifo.read_ptr``
     - setup
     - +2.271 / +4.110 / +5.132
     - +2.949 / +4.788 / +5.810
   * -
     - hold
     - +0.810 / +0.460 / +0.267
     - same
   * - partition ``pix_valid`` and ``cfg_req`` pins
     - setup
     - +1.203 / +3.524 / +4.739
     - +1.881 / +4.202 / +5.417
   * -
     - hold
     - +1.800 / +1.030 / +0.618
     - same
   * - all other logic
     - setup
     - +0.132 (slow)
     - +0.810 (slow)
   * -
     - hold
     - +0.281 / +0.163 / +0.091
     - same
   * - read registers' outgoing paths
     - setup
     - +4.982 (slow)
     - +5.660 (slow)
   * -
     - hold
     - +0.434 / +0.251 / +0.141
     - same
   * - shift mode
     - setup
     - +0.530 (slow, the AHB crossing)
     - +1.230
   * -
     - hold
     - +0.281 / +0.163 / +0.091
     - same

The tightest other path at grade 2 is the partition clock gate's enable
from the partition reset synchronizer
(``u_slice_reset.stage2`` to ``u_partition_clock.g_slice[1].u_gate.u_cell/GATE``),
timed against the gate's early clock. The worst hold of the layout is an
SRAM input (``u_rec_lo`` ``B_ADDR[7]``, +0.091 ns at fast), and the fast
shift hold out of the read registers is a scan path
(``read_data[56]`` to ``write_data[37]/SCD``, +0.141 ns).

Record FIFO SRAM clocks against their read registers, late arrival in ns
(read registers minimum / mean / maximum):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``u_rec_lo`` clock pins
     - its read registers
     - ``u_rec_hi`` clock pins
     - its read registers
   * - slow
     - 4.113
     - 4.150 / 4.153 / 4.157
     - 4.183
     - 4.144 / 4.149 / 4.155
   * - typical
     - 2.547
     - 2.570 / 2.573 / 2.576
     - 2.583
     - 2.566 / 2.569 / 2.573
   * - fast
     - 1.670
     - 1.686 / 1.688 / 1.691
     - 1.684
     - 1.684 / 1.686 / 1.688

Both SRAMs are clocked with their read registers, within 40 ps, so the
whole 6.95 ns access (slow, late derate) lands in one period. The core
registers see the clock at 3.908 / 4.132 / 4.340 ns at slow (sign-off's
sink rows, skew 0.432 ns).
