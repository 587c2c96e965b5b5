Partition back end and sign-off
===============================

The first clock tree of ``fdc_slice`` had 796 to 871 buffers in up to 26
levels, with latencies from 1.39 to 2.20 ns and 815 ps of skew for about
3,300 registers and 16 clock gates. The tree builder had no skew bound and
spent skew on data paths, building chains of single-fanout buffers at the
root and above the leaves. The clock gates were not the cause, and the
buffer distance setting had no effect (the builder raised it to 151 um).

The skew was bounded at 0.15 ns in the tool's layout include, the cluster
size of 8 was kept for the Liberty fanout limit, and ``scan_en`` was given
its port budget in the flow, where it was untimed and buffered for fanout
alone.
Metal5 straps were restored between the TopMetal1 straps, midway between
rails. Routing, antenna repair, fill without decap and the GDS were added as
stages.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Before
     - After
   * - buffers
     - 871
     - 667
   * - levels
     - 26
     - 9
   * - latency
     - 1.39 to 2.20 ns
     - 1.29 to 1.42 ns
   * - skew (sign-off)
     - not run
     - 0.172 ns
   * - clock-pin slew (sign-off, typical)
     - not run
     - 68.7 ps

Two sign-off failures on the way were fixed in the flow: a netlist older
than the RTL (the rtl check), and ``scan_in[3]`` reaching a flop without a
port buffer (electrical). ``scan_mode`` is listed as an unread input of the
partition, with its reason. The whole run then passed:

.. code-block:: text

   SIGNOFF PASS fdc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns 0.307  hold_slack_ns 0.047  ir_drop_pct 0.043  utilisation_pct 61.7
   drc_violations 0  router_violations 0  power_mw 26.1

Not run: the kit's density rules. 604 of 11,525 compare points of the rtl
check rest on random cycles rather than proof.
