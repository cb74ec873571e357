Release 2.0: the 1.3 function laid out anew
============================================

Release 2.0 synthesizes the RTL of release 1.3 (TERM_OFF and LMS_HOLD
included) and lays it out from the start on release 1.0's floorplan, to
take back the cell area and power that releases 1.0 to 1.3 carried. This
record gives the baseline measured on release 1.3, the plan drawn from it,
each attempt and the decision it led to, and the figures of 1.3 and 2.0 side
by side. Figures marked "flow" come from the flow's own timer on wires
extracted as sign-off extracts them, or from the placement and global-route
estimates where so marked. Cell area leaves out taps, fill, decaps and
macros, as sign-off's ``cell_area_um2`` does. Power figures come from
``signoff run --only power`` with the locked workload at TT.

Baseline
--------

Release 1.3's layouts were rebuilt in the working tree from commit
``19662b8`` (DEF MD5 ``a54a5349`` and ``fe5b4eca``, as released). The cells
were counted by the first stage DEF of the chain that holds their name
(``scripts/cell_census.py``):

=============================  ========  ==========  ======
Origin                         Cells     Area (um2)  Share
=============================  ========  ==========  ======
Synthesis                      82,249    13,188.8    82.0%
Placement repair               18,386    1,401.9     8.7%
Port and tie cells             429       26.1        0.2%
Clock tree                     1,217     215.6       1.3%
Hold repair, tree stage        4,214     344.4       2.1%
Hold repair, global route      4,039     238.5       1.5%
Other repair and rebuilt       5,655     425.1       2.6%
logic, tree and global route
Term switch ECO                161       15.3        0.1%
Spares                         2,336     228.9       1.4%
All, revision A                118,686   16,085.0
Revision B's ECO               73        5.3
=============================  ========  ==========  ======

By threshold voltage, revision A holds 69.5% RVT, 19.4% LVT and 11.1% SLVT
cells (8.9% of the area is SLVT). SDFHx1 flops take 31% of the area, FAx1
9%, and the 12,231 HB1xp67 cells, mostly hold buffers, 4.4%.

Sign-off's power on release 1.3 with the locked limits of release 2.0:

==========================  ============  ============
Part (mW, TT)               1.3 A         1.3 B
==========================  ============  ============
Clock network               12.82         12.83
Sequential                  12.37         12.37
Combinational               5.90          5.90
Leakage (in the above)      1.86          1.86
Macros                      97.09         97.09
Total                       128.18        128.20
``logic_power_mw``          31.09         31.11
==========================  ============  ============

The per-instance table of the same run splits revision A's 31.09 mW by cell
kind: flops 12.37 mW, clock buffers 10.33 mW (5.94 of it the switching of
the clock nets they drive), other logic 3.91 mW, clock gates 2.49 mW, repair
buffers 1.87 mW and hold buffers 0.13 mW. The release's target is therefore
at most 27.98 mW in revision A and 28.00 mW in revision B.

Of the 20,358 buffers that release 1.0's placement added on 12,173 nets
(``scripts/repair_causes.tcl`` on ``4_place.def``; the class is estimated
from each original net's leaf loads, HPWL and the driver's Liberty drive):

====================================  ======  ========  ======
Limit the buffer tree repairs         Nets    Buffers   Leaves
====================================  ======  ========  ======
Load (over the driver's limit)        84      4,448     36,573
Transition (over 120 ps)              1,948   5,048     34,005
Neither, so timing                    10,141  10,862    34,244
Fanout                                0       0         0
====================================  ======  ========  ======

No limit of fanout applies, neither in the constraints nor in Liberty. Two
nets hold most of the load class: the scan enable, with 18,008 SE pins and
2,091 buffers, and the core reset, with 7,365 loads and 868 buffers.

The 8,253 hold buffers of revision A end, through their chains, on gates
(4,901, of which the gates of 1,576 pins lead only to SRAM write data within
four levels), on register SI pins of the scan chains (2,393), on register D
pins (486) and directly on SRAM inputs (434). The tree has 1,217 buffers
(805 BUFx8, 249 BUFx12, 163 BUFx4) on up to 11 levels and 425.6 ps of
insertion delay at SS. Its routed register clock pins lie at 15 to 37 ps at
SS; only the four SRAM clock pins behind a BUFx12 reach 54 to 61 ps.

Plan
----

* Placement keeps the netlist, so that only the repairs after it add
  buffers, each for a limit or a path that needs it.
* The SRAM clocks are taken earlier in the tree, so that write data meets
  the SRAMs' 50 ps hold without chains of hold buffers.
* The scan chains are stitched again after the tree, flops of one clock net
  next to each other, so that QN to SI paths see no skew.
* The tree aims at a sink slew derived from both revisions' clock limits
  and the routed slew, with smaller buffers.
* Power recovery gives back the slack that setup repair leaves on met paths,
  before routing.
* Transitions are repaired to revision B's 82.8 ps target where the routed
  wires need it, and revision B's ECO is run on each candidate.

Attempts
--------

Every attempt started from the same synthesis (88,330 cells, 13,882 um2
after the scan swap) and floorplan. Areas are before spares unless marked.

=====  ==============================================  =========  ========  ======  ========  ====================
Try    Change                                          Area       Hold      Repair  Clock     Timing (flow, ps)
                                                       (um2)      buffers   area    buffers
=====  ==============================================  =========  ========  ======  ========  ====================
1      Netlist kept at placement; 82.8 ps from         16,348     6,528     1,672   984       not timed
       placement on; aim 50 ps, BUFx2 to BUFx12
2      1 with the SRAM clock two levels up, power      15,967     3,222     1,887   984       GR +24.3 / +8.8
       recovery at the tree and global route
3      2 with the chains stitched by clock net         15,862     1,933     1,769   984       +21.5 / +8.6
                                                       (16,091
                                                       with
                                                       spares)
4      3 with the placer's buffers kept                16,121 GR  4,306     2,027   1,423     GR +24.0 / +11.9
5      3 with placement repaired to 120 ps             16,082 GR  2,772     1,699   972       GR +18.4 / +10.1
6      3 with the SRAM clock one level up              16,065 GR  3,444     1,972   984       GR +24.2 / +7.4
7      3 with recovery at the tree without margin      15,712 GR  1,952     1,668   984       GR +24.9 / +9.9
8      7 with an aim of 60 ps                          16,124 GR  2,995     1,758   631       GR +23.5 / +10.1
9      7 with an aim of 40 ps                          15,979     2,530     1,869   1,199     +22.1 / +11.1
10     7 without BUFx2 and BUFx3 in the tree           16,235     2,289     1,821   1,002     +30.7 / +7.5
11     7 repaired to 120 ps before routing and to      15,071     2,248     1,008   972       +31.9 / -3.4
       82.8 ps on the extracted wires
12     11 with rounds of extraction and a hold check   15,071     2,249     1,008   972       +31.9 / +2.5
       one corner a session (committed)                (15,277
                                                       with
                                                       spares)
13     12 with an aim of 60 ps                         14,994     2,169     1,156   891       +25.0 / +9.9
                                                       (15,200
                                                       with
                                                       spares)
=====  ==============================================  =========  ========  ======  ========  ====================

Timing is setup at SS and hold at FF; "GR" marks the global-route estimate.

Decisions:

* Try 1 showed that the netlist without the placer's buffers needs about as
  many repair buffers again. Before the tree, 12,195 nets read over 82.8 ps,
  most of them driven by FAx1 (3,690), INVx1 (1,768) and NOR2x1 (1,223),
  against 3,283 nets over 120 ps.
* Try 2 removed 3,300 hold buffers but moved the SRAM write data into setup
  repair (2,641 failing endpoints at the tree). One level up (try 6) gave
  back the hold buffers, so two levels stand.
* Try 3's restitching cut the hold buffers on SI pins from 2,107 to 394.
* Tries 4 and 5 were larger than try 3, so the placer keeps the netlist.
* Try 7's recovery without margin saved 150 um2, and global routing's repair
  restores the setup margin.
* Tries 8 to 10 moved the area by up to 400 um2 through setup repair. An aim
  of 60 ps took the tree from 984 to 631 buffers but grew the other cells;
  40 ps and the larger buffers both cost area. An aim of 50 ps stands.
* Try 11 was the largest step. Of the 12,195 nets over 82.8 ps by the
  placement estimate, 1,470 pins were over it on the extracted wires, and
  635 buffers with 949 resized cells mended them. Its one hold miss,
  ``u_axi_registers.u_axi_reset.reset_out`` SI at -3.4 ps in shift mode,
  lies on the AXI clock, whose generated latency a session with both
  corners misjudges. Try 12 times hold one mode and corner a session after
  the rounds and put one delay cell in front of that pin.
* Try 3's revision B could not grow 8 leaf drivers, because its clock ladder
  lacked BUFx2, BUFx3 and BUFx6f, which the new tree uses. The ladder has
  them now.
* Try 13 repeated try 8's aim of 60 ps on try 12, to judge it on the
  extracted wires and by sign-off's power. It came out 77 um2 smaller and
  0.34 mW lower in logic power than try 12 (below), but its revision B grew
  17 clock drivers and could not grow two clock gates,
  ``u_axi_clock_gate.u_icg`` at 59.8 ps and ``clockgate$_305`` at 57.1 ps
  against the 60 ps limit, so it was not adopted: the release keeps 6 ps of
  clock slew margin in revision B.
* Try 12's 157 groups of 15 cells made 2,336 spares, 2.12% of 110,022
  instances, over the 2% bar, so each group now holds one INVx1 and one
  BUFx4 fewer: 2,022 spares, 1.84% of instances and 1.33% of the area.

Revision B on the committed layout (``make eco-report``) resized five leaf
buffers from BUFx3 to BUFx4 and two SRAM clock buffers from BUFx16f to
BUFx24, and added 76 hold buffers: 85 instances (0.08%), 5 um2 of area. It
moved the two SRAM clock buffers (``sram_clock_buffer_11`` and
``sram_clock_buffer_12``) west by 0.432 um each, the width they gained,
because each abuts a tap, and two neighbours by one site. The clock buffers
were not to move; run record 10 gives the correction.

::

    func   FF         217.0 ->     217.0         0.0 ->       0.0      -2.5 ->       5.1      -3.0 ->       0.0
    figure eco_cells_touched 85 (0.08% of all, at most 3%)
    figure eco_largest_move_um 0.432 at sram_clock_buffer_11 (at most 2)

Power
-----

Sign-off's power check measured tries 3, 12 and 13 on revision A. By cell
kind, from the per-instance table of each run (mW at TT):

================  ========  ========  ========  ========
Cell kind         1.3 A     Try 3     Try 12    Try 13
================  ========  ========  ========  ========
Flops             12.37     12.61     12.55     12.41
Clock buffers     10.33     9.11      9.15      9.08
Other logic       3.91      4.28      4.62      4.07
Clock gates       2.49      2.59      2.41      2.59
Repair buffers    1.87      2.18      1.33      1.57
Hold buffers      0.13      0.02      0.03      0.03
Logic in all      31.09     30.79     30.09     29.74
Against 1.3 A               -1.0%     -3.2%     -4.3%
================  ========  ========  ========  ========

The clock buffers' own power fell by 1.2 mW with a tree of 972 buffers
(BUFx6f and BUFx3 at most leaves) in place of 1,217 BUFx8 and BUFx12, and
the repair and hold buffers by 0.6 mW. The other parts do not move with
the layout: 5.8 mW of the clock buffers' power is the switching of the
clock nets, most of it the clock pins of the 16,310 registers, and the
flops' 12.1 mW of internal power is the clock edge at each register that
its gate lets through. Both follow from the registers of the RTL and its
clock gating. The flops even rose by up to 0.24 mW, with slower clock edges
(an aim of 50 ps against 35), and in try 3 with 4,101 SDFHx2 and 611 SDFHx4
that setup repair chose (try 12: 2,310 and 334; release 1.3: 2,298 and
195). A cut of 3.1 mW from the logic would need fewer clocked
registers or more of them gated, which the release, whose RTL and function
stay those of 1.3, does not allow.

Release 1.3 against 2.0
-----------------------

Sign-off figures of release 1.3's clean run (commit ``19662b8``) and of
release 2.0's (commit ``7c93b7b``), with the power of 1.3 from the baseline
run under the 2.0 limits:

============================  =============  =============  =============  =============
Figure                        1.3 A          2.0 A          1.3 B          2.0 B
============================  =============  =============  =============  =============
Cell area (um2)               16,085         15,277         16,091         15,282
Cells, taps and fill aside    118,686        102,946        118,759        103,022
Hold buffers                  8,253          2,249          8,269          2,325
Clock tree buffers            1,217          972            1,217          972
Spare cells                   2,336          2,022          2,336          2,022
Logic power (mW)              31.09          30.09          31.11          30.09
Clock network power (mW)      12.82          11.56          12.83          11.57
Sequential power (mW)         12.37          12.55          12.37          12.55
Combinational power (mW)      5.90           5.98           5.90           5.98
Total power (mW)              128.18         127.17         128.20         127.18
Setup at SS (ps)              +24.1          +33.3          +20.4          +32.5
Hold, worst at FF (ps)        +5.9           +2.5           +4.7           +5.0
Worst data transition (ps)    117.1 of 120   82.8 of 120    88.7 of 90     82.8 of 90
Clock insertion at SS (ps)    425.6          416            425.6          416
IR drop, VDD                  1.22%          1.19%          1.29%          1.24%
Wire length (um)              593,925        608,116        594,026        608,195
============================  =============  =============  =============  =============

Revision B's hold is against 10 ps of uncertainty. Release 2.0's revision B
adds 76 hold buffers and resizes seven clock buffers on revision A, 4.7 um2
and 0.01 mW.

What was not run
----------------

Tries 1 to 11 and 13 were not signed off. Their power was measured only for
tries 3 and 13, with sign-off's power check alone, and their timing is the
flow's. No power estimate of the flow's own stood in for the rest: an
estimate at TT with one toggle rate for every net gave unusable figures and
was dropped. Revision A's ``--release`` run passed (release notes); revision B's was
not run.
