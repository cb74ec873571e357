Release 2.3: the clock tree's transitions in revision A
=======================================================

Release 2.3 repairs revision A's clock network, which release 2.2 left over
the constraints' 80 ps limit on clock paths at SS. The RTL, constraints,
floorplan and the flow up to routing are those of release 2.2; the routed
repair changes, so both revisions are laid out again from that stage on.
Figures marked "flow" come from the flow's own timer on wires extracted as
sign-off extracts them.

The miss
--------

The SRAM clock buffers hang on a tree net two buffer levels above their
nearest leaf (clocking document). For the three history SRAMs that net is
``clknet_7_23_0_clk``: its driver ``clkbuf_7_23_0_clk`` stands at
(93.5, 234.4) um beside ``clkbuf_8_13__f_clk``, and the three BUFx16f
clock buffers stand about 80 um away at the SRAMs' pins, near
(77, 298) um. The tree builder sized that driver as a BUFx3 for the loads
it knew, before the SRAM clock buffers were hung on the net. On the
placement estimate after the tree, the net's far pins read 114 ps at SS.
On the routed wires before the routed repair, which are release 2.2's and
which its repair left alone on this net, all five pins of the net are over
80 ps at SS (the flow's timer on ``7_route.spef``):

==============================  ========
Pin                             SS
==============================  ========
``sram_clock_buffer_1/A``       98.8 ps
``sram_clock_buffer_0/A``       98.8 ps
``sram_clock_buffer_2/A``       98.5 ps
``clkbuf_8_13__f_clk/A``        93.3 ps
``clkbuf_7_23_0_clk/Y``         93.2 ps
==============================  ========

Nothing in the flow looked at those pins. The transition repair works on
data nets, the routed stage timed only data pins against revision B's
target, and the project's ``check-clock-slew`` and the timing figures read
the clock pins of registers and macros, where the SRAM clock buffers'
outputs restore the edge (the macro pins read 56.1 ps). The sign-off run
judges the clock slew at the typical corner and at the registers' clock
pins, and its electrical check measured the pins against the 120 ps data
limit.

The repair
----------

Each round of the routed repair (``flow/hold.tcl``) now times every pin of
every clock net, driver and loads, on that round's extracted wires, and
gives a driver whose net is over 80 ps less 8% (73.6 ps) the first stronger
cell of its ladder with which the net meets that target: the same size at a
faster threshold voltage first, then larger sizes. The ladder is in
``flow/clock_cells.tcl``, which revision B's ECO also reads. Round 1 of
this build changed one driver::

    flow: clock driver clkbuf_7_23_0_clk from BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_SL,
      98.8 to 73.5 ps on its net (target 73.6 ps)
    flow: 1 clock drivers resized

The SLVT cell has the RVT cell's footprint and pins, so no cell moved for
it. Rounds 2 and 3, on wires extracted again, resized none.

The check
---------

``scripts/clock_network.tcl`` traces the clock network from each clock's
port through the tree's buffers and clock gates to the register and macro
clock pins, and stops with an error if a register clock pin that carries a
clock is not reached. ``make check-clock-slew`` and the timing figures of
the flow and of the ECO report now read all 22,361 pins of the network.
``make check-clock-slew-fault`` gives the driver of ``sram_clock_buffer_0``'s
input a BUFx2 in a copy of the netlist and passes only if the check fails
at the slow corner. On this build it fails with the five pins of that net
over, the worst ``sram_clock_buffer_1/A`` at 138.9 ps in revision A and
139.9 ps in revision B, whose ECO had made the driver a BUFx6f.

==================================  ==================  ==================
Worst pin of the clock network      Revision A (80 ps)  Revision B (60 ps)
(``make check-clock-slew``)
==================================  ==================  ==================
SS                                  73.6 ps,            53.3 ps,
                                    ``sram_clock_       ``clockgate$_31/
                                    buffer_1/A``        CLK``
FF                                  51.0 ps             44.2 ps
==================================  ==================  ==================

Revision B's ECO starts from a tree whose worst net is 73.6 ps instead of
98.8 ps. It resizes the same ten drivers as in release 2.2, and
``clkbuf_7_23_0_clk`` again ends as a BUFx6f in SLVT, in two rounds
(BUFx4, then BUFx6f). It touches 23 instances (0.02%): 9 hold and
2 transition buffers added, the ten clock drivers and two data cells
resized, no cell moved. The except list of revision B's ``frozen`` check
names the same ten drivers.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` built both revisions in a fresh
clone beside the lock, with an empty build folder, at commit ``0f53899``.
All 15 steps passed in 182 minutes on 15 cores (layout 1,067 s, the two
sign-off runs 3,591 and 3,617 s, the project's checks 890 and 752 s). Its
routed DEFs have MD5 ``dacc2f38c767326e218994ec27bb83c3`` (revision A)
and ``45748601cd83eedef28e226ab88e86cd`` (revision B), the same as the
working build.

Both sign-off runs gave SIGNOFF PASS. From ``build/signoff_a`` and
``build/signoff_b`` of the clone (items of report.json, long lines wrapped)::

    SIGNOFF PASS reggiano: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS reggiano_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    A  electrical slew/func/SS pass: 0 pins over; worst remap98345/B 0.08295 ns (at most 0.12)
    A  clocks slew/func/TT pass: 27.71 ps (at most 60),
         u_tone_equalizer.g_gradient[1].held_lane[27]$_SDFFE_PP0P_/CLK; 0 of 16862 pins over
    A  clocks port_skew/func/SS/clk pass: 0.02703 ns (at most 0.044643),
         u_tone_equalizer.spectrum_hold[2][1]$_SDFFE_PP0P_/CLK at 0.4429, mean 0.4159;
         0 of 183 port registers over
    B  electrical slew/func/SS pass: 0 pins over; worst _128690_/Y 0.08285 ns (at most 0.09)
    B  clocks port_skew/func/SS/clk pass: 0.033138 ns (at most 0.044643),
         u_tone_equalizer.spectrum_hold[2][1]$_SDFFE_PP0P_/CLK at 0.4429, mean 0.4098;
         0 of 183 port registers over
    B  frozen listed pass: 0 frozen.except names that match no change

=========================  ==================  ==================  ==================
Figure (sign-off)          Release 2.2 A       Release 2.3 A       Release 2.3 B
=========================  ==================  ==================  ==================
Setup at SS                +20.6 ps            +20.6 ps            +19.7 ps
Hold at FF                 +7.7 ps             +7.7 ps             +4.9 ps (10 ps
                                                                   uncertainty)
Worst transition           98.7 ps (clock      83.0 ps (of 120)    82.9 ps (of 90)
(electrical)               path, 80 ps)
Port skew, clk, SS         26.7 ps             27.0 ps             33.1 ps (of 44.6)
IR drop, VDD               1.36%               1.36%               1.37%
Cell area                  16,084.0 um2        16,084.0 um2        16,084.5 um2
Logic power at TT          31.28 mW            31.28 mW            31.29 mW
Total power at TT          128.43 mW           128.43 mW           128.44 mW
Wire length                738,826 um          738,813 um          738,824 um
Duration of the run        4,224 s             3,591 s             3,617 s
=========================  ==================  ==================  ==================

``frozen`` held revision A's pins, pin order, outline and V7 to M9 against
release 1.0's final layout (7 of 7 items, 0 changes) and revision B's pins,
pin order, outline, logic, clock tree, placement and V7 to M9 against
revision A with the ten clock drivers under except (11 of 11). ``equiv``,
``rtl``, ``gatesim`` (24 of 24) and ``mutants`` (29 of 30, 18 of 20
control, the known equivalent survivors) passed in both runs.

The project's checks of revision A: the four-state reset and the scan shift
of 8 chains pass; 52.44% utilization at the start and 54.88% at the end;
SLVT 20.68% of cells (B 20.68%); hold buffers 1.14% of the cell area
(3,074; B 3,083); port skew 16.7 ps at SS and 10.0 ps at FF (B 22.8 and
12.1 ps).

What was not run or not checked
-------------------------------

* The release runs (``--release``) of release 2.3 were not run.
  ``.ci/run`` passed 7 of 7 steps in a clean clone of ``593ad8a`` with an
  empty HOME (1,122 s), after the record run.
* The project's clock check reads the functional constraints. The shift
  mode has the same tree and the same clock-path limit, and was not run
  separately.
* The routed repair leaves revision A's worst clock pin at 73.6 ps, the
  repair's own target, 6.4 ps under the limit. A later change of the wires
  on that net can use up the margin; the check would then fail.
