Revision B ECO
==============

Revision B is revision A with tighter fast-corner and aging limits. It is
made by an ECO on revision A's routed database, so the floorplan, the
macros, the pins, the power grid and the clock tree topology stay as
revision A has them. Both revisions ship.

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

Build revision A first, then run::

  make eco-b
  make eco-report

``make eco-b`` extracts revision A's final DEF, runs ``eco/revision_b.tcl``
on ``build/flow/7_hold.odb`` and writes ``build/eco_b/reggiano_b.odb``,
``.def``, ``.v``, ``.spef`` and ``.gds``. The GDS is merged with
``scripts/merge_gds.py``, as for revision A. To run the ECO on another
revision A layout, set ``ECO_START``, ``ECO_START_DEF`` and
``ECO_START_NETLIST``, and ``ECO_DIR`` for its outputs.

Sign-off reads the same outputs::

  signoff run signoff/reggiano_b.toml

What the script does
--------------------

The script reads both corners and the revision B functional constraints,
with ``scan_en`` left free as in revision A's layout steps, and takes
revision A's parasitics from the sign-off extraction (``build/eco_b/start.spef``).
It then makes these edits, in this order:

1. Clock drivers whose net has a pin above 54 ps are resized to the next
   larger buffer or clock gate of the same threshold voltage that fits.
   Each keeps its origin, unless it stands against a tap, in which case it
   grows toward its other side and keeps the edge at the tap. A size that
   would overlap a tap or another clock cell is skipped. Up to four rounds
   are run, because a larger buffer loads its own driver.
2. Every clock cell is marked dont-touch, and every other placed cell is
   locked, so that the repairs add cells but move and resize none.
3. Data transitions are repaired with an 8% margin.
4. Hold is repaired at both corners against 14 ps of uncertainty. The
   ports count from the same clocks in both modes, so the functional
   constraints cover the shift paths too.
5. The new cells, and the data cells that overlap a resized clock driver,
   are legalized within 1 um in x and in y. Every clock cell stays where
   it is.
6. The wires of every net whose pins changed are removed, and the nets are
   routed again by an incremental global route and a detailed route.
7. The empty sites are filled, the supplies are joined and checked, and the
   database, DEF and netlist are written.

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
* the pins over a transition limit of the constraints, and the clock pins
  of registers, clock gates and macros over 60 ps,
* the instances added, removed, resized and moved, their share of all
  instances (fill and decap left out), and the largest move.

A move is measured as the sum of the x and y displacement. The report
exits with 1 when setup or hold misses, a pin is over its limit, more than
3% of the instances are touched, a cell has moved more than 2 um or a cell
was removed, and with 2 when an input cannot be read. The list of touched
instances is written to ``build/eco_b/touched_cells.txt``.

A small fixture in ``tests/cases/eco_report_fixture/`` must fail::

  python3 scripts/eco_report.py --start-def tests/cases/eco_report_fixture/start.def \
    --final-def tests/cases/eco_report_fixture/final.def \
    --before tests/cases/eco_report_fixture/before --after tests/cases/eco_report_fixture/after

The clock-pin transition of revision B is also checked by the project's
clock slew check, ``make check-clock-slew REVISION=B``.

Result of release 1.0
---------------------

These figures come from the release build (doc/release_notes.rst), whose
revision A has a hold margin of 1 ps over its 5 ps of uncertainty (run
record 05). Revision A meets hold at FF with 10 ps of uncertainty by only
2.4 ps, so the ECO adds 13 hold buffers, and 34 buffers on the data nets
that were over 90 ps at SS. It resizes four SRAM clock buffers and moves
five cells, 54 of 122,952 instances (0.04%). Two of the resized buffers
(``sram_clock_buffer_11`` and ``_12``) stand against the east row-end tap
and grew westward by 0.756 um, the largest move.

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)   Hold TNS (ps)
                A, then B       A, then B       A, then B       A, then B
======  ======  ==============  ==============  ==============  ==============
func    SS      22.9, 19.6      0, 0            13.4, 17.0      0, 0
func    FF      218.8, 218.8    0, 0            2.4, 4.7        0, 0
shift   SS      4601.0, 4601.0  0, 0            13.4, 17.0      0, 0
shift   FF      4800.3, 4800.3  0, 0            2.4, 4.7        0, 0
======  ======  ==============  ==============  ==============  ==============

Both revisions are timed here under the revision B constraints. At SS, 40
data pins and two clock pins of revision A are over a transition limit of
revision B, and none of revision B.

=========================  =====================================
Instances                  Count
=========================  =====================================
Added                      47 (13 hold buffers, 34 transition
                           buffers)
Resized                    4 (``sram_clock_buffer_0``, ``_1``,
                           ``_11`` and ``_12``)
Moved                      5, up to 0.756 um
Removed                    0
Touched in all             54 of 122,952 (0.04%, at most 3%)
=========================  =====================================

Sign-off's frozen check of revision B passed all 11 items: pins, pin
order, outline, logic, clock tree, placement and the layers V7, M8, V8 and
M9, with the seven resized or moved cells under ``except``.
