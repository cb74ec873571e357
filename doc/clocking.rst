Clocking and timing
===================

The block has one clock input and one clock tree. The core runs on ``clk`` at
1.12 GHz. The AXI4-Lite logic runs on a gated branch of the same tree, which
the AXI clock gate opens in every second core cycle, so the AXI clock is a
560 MHz clock that is synchronous to ``clk`` and shares its edges. In scan
shift, every clock gate is held open and the whole block shifts on ``clk`` at
100 MHz.

Clocks
------

=======  ============  ==========================================================
Clock    Period (ps)   Source
=======  ============  ==========================================================
clk      892.857       port ``clk``
aclk     1,785.714     output of the AXI clock gate ``u_axi_clock_gate``, a
                       generated clock on ``clk`` edges 1, 2 and 5
clk      10,000        port ``clk`` in shift mode
aclk     10,000        output of the AXI clock gate in shift mode, a generated
                       clock that divides ``clk`` by 1
=======  ============  ==========================================================

You supply the phase of the AXI clock on ``aclk_en``, high in the ``clk``
cycle that ends on a rising edge of your 560 MHz AXI clock. The pin drives the
enable of the AXI clock gate directly, and the gate passes the next ``clk``
pulse. The gate's output therefore rises on every second rising edge of
``clk`` and falls half a core period later. The SDC declares ``aclk`` with
exactly those edges, so that the timer sees the real waveform of the branch
and not an ideal half-rate clock. A register on ``aclk_en`` would move every
AXI edge one core cycle late (design review R6), so the pin stays
unregistered and the gate is placed near it.

Paths between ``clk`` and ``aclk`` are timed as synchronous paths. A path from
a core register to an AXI register, and one in the other direction, gets one
core period. No crossing needs a synchronizer, and the block has none.

Modes
-----

========  =============================  ==================
Mode      Clocks                         Case analysis
========  =============================  ==================
func      ``clk``, ``aclk``              ``scan_en`` = 0
shift     ``clk``, ``aclk`` at 100 MHz   ``scan_en`` = 1
========  =============================  ==================

In func, ``scan_en`` = 0 turns off the scan paths, releases the clock gates'
test enables and lets the SRAM chip enables follow the logic. In shift,
``scan_en`` = 1 forces every clock gate open through its test enable and
holds every SRAM chip enable off, so only the chains are timed. The full scan
has 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location
after the first global placement. ``scan_en`` is not registered at its port,
because case analysis must reach the scan multiplexers, the clock gates and
the SRAM enables in both modes.

The layout flow times ``scan_en`` differently from the SDC. It checks the
constraints for untimed ports and registers with the case analysis in place,
as the func mode reads them, and then releases the case analysis, so that
repair buffers the net of ``scan_en`` and hold repair sees the shift paths
into the scan inputs. It also cuts the paths that start at the ``scan_en``
port with a false path, because the port is constant in both modes and its
own paths would only draw repair into its buffer tree. Both steps are made
in the flow alone (``release_scan_enable`` in ``flow/common.tcl``), and the
SDC keeps the case analysis for sign-off.

Resets
------

Both resets are active low and synchronous. ``rst_n`` is registered at its pin
on ``clk`` and ``aresetn`` on ``aclk``, each by one flop. Every other flop of
the domain takes the registered reset as data, so the reset needs no recovery
or removal check, and all flops can be scan flops. The registered reset fans
out to every flop of its domain within one cycle, and its buffer tree is a
timed data path like any other.

Constraints
-----------

The constraints are in ``constraints/func.sdc`` and ``constraints/shift.sdc``,
one file per mode, in picoseconds and femtofarads. Each file is arranged in
the same order:

1. units,
2. the clocks (``clk`` and the generated ``aclk`` on the gate's output pin,
   found by its cell type and instance name),
3. clock margins (setup and hold uncertainty, clock transition limit),
4. case analysis on ``scan_en``, with its reason,
5. port drive (a BUFx2 cell) and load (10 fF),
6. derates,
7. the data transition limit,
8. port budgets, by interface.

The port budgets count from the mean clock arrival at the registers, by the
procedure that the SDC sources from the sign-off installation. The timer then charges a port path only
with the skew of its register against that mean, not with the insertion delay
of the tree. Both files set the minimum delays to 0 at every port. The SDC
has no false paths, multicycle paths or clock groups.

==========================  ============  ============  ==========================
Setting                     Revision A    Revision B    Note
==========================  ============  ============  ==========================
Setup uncertainty           27 ps         27 ps         every clock
Hold uncertainty            5 ps          10 ps         every clock
Clock transition            80 ps         60 ps         clock paths
Data transition             120 ps        90 ps         whole design
Derate, early and late      5%            5%            every cell and net
Derate on SRAM cells        10%           10%           see below
==========================  ============  ============  ==========================

The SRAM macros have a Liberty view at one typical corner only (0.7 V,
25 C), so their cell delays are derated by 10% instead of 5%, and every
timing figure of a path through an SRAM is an estimate. Revision B is the ECO
on revision A's routed database, and its limits stand in its own sign-off
configuration.

Timing budgets
--------------

With the budgets at the ports, the time left inside the block for each port
path is the period less the external delay and the setup uncertainty. For an
input it holds the input buffer, the wire and the setup time of the port
register, and for an output the register's clock-to-output time, the wire and
the output buffer. The 5% late derate applies on top.

=================================  =====  =============  ==============  ===============
Path                               Clock  Period (ps)    External (ps)   Left (ps)
=================================  =====  =============  ==============  ===============
``rx_*`` to input registers        clk    892.857        400             465.9
``tx_*`` to input registers        clk    892.857        490             375.9
output registers to ``out_*``      clk    892.857        450             415.9
``rst_n``, ``scan_in`` in func     clk    892.857        446.4 (50%)     419.4
``aclk_en`` to the AXI clock gate  clk    892.857        446.4 (50%)     419.4
``scan_out`` in func               clk    892.857        446.4 (50%)     419.4
``s_axi_*`` inputs to registers    aclk   1,785.714      800             958.7
registers to ``s_axi_*`` outputs   aclk   1,785.714      800             958.7
``aresetn`` to its register        aclk   1,785.714      892.9 (50%)     865.9
register to ``irq``                aclk   1,785.714      892.9 (50%)     865.9
AXI ports in shift                 aclk   10,000         5,000 (50%)     4,973
every other data port in shift     clk    10,000         5,000 (50%)     4,973
=================================  =====  =============  ==============  ===============

In shift, the AXI ports (``s_axi_*``, ``aresetn`` and ``irq``) count from the
mean arrival of ``aclk``, as in func. scan_en holds the AXI clock gate open,
so ``aclk`` there is ``clk`` delayed by the gate and its branch. When these
ports counted from the mean arrival of all of ``clk``, their hold checks lost
that delay against func mode, about 7 ps at FF, and three AXI address
registers missed hold by 1.7 ps at sign-off (run record 02).

The tightest input is ``tx_*``, with 375.9 ps. ``aclk_en`` is checked against
the clock at the gate's own clock pin, which arrives earlier than the
registers' mean because the gate comes before the AXI branch of the tree.
That difference comes off the 419.4 ps, and so does the gate's setup time.

``s_axi_bready`` and ``s_axi_rready`` are not registered at the port (design
review S4). They reach the next state of the response registers through a
little logic, within the same 958.7 ps.

Inside the block, every register-to-register path gets 865.9 ps on ``clk``
(892.857 ps less 27 ps) with the 5% derate. The tone path has a fixed
latency of 12 cycles, two below the limit of 14. The two stages added to the
first schedule split the sum over terms and the rotation, whose paths failed
in the first placed timing.

Clock tree
----------

One tree is built from ``clk``, and its plan stands in the layout document
(Clock tree). The tree must balance the registers behind the AXI clock gate
against those on ``clk``, because the paths between the two are timed as
synchronous, and it must hold the port registers close to the mean arrival
that the port budgets count from.

The tree's sink slew is set from both revisions' clock limits, 80 ps in A
and 60 ps in B, and from the slew that the routed wires give. Revision B's
ECO resizes the drivers of clock pins over 54 ps (its limit less 10%) in
place, first to a faster threshold voltage of the same size and then to a
larger size where the data cells beside the driver can give way. Release 1.0
aimed at 35 ps with BUFx4 to BUFx12, and its routed register clock pins
came out at 15 to 37 ps at SS, well under either limit, at 10.3 mW of clock
buffer power. Since release 2.0 the tree aims at 50 ps with BUFx2 to BUFx12. In release
2.1 the routed register clock pins reach 55.4 ps at SS and 45.0 ps at FF,
and revision B's session takes nine drivers of the upper tree and of the
SRAMs to a faster threshold voltage, two of them also to a larger size
(run record 10). An aim of 60 ps cut the tree from 984 to 631 buffers in
release 2.0 but grew the rest of the layout through setup repair, and
40 ps cost 227 buffers more, so neither stands.

The SRAM clock buffers are fed from two buffer levels above the nearest
ungated leaf, so that each SRAM is clocked ahead of the registers that
write it. Its inputs must hold 50 ps after its clock, and the write data
then meets that with few hold buffers; the write paths pay the lead in
setup, which the repair at the tree closes. The tree builder sizes the driver of
such a tap net for the loads it knows, without the SRAM clock buffers'
wire, so the routed repair resizes a tap driver whose net is over 73.6 ps
at SS (layout document, Repair on the routed wires).

Sign-off measured the tree in func mode on the layout of release 1.0
(doc/release_notes.rst). Insertion is the mean clock arrival over the
registers of a clock, and port skew the largest difference between a port
register's arrival and that mean.

======  ================  =================  ================  =================
Corner  clk insertion     aclk insertion     clk port skew     aclk port skew
        (ps)              (ps)               (ps)              (ps)
======  ================  =================  ================  =================
SS      425.6             450.4              18.0              10.4
TT      303.3             323.3              13.5              8.1
FF      232.8             249.7              10.5              6.9
======  ================  =================  ================  =================

The worst register clock slew on that layout was 24.7 ps, at the typical
corner. Shift mode gives the same figures, because its tree is the same.

Layout margins
--------------

Placement, the tree and global routing repair timing on estimated wires,
and the routed hold stage on wires extracted as sign-off extracts them
(``scripts/extract_spef.tcl``: the kit's extraction rules with the vias'
resistance). Each repair aims at a margin over the constraints' uncertainty,
and each margin is the sum of what it must cover, as run record 05
measured it.

===========================================  ============  ============
Part                                         Setup (ps)    Hold (ps)
===========================================  ============  ============
Uncertainty of the constraints (limit)       27            5
Global route estimate against routed wires   13            repaired on
                                                           the routed
                                                           wires
Flow's timer against sign-off's, same wires  0 (flow 0.9   1 (0.0
                                             pessimistic)  measured)
Revision B's further 5 ps of hold            none          not carried
Margin in ``flow/settings.tcl``              15            1
Target of repair                             42            6
===========================================  ============  ============

These margins hold for release 2.1, whose routed layout read 13.8 ps of
setup at SS by the flow against 22.5 ps on the global routes, and whose
routed repair works on the extracted wires as before. The estimate of global
routing read the SRAM write-data pins up to 13 ps better than the routed
wires in run record 05, and setup was not repaired after detailed
routing, so the setup margin must cover that gap; 2 ps cover the spread
between runs. The hold margin needs to cover only the timers' gap, since the
routed hold stage mends what the routed wires break.

Revision A does not carry revision B's 10 ps of hold uncertainty. With a
hold margin of 2 ps, the ECO took revision A to revision B with 7 hold
buffers and 40 instances touched in all (0.03%, against 3%), because the
hold repair leaves almost every endpoint well above its target: delay cells
come in steps of 15 to 30 ps. Carrying the further 5 ps in revision A changed
the hold buffers by 20 cells, so it would buy nothing.

