ECOs
====

Releases 1.1, 1.2 and 1.3 of the block are made by ECO scripts on routed
databases, so that the floorplan, the macros, the pins, the power grid and
the clock tree of release 1.0 stay as they are:

* Revision A of release 1.1 adds the per-term switch (TERM_OFF) to release
  1.0's routed layout. It is a functional ECO: the patch
  ``eco/term_switch.tcl`` adds the switch's registers and gates by hand,
  and ``eco/routed_repair.tcl`` repairs what they need on the routed wires.
* Revision A of release 1.2 adds spare cells to that layout before fill
  (``eco/spare_cells.tcl``), with no change of function.
* Revision B is revision A with tighter fast-corner and aging limits, made
  by ``eco/revision_b.tcl`` on revision A's routed database before fill.
* Release 1.3 adds LMS_HOLD to the released layout of each revision of
  release 1.2, in metal and vias alone (``eco/lms_hold.tcl``), from the
  spare cells. Revision B's ECO is not run again.

Both revisions ship.

Term switch
-----------

The base is revision A of release 1.0. ``make base`` takes release 1.0's
sources from the repository's history (``git archive`` of its release
commit, named in the Makefile as ``BASE_COMMIT``) into
``build/base/source``, builds them there with release 1.0's own Makefile
and scripts, and compares the MD5 of the routed DEF with release 1.0's
(``BASE_DEF_MD5``). A base that differs stops the build. A clone without
that commit in its history cannot build the base.

``make term-switch`` then runs these stages in ``build/eco_a``:

============  ============================  ==============================================
Stage         Script                        What it does
============  ============================  ==============================================
1_patch       ``eco/term_switch.tcl``       adds the switch's cells, legalizes them
                                            alone and routes the changed nets
1_patch.spef  ``scripts/extract_spef.tcl``  extracts the patched layout as sign-off does
2_repair      ``eco/routed_repair.tcl``     repairs setup, transitions and hold on those
                                            wires, and routes the changed nets again
8_final       ``flow/final.tcl``            fills the empty sites and writes the layout
============  ============================  ==============================================

The patch finds every object by a query on the database: the address,
slot and response registers of ``u_axi_registers``, the AXI reset register,
a register on the AXI clock tree next to the new ones, and in each
spectrum bank ``read_done`` and the 32 lane registers ``rd_lane``. It stops
when a query matches no cell or more than one. Every cell of the base is
locked before the new cells are legalized, so none of them moves. The
patch adds these cells for TERMS terms, 19 + 40 TERMS in all (139 for 3),
and stops when the count differs:

* Shared AXI logic (19): two decodes of the address 0x02C (write and read
  slot, three gates each), the write and read selects with their
  inversions, the load and hold enables of TERM_OFF with write strobe 0
  and the AXI reset, and one gate on the D input of each bit of BRESP and
  RRESP, which turns DECERR into OKAY at 0x02C.
* Per term, on the AXI side (5): the TERM_OFF flop, its value taken with
  the AXI reset, the inverted write data bit, the next-state gate, and a
  gate on the D input of the read data bit.
* Per term, in the spectrum bank (35): the flop ``lane_enable``, which
  takes the inverted TERM_OFF bit at edge 2, the load condition
  ``read_done`` and a gate that is 0 when the tone loads a switched-off
  term, and a gate on the D input of each of the 32 lane registers.

The new flops are scan flops (SDFHx1). Each is stitched into the chain of
the nearest flop of its domain, just ahead of it, and takes that flop's
scan enable. The TERM_OFF flops are clocked from the clock net of
``CONTROL``, and each ``lane_enable`` from the clock net of its bank's
``read_done``.

The gates on the lane registers' D inputs lie on the SRAM read paths of
the spectrum banks, which had 130.8 ps of setup slack at SS on the base.
The other candidates for zeroing a term lie on the tightest paths of the
base (coupling write data 22.9 ps, the 36-bit sums 42.8 ps, the products
59.8 ps), so the switch acts on the lane registers. ``make eco-survey``
times every candidate group on the base and on revision A and counts the
free sites around it (run record 06).

The repair stage holds every base cell locked and dont-touch, so it can
only add buffers and resize the new cells. It repairs setup on the
extracted wires with a margin of 1 ps, the gap between the flow's timer
and sign-off's on the same wires (run record 05), then transitions and
loads as the flow's routed stage does, and hold at both corners against
the limit plus 1 ps. ``make term-switch`` stops unless the routed DEF
(``build/eco_a/final/reggiano.def``) has the MD5 of release 1.1's revision
A, which the Makefile holds as ``SWITCH_DEF_MD5``. Its database before fill,
``build/eco_a/2_repair.odb``, is the start of the spare cells.

Spare cells
-----------

``make eco-a`` builds revision A of release 1.2 in ``build/rev_a``:

============  ============================  ==============================================
Stage         Script                        What it does
============  ============================  ==============================================
3_spares      ``eco/spare_cells.tcl``       adds the spare groups into free sites, every
                                            other cell locked, and routes the tie nets
8_final       ``flow/final.tcl``            fills the empty sites and writes the layout
============  ============================  ==============================================

The plan, the placement of the groups and the way a later change uses them
are described in the layout document (Spare cells). The script finds the
regions, the registers and the clock leaf nets by query, counts the groups
of each region against the plan and the cells of each type against the
groups, and stops on a difference or when a cell of the start has moved.
Its database before fill, ``build/rev_a/3_spares.odb``, is revision B's
start. ``make spare-survey`` counts the free gaps of release 1.1's revision
A by region, and ``make spare-report`` gives the spare count, area and
coverage of the final layout and compares the spares of both revisions.

LMS hold
--------

``make hold-a`` and ``make hold-b`` build release 1.3 of each revision in
``build/hold_a`` and ``build/hold_b``. Each starts from that revision's
released final layout of release 1.2, after fill, and stops unless its
routed DEF has the released MD5 (``REV_A_DEF_MD5`` and ``REV_B_DEF_MD5`` in
the Makefile), after the checks of releases 1.0 and 1.1 that its build
makes on the way.

============  ============================  ==============================================
Stage         Script                        What it does
============  ============================  ==============================================
8_final       ``eco/lms_hold.tcl``          connects spare cells into LMS_HOLD in metal
                                            and vias, routes the changed nets and checks
                                            that no cell or fill cell changed
8_final.spef  ``scripts/extract_spef.tcl``  extracts the layout as sign-off does
============  ============================  ==============================================

The script is run on each revision with that revision's constraints and
its own extracted parasitics. It finds by query the AXI address, write
data, strobe, response and read data registers, the term switch's decode
gates that it reuses, the core's own ``write_pending`` gate (the AND3 that
reads the response register and both full flags through inverters), the
AXI reset and its buffered copies, and the three step-valid registers of
the tone equalizer, and then:

1. gives every TERM_OFF register input within 5% of the data transition
   limit a spare BUFx4 beside its driver (revision A's term_off[2]/D at
   120.0 ps),
2. plans the spares of the gates that read the registers' outputs by a
   greedy match over all of them, so that each stands near the nets it
   reads; such a gate reads a buffered copy of a register's output where
   there is one, or else a spare inverter on an inverter that the register
   already drives, so that the register's weak output gains no pin,
3. decodes 0x038 on both address slots, answers OKAY to it through the
   term switch's response gates, returns LMS_HOLD on the read data through
   an AO22 beside each read data register, and builds the three LMS_HOLD
   registers with their load, keep and data gates and two NOR2s of the held
   value beside each, one for the read data and one for the next value,
4. takes the three spare flops within reach of the ungated AXI clock leaf
   of CONTROL and TERM_OFF, and stops if fewer than three are in reach,
   joins them to that leaf and stitches each into the scan chain just ahead
   of the nearest register on the leaf,
5. gates the D input of each step-valid register with the term's hold bit,
6. drives every new branch longer than 10 um through spare BUFx4 chains,
   taken beside the branch's start and then along the channels, and
7. routes the changed nets. A net that only gained pins keeps its wires.

Spares are used only by re-wiring. The script counts the logic spares by
type against ``lms_hold_expected`` in ``flow/settings.tcl`` and the buffers
against their budget, writes the list of the spares it used
(``lms_hold_spares.txt``) and the changed nets (``lms_hold_nets.txt``), and
stops if a cell or fill cell differs from the start in master, place or
status, if detailed routing leaves a violation, or if a clock net's sinks
differ from the start's other than by the three flops on the AXI leaf.

``make hold-report-a`` and ``make hold-report-b`` compare each layout with
its start (instances touched, WNS and TNS per corner and mode), and ``make
near-limit`` lists the pins within 5% of a transition limit on the nets
that the change connected or routed again and on their fan-out, before and
after. Run record 08 gives the results.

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

Running the ECOs
----------------

Build revision A with ``make eco-a`` (or ``make``), then run::

  make eco-b
  make eco-report

``make eco-b`` extracts revision A's final DEF, runs ``eco/revision_b.tcl``
on ``build/rev_a/3_spares.odb`` and writes ``build/eco_b/reggiano_b.odb``,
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
   locked, so that the repairs add cells but move and resize none. Every
   spare and its tie nets are dont-touch, and the script stops at the end
   if a spare has moved, changed size or connection, or gone.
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
* the pins over a transition limit of the constraints, the clock pins of
  registers, clock gates and macros over 60 ps, and the worst clock pin,
  which must stay within the revision's limit (``--clock-limit``, 60 ps by
  default),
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

With ``--patch-log tests/cases/eco_report_fixture/patch.log`` it must also
fail on the count of a patch that added one cell fewer than it expected.

``make eco-report-a`` runs the same report for the term switch, with
release 1.0 as the start, ``--max-share 1``, ``--clock-limit 80`` (revision
A's clock transition limit) and ``--patch-log build/eco_a/1_patch.log``, so
it also fails when the patch's count of added cells differs from the count
it expected. It prints the patch's cells and the repair's cells apart.

``make eco-report-spares`` compares revision A of release 1.2 with that of
release 1.1 in the same way, with ``--max-share 2`` (the spares' budget of
instances) and ``--clock-limit 80``. The spares are its only added cells,
and nothing of release 1.1 may move, change size or go.

The clock-pin transition of revision B is also checked by the project's
clock slew check, ``make check-clock-slew REVISION=B``.

Results of release 1.1
----------------------

These figures come from the clean ``make signoff`` of commit ``20487ff``
(run record 06).

The term switch added 139 cells by the patch, the count it expected, and 22
buffers by the repair: 161 of release 1.0's 122,952 instances (0.13%, at
most 1%). No cell of release 1.0 moved, was resized or was removed, and the
timing of release 1.0 stayed as it was:

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)   Hold TNS (ps)
                1.0, then A     1.0, then A     1.0, then A     1.0, then A
======  ======  ==============  ==============  ==============  ==============
func    SS      22.9, 22.9      0, 0            18.4, 18.4      0, 0
func    FF      218.8, 217.5    0, 0            7.4, 7.4        0, 0
shift   SS      4601.0, 4600.2  0, 0            18.4, 18.4      0, 0
shift   FF      4800.3, 4800.0  0, 0            7.4, 7.4        0, 0
======  ======  ==============  ==============  ==============  ==============

Revision A of release 1.1 meets hold at FF with 10 ps of uncertainty by
2.4 ps, so revision B's ECO adds 16 hold buffers, and 57 buffers on the
data nets that were over 90 ps at SS (168 pins, more than on release 1.0,
because the switch's gates and its long TERM_OFF nets count too). It
resizes four SRAM clock buffers and moves five cells, 80 of 123,113
instances (0.06%). Two of the resized buffers (``sram_clock_buffer_11`` and
``_12``) stand against the east row-end tap and grew westward by 0.756 um,
the largest move.

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)   Hold TNS (ps)
                A, then B       A, then B       A, then B       A, then B
======  ======  ==============  ==============  ==============  ==============
func    SS      22.9, 19.6      0, 0            13.4, 17.0      0, 0
func    FF      217.5, 217.7    0, 0            2.4, 4.7        0, 0
shift   SS      4600.2, 4600.1  0, 0            13.4, 17.0      0, 0
shift   FF      4800.0, 4799.9  0, 0            2.4, 4.7        0, 0
======  ======  ==============  ==============  ==============  ==============

Both are timed under the revision B constraints. Sign-off's frozen check
passed all 10 items of revision A against release 1.0 (pins, pin order,
outline, placement, clock tree with the six new flops under ``except``,
and the layers V7, M8, V8 and M9), and all 11 of revision B against
revision A (logic too), with the seven resized or moved cells under
``except``. Those cells carry release 1.0's names, because revision A keeps
every cell of release 1.0.

Release 1.0's own revision B touched 54 of 122,952 instances (0.04%), with
13 hold and 34 transition buffers.
