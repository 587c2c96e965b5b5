Isernia-FDC layout checks
=========================

Each level of the block is checked at every layout landing in two ways
before the sign-off run. The equivalence step proves that the netlist of the
newest layout database still matches the RTL. The flow gate looks at the
newest layout DEF for faults that the sign-off run would only find much
later. Both work at ``fdc_slice`` and at ``fdc_top``, and both write under
``build/ci_checks/``.

Equivalence
-----------

The netlist is written from the newest stage database of the level with the
router and compared with the RTL in functional mode. Scan is inserted in
layout and is absent from the RTL, so ``scan_en`` and ``scan_mode`` are held
at 0 and the ``scan_out`` ports are taken off both sides. At the top the
partition is a black box on both sides and is proved at its own level.

The step passes only when the checker reports the two designs equivalent. An
undecided proof, a time-out or a refused input fails. The tools, the job
settings and the exit codes are described in the tool notes, section
Equivalence.

============================  ==============================================
Target                        What it proves
============================  ==============================================
``make equiv-slice``          partition netlist equals its RTL
``make equiv-top``            top netlist equals its RTL, partitions boxed
``make equiv-slice-case``     an inverted ``lbl_valid`` is found (exit 1)
============================  ==============================================

Note that the checker is run with ``control_rule: off`` at the top, because
it has three clocks. Glitches and clock-domain crossings are therefore not
covered by this step. Crossings are judged by the sign-off run.

Flow gate
---------

``scripts/flow_gate.py`` runs ``scripts/flow_gate.tcl`` in the router on the
newest of ``placed.def``, ``cts.def``, ``grt.def``, ``routed.def`` (or
``route.def``) and ``final/LEVEL.def`` of the level. It reads the level's
functional SDC of grade 2 (``make gate-standard`` reads the standard
grade's) and the slow and fast libraries (at the top also the partition's
LEF and timing views), and prints one line per item and a last line
``N passed, M failed``. It exits 1 when an item fails.

=================  ==========================================================
Item               Fails when
=================  ==========================================================
macros_in_die      a macro lies partly outside the die
macro_overlap      two macros overlap
placement          ``check_placement`` finds an illegal cell
power_grid:NET     ``check_power_grid`` finds a supply shape unconnected
unrouted_nets      a net of two or more pins has no wire (routed DEF only)
router_drc         the router's DRC report lists a violation, or is missing
                   (routed DEF only)
setup_slack        worst setup slack at the slow corner is negative
hold_slack         worst hold slack at the fast corner is negative
extraction         a routed DEF gives no SPEF, or its capacitance unit
                   cannot be scaled (routed DEF only)
=================  ==========================================================

Clocks are propagated for every DEF after ``placed.def``. Parasitics are the
placement estimate up to global routing. A detail-routed DEF is extracted as
sign-off extracts it: the kit's pattern rules and cut resistances, once at
nominal, with the capacitance scaled by 1.12 for the slow corner (maximum
RC) and 0.88 for the fast one (minimum RC). Each corner is timed in a
session of its own, with the parasitics read before and after the SDC, and
with the flow platform's cell Liberty, which sign-off times with. On the
final layouts of run signoff-406746e the gate reads within 18 ps of
sign-off. A missing input, a router crash or a missing or unparsed finding
is a failure too.

Negative slack is accepted while it is an open item. A row in
``signoff/pending`` whose key is ``LEVEL:slack`` or
``LEVEL:slack:setup...`` (``hold`` likewise) covers the level, with ``*``
allowed in the name and item as the sign-off run allows. An absent file has
no rows. A row that does not read as ``KEY  reason`` fails the gate.

Unconstrained endpoints and constraints that match nothing are left to
``signoff run --early``, which checks them at every landing.

``make gate-slice-case`` places the second SRAM of the partition onto the
first in a copy of ``placed.def``, and passes only if the gate fails.

Main line and release 1.1
-------------------------

On the main line both steps judge the top that the top flow lays out from
the RTL, in ``make ci`` (``make gate-top``, ``make equiv-top``) and, for
equivalence, in ``make signoff``. Release 1.1's top was a functional ECO of
the release 1.0 layout, with a gate and an equivalence step of its own.
Those stay at ``658ad66``, and the record "Release 1.1 from a clean checkout
of 658ad66" in the runs folder gives their results.
