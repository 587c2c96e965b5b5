Top placement without and with timing-driven placement
=======================================================

The first placement of ``fdc_top`` at full size missed setup at the slow
corner by far. The worst paths ran from the camera FIFO's read side to
``u_slicer.pix_data``, and from there to the partition pixel pins.

.. code-block:: text

   WNS -2.13 ns, TNS -175.85 ns (slow corner, placement, ideal clocks)
   u_cam_fifo read data -> u_slicer.pix_data: 5.9 mm of wire for 1.2 mm of distance

The camera receiver, FIFO and slicer sit in the 150 um west strip, and the
placer spread their cells along the whole strip, so each net ran up and down
it. The cause was wire length, not logic depth.

Timing-driven global placement was turned on for the top, which pulls the
cells of critical nets together along the strip. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS (slow)
     - Hold WNS (fast)
   * - placement, timing-driven off
     - -2.13 / -175.85 ns
     - not read
   * - placement, timing-driven on
     - 0.000 / 0.000 ns (worst +0.18)
     - +0.068 ns

Both runs used the synthesized top netlist of the same RTL and the partition
abstract written after the partition's global route. Hold at the placement
stage is read with ideal clocks, so it says little until the tree exists.
