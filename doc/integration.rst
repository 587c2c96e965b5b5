Isernia-FDC integration notes
=============================

``fdc_top`` is delivered to the chip as one hard block. It contains the four
hardened ``fdc_slice`` partitions, and the chip sees only the top's views and
pins. The outline is about 3,350 x 2,830 um (estimate), with the PLL keep-out
in the north-east corner.

Views
-----

The views below are the hand-off set. They are built under ``build/`` from a
clean checkout, and none of them is committed. Today the partition's LEF
abstract and Liberty models are built from its globally routed database,
and the top's GDS, routed netlist and SPEF are not built yet.

=================  ==========================================================
View               Contents
=================  ==========================================================
GDS                ``fdc_top`` with the partitions and SRAMs merged in
Netlist            Verilog of the routed top and of the partition
LEF                abstract with the outline, pins, supply pins and
                   blockages
Liberty            timing model at the slow (1.08 V, 125 C) and fast corners
SPEF               parasitics of each level
SDC                constraints of the ``func`` and ``shift`` modes
Cell audit         instances by cell at each level, all on the restricted list
=================  ==========================================================

Every port is registered beside its pins, so the arcs of the Liberty model
end at the top's flops next to them.

Supply
------

The block has one supply, VDD and VSS. Both are exposed as vertical
TopMetal1 straps on an 84 um pitch that run north to south over the block,
and stop at the PLL keep-out. The chip connects them with its own TopMetal2,
which the block leaves free everywhere. The SRAM array supply
(``VDDARRAY!``) is tied to VDD inside the block.

The block is designed for a static drop within 3% of the supply, counted
from its TopMetal1 pins (1.5% in the partitions and 1.5% in the top). The
drop in the chip's grid up to those pins is not part of that figure.

Keep-out
--------

The north-east corner holds a 500 x 500 um keep-out for the chip's
camera-receiver PLL. The block places no cell and draws no signal or supply
metal there, on any layer from Metal1 to TopMetal1. It is about 40 um clear
of the nearest partition.

Pins
----

======  ========================================================  =====  ==============
Side    Ports                                                     Count  Clock
======  ========================================================  =====  ==============
West    ``clk_cam``, ``rst_cam_n``, ``cam_data``, ``cam_valid``   83     ``clk_cam``
East    ``rec_tdata``, ``rec_tvalid``, ``rec_tlast``,             67     ``clk_core``
        ``rec_tready``, below the keep-out
South   ``clk_ahb``, ``rst_ahb_n``, ``ahb_*``                     99     ``clk_ahb``
South   ``clk_core``, ``rst_core_n``, ``scan_en``,                16     ``clk_core``
        ``scan_mode``, ``scan_in``, ``scan_out``
North   ``enc_a``, ``enc_b``, ``trig_line``, ``trig_strobe``,     6      ``clk_core``
        at the west end                                                  (encoder async)
======  ========================================================  =====  ==============

The port budgets are in the plan, section Targets. The ports and what they
carry are in the interface note, section Top ports.

Clocks and resets
-----------------

- ``clk_core`` (127.5 MHz), ``clk_cam`` (100 MHz) and ``clk_ahb`` (50 MHz)
  are asynchronous to each other. Every crossing is synchronized inside the
  block, so the chip needs no relation between them.
- ``enc_a`` and ``enc_b`` may change at any time. They pass two-flop
  synchronizers inside.
- Each reset is asserted asynchronously and released inside the block on its
  own clock. It must stay low for at least 100 ns (interface note, section
  Clocks and resets), with its clock running. The resets may come in any
  order and may overlap.
- The AHB slave holds ``ahb_hreadyout`` low while it is in reset, which is
  from the fall of ``rst_ahb_n`` until two ``clk_ahb`` cycles after its rise.
  AHB-Lite asks for HREADYOUT high during reset. We keep it low so that a
  transfer started right after the release waits instead of ending OKAY
  before the slave can see it. On a shared bus the interconnect must not
  take this low level as a stalled data phase of another slave.
- In functional use ``scan_mode`` and ``scan_en`` are tied to 0.
- For test, every clock runs at 20 MHz with ``scan_mode`` and ``scan_en`` at
  1. There are six chains. Chains 0 to 3 are on ``clk_core``, chain 4 on
  ``clk_cam`` and chain 5 on ``clk_ahb``, and ``scan_mode`` passes the resets
  straight from the pins.

What is estimated
-----------------

No level has been signed off, and the hand-off views are not all built.
Until they are, these figures come from the plan:

- the outline, the partition size (1,314 um) and the channel widths,
- the cell counts (26,000 per partition, 18,000 at the top),
- the static IR drop and the power, which need a routed layout and a workload
  simulation,
- the SRAM read margin at the slow corner (about 0.3 ns).

The README gives the measured results against the targets once runs exist,
and says whether the block is signed off.
