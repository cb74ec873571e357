Term switch ECO
===============

Release 1.1 adds the per-term switch TERM_OFF (doc/interface.rst, Term
switch) as a functional ECO on release 1.0's routed layout, so that the
floorplan, clock tree, grid and closed timing of release 1.0 stay as they
are. This record gives the choice of where the switch acts, the patch and
its repair, and the figures of the base, of revision A after the ECO and of
revision B after its own ECO. Figures marked "sign-off" come from the
``signoff`` command, "flow" figures from the flow's own timer on wires
extracted as sign-off extracts them, and all come from the clean ``make
signoff`` named in the README.

Where the switch acts
---------------------

A term that is off must add nothing to the tone's I and Q sums and give a
step of zero, and all three must use the same value of the bit. The cheap
places to zero a term are its spectrum lane (edge 3), the coupling bank's
queue, its products (edges 5 and 6) or the 36-bit sums (edges 6 and 7).
Before the RTL was written, ``scripts/eco_survey.tcl`` timed every endpoint
that each candidate would touch on the base at SS, and counted the free
sites within 5 um of each endpoint's cell::

    coupling write data and controls (bank queue)   414 endpoints  worst    22.9 ps  mean    74.0 ps  free sites within 5 um: min 1291 median 1477
    coupling queue registers                      1167 endpoints  worst    35.6 ps  mean   219.4 ps  free sites within 5 um: min 631 median 2634
    term products (edges 5 and 6)                  198 endpoints  worst    59.8 ps  mean   194.3 ps  free sites within 5 um: min 1387 median 2838
    36-bit sums (edges 6 and 7)                     36 endpoints  worst    42.8 ps  mean    70.8 ps  free sites within 5 um: min 1568 median 2139
    spectrum lane data (edge 3)                     96 endpoints  worst   130.8 ps  mean   242.3 ps  free sites within 5 um: min 1685 median 2996
    spectrum lane select (from read_done)           96 endpoints  worst   336.6 ps  mean   380.5 ps  free sites within 5 um: min 1685 median 2996
    AXI write response                               2 endpoints  worst   265.4 ps  mean   280.3 ps  free sites within 5 um: min 1190 median 1741
    AXI read response and data                       5 endpoints  worst   267.0 ps  mean   327.7 ps  free sites within 5 um: min 2371 median 2576

The queue, the sums and the products hold the base's tightest paths, so the
switch acts on the spectrum lane registers. A zero lane clears the term's
product and, through the copy that LMS keeps, its gradient, and the lane is
loaded once per tone, which gives every part of the result the same bit.
There was room everywhere (a 10 x 10 um box holds about 6,800 sites).

The lane register's enable and reset were merged by synthesis into the
select logic of its eight-way lane multiplexer, and that logic differs from
slice to slice, so a change of the control alone would have had to be drawn
by hand for each slice. The patch therefore gates each lane register's D
input with one AND gate whose other input is 0 only when the tone loads a
switched-off term. These gates lie on the SRAM read paths with 130.8 ps of
slack, not on the paths that E2 of the design review names.

Patch and repair
----------------

``eco/term_switch.tcl`` adds 139 cells, the count that it expects for three
terms (19 + 40 TERMS), finding every object by a query on the database:
two decodes of 0x02C, the write and read selects, the TERM_OFF flops with
their next-state and reset logic, the gates that turn DECERR into OKAY and
return TERM_OFF on the read data, and in each spectrum bank the flop
``lane_enable``, the load gate and the 32 AND gates. The six new flops are
scan flops, stitched each just ahead of the nearest flop of its domain. The
base cells were locked, so the legalizer placed only the new cells; the
AXI band is full, and four of them went 12 rows or more from where the
patch put them (``term_switch_term_off_0`` 13 um).

Sign-off's ``equiv`` proved the patched layout equal to the synthesis of
the new RTL. A first patch failed it on ``s_axi_rdata[2:0]``: it returned
TERM_OFF on the read data without the AXI reset, where the RTL reads 0 in
the first cycle of a reset. The TERM_OFF value is now taken with the reset,
and equiv passed 6 of 6 items.

``eco/routed_repair.tcl`` then read the patched layout with parasitics
extracted as sign-off extracts them, held every base cell locked and
dont-touch, and repaired setup (none needed), transitions and loads, and
hold (none needed). The 22 buffers of the transition repair drive the
TERM_OFF bits that cross the block to the spectrum banks, the three load
gates' fan-out of 32, and the AXI decodes and enables, whose cells the full
AXI band had pushed apart, and three nets of the old read data. The worst setup path through the new
cells is now 93.7 ps (flow), from ``u_symbol_scheduler.sweep_running`` to
``u_axi_registers.s_axi_rdata[1]``, through the read data gate and a
buffer that the repair put before it. The read data endpoints had 267.0 ps
at worst on the base; the path is on the AXI clock and far from the limit. The
lane data paths went from 130.8 to 101.5 ps.

Figures
-------

=======================  ==========================  ==========================  ==========================
Figure                   Release 1.0 (base)          Revision A of 1.1           Revision B of 1.1
=======================  ==========================  ==========================  ==========================
Setup WNS, func SS       +22.9 ps (flow)             +22.9 ps (flow)             +19.6 ps (flow, B limits)
Setup WNS, func FF       +218.8 ps                   +217.5 ps                   +217.7 ps
Setup WNS, shift SS      +4601.0 ps                  +4600.2 ps                  +4600.1 ps
Setup WNS, shift FF      +4800.3 ps                  +4800.0 ps                  +4799.9 ps
Hold WNS, func SS        +18.4 ps                    +18.4 ps                    +17.0 ps (10 ps unc.)
Hold WNS, func FF        +7.4 ps                     +7.4 ps                     +4.7 ps (10 ps unc.)
Hold WNS, shift SS       +18.4 ps                    +18.4 ps                    +17.0 ps
Hold WNS, shift FF       +7.4 ps                     +7.4 ps                     +4.7 ps
TNS, setup and hold      0 in every mode and corner  0                           0
Setup, hold (sign-off)   +23.9 ps, +7.4 ps           +23.9 ps, +7.4 ps           +20.3 ps, +4.7 ps
Instances added          none                        161 (139 patch, 22 repair)  73 (16 hold, 57 transition)
Instances resized        none                        0                           4 SRAM clock buffers
Instances moved          none                        0                           5, largest 0.756 um
Instances touched        none                        161 of 122,952 (0.13%)      80 of 123,113 (0.06%)
Cells (census)           116,189                     116,350                     116,423
Cell area                15,840.8 um2                15,856.1 um2                15,862.0 um2
Hold buffers             8,253, 3.68% of area        8,253, 3.68%                8,269, 3.68%
SLVT share               11.31%                      11.29%                      11.29%
Power (sign-off)         128.16 mW                   128.17 mW                   128.19 mW
IR drop (sign-off)       1.22% (VDD), 1.11% (VSS)    1.22% (VDD), 1.11% (VSS)    1.29% (VDD), 1.19% (VSS)
=======================  ==========================  ==========================  ==========================

Revision B is timed under its own constraints, so its before column is
revision A of 1.1 under the revision B limits (``make eco-report``): hold at
FF +2.4 ps with 10 ps of uncertainty, 168 data pins over 90 ps and two
clock pins over 60 ps at SS, all mended by the ECO. Its frozen table and
its except list were drawn again against revision A of 1.1; the cells that
it resizes and moves carry release 1.0's names, because revision A keeps
every cell of release 1.0.

Sign-off
--------

The clean ``make signoff`` of commit ``20487ff`` in a fresh clone (13 of 13
steps passed, 89 minutes) ended both sign-off runs with::

    PASS  frozen       10 of 10 items passed, 341 s
    SIGNOFF PASS reggiano: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       11 of 11 items passed, 422 s
    SIGNOFF PASS reggiano_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The term switch's case ``term_off`` passed in the gate-level simulation of
the synthesized and of the final netlist of both revisions (sign-off
``gatesim``), so the hand-written patch runs the case that the RTL runs. The
ECO report of revision A::

    figure eco_cells_touched 161 (0.13% of all, at most 1%)
    figure eco_largest_move_um 0.000 at none (at most 2)
    figure eco_patch_cells 139 (6 flops, expected 139)
    figure eco_repair_cells 22
    eco report: PASS

What was not run
----------------

The switch was synthesized at TERMS = 2 for this record (74,495 cells, two
TERM_OFF flops), but no layout was built at TERMS = 2, and the ECO script
supports one to three terms on a base of the same structure only. The
random mutant draw put no mutant in the switch's logic; seven mutants were
applied by hand instead (runs/mutant_survivors.rst).
