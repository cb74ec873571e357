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
Repair on the wires       ``hold``            ``7_hold.odb``, ``.def``
Spare cells               ``spares``          ``7_spares.odb``, ``.def``
Fill and hand-off views   ``final``           ``final/reggiano.odb``, ``.def``,
                                              ``.v``
GDS merge                 ``gds``             ``final/reggiano.gds``
========================  ==================  ==================================

``make layout`` runs every stage to the GDS and times the final layout, and
``make eco-b`` builds revision B on it (``eco/README.rst``).

Releases 1.1 to 1.3 were changes on release 1.0's routed layout, and release
2.0 builds its layout with these stages from the RTL of release 1.3 on
release 1.0's floorplan: the outline, the macros, the pins, the grid and the
bump feed points are release 1.0's (floorplan document). ``make base``
builds release 1.0 from the repository's history (commit ``a76a68f``,
``git archive`` into ``build/base/source``, its own Makefile) and stops
unless the MD5 of its routed DEF is release 1.0's (``BASE_DEF_MD5``). Its
final layout is the start of revision A's frozen table, and its floorplan
holds the pin places that ``flow/pins.tcl`` keeps.

``make check-floorplan`` holds the placed design to the floorplan and scan
targets and ``flow/pins.tcl`` to release 1.0's floorplan, ``make timing-by-unit`` lists the failing setup endpoints of the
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

Once the tree is built, each chain is stitched again with the same flops:
the flops of one clock net stand next to each other, and the clock nets
follow in the mean order of their flops along the strip. A QN to SI path
between neighbours then sees no skew, which in release 1.3 cost 2,393 hold
buffers on SI pins, and 318 in release 2.0. Repair buffers that fed only
an SI pin are removed.

Clock tree
----------

One tree is built from ``clk``. The AXI clock gate and every inferred clock
gate hang on it and are balanced in with the registers.

==================  =====================================================
Item                Plan
==================  =====================================================
Root buffer         BUFx12_ASAP7_75t_R
Tree buffers        BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8 and BUFx12, RVT
Wire estimate       M5 resistance and capacitance
Clock layers        M4 to M7
Skew bound          30 ps
Register clock      50 ps slew aim at the register clock pins
SRAM clock pins     one BUFx16f beside each macro's clock pins, fed from
                    two buffer levels above the nearest ungated leaf net
==================  =====================================================

The SRAM clock pins are taken off the clock net before the tree is built, so
that the builder puts no separate macro tree ahead of the registers. Each
SRAM is then clocked through a buffer of its own, because a leaf buffer
alone drove the 25 fF macro pin over the long wire with a slew of 200 ps.
Every SRAM input must hold 50 ps after its clock. A buffer fed from the
leaf clocked the SRAM one buffer delay after the registers around it, and
the write data then needed hold buffers (6,528 in a trial). Fed from two
levels above the leaf, the SRAM clock leads, and the trial needed 3,222,
most of them on scan inputs. The clocking document gives the slews.

After the tree the constraints are read again, so that the port budgets
count from the mean clock arrival at the registers. Setup is then repaired
at the slow and fast corners together with a margin of 15 ps. Power
recovery follows and gives the slack of the met paths back as smaller and
slower cells, without a margin, because global routing's repair restores
it. Hold is repaired last with a margin of 1 ps. All three are repeated on
the global routes, where the recovery keeps the 15 ps. The setup margin
covers the global route's estimate, which reads the SRAM write data up to
13 ps better than the routed wires. The clocking document derives both
margins (Layout margins).

Transitions and loads are repaired before routing to the constraints'
limits (120 ps). The placement estimate read 12,195 nets over revision B's
82.8 ps target against 3,283 over 120 ps, and repairing to 82.8 ps before
routing cost about 700 um2 more than repairing on the routed wires, where
1,470 pins were over it (run record 09).

Repair on the routed wires
--------------------------

The repairs before routing work on estimated wires. The routed layout is
therefore extracted as sign-off extracts it (``scripts/extract_spef.tcl``,
with the kit's extraction rules and the vias' resistance), and the
``hold`` stage works on those wires. It first brings late port registers
toward the mean clock arrival of all registers, from which the port budgets
count. For each port register more than 20 ps after the mean at the slow
corner, the nearest clock buffer above it takes the next faster threshold
voltage of its size, which keeps its footprint, pins and wires, until none
is late (at most four passes). The aim lies 10 ps under the 30 ps bound,
because revision B's faster clock drivers lower the mean. In releases 2.2 and 2.3
five buffers took a faster threshold voltage, and the latest port register
came from 42.9 to 19.3 ps after the mean.

The stage then works in rounds. Each round first times every pin of every
clock net, driver and loads, and gives a driver whose net is over revision
A's clock-path limit less 8% (73.6 ps) the first stronger cell of its
ladder that brings the net under that target on the round's wires: the
same size at a faster threshold voltage first, then larger sizes
(``flow/clock_cells.tcl``, which revision B's ECO shares). The tree builder
sizes the driver of an SRAM clock buffer's tap net without that buffer's
wire, and the transition repair leaves clock nets alone. In release 2.3
one driver took a stronger cell: ``clkbuf_7_23_0_clk``, whose net runs
about 80 um to the clock buffers of the three history SRAMs, went from
BUFx3 in RVT to BUFx3 in SLVT, and its net from 98.8 to 73.5 ps at SS.
Each round then repairs transitions and loads of the data nets to revision
B's target, 90 ps less 8% (82.8 ps), with a load margin of 5%, then hold at both corners against the limit plus
the hold margin, with every placed cell locked. It routes again only the
nets whose pins changed, extracts them, and starts the next round, until a
round changes nothing (at most 3).

A session with both corners loaded mixes them in the latency of a generated
clock, so the rounds can pass an endpoint of ``aclk`` that one corner alone
fails. The stage therefore times the layout in both modes at both corners,
one corner a session, as ``make final`` and sign-off do, and puts a
HB1xp67 (``hold_pad_N``) in front of every pin that misses hold, then
routes and checks again. In release 2.0 that took one cell, on the scan
input of ``u_axi_registers.u_axi_reset.reset_out``, and in release 2.1
none. The final layout is
extracted the same way, and ``make final`` times it in both modes at both
corners. On the same wires the flow's timer and sign-off's agree within
1 ps (run record 05).

Spare cells
-----------

The spares stage adds spare cells to the routed layout before fill, so
that both revisions carry them in their base layers (the cells and
everything beneath the first metal). A later logic change of a few tens of gates can then be made in
metal and vias alone, with the masks of the base layers kept. Every spare's
name starts with ``spare_``, followed by its group number and its role
(``spare_17_flop``, ``spare_17_nand_0``).

A group holds the cells that the term switch and revision B's ECO used, so
that a later change can also be repaired from spares alone. All are RVT:

========================  ======  ============================================
Cell                      Count   Inputs tied to
========================  ======  ============================================
SDFHx1 (scan flop)        0 or 1  the tie-low net: CLK, D, SI and SE
INVx1                     1       the tie-low net
NAND2x1                   2       the tie-high net
NOR2x1                    2       the tie-low net
AND2x2                    1       the tie-high net
AO22x1                    1       the tie-low net
XOR2xp5                   1       the tie-low net
BUFx4                     1       the tie-low net
HB1xp67 (hold delay)      1       the tie-low net
TIELOx1, TIEHIx1          1 each
========================  ======  ============================================

Every output is left open. The flop's clock is tied, so it draws no clock
power, and it sits in no scan chain. A group without the flop is 0.99 um2
and 68 sites wide in all, and the flop adds 0.36 um2 and 25 sites.

Placement
~~~~~~~~~

``flow/spares.tcl`` reads the layout after the routed repair, locks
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
that a spare shortens below 25 sites is not used again. In release 1.2's
survey the slice channels were the fullest rows (49 to 57% of their row
area taken, and 34 to 65 of their 311 rows without a gap of 25 sites), so
they get every second flop and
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
writes ``build/flow/7_spares.odb`` before fill, which ``flow/final.tcl``
then fills and which revision B's ECO starts from. Revision B's ECO holds
every spare and its tie nets dont-touch, so that it neither moves, resizes
nor uses one, and it stops when a spare has changed.

The build adds 2,022 spare cells in 157 groups, 138 with a flop, 1.84% of
the instances (fill and decap aside, budget 1 to 2%) and 206.0 um2, 1.33%
of the standard-cell area (budget under 2%). Release 1.2's groups of 15
cells (two inverters and two BUFx4) made 2,336 spares, 2.12% of release
2.0's fewer instances, so each group now holds one of each.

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

Release 1.3 was such a change on release 1.2's layouts (``eco/lms_hold.tcl``
at commit ``a99b950``, run record 08). It used 83 spares of 20 groups (19 in revision B): 51 gates and flops of the AXI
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
