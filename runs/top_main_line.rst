Main-line top from the 1.1 RTL
==============================

The main line lays ``fdc_top`` out from the 1.1 RTL with the top flow
(``flow/fdc_top``), on the release 1.0 floorplan: the same die, partition
array, record FIFO SRAMs, keep-out, grid and obstructions. Synthesis gives
18,244 cells (release 1.0: 17,463). Scan chains, the clock tree and the
antenna diodes at the partition pins come from the same scripts as in
release 1.0, run on the new netlist. The figures below are from the
working tree of the commits named, on the final DEF ``684e6e40c72a``; the
clean run that signs the main line off is recorded in the run index.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - trial-14 (``58501ab``)
     - 1.1 netlist through the unchanged top flow
     - sign-off slack +0.151 / +0.090 ns, but the abstract check failed:
       the pin placer moved 84 signal pins within their edge regions
   * - trial-15 (``35708d8``)
     - every signal pin placed on its release 1.0 shape
     - abstract check passes; slack +0.094 / +0.090 ns; the four-state
       check saw ``scan_out[5]`` unknown for 3,934 cycles
   * - trial-16 (``738ef7e``)
     - chain ends skip the AHB read data registers
     - slack +0.114 / +0.093 ns (shift +1.581 ns); four-state check 21 of
       21; abstract check passes

In trial-14 the pin placer, free inside each edge region, gave the scan,
record and AHB pins other slots than in release 1.0, so chip integration
would have had to move its wires. ``pins.tcl`` now reads the release 1.0
abstract (``views/fdc_top_1.0``) and places each signal port on its shape
there. It stops if a port of the netlist is missing from the abstract.

In trial-15 the fabric chain ended on ``u_ahb_slave.ahb_hrdata[4]``. The
four-state check reads a gain word that was never written, which the SRAM
model returns as unknown, so the register and ``scan_out[5]`` behind it
became unknown in functional mode. The chain now ends on ``ack_sync``.

Filter placement
----------------

Global placement, timing-driven, puts the filter where its data flows.
Mean places of the registers in the final layout (um, the die is
3,349.92 x 2,832.48):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean place
   * - ``u_regs.min_run`` (register bank, south strip)
     - 13
     - (1,931, 88)
   * - ``u_run_merge.min_line``
     - 13
     - (2,932, 501)
   * - Closed runs of the encoders, slices 0 to 3
     - 54 to 55 each
     - (2,939, 607), (2,951, 993), (2,884, 1,310), (2,911, 809)
   * - Run queues, slices 0 to 3
     - 220 to 224 each
     - (3,102, 598), (3,105, 914), (2,939, 1,299), (3,014, 768)

The encoders, their queues and ``min_line`` share the east column beside
the merger, so the compare of a closed run's length with ``min_line`` sits
between an encoder and its queue. The long wire is the one from
``MIN_RUN`` in the south strip to ``min_line``, which has a whole cycle and
keeps more than 4 ns at the slow corner. In the release 1.1 ECO the new
compare cells were placed at the medoid of their drivers and loads, away
from the queues, and the close path lost 2.3 ns.

Filter paths
------------

``make top-paths`` times the hand-off netlist, SPEF and plain SDC of each
mode and corner in OpenSTA with sign-off's Liberty. Worst slack in ns; the
release figures are those of the release 1.1 ECO record.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Close path setup, 1.0 / 1.1 / main
     - Close path hold, 1.0 / 1.1 / main
     - ``MIN_RUN`` to ``min_line``, setup / hold
     - ``min_line`` fan-out, setup / hold
   * - func, slow
     - +2.631 / +0.311 / +1.748
     - +0.583 / +0.530 / +0.468
     - +4.051 / +2.015
     - +1.353 / +0.549
   * - func, typical
     - +4.586 / +3.174 / +4.091
     - +0.342 / +0.315 / +0.277
     - +5.522 / +1.161
     - +3.847 / +0.316
   * - func, fast
     - +5.677 / +4.785 / +5.394
     - +0.200 / +0.186 / +0.163
     - +6.337 / +0.696
     - +5.185 / +0.182
   * - shift, slow
     - +43.524 / +41.205 / +42.641
     - +0.583 / +0.530 / +0.468
     - +44.944 / +2.015
     - +42.246 / +0.549
   * - shift, typical
     - +45.479 / +44.067 / +44.984
     - +0.342 / +0.315 / +0.277
     - +46.415 / +1.161
     - +44.740 / +0.316
   * - shift, fast
     - +46.570 / +45.678 / +46.287
     - +0.200 / +0.186 / +0.163
     - +47.230 / +0.696
     - +46.078 / +0.182

The close path gets back 1.4 of the 2.3 ns that the ECO lost. It stays
0.9 ns short of release 1.0 because the compare now sits on it. The worst
``min_line`` fan-out path at the slow corner ends in the record stage's
compare and the record FIFO's free count.

Other figures
-------------

- Scan chains: the four core chains hold 697, 697, 697 and 698 top flops
  ahead of the partition chain, the camera chain 852 and the fabric chain
  92 (release 1.1: 717, 698, 692 and 682 core, 852 and 92).
- Trigger outputs: worst slack +2.948 ns at the slow corner
  (``make top-trigger-report``; release 1.0 +3.19, release 1.1 +2.83).
- Layout gate on the final DEF: setup +0.095 ns, hold +0.079 ns; sign-off's
  slack check +0.114 ns and +0.093 ns (``--only slack,electrical,clocks``).

What was not checked here
-------------------------

The figures of this record come from working-tree builds, with the
sign-off command run only on slack, electrical and clock checks. The whole
sign-off, the coupling bound and the strict antenna deck on this layout
are in the records that the run index names.
