ECOs
====

Revision B of the block is made by an ECO script, ``eco/revision_b.tcl``,
on revision A's routed database before fill. Revision A's floorplan, macros,
pins, power grid and clock-tree topology stay as they are, and both
revisions ship.

Releases 1.1 to 1.3 were ECOs on release 1.0's routed layout: the term
switch (TERM_OFF) in release 1.1, the spare cells in release 1.2 and
LMS_HOLD, drawn from the spares in metal and vias, in release 1.3. Release
2.0 synthesizes the RTL of release 1.3, TERM_OFF and LMS_HOLD included, and
lays it out anew on release 1.0's floorplan with the flow, in which the
spare cells are a stage of their own (the layout document, Spare cells). The scripts and make targets
of those older ECOs are therefore no longer in this tree. Each of those
releases is rebuilt from its own commit, as the release notes describe
(Rebuilding 1.0 to 1.3), and run records 06 to 08 give their results.

Revision B
----------

Revision B takes the reliability group's fast-corner and aging limits:

================================  ===========  ===========
Limit                             Revision A   Revision B
================================  ===========  ===========
Hold uncertainty                  5 ps         10 ps
Data transition                   120 ps       90 ps
Clock transition                  80 ps        60 ps
Setup uncertainty                 27 ps        27 ps
Instances touched by the ECO      none         at most 3%
Largest move of a cell            none         2 um
================================  ===========  ===========

The limits stand in ``constraints/func_b.sdc`` and
``constraints/shift_b.sdc``, which read revision A's constraints and then
tighten them. The sign-off configuration ``signoff/reggiano_b.toml`` holds
the hold uncertainty of 10 ps as well. It cannot hold the data transition,
because the included limits already set it to 120 ps, so sign-off takes the
90 ps limit from the constraints.
Setup must still close at SS, and hold must close at SS and FF in both
modes.

Running the ECO
---------------

Build revision A with ``make layout``, then run::

  make eco-b
  make eco-report

``make`` alone builds both revisions. The ECO reads these files of revision
A and writes these in ``build/eco_b/``:

=================================  ==============================================
File                               Content
=================================  ==============================================
``build/flow/7_spares.odb``        revision A's routed database with its spares,
                                   before fill (input)
``build/flow/8_final.spef``        revision A's parasitics (input), linked as
                                   ``build/eco_b/start.spef``
``reggiano_b.odb``, ``.def``       revision B's database and routed DEF
``reggiano_b.v``                   netlist, fill and decap left out
``reggiano_b.spef``                parasitics, extracted as sign-off extracts them
``reggiano_b.gds``                 layout, merged with ``scripts/merge_gds.py``
                                   as for revision A
``touched_cells.txt``              instances added, resized or moved (``make
                                   eco-report``)
=================================  ==============================================

The parasitics of the final layout serve as the start's, because fill adds
no wire. ``make views-b`` builds the hand-off views of revision B from these
files into ``build/eco_b/views/`` (the integration notes). To run the ECO
on another revision A layout, set ``FLOW_DIR`` to its build folder, and
``ECO_DIR`` for the outputs.

``make signoff-b`` signs off these outputs, with its reports in
``build/signoff_b/``. It runs::

  signoff run signoff/reggiano_b.toml --out build/signoff_b

Its frozen table compares revision B with revision A's final DEF
(``build/flow/final/reggiano.def``) and keeps the pins, their order, the
outline, the logic, the clock tree, the placement and the layers V7, M8, V8
and M9. The cells that the ECO resized or moved stand under ``except``, as
``touched_cells.txt`` lists them, so the list must be drawn again whenever
the ECO touches other cells.

What the script does
--------------------

The script reads both corners and the revision B functional constraints,
with ``scan_en`` left free as in revision A's layout steps, and takes
revision A's parasitics from the sign-off extraction (``build/eco_b/start.spef``).
It then makes these edits, in this order:

1. Clock drivers whose net has a pin above 54 ps are resized in place: each
   keeps its origin and grows east. The data cells in the way are pushed
   east, each against the next, until a gap takes up the overlap. A size is
   refused when that chain meets a tap, a clock cell, a spare, a fixed or
   multi-row cell or the end of the row, or when a data cell would end more
   than 2 um from its place in revision A. The driver takes the first
   stronger cell that fits, and keeps its cell when none fits. Up to four
   rounds are run, because a larger buffer loads its own driver.
2. Every clock cell is marked dont-touch, and every other placed cell is
   locked, so that the repairs add cells but move and resize none. Every
   spare and its tie nets are dont-touch, and the script stops at the end
   if a spare has moved, changed size or connection, or gone.
3. Data transitions are repaired with an 8% margin.
4. Hold is repaired at both corners against 14 ps of uncertainty. The
   ports count from the same clocks in both modes, so the functional
   constraints cover the shift paths too.
5. The new cells are legalized within 1 um in x and in y, with every clock
   cell, spare and pushed data cell held. The script stops if a clock cell
   has left its origin.
6. The wires of every net whose pins changed are removed, and the nets are
   routed again by an incremental global route and a detailed route.
7. The empty sites are filled, the supplies are joined and checked, and the
   database, DEF and netlist are written.

The clock buffers are taken in this order of size: BUFx2, BUFx3, BUFx4,
BUFx6f, BUFx8, BUFx10, BUFx12, BUFx12f, BUFx16f and BUFx24, and the clock
gates from ICGx1 to ICGx5, each in its own threshold voltage. After the
larger sizes comes the same size at a faster threshold voltage (RVT, then
LVT, then SLVT), which has the same footprint. That serves a driver that
abuts a tap at the end of its row, such as an SRAM clock buffer, where no
larger size fits in place. A driver whose size is missing from the ladder
cannot grow, and its net keeps its slew.

The extra 4 ps of hold uncertainty cover the difference between the ECO's
own timing and sign-off's. A hold margin just under zero keeps the hold
repair from padding endpoints that already meet the limit, which would
otherwise add several thousand buffers.

Report
------

``make eco-report`` times revision A (under the revision B constraints)
and revision B in both modes at SS and FF, one corner a session, with
``scripts/layout_timing.tcl``. ``scripts/eco_report.py`` then compares the two
layouts cell by cell and prints:

* setup and hold WNS and TNS before and after, per mode and corner,
* the pins over a transition limit of the constraints, the clock pins of
  registers, clock gates and macros over 60 ps, and the worst clock pin,
  which must stay within the revision's limit (``--clock-limit``, 60 ps by
  default),
* the instances added, removed, resized and moved, their share of all
  instances (fill and decap left out), and the largest move.

A move is measured as the sum of the x and y displacement. The clock cells
are the drivers of the DEF's clock nets, and the report counts those that
left their origin. It exits with 1 when setup or hold misses, a pin is over
its limit, more than 3% of the instances are touched, a cell has moved more
than 2 um, a clock cell has moved at all or a cell was removed, and with 2
when an input cannot be read (a DEF without nets, or a clock net whose
driver cannot be told). The list of touched
instances is written to ``build/eco_b/touched_cells.txt``.

A small fixture in ``tests/cases/eco_report_fixture/``, where a clock
buffer grows and moves 0.432 um and a data cell moves 2.97 um, must fail on
both::

  python3 scripts/eco_report.py --start-def tests/cases/eco_report_fixture/start.def \
    --final-def tests/cases/eco_report_fixture/final.def \
    --before tests/cases/eco_report_fixture/before --after tests/cases/eco_report_fixture/after

With ``--patch-log tests/cases/eco_report_fixture/patch.log`` it must also
fail on the count of a patch that added one cell fewer than it expected.

The clock-pin transition of revision B is also checked by the project's
clock slew check, ``make check-clock-slew REVISION=B``.

Results
-------

Run record 10 gives revision B's result on the layout of release 2.1, and
the release notes give the sign-off of both revisions.
