Release 1.1 ECO of the top
==========================

Release 1.1 adds the minimum run length filter to ``fdc_top`` as a
functional ECO on the release 1.0 layout. The stages are
``flow/fdc_top_eco`` (``make eco-finish``):

- base: the release 1.0 top, rebuilt by the frozen sources, must match the
  released DEF's sha256 (``25f8dc4708a6...``, ``flow/fdc_top_eco/base.sha256``);
  it is read into a database with the grid script's supply rules;
- target: the 1.1 RTL's synthesis, with every released flop turned into the
  same scan flop at the same chain position as in the release;
- change: the router's netlist update takes the design to that netlist;
  new cells start beside the cells they join and are legalized with every
  released cell locked; new flops join the chain just ahead of the nearest
  released flop of their domain, and a leaf of their domain's tree with room
  or a copy of the nearest leaf buffer on the same branch; the changed nets
  are repaired on global routes and routed again;
- repair: routed timing repair of the new cells and the nets they touch,
  against an exact extraction, with 0.5 ns of setup margin;
- timing: the release's own timing ECO (``flow/fdc_top/eco.tcl``) unchanged,
  then fill, the final database, the GDS merge.

Closure
-------

Each trial below is the whole chain of stages on the same base, in the
working tree, judged by ``signoff run --only slack,electrical`` (and
``frozen`` where named), the first one by the router's own figures. The
rows are trials 6 to 13 of ``runs/README.rst``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Finding
   * - trial-6
     - new cells where the netlist update puts them, the release's timing ECO alone
     - -3.92 (router's own figure)
     - +0.09 (router)
     - The update puts a new cell at the mean of its pins, which for logic that joins the four partitions lies over a partition; 240 of 833 new cells legalized over 100 um from their neighbours, and new flops joined full leaves (9 sinks)
   * - trial-7
     - start at the mean of the standard cells a cell shares a net with, leaf copies, repair on global routes
     - -0.023
     - +0.096
     - frozen placement: the timing ECO moved 406 released cells
   * - trial-8
     - released cells locked through all repairs
     - -0.088
     - +0.096
     - two slew misses (2.54 ns); a D-input mux of ``min_line`` sat beside ``min_run`` in the south strip, 1,000 um from its flop
   * - trial-9
     - median of all neighbours, repair of the whole design with 20% slew and capacitance margins
     - -0.514
     - +0.096
     - 17 endpoints; the repair buffered released nets far from the change (repeaters at the west edge), and the ``min_line`` muxes stayed by ``min_run``, because the high-fanout enable was left out of the median
   * - trial-10
     - median of the cells driving a cell's inputs and of those its output drives, repair fenced to the changed nets
     - -0.194
     - +0.096
     - medians of x and y taken apart put cells over a partition; 75 cells legalized over 12 rows away; one capacitance miss (315 fF)
   * - trial-11
     - start on the neighbour nearest to all the others (medoid)
     - -0.090
     - +0.096
     - three ``u_regs.rdata`` endpoints; the router read +0.150 where sign-off read -0.090
   * - trial-12
     - routed repair on an exact extraction, 0.25 ns margin
     - -0.006
     - +0.105
     - one endpoint; the router's figure stays about 0.25 ns above sign-off on these long new nets
   * - trial-13
     - margin 0.5 ns, then the grid script's supply rules set again on the base
     - +0.169
     - +0.105
     - with the margin alone, slack passed and grid and drop failed (fill and the new cells off VDD and VSS, since a DEF carries no supply rules); with the rules, slack, electrical, frozen, grid, power, drop and antenna pass

Footprint
---------

``make eco-footprint`` in run signoff-658ad66, the final layout against the
released DEF (fill counted apart):

.. code-block:: text

   cells (fill aside): released 22555, after the ECO 23780
     added    1324 (5.87% of the released cells)
     removed  99 (0.44%)
     moved    0
     resized  0
   fill cells: released 373612, after 369779, 365905 of them unchanged in name, master and place
   nets: released 22835, after 24049
     routed again 939 (4.11% of the released nets)
     new          1281
     removed      67
   wire length: released 2328655 um, after 2482818 um (+154163 um, +6.620%)

Of the 1,324 new cells, 833 come from the netlist update (the filter, the
two registers, the wider decode and read mux), 20 are copies of leaf clock
buffers and the rest are buffers and sizes of the repairs. The 99 removed
cells are the decode and read-mux gates that the update replaced; the
sign-off configuration lists them under ``[frozen]``. No released cell
moved or changed size. Fill was taken out and placed again around the new
cells, and 98% of it is unchanged.

Of the added wire, 64 mm is in 76 new nets over 0.5 mm long, most of them
the repeated wires of the 13 ``min_run`` bits from the register bank (south
strip) to the ``min_line`` muxes in the run merger (east column), 1.3 to
1.8 mm each. ``FILTER_COUNT`` and its adder were placed by the register
bank, so only the four bits of ``filter_step`` cross from the merger. The
other 1,659 changed nets add about 115 mm, 70 um each on average.

The scan chains take the 62 new flops: chains 0 to 3 have 717, 698, 692 and
682 flops of the top (681, 682, 682 and 682 before); chains 4 and 5 are
unchanged. ``build/fdc_top_eco/scan/chains.txt`` is written again, and the
shift simulation passes on every chain.

Paths through the new logic
---------------------------

``make eco-paths`` in the working tree at ``466afa9``, on the same final DEF
as signoff-658ad66 (``d57cd4936427``): OpenSTA on the hand-off netlist, SPEF
and plain SDC, with
sign-off's Liberty, worst slack in ns of paths through the new cells' outputs
and of the run merger's close path (closed runs into the run queues), the
latter also on the release 1.0 top:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - New logic, setup
     - New logic, hold
     - Close path setup, 1.0 / 1.1
     - Close path hold, 1.0 / 1.1
   * - func, slow
     - +0.243
     - +0.347
     - +2.631 / +0.311
     - +0.583 / +0.530
   * - func, typical
     - +3.146
     - +0.205
     - +4.586 / +3.174
     - +0.342 / +0.315
   * - func, fast
     - +4.046
     - +0.129
     - +5.677 / +4.785
     - +0.200 / +0.186
   * - shift, slow
     - +0.243
     - +0.347
     - +43.524 / +41.205
     - +0.583 / +0.530
   * - shift, typical
     - +3.492
     - +0.205
     - +45.479 / +44.067
     - +0.342 / +0.315
   * - shift, fast
     - +5.199
     - +0.129
     - +46.570 / +45.678
     - +0.200 / +0.186

The worst new-logic setup path at slow is the AHB read of a local register
into ``u_regs.rdata[21]`` (a crossing held to 7.8 ns), through the wider
read mux. The close path loses 2.3 ns at slow, because a closed run's
length is now compared with ``min_line`` before it takes a queue entry;
``min_line`` reaches the four encoders from the middle of the merger
column.

What was not checked
--------------------

- The router's extraction read the new long nets about 0.25 ns better than
  sign-off's; the repair's 0.5 ns margin covers that on this layout and
  would need checking again after another ECO.
- Crosstalk on the new nets was not analysed, as for the rest of the block.
