Top closure: partition pin diodes, content stamps and the sequencer
===================================================================

Antenna at the partition pins
-----------------------------

The top's whole run signoff-6e1fe67 failed one antenna item, a pixel net
into ``u_slice3/pix_tag[2]`` at a ratio of 209 on Metal4. The cause was a
class, not one net. Pixel pins on the column channel have no top row for a
diode, and the partition's port buffer for that pin sat 582 um inside the
partition, so 116 um2 of partition Metal3 hung on the pin with no diffusion.
The abstract gave that pin a gate area but no diffusion area, so the top's
antenna repair could not see the problem.

Every partition input but the clock now gets an ``sg13g2_antennanp`` inside
the partition beside its pin, and its port buffer moves there too. The
abstract writer gives each pin the diffusion on its net, and the views step
stops if an input other than the clock has none (on the old layout it
stopped on 72 inputs). The top places diodes only at the partitions' clock
pins and at the top gates that partition outputs drive, and stops if a
partition input has neither. The ECO's own antenna estimate, which read the
failing net at about 150, is gone.

.. code-block:: text

   views: 133 pins carry diffusion area in the abstract
   partition antennas: 360 partition inputs with their own diode, 4 diodes at the others, 169 at gates that partitions drive

The first top run after the change read a stale copy of the abstract,
because the new content stamps did not copy it before the synthesis stage.
Its partition step stopped on 38 unprotected pixel inputs, as it should.

Content stamps
--------------

The top's stages were stamped by file time, so a clean checkout and an
incremental build of one commit gave different layouts. Each top stage is
now keyed by a checksum of its settings and inputs, as the partition's
stages are, with the thread count pinned in the stamp.

The sequencer
-------------

The plan put the sequencer at the north end of the west strip, below the
encoder and trigger pins. Placement put it in the south strip and the east
column. The macro placer's notch blockage over the north half of the west
strip was named as the cause, but on the present flow that blockage is not
made before placement, and without it the sequencer still goes south: its
configuration, reset tree and fraction consumers are there.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sequencer centre (um)
     - Trigger path wire (mm)
     - Trigger output slack, slow (ns)
     - Note
   * - signoff-6e1fe67 (before)
     - 2,768, 119
     - 5.1 to 5.6
     - 2.10 to 2.26
     -
   * - whole sequencer moved under the pins
     - north-west strip
     - not routed
     - not routed
     - 945 paths failing by up to 8.45 ns at placement, 12,122 buffers
       added, global route overflow 557,687 tracks
   * - sequencer left to placement
     - 2,797, 141
     - 4.6 to 5.0
     - 0.41 to 1.92
     -
   * - trigger registers and encoder synchronizers under the pins, with a
       port buffer each (final)
     - 2,774, 173
     - 0.26 to 1.04
     - 2.58 to 2.90
     - global route overflow 1 track, settled by the router

Wire is summed over the nets from the port to its register, branches
included, so the 1.04 mm of ``trig_strobe[0]`` holds the register's other
loads in the sequencer. The encoder inputs reach their first synchronizer
stage over 17 and 89 um, against 5.1 and 5.4 mm before.

The first whole run with the registers under the pins failed the
port-buffer check on ``cam_data[8]``, ``enc_a`` and ``enc_b``: timing repair
had taken their port buffers out. The moved ports now get a buffer each, and
the ECO puts a buffer at the pin of any input port that repair left without
one (six on the final layout). The figures come from ``make top-trigger-report``
on each routed top, at the slow corner with maximum RC.
