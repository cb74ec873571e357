Layout flow
===========

The layout is built by ``make`` from the project root, one Tcl script per
stage in ``flow/``, with the settings of every stage in
``flow/settings.tcl``. Each stage reads the database of the stage before it
and writes its own to ``build/flow/``. A stage is run again only when the
content of one of its inputs changes: the previous database, its script,
the constraints or the sections of the settings that it reads. A netlist
that synthesis writes again unchanged therefore starts no new layout. The
outline, the macros, the pins and the power grid are described in the
floorplan document, and the clocks, modes and constraints in the clocking
document.

========================  ==================  ==================================
Stage                     make target         Writes in ``build/flow/``
========================  ==================  ==================================
Synthesis                 ``synth``           ``1_synth.v``, cell counts by unit
Floorplan and scan cells  ``floorplan``       ``2_floorplan.odb``, ``.def``
Power grid                ``pdn``             ``3_pdn.odb``, ``.def``
Placement and chains      ``place``           ``4_place.odb``, ``.def``
Clock tree and repair     ``cts``             ``5_cts.odb``, ``.def``
Global routing            ``global_route``    ``6_global_route.odb``, ``.def``
Detailed routing          ``route``           ``7_route.odb``, ``.def``
Hold repair on the wires  ``hold``            ``7_hold.odb``, ``.def``
Fill and hand-off views   ``final``           ``final/reggiano.odb``, ``.def``,
                                              ``.v``
GDS merge                 ``gds``             ``final/reggiano.gds``
========================  ==================  ==================================

Releases 1.1 and 1.2
--------------------

The layouts of releases 1.1 and 1.2 are not built by these stages from
their own RTL. Revision A of release 1.1 is release 1.0's routed layout
with the term switch added by a functional ECO, so that the floorplan, the
clock tree, the grid and the closed timing of release 1.0 stay as they are.
The base is built from committed files: ``make base`` takes the sources of
release 1.0 (commit ``a76a68f``) from the repository's history with ``git
archive`` into ``build/base/source``, runs release 1.0's own Makefile
there, and stops unless the MD5 of the routed DEF
(``build/base/source/build/flow/final/reggiano.def``) is release 1.0's,
which the Makefile holds as ``BASE_DEF_MD5``. The term switch runs in
``build/eco_a`` (``make term-switch``), and its routed DEF must have
release 1.1's MD5 (``SWITCH_DEF_MD5``). Revision A of release 1.2 adds
spare cells to that layout before fill, in ``build/rev_a`` (``make
eco-a``). Both ECOs are described in ``eco/README.rst``.

The stages above still run on the RTL of release 1.1, which release 1.2
keeps, in ``build/flow``: ``make synth`` gives the netlist with which
sign-off compares the ECO's layout
(files.synth), and ``make ci`` places the new RTL to check its
constraints, floorplan and scan. A layout built from there to GDS would
be a new layout, not the release.

``make check-floorplan`` holds the placed design to the floorplan and scan
targets, ``make timing-by-unit`` lists the failing setup endpoints of the
placement by unit, and ``make image`` draws the placed layout into
``runs/layout.png``. Set ``FLOW_DIR`` to build a second layout beside the
first.

Each stage stops with an error, and ``make`` with it, when a constraint names
a port, pin or cell that does not exist, when a port or register is left
untimed, when a macro lies outside the core, overlaps another or is turned
other than R0, MX, MY or R180, and when a supply is not connected.

Scan
----

Every flop is synthesized as a DFFHQN and swapped for the SDFH of the same
drive before the core is sized, so that the utilization counts the scan
flops. Both have only QN, so the chains invert at every stage. The test
enable of every clock gate, including those that synthesis inferred, is
joined to ``scan_en``. After global placement the flops are sorted into 8
strips from west to east. Each chain runs up one half of its strip and down
the other, from ``scan_in[i]`` to a buffer on ``scan_out[i]``, so the chains
differ in length by one flop at most. No chain ends on the first stage of a
synchronizer.

The constraints are checked on the stitched design, and the later steps then
time ``scan_en`` as the clocking document describes (Modes).

Clock tree
----------

One tree is built from ``clk``. The AXI clock gate and every inferred clock
gate hang on it and are balanced in with the registers.

==================  =====================================================
Item                Plan
==================  =====================================================
Root buffer         BUFx12_ASAP7_75t_R
Tree buffers        BUFx4, BUFx8 and BUFx12, RVT
Wire estimate       M5 resistance and capacitance
Clock layers        M4 to M7
Skew bound          30 ps
Register clock      35 ps slew at the register clock pins, against the
                    60 ps that sign-off allows at the typical corner
SRAM clock pins     one BUFx12 beside each macro's clock pins, fed by the
                    nearest ungated leaf net of the register tree
==================  =====================================================

The SRAM clock pins are taken off the clock net before the tree is built, so
that the builder puts no separate macro tree ahead of the registers. Each
SRAM is then clocked through a buffer of its own, because a leaf buffer
alone drove the 25 fF macro pin over the long wire with a slew of 200 ps.
The SRAMs arrive about one buffer delay after the registers around them.

After the tree the constraints are read again, so that the port budgets
count from the mean clock arrival at the registers. Setup is then repaired
at the slow and fast corners together with a margin of 15 ps, and hold
after it with a margin of 1 ps. Both are repaired again on the global
routes. The setup margin covers the global route's estimate, which reads the
SRAM write data up to 13 ps better than the routed wires. The clocking
document derives both margins (Layout margins).

Repair on the routed wires
--------------------------

The repairs before routing work on estimated wires. The routed wires can
take part of the hold margin, and a small buffer that setup repair left can
drive a large cell over its transition limit. The routed layout is therefore
extracted as sign-off extracts it (``scripts/extract_spef.tcl``, with the
kit's extraction rules and the vias' resistance), and the ``hold`` stage
times those wires. It repairs transitions and loads with a margin of 5%,
then hold at both corners against the limit plus the hold margin, with every
placed cell locked. It routes again only the nets whose pins changed, and
prints the pins still over a limit. The final layout is extracted the same
way, and ``make final`` times it in both modes at both corners. On the same
wires the flow's timer and sign-off's agree within 1 ps (run record 05).

Spare cells
-----------

Release 1.2 adds spare cells to the routed layout of both revisions before
the base layers (the cells and everything beneath the first metal) are
released. A later logic change of a few tens of gates can then be made in
metal and vias alone, with the masks of the base layers kept. Every spare's
name starts with ``spare_``, followed by its group number and its role
(``spare_17_flop``, ``spare_17_nand_0``).

A group holds the cells that the term switch and revision B's ECO used, so
that a later change can also be repaired from spares alone. All are RVT:

========================  ======  ============================================
Cell                      Count   Inputs tied to
========================  ======  ============================================
SDFHx1 (scan flop)        0 or 1  the tie-low net: CLK, D, SI and SE
INVx1                     2       the tie-low net
NAND2x1                   2       the tie-high net
NOR2x1                    2       the tie-low net
AND2x2                    1       the tie-high net
AO22x1                    1       the tie-low net
XOR2xp5                   1       the tie-low net
BUFx4                     2       the tie-low net
HB1xp67 (hold delay)      1       the tie-low net
TIELOx1, TIEHIx1          1 each
========================  ======  ============================================

Every output is left open. The flop's clock is tied, so it draws no clock
power, and it sits in no scan chain. A group without the flop is 1.14 um2
and 78 sites wide in all, and the flop adds 0.36 um2 and 25 sites.

Placement
~~~~~~~~~

``eco/spare_cells.tcl`` reads revision A of release 1.1 before fill, locks
every cell, and finds the regions from the macros: the AXI band below the
slices, each slice's channel between its spectrum and coupling banks, the
strip east of the slices, the tone band between the slices and the history
column, and the north east of the history column, which holds the front end
and the FFT. Each region gets a grid of group centres on its own pitch,
from ``flow/settings.tcl`` (Spares). A centre that falls on a macro or its
halo is moved to the nearest edge of the halo, because registers crowd the
macro edges.

========  ================  ==========  ======  ===========
Region    Pitch x, y (um)   Flop in     Groups  With a flop
========  ================  ==========  ======  ===========
AXI       12.5, 10.8        every 2nd   20      10
channel   21, 12            every 2nd   7 each  4 each
tone      12.5, 16          every one   40      40
east      20, 20            every one   4       4
north     20, 20            every one   72      72
========  ================  ==========  ======  ===========

Spares use only free spans of at least 25 sites (1.35 um, the flop's
width). Shorter gaps are left to the buffers of later repairs, and a span
that a spare shortens below 25 sites is not used again. The slice channels
are the fullest rows (49 to 57% of their row area is taken, and 34 to 65 of
their 311 rows have no gap of 25 sites), so they get every second flop and
the closest pitch that their width allows. The AXI band and the tone band
hold the registers of the AXI slave and of the tone path's stages, where
register behaviour is decided, and get a closer pitch than the north.

Each gate, buffer and tie cell goes to the free place nearest its group's
centre. The flop goes first, anywhere within 8 um of the centre, to the
place from which it serves the most registers not yet served. A flop serves
a register within 25 um when a leaf net of the register's own clock gate,
or of the plain clock of its domain (``clk``, or ``aclk`` behind the AXI
clock gate), passes within 10 um of it, so that a later change can join it
to that leaf. Nearly two thirds of the registers sit behind one of 1,693
inferred clock gates, and the flop nearest a group's centre often reaches
none of their leaves. The script first places the flops alone in a trial,
marks the registers that this leaves unserved, and then places them again
serving those registers first.

The script compares the groups of each region with the counts of the plan
(``spare_expected_groups``) and the cells of each type with the groups,
and stops on any difference. It places each spare fixed and dont-touch,
checks the placement, checks that no cell of the start moved, and routes
the tie nets by an incremental global route and a detailed route. It
writes ``build/rev_a/3_spares.odb`` before fill, which ``flow/final.tcl``
then fills and which revision B's ECO starts from. Revision B's ECO holds
every spare and its tie nets dont-touch, so that it neither moves, resizes
nor uses one, and it stops when a spare has changed.

The build adds 2,336 spare cells in 157 groups, 138 with a flop, 1.86% of
the instances (fill and decap aside, budget 1 to 2%) and 228.8 um2, 1.41%
of the standard-cell area (budget under 2%).

Coverage
~~~~~~~~

``make spare-report`` reads the final DEF on its own and measures, for
every register, the Manhattan distance between cell centres to the nearest
group centre, and to the nearest spare flop that serves it as defined
above, against 25 um. It gives the spare count and area by type and
region, checks each group's content and ties, and counts the spares of
both revisions, which must be the same cells in the same places. Run record
07 gives the figures by region.

Using a spare
~~~~~~~~~~~~~

A later change is drawn on each revision's own released database, not on
revision A and then carried to B by running B's ECO again, which would add
buffers and change B's base layers. On each revision:

1. Cut the tie connections of the spares to be used, and connect them in
   metal.
2. Join a used flop's clock to a leaf net of its own clock and gate
   (``clk``, ``aclk`` behind the AXI clock gate, or the leaf of the clock
   gate that the change needs), and stitch it into a chain of that domain:
   its scan input from the flop ahead of it, its QN to the scan input of
   the next, and its scan enable from the chain's ``scan_en`` buffer.
3. Time the change against that revision's own limits, and repair
   transitions and hold from the group's buffers and delay cell alone.
4. Check the result with sign-off's ``base_layers`` kind against that
   revision's released layout, and run ``make check-scan`` on it.

Release 1.3 is such a change (``eco/lms_hold.tcl``, run record 08). It
used 83 spares of 20 groups (19 in revision B): 51 gates and flops of the AXI
band, channel 1 and the tone band around the AXI registers, and 32 BUFx4,
most of them on the long branches through channel 1. The three flops had to
join the ungated AXI leaf, and only three spare flops lay within 10 um of
it. Two lessons came out of it. The AXI registers' outputs are SDFHx1 at 55
to 80 ps in revision B, and each new branch of 5 to 10 um on them added 20
to 30 ps, so a group pitch of 12.5 um in the AXI band leaves too little
margin against B's 90 ps for a gate that reads them: the change reads two
of them through copies that the core already has (``write_pending``'s
BUFx3 and an INVx3), each behind a spare inverter, and keeps 1.3 ps at the
worst of the others. A gate put on a path from the
core cost up to 150 ps when it stood away from the register, so the change
uses the term switch's gates in front of the response and read data
registers where it can.
