First layouts of the full netlist
=================================

These runs took the full netlist at ``TERMS`` = 3 from synthesis to a routed
and filled layout with the flow of ``flow/``. Timing at the stages is the
flow's own, at the slow corner with 5% OCV, the specification's uncertainty
and the port budgets, on estimated wires up to global routing and on
extracted wires after detailed routing. Paths into the SRAMs rest on their
typical-only timing views and are estimates.

Placement with scan_en timed
----------------------------

The first placement released ``scan_en`` from its case analysis, as the
layout must, so that its net is buffered and the chains get hold repair.
The port then counted as a live input with half a period of budget, timed to
15,902 scan enables and 1,688 clock-gate test enables. Repair spent itself
on that net and left the logic short::

    worst slack max -121.2
    tns max -113637.8
    5348 failing endpoints in 37 units

``scan_en`` is constant in both modes, so its own paths mean nothing. The
flow now cuts them with a false path from the port after it lifts the case
analysis (``release_scan_enable`` in ``flow/common.tcl``). The constraints
themselves are unchanged, and the check for untimed ports and registers is
made before the release, as the func mode reads it.

Detailed routing at abutting delay macros
-----------------------------------------

The first route left two spacing markers on M4, where the stacked FFT delay
macros touched and where a wire reached the pins of one of them::

    violation type: Metal Spacing
      srcs: inst:...paired_128...u_macro inst:...single_64...u_macro
      bbox = (241.3810, 207.4720) - (249.5410, 207.5040) on Layer M4

The delay macros are now stacked with one halo (2 um) between neighbours.
The next route had no markers.

Sign-off on the first routed layout
-----------------------------------

``signoff --only slack,electrical,clocks`` on the routed layout of the RTL
with L = 12 gave these faults::

    fail setup/func/SS: -0.044976 ns ... to g_slice[2].u_coupling.u_sram.u_macro/wd_in[23]; 50 of 35923 endpoints miss
    fail hold/func/SS: -0.000487 ns (at least 0), scan_in[2] to u_axi_registers.s_axi_arready$_SDFF_PP0_/SI
    fail slew/func/SS: 149 pins over; worst g_history[2].u_history.u_sram.u_macro/clk 0.2046 ns (at most 0.12)
    fail port_buffers: 125 ports meet logic with no buffer or pad between
    fail slew/func/TT: 101.22 ps (at most 60), ...read_hold[48]$_SDFFE_PP0P_/CLK; 211 of 16301 pins over

The first three were mended in the flow:

* The SRAM clock pins hung straight on a leaf net, whose buffer drove the
  25 fF pin over a long wire. Each SRAM now has a BUFx12 of its own beside
  its clock pin.
* Placement now puts a buffer on every port before repair.
* The setup margin of repair went from 10 to 25 ps, because the flow's
  estimate read the coupling bank's write data 45 ps better than sign-off.

The clock-pin slew at the typical corner, 101 ps at leaf clusters of 27
registers behind a BUFx8, did not come back in the next layout, which had
only these three changes. That layout passed electrical and clocks, and
slack but for one class of hold path in shift mode::

    fail hold/shift/FF: -0.001723 ns (at least 0), s_axi_araddr[1] to u_axi_registers.read_address[1]$_SDFFE_PP0P_/D; 3 of 35908 endpoints miss

In shift mode the AXI inputs count from the mean arrival of all of ``clk``,
while their registers sit behind the AXI clock gate, so they lose the gate's
delay against the func mode, which the flow repairs. The hold margin of
repair went from 10 to 18 ps, and the tree now aims at 35 ps at the register
clock pins to keep the slew well inside its limit. The layout that followed
passed every layout and timing group that was run::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       27 of 27 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       13 of 13 items passed
    figures: ... cell_area_um2=16172 ... setup_slack_ns=0.022899 hold_slack_ns=0.010907

=========================  ==========  ==========  ==========  ==========  =======
Run                        Place WNS   CTS WNS     GRT WNS     GRT hold    DRC
                           (ps)        (ps)        (ps)        (ps)
=========================  ==========  ==========  ==========  ==========  =======
scan_en timed              -121.2      not run     not run     not run     not run
scan_en cut                -98.1       -0.4        +12.7       +10.3       2
L = 12, halo gaps          -33.0       -0.1        -1.7        +10.0       0
own SRAM clock buffers     -33.0       +1.3        +29.8       +10.4       0
clock slew 35, hold 18 ps  -33.0       +2.4        +29.9       +18.0       0
=========================  ==========  ==========  ==========  ==========  =======

=========================  ===========  ===========  ===================================
Run                        Setup (ps)   Hold (ps)    Sign-off groups that failed
=========================  ===========  ===========  ===================================
L = 12, halo gaps          -45.0        -0.5         slack, electrical, clocks
own SRAM clock buffers     +24.1        -1.7         slack (hold in shift at FF)
clock slew 35, hold 18 ps  +22.9        +10.9        none of those run
=========================  ===========  ===========  ===================================

The flow is repeatable: two builds of the last settings in different folders
gave byte-identical placed and final DEF files.

Synthesis gives 88,746 cells, within the ceiling of 100,000 that sign-off's
size check holds the synthesized netlist to (PASS). The routed block holds
121,518 cells without taps and fill: 87,420 from synthesis, 19,289 repair
buffers, 13,472 hold buffers, 1,239 clock buffers and 271 port buffers. Hold
buffers are 5.6% of the cell area and SLVT cells 11.6% of the cells, both
within their targets. DRC, LVS, power and IR drop were not run on these
layouts.
