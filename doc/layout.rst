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

Release 1.1
-----------

The layout of release 1.1 is not built by these stages from its own RTL.
Revision A of release 1.1 is release 1.0's routed layout with the term
switch added by a functional ECO, so that the floorplan, the clock tree,
the grid and the closed timing of release 1.0 stay as they are. The base
is built from committed files: ``make base`` takes the sources of release
1.0 (commit ``a76a68f``) from the repository's history with ``git
archive`` into ``build/base/source``, runs release 1.0's own Makefile
there, and stops unless the MD5 of the routed DEF
(``build/base/source/build/flow/final/reggiano.def``) is release 1.0's,
which the Makefile holds as ``BASE_DEF_MD5``. The ECO itself runs in
``build/eco_a`` (``make eco-a``) and is described in ``eco/README.rst``.

The stages above still run on release 1.1's RTL in ``build/flow``: ``make
synth`` gives the netlist with which sign-off compares the ECO's layout
(files.synth), and ``make ci`` places the new RTL to check its
constraints, floorplan and scan. A layout built from there to GDS would
be a new layout of release 1.1, not the release.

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
