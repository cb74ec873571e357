Integration notes
=================

Reggiano-SIC is a flat hard block with one clock tree. You instantiate it
twice in the chip, once per direction. This page gives what the chip must
supply around it.

Clocks
------

``clk`` is the 1.12 GHz core clock (892.857 ps). The AXI4-Lite port runs on a
gated branch of ``clk`` at 560 MHz. You supply its phase on ``aclk_en``, high
in exactly every second ``clk`` cycle, in the cycle that ends on a rising edge
of your 560 MHz AXI clock. ``aclk_en`` goes straight from the pin to the
block's AXI clock gate, so it must meet that gate's setup at the block pin
within half a period (446 ps). Your AXI master must be clocked by a clock
that is edge-aligned with ``clk`` and shares its source, because the paths
between the two are timed as synchronous.

In scan shift (``scan_en`` high) the AXI clock gate is forced open, and the
whole block shifts on ``clk`` at 100 MHz. The AXI ports then count from the
arrival of ``clk`` at the AXI registers, behind the open gate, as in func.

Outline
-------

The block is 252.504 um wide and 302.940 um tall (76,494 um2), 1.2 times as
tall as wide. Its origin is the lower-left corner of the die, and the core
starts 2.160 um in from the west and east edges, 2.430 um from the south edge
and 2.700 um from the north edge. Signal pins lie on M4 (west and east
edges) and M5 (north and south edges). The block routes signals on M1 to M7
and its grid on M1 to M9, so the chip can route over it only on layers above
M9.

The outline and the pin places are those of release 1.0, so the block fits a
chip floorplan drawn for release 1.0. Sign-off holds revision A's pins,
their order and the outline to release 1.0's final layout, and revision B's
to revision A's.

Resets
------

Both resets are active low and synchronous: ``rst_n`` to ``clk`` and
``aresetn`` to the AXI clock. Each is registered at its pin. Hold ``rst_n``
low for at least 2 cycles and ``aresetn`` for at least 2 AXI cycles. Either
may be applied alone. After ``rst_n`` rises, the block zeroes its histories
and coupling banks in 2,048 cycles before it accepts transmit samples,
symbol starts or coupling accesses. STATUS.core_ready shows the end of the
sweep.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Interface
     - Edge
     - Delay outside the block
   * - ``rx_*``
     - west
     - input delay 400 ps before ``clk``
   * - ``tx_*``
     - north
     - input delay 490 ps
   * - ``out_*``
     - east
     - output delay 450 ps
   * - ``s_axi_*``
     - south
     - 800 ps each way, on the AXI clock
   * - ``rst_n``, ``aresetn``, ``aclk_en``, ``irq``
     - south
     - 50% of its clock's period
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 50% of the clock's period in func mode, and 50% of 10 ns in shift
       mode

Delays count from the mean arrival of the block's clock at its registers.
Every port is driven by a BUFx2 cell and loaded with 10 fF in the block's
own sign-off. The minimum delays are 0. The time that these delays leave
inside the block is derived in the clocking document (Timing budgets).

Power
-----

The supply pins VDD and VSS are the M9 straps of the block's grid. Place
the bumps on every second M9 pair, counted from the east edge, with the two
rails alternating 25 um apart along a pair, so that each rail has a bump
every 50 um along its strap. Each pad is 16 um. The block's sign-off feeds
each bump as a row of points along the strap under the pad, as the floorplan
document describes. The drop of release 2.1's layout with this feed is
1.28% in revision A and 1.29% in revision B.
The block's own static drop must stay within its share of the chip's 2%
budget, since the drops of the package, the chip grid and the block add.

Hand-off views
--------------

Each revision has its own set of views, built from its routed layout. Build
revision A with ``make views`` into ``build/flow/views/`` and revision B
with ``make views-b`` into ``build/eco_b/views/``. The file names below are
revision A's; revision B's start with ``reggiano_b``.

=========================  ==================  =====================================================
View                       Written by          Content
=========================  ==================  =====================================================
``reggiano.gds``           make gds            layout merged with the standard cells' GDS
``reggiano.lef``           make views          abstract: outline, pins, obstructions on M1 to M9
``reggiano.v``             make final          netlist of the routed layout, fill and decap left out
``reggiano.spef``          make final          parasitics, extracted as sign-off extracts them
``reggiano_func.sdc``      make views          func mode constraints, written after the tree
``reggiano_shift.sdc``     make views          shift mode constraints, written after the tree
``reggiano_slow.lib``      make views          timing model at SS (0.63 V, 100 C), func mode
``reggiano_fast.lib``      make views          timing model at FF (0.77 V, 0 C), func mode
=========================  ==================  =====================================================

The GDS merge reads only the standard-cell GDS, so every SRAM cell in
``reggiano.gds`` holds its LEF abstract (pins and obstructions). Replace
these cells with the SRAMs' own GDS at chip assembly.

The GDS, netlist and parasitics views are links to the layout's own files,
listed here with the routed DEF that sign-off and the project's checks read:

=========================  ==================================  ==================================
View                       Revision A                          Revision B (``make eco-b``)
=========================  ==================================  ==================================
GDS                        ``build/flow/final/reggiano.gds``   ``build/eco_b/reggiano_b.gds``
Netlist                    ``build/flow/final/reggiano.v``     ``build/eco_b/reggiano_b.v``
Parasitics                 ``build/flow/8_final.spef``         ``build/eco_b/reggiano_b.spef``
Routed DEF                 ``build/flow/final/reggiano.def``   ``build/eco_b/reggiano_b.def``
=========================  ==================================  ==================================

The SDC views hold the clocks ``clk`` and ``aclk`` (a generated clock on the
AXI clock gate's output, with the edges of its mode), the case analysis on
``scan_en``, the port budgets with the reference pins that the block's tree
gave them, the derates and the transition limits. ``scan_en`` is held
constant in each mode (0 in func, 1 in shift), so no path from it is timed.
``scan_in[7:0]`` and ``scan_out[7:0]`` carry port budgets in both modes. The
constraints in ``constraints/`` remain the source: the written views are the
timer's reading of them on the routed layout.

The Liberty views model the block's ports in func mode at one corner each.
Each is written in a session that has only its own corner loaded, from
copies of the constraints without ``set_driving_cell``, so that the clock
port's driver is not counted into every arc. Paths through the SRAMs rest on
the SRAMs' typical-only Liberty views (derated by 10%), so every figure of
such a path in these views is an estimate. The block has no path from an
input port straight to an output port.

``make views`` ends with a check of the views against the layout
(``flow/views.tcl``, step check): every view must exist and be non-empty,
the abstract's size must equal the die to one database unit, the abstract
must hold one pin per port, each Liberty view must hold one pin per signal
port under the cell ``reggiano``, and the fast view's largest delay and
minimum period must be smaller than the slow view's. The abstract is not
compared shape by shape with the GDS, and no LVS of the abstract was run.

