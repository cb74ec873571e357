Reggiano-SIC layout
===================

The block is laid out flat in ASAP7. Its outline follows from the
synthesized netlist, and every macro, pin and strap is placed by the scripts
in ``flow/`` from the data flow, so a new netlist gives a new outline with the
same arrangement. You run the stages with ``make`` from the project root.
Each stage writes its database to ``build/flow/`` and is run again only when
the content of its inputs changes.

========================  ==================  ==================================
Stage                     make target         Writes
========================  ==================  ==================================
Synthesis                 ``synth``           ``1_synth.v``, cell counts by unit
Floorplan and scan cells  ``floorplan``       ``2_floorplan.odb``, ``.def``
Power grid                ``pdn``             ``3_pdn.odb``, ``.def``
Placement and chains      ``place``           ``4_place.odb``, ``.def``
Clock tree and repair     ``cts``             ``5_cts.odb``, ``.def``
Global routing            ``global_route``    ``6_global_route.odb``, ``.def``
Detailed routing          ``route``           ``7_route.odb``, ``.def``
========================  ==================  ==================================

``make check-floorplan`` holds the placed design to the floorplan and scan
targets, and ``make image`` draws the placed layout into ``runs/layout.png``.

Outline
-------

The core holds the cells, the taps and the macros at 52% utilization, with
the scan flops already swapped in, and is 1.2 times as tall as wide. Its
width is rounded to the 0.054 um site and its height to the 0.27 um row. A
margin of 2.16 um lies between core and die for the pins. With the first
full netlist (87,700 cells, 13,700 um2 of cells and 24,285 um2 of macros)
the core is 247.5 um wide and 297.0 um tall.

Macros
------

Every macro is found by its master and taken in the order of its instance
name, so that the term index sets its place. Only R0 and MY are used, since
every SRAM has its pins on one vertical edge on M4. Macro origins lie on the
0.048 um M4 track grid in y, so that the pins are on track.

==================  ===========  ========================================================
Macros              Orientation  Place
==================  ===========  ========================================================
H0, H1, H2          MY, R0, MY   North-west, against the top edge. H0 and H1 face each
                                 other across a 12 um channel. H2 stands back to back with
                                 H1 and faces the front end.
S0 to S2, C0 to C2  MY, R0       South, 10.8 um above the bottom edge, leaving a band for
                                 the AXI slave. Each spectrum bank faces its coupling bank
                                 across a 25 um channel, and the slices abut at the pinless
                                 backs of C0 and S1 and of C1 and S2.
FFT delays          R0           Stacked down the north-east corner, pins facing the FFT.
==================  ===========  ========================================================

Rows are cut 2 um around every macro (the halo), and row pieces narrower
than 14 um are dropped, because such short rows beside a macro get no tap.
This empties the channel between H0 and H1, which serves their pins only. A
soft placement blockage covers the gap east of C2. The floorplan stage stops
on a macro outside the core, overlapping another or turned other than R0,
MX, MY or R180.

Pins
----

=====================  ======  ==============================================
Ports                  Edge    Where
=====================  ======  ==============================================
``rx_*``               west    In the tone band between the history column
                               and the slices
``out_*``              east    In the tone band
``tx_*``               north   Between the history column and the FFT delays
All others             south   Along the AXI band
=====================  ======  ==============================================

Horizontal pins are on M4 and vertical pins on M5.

Power grid
----------

=======  ===========  ==========  ================================================
Layer    Width (um)   Pitch (um)  Use
=======  ===========  ==========  ================================================
M1, M2   0.018        0.54        rails along the rows
M5       0.12         5.4         core straps
M5       0.12         2.16        straps over every SRAM, joined to its M4 pins
M6       0.288        5.4         core straps
M8       1.6          25          horizontal straps
M9       1.6          25          vertical straps, the block's supply pins
=======  ===========  ==========  ================================================

Vias from M6 to M8 are cut at a pitch of 0.078 um and from M8 to M9 at
0.114 um, because the kit's default arrays break its cut spacing rules. The
stage checks that both supplies are connected.

Scan
----

Every flop is synthesized as a DFFHQN and swapped for the SDFH of the same
drive after the floorplan. Both have only QN, so the chains invert at every
stage. The test enable of every clock gate, including those that synthesis
inferred, is joined to ``scan_en``. After global placement the flops are
sorted into 8 strips from west to east. Each chain runs up one half of its
strip and down the other, from ``scan_in[i]`` to a buffer on
``scan_out[i]``, and the chains differ in length by one flop at most. No
chain ends on the first stage of a synchronizer.

In the layout steps ``scan_en`` is released from its case analysis, and its
own paths are cut. Repair then buffers its net, and hold repair sees the
chain paths into the scan inputs.

Clock tree
----------

One tree is built from ``clk``. The AXI clock gate and every inferred clock
gate hang on it and are balanced in with the registers. The SRAM clock pins
are taken off the net before the tree is built and then joined to the leaf
net of the nearest ungated register, so that each SRAM is clocked with the
registers around it and no separate macro tree runs ahead of them.

==================  ==========================================
Item                Plan
==================  ==========================================
Root buffer         BUFx12_ASAP7_75t_R
Tree buffers        BUFx4, BUFx8 and BUFx12 (RVT)
Wire estimate       M5 resistance and capacitance
Clock layers        M4 to M7
Skew bound          30 ps
==================  ==========================================

After the tree the constraints are read again, so that the port budgets
count from the mean clock arrival at the registers. Setup is then repaired
at the slow and fast corners together, and hold after it.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes.
Both are in ps and fF.

==============================  ======================  ===================
Item                            func                    shift
==============================  ======================  ===================
``clk``                         892.857 ps              10 ns
``aclk``                        AXI gate output, on     none, the gate is
                                edges 1, 2 and 5 of     held open
                                ``clk``
``scan_en``                     0                       1
Receive inputs                  400 ps                  5 ns
Transmit inputs                 490 ps                  5 ns
Tone outputs                    450 ps                  5 ns
AXI ports, on ``aclk``          800 ps                  5 ns
Reset, phase, scan, ``irq``     half the period         5 ns
Setup and hold uncertainty      27 ps and 5 ps          27 ps and 5 ps
Derates, cells and nets         5% early and late       5% early and late
Derates, macros (typical only)  10% early and late      10% early and late
Transition limit                120 ps, clocks 80 ps    120 ps, clocks 80 ps
==============================  ======================  ===================

Every port delay is measured from the mean clock arrival at the registers,
and the minimum delay is 0 at every port. Every input is driven by a
BUFx2_ASAP7_75t_R, and every output drives 10 fF.
