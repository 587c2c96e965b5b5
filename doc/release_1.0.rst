Isernia-FDC release 1.0
=======================

Release 1.0 is commit ``4962670``. Isernia-FDC is the fusion
and defect-classification block of a line-scan web inspection processor, on
IHP SG13G2 with a restricted cell list at 127.5 MHz: four hardened
partitions ``fdc_slice`` under ``fdc_top``. A clean checkout of the release
commit gave SIGNOFF PASS at both levels in ``make signoff`` and in the sign-off
command's release run (``make release``), and ``make handoff`` wrote both
levels' hand-off views, which pass their checks. The runs are recorded in
``runs/release_1.0.rst``.

Delivered
---------

For each level, ``make handoff`` writes ``build/handoff/<level>`` from the
signed-off layout:

- the merged GDS, and the final netlist with and without supply pins
- the abstract (LEF) with the pins, the TopMetal1 supply straps, the
  obstructions and each pin's antenna values, and at the top the PLL
  keep-out on every layer from Metal1 to TopMetal1
- timing models (Liberty) at the slow, typical and fast corners, each
  written with only its own corner loaded
- SPEF at the three RC corners
- the ``func`` and ``shift`` constraints
- the cell audit of the final netlist against the restricted list
- a manifest of every file with the command that made it, its checksum,
  the commit and the sign-off run

The top's folder also holds the partition's abstract and models that it
was built and signed off with. The abstracts and models of both levels are
committed under ``views/``, and each level's sign-off run holds them equal
to the ones it builds. ``doc/integration.rst`` is the note for chip
integration.

Versions
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Version
   * - Sign-off command (``signoff``)
     - 1.6d
   * - Synthesis, layout, simulation and equivalence tools
     - as listed in ``tools/README.rst``
   * - OpenROAD (extraction, hand-off checks, pictures)
     - 26Q2
   * - OpenROAD-flow-scripts
     - as installed in ``$FLOW_HOME``
   * - OpenSTA (flat timing)
     - 3.1.0
   * - KLayout
     - 0.30.8
   * - Verilator
     - 5.046
   * - IHP SG13G2 PDK
     - as installed in ``$PDK_ROOT``, change log headed "Unreleased,
       2024-10-14"

Known limits
------------

- DRC ran the kit's main rules at both levels in the release run, and the
  extra rules only in the partition's sign-off run. No density rules were
  run, and the block has no fill; both are left to the chip.
- The strict copy of the kit's antenna deck finds no ratio at 200, but the
  worst stand close to it: 199.94 on a top net at the west edge and 199.15
  inside the partition.
- The coupling between the top's TopMetal1 wires and the partition wires
  below them is in neither level's extraction. ``make coupling-bound`` adds
  an upper estimate to both levels and keeps every worst slack, with up to
  0.72 ns lost at one endpoint that keeps 4.5 ns. Crosstalk noise is not
  analysed, nor the coupling from chip metal on TopMetal2.
- Synthesis and layout use a restricted copy of the cell Liberty cut from a
  newer kit release than the one sign-off times with. The partition's slack
  moved by about 20 ps between them; every figure here is sign-off's.
- The IR drop is static, with ideal supplies at the TopMetal1 pins.
- 603 of the 11,525 compare points of the partition's RTL check rest on
  random cycles rather than proof.
- The design is fixed at ``LANES`` = 2. The plan (section Line budget) gives
  the reason.
- The timing models give the asynchronous inputs (``enc_a``, ``enc_b`` and
  the resets) a setup arc against the clock that samples them. The chip
  times them as asynchronous, as the integration note says.
