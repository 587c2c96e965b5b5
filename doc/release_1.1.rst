Isernia-FDC release 1.1
=======================

Release 1.1 is commit ``658ad66``. It adds a minimum run length filter to
``fdc_top``, made as a functional ECO on the release 1.0 layout of the top.
The partition ``fdc_slice`` is that of release 1.0, and the top keeps its
outline, pins, supply pins and port budgets, so the chip keeps its
floorplan. A clean checkout of the release commit gave SIGNOFF PASS at both
levels in ``make signoff`` and in the sign-off command's release run
(``make release``), and ``make handoff`` wrote both levels' hand-off views,
which pass their checks. The runs are recorded in ``runs/release_1.1.rst``,
and the ECO in ``runs/eco_1.1.rst``.

Release 1.0 is commit ``4962670``. Its sources stay in the tree as they
were (``rtl/``, ``tb/``, ``model/``, ``tests/`` and the layout scripts), and
make rebuilds its top from them as the base of the ECO. ``make signoff`` on
a checkout of ``4962670`` builds and signs off release 1.0 itself.

What changed
------------

Function (interface note, sections Registers at the top and Minimum run
length):

- ``MIN_RUN`` at 0x001C (RW, 13 bits, reset 0). A run shorter than
  ``MIN_RUN`` takes no run queue entry and no record FIFO entry; it is never
  refused and is not counted as dropped. A run across slice edges is judged
  by its merged length. Each label line is judged by the value in force
  when its first labels reach the run merger, so a write applies from the
  next label line on.
- ``FILTER_COUNT`` at 0x0020 (R): the runs removed since acquisition
  started, saturating at 0xFFFFFFFF, cleared when acquisition starts.
- ``MIN_RUN`` 0 and 1 keep every run. Both addresses gave the ERROR
  response in release 1.0.

The RTL change is ``eco/fdc_top_1_1.patch`` (run merger, register bank, AHB
decode), which also carries the reference model, the vectors and three new
top testbench runs; make applies it to a copy of the frozen sources.

Layout, by the ECO stages in ``flow/fdc_top_eco`` (``runs/eco_1.1.rst``):

- 1,324 cells added (5.9% of the released 22,555, fill aside), 99 removed,
  none moved or resized; 939 released nets (4.1%) routed again and 1,281
  new; wire length 2,328,655 to 2,482,818 um (+6.6%).
- Scan: the 62 new flops are in chains 0 to 2 of ``clk_core``, now 717,
  698, 692 and 682 flops of the top in chains 0 to 3 (4,113, 4,090, 4,088
  and 4,074 with the partitions); chains 4 and 5 are unchanged.
- The new flops hang on leaves of the core tree: 20 leaf buffers were
  copied beside their originals, on the same branches.

Views:

- The top's abstract (``views/fdc_top_eco/fdc_top.lef``) has the outline,
  pins, supply pins and obstructions of release 1.0; 22 antenna values on
  3 pins (``scan_out[4]``, ``trig_strobe[0]`` and one more) changed, as
  ``make handoff-abstract-top`` lists.
- The top's timing models are written again from the ECO's layout.
- The hand-off constraints are now plain SDC for each mode and corner,
  which a stand-alone OpenSTA session reads with the netlist, the Liberty
  and the SPEF; release 1.0 handed over copies that sourced the sign-off
  command's SDC helper.

Also fixed: the documents no longer say that a person did the work, and
``runs/signoff.csv`` is renewed from the 1.1 run.

Delivered
---------

``make handoff`` writes ``build/handoff/fdc_slice`` and
``build/handoff/fdc_top`` as for release 1.0 (``doc/release_1.0.rst``,
section Delivered), the top's folder now from the 1.1 layout and both with
the plain constraints ``constraints/<level>_<mode>_<corner>.sdc``. The 1.1
top's abstract and models are committed in ``views/fdc_top_eco``; the
release 1.0 top's stay in ``views/fdc_top``. ``doc/integration.rst``
carries the new registers and the chain lengths.

Versions
--------

The tools, the flow scripts and the kit are those of release 1.0
(``doc/release_1.0.rst``, section Versions), with the sign-off command at
1.6d.

Known limits
------------

- The run merger's close path loses 2.3 ns of setup slack at the slow
  corner (+2.631 to +0.311 ns), because a closed run's length is compared
  with ``min_line`` before it takes a queue entry.
- The 13 ``min_run`` bits cross from the register bank to the run merger,
  1.3 to 1.8 mm each with their repeaters; the ECO added 154 mm of wire
  (6.6%), 64 mm of it in 76 nets over 0.5 mm.
- The router's own extraction read the ECO's new long nets about 0.25 ns
  better than sign-off's; the ECO's repair keeps 0.5 ns in hand for that.
- The limits of release 1.0 stand (``doc/release_1.0.rst``, section Known
  limits): DRC without density or fill, the strict antenna deck close to
  200, the coupling over the partitions an estimate, the restricted
  Liberty from a newer kit release, and the random-cycle compare points of
  the partition's RTL check.
