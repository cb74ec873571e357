Closure at the cause
====================

Run record 04 signed off both revisions on the layout of ``b44831f``, but
with four faults that a block owner would not hand off: a die that was not
1.2 times as tall as wide, a hold margin of 18 ps on every endpoint to mend
three shift-mode endpoints, a setup margin of 25 ps on every endpoint to
cover one gap between the flow and sign-off, and a frozen table for
revision B that did not show the macros and the power grid unchanged. This
record takes each to its cause. Figures marked "sign-off" come from the
``signoff`` command; "flow" figures come from the flow's own timer.

Outline
-------

The outline limits now hold the die, not only the core: a ratio of 1.1988
to 1.2012 and at most 76,600 um2. The die had a margin of 2.16 um on every
side of a core of 248.184 x 297.810 um, so it was 1.19654 times as tall as
wide. The floorplan script now keeps the core and sizes the die from its
width, 1.2 x 252.504 um rounded to whole rows, with 9 rows below the core
and 10 above it (doc/floorplan.rst, Outline). The floorplan check reads the
core from the rows and fails on the old die::

    FAIL  die ratio: die 252.504 x 302.130 um, height / width 1.19654 (target 1.2 within 0.1%), margins 2.160 um south and 2.160 um north
    PASS  die ratio: die 252.504 x 302.940 um, height / width 1.19974 (target 1.2 within 0.1%), margins 2.430 um south and 2.700 um north

=====================  ======================  ======================
Figure                 Before (``b44831f``)    After
=====================  ======================  ======================
Core                   248.184 x 297.810 um    248.184 x 297.810 um
Die                    252.504 x 302.130 um    252.504 x 302.940 um
Die height / width     1.19654                 1.19974
Die area               76,289 um2              76,494 um2
Starting utilization   51.97%                  51.97%
=====================  ======================  ======================

Shift-mode AXI ports
--------------------

Run record 02 met this miss at FF in shift mode::

    fail hold/shift/FF: -0.001723 ns (at least 0), s_axi_araddr[1] to u_axi_registers.read_address[1]$_SDFFE_PP0P_/D; 3 of 35908 endpoints miss

Shift mode counted every port from the mean arrival of all of ``clk``,
while the AXI registers sit behind the AXI clock gate. The hold checks of
the AXI inputs lost the gate's delay and its branch against func mode, which
counts them from the mean arrival of ``aclk``. The fix is in the
constraints: ``constraints/shift.sdc`` declares ``aclk`` on the gate's
output as a generated clock that divides ``clk`` by 1 (``scan_en`` holds the
gate open), and counts ``s_axi_*``, ``aresetn`` and ``irq`` from its mean
arrival. Both modes then count every port from the same clock, and the flow
and the ECO no longer add shift-mode port delays of their own. Timed on the
layout of ``b44831f`` with sign-off's parasitics at FF, the worst AXI data
input moved from 14.7 ps (``arvalid_seen``) to 21.7 ps, the 7 ps that the
gate's branch adds.

Gap between the flow and sign-off
---------------------------------

The flow extracted the routed wires with the router's own extraction, and
sign-off extracts them with the kit's rules and the vias' resistance. On the
layout of ``b44831f``, the same timer read the two sets of parasitics this
far apart over the endpoints within 80 ps of failing (flow less sign-off):

=====================  ==========  ==========  =============================
Check                  Endpoints   Range (ps)  SRAM pins (ps)
=====================  ==========  ==========  =============================
Setup at SS            1,277       -17.7 to    240 pins, -16.8 to -4.7
                                   +1.8
Hold at SS             13,327      -6.5 to     1 pin, +1.7
                                   +9.4
Hold at FF             31,053      -15.0 to    1,628 pins, -2.2 to +7.0
                                   +7.0
=====================  ==========  ==========  =============================

The flow's extraction was pessimistic for setup on the SRAM write data and
optimistic for hold by up to 7 ps at FF, which the old 4 ps routed margin
and the 18 ps margin before routing had hidden. The routed hold stage and
the final layout are now extracted by ``scripts/extract_spef.tcl``, as
sign-off extracts them. On the same wires the two timers then agree within
1 ps:

==================  ================  ================
Figure              Flow (ps)         Sign-off (ps)
==================  ================  ================
Setup at SS         +21.1             +22.0
Hold at SS          +20.6             +20.6
Hold at FF          +8.6              +8.6
==================  ================  ================

The remaining gap is the global route's estimate, on which the tree and
global routing repair setup. ``make timing-gap`` compares each endpoint's
estimated slack with its routed slack. With a setup margin of 25 ps the
estimate read the SRAM write data up to 13.0 ps better than the routed
wires (``g_slice[0].u_coupling.u_sram.u_macro/wd_in[70]``, 43.4 ps
estimated, 30.4 ps routed), and 9.1 ps with a margin of 15 ps. The setup
margin is now 15 ps, the 13 ps of that gap and 2 ps for its spread between
runs. The hold margin is 1 ps, for the timers' gap, because the routed stage
repairs hold on sign-off's wires. The derivation stands in
doc/clocking.rst (Layout margins).

Revision A does not carry revision B's further 5 ps of hold. A trial with a
hold margin of 2 ps (not committed) gave 8,249 hold buffers against 8,269
with 7 ps, and its ECO to revision B added 7 hold buffers and touched 40
instances (0.03%). Hold repair leaves almost every endpoint well above its
target, because delay cells come in steps of 15 to 30 ps.

The setup margin bought no repair buffers: 19,104 with 25 ps and 19,199
with 15 ps. Nearly all of them (``rebuffer`` cells) come from the
timing-driven global placement, whose repair adds about 10% of the cell
area before the tree (GPL-0107 in ``4_place.log``).

Runs
----

================  =========  ========  =========  ==========  ============
Run               Setup      Hold      Hold       Repair      Setup at SS
                  margin     margin    buffers    buffers     (ps)
                  (ps)       (ps)
================  =========  ========  =========  ==========  ============
``b44831f``       25         18 (4     13,431     19,130      +26.4
                             routed)                          (sign-off)
extraction, 7 ps  25         7         8,269      19,104      +22.0
                                                              (sign-off)
no carry, 2 ps    25         2         8,249      19,097      not run
margins 15, 1     15         1         8,253      19,199      +23.9
                                                              (sign-off)
================  =========  ========  =========  ==========  ============

Before and after, both from full sign-off runs of revision A and the ECO's
report (the figures of the layout after these changes are the release
build's, doc/release_notes.rst):

===============================  ====================  ====================
Figure                           Before (``b44831f``)  After
===============================  ====================  ====================
Setup slack at SS (sign-off)     +26.4 ps              +23.9 ps
Hold slack, worst at FF          +11.1 ps              +7.4 ps
(sign-off)
Hold buffers                     13,431                8,253
Hold-buffer area                 5.62%                 3.68%
Repair buffers                   19,130                19,199
Cells (taps, fill, decaps and    121,419               116,189
macros aside)
Cell area (sign-off)             16,155 um2            15,841 um2
Power (sign-off, TT)             128.75 mW             128.16 mW
Instances touched by the ECO     43 (0.03%)            54 (0.04%)
===============================  ====================  ====================

Frozen table of revision B
--------------------------

``signoff/reggiano_b.toml`` kept pins, pin order, outline, logic and clock
tree. It now keeps placement too, which covers the 13 macros and every cell
of revision A, and the layers that carry only the grid: V7, M8, V8 and M9.
The grid on M1 to M7 shares its layers with signal wires that the ECO
reroutes, so no kind can show it unchanged. The cells that the ECO resized
or moved stand under ``except``, as ``build/eco_b/touched_cells.txt`` lists
them. On the trial with a hold margin of 2 ps the table passed all 11
items::

    PASS  frozen       11 of 11 items passed, 144 s
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 4 changes
