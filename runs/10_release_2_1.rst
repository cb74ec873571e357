Release 2.1: the window held through its transform
===================================================

Release 2.1 mends two faults of release 2.0. A transmit packet that arrived
during a transform could overwrite window samples before the transform read
them, and revision B's ECO moved two SRAM clock buffers that it resized.
The RTL mend changes every mask, so both revisions are laid out anew with
release 2.0's flow and floorplan. Figures marked "flow" come from the
flow's own timer on wires extracted as sign-off extracts them.

Window samples overwritten during the transform
-----------------------------------------------

The feed read the window one term after another, so term t's samples were
read about t x 1,024 cycles after the start, at address w mod 2048. The
front end's history write always won the macro, and index w0 + 2048 + p
shares the address of window sample w0 + p. The input rules bound the
newest index at the start (w0 + 1,700), but a transmit lead that grows
between packets, by up to 9.5 us (760 samples), lets the newest index jump
ahead during the transform. The presence test judged each sample by the
spans of the start only, so an overwritten sample counted as present.

``history_guard`` now takes the front end's writes a cycle late. From the
start until the last window has read an address, a write to that address is
held back and written once the read is done. The held writes wait in
pairs in the fill half of term 0's spectrum bank and come back one entry a
read. The feed reads term 2 first and term 0 last, so that this bank, which
lies beside the history banks, is the last to receive its frame, and the
stash is empty before it does. The specification's History and Transform
sections describe the rule.

=====================================  =================  =================
Figure                                 Release 2.0 RTL    Release 2.1 RTL
=====================================  =================  =================
``history_overwrite``, first burst     1,023 of 1,024     all 2,048 tones
                                       tones wrong        of both bursts
                                                          right
Writes held in that case               none               175, at most 74
                                                          words of 128
Transform, start to done (cycles)      not measured       4,373 in
                                                          ``workload``,
                                                          4,367 here (limit
                                                          4,500)
Synthesized cells                      88,317             91,421 (576 flops
                                                          of the guard)
=====================================  =================  =================

The case follows a sequence that meets every stated input rule: a packet
ends 30 cycles before the start with the newest index at w0 + 1,690, and
the next begins 60 cycles after it with a lead 6.2 us longer, so that its
first index, 8,230, shares the address of window sample w0 + 142. A second
symbol, whose window holds the 314 samples written to the first window's
addresses, checks that the held writes reach the history. The unit test
``tests/unit/history`` runs five seeds of 30 transforms at TERMS = 3 and 2
with jumps of up to 760 samples: 3.7 million checks pass, at most 168
writes were held at once, none was left when the last window's read ended,
and the longest transform took 4,367 cycles (3,268 at TERMS = 2). With the
guard bypassed the same test fails (347 and 202 wrong samples), and so
does the bench case on the RTL of release 2.0.

A mutant of sign-off's draw, ``loading_half`` stuck at 1, survived the first
form of the case, which checked only the window of the transform that held
the writes. The second symbol was added for it (``mutant_survivors.rst``).

Clock buffers moved by revision B
---------------------------------

Release 2.0's ECO moved a resized clock driver west by the width it gained
when the larger cell would overlap a tap. ``sram_clock_buffer_11`` and
``sram_clock_buffer_12`` grew from BUFx16f to BUFx24 and moved 0.432 um
each, although the requirements allow clock buffers to be resized in place
only. Both stood under revision B's except list, so ``frozen`` could not see
the move, and the ECO report did not look for clock cells. The report now
takes the drivers of the DEF's clock nets and fails when any has left its
origin. Run on release 2.0's ECO output it names both buffers::

    eco report: clock cell sram_clock_buffer_11 (BUFx24_ASAP7_75t_R) moved 0.432 um
    eco report: clock cell sram_clock_buffer_12 (BUFx24_ASAP7_75t_R) moved 0.432 um
    eco report: FAIL 2 of 2662 clock cells left their origin, such as sram_clock_buffer_11 by 0.432 um

The ECO now resizes every clock driver at its origin. The data cells in the
way are pushed east within 2 um, a tap, clock cell, spare or fixed cell
stops the push, and a driver that no stronger cell fits keeps its cell.
Three versions ran on the new layout of revision A:

==========================  ==========  ========  ============  ============  ==========
Clock ladder                Setup SS    Hold FF   Pins over     Touched       Report
                            (ps)        (ps)      the limit     (largest
                                                                move, um)
==========================  ==========  ========  ============  ============  ==========
Larger sizes first          +5.7        -7.3      5 at SS,      32 (0.756)    FAIL
                                                  3 at FF
Faster threshold voltage    -2.4        +5.3      0             21 (0.108)    FAIL
of the same size first
The same, with setup        +13.7       +5.3      0             32 (1.944)    PASS
repair by resizing
==========================  ==========  ========  ============  ============  ==========

Larger sizes change the driver's pins, so its net is routed again, and the
upper clock nets came back partly on M2 to M4: five clock buffer inputs
reached up to 92.7 ps against the 60 ps limit, and the slower branches cost
hold. A faster threshold voltage keeps the footprint and pins, so the
wires stay, and only two drivers (the root and one branch) still needed a
larger size. The faster branches of ``clkbuf_3_1_0_clk`` and
``clkbuf_4_6_0_clk`` then captured two paths of the back rotation 23 ps
earlier, and a setup repair that resizes cells without moving them closed
them. The adopted ECO resizes nine clock drivers in place, moves three data
cells aside for them, resizes ten data cells for setup (two moved by the
legalizer, up to 1.944 um) and adds ten hold buffers; no clock cell moves.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` built both revisions in a fresh
clone beside the lock, with an empty build folder. The clone was taken at
commit ``0e8e541`` and moved to ``c7fcf3f`` during the layout step, before
either sign-off run; the two differ only in revision B's except list and in
documents. All 15 steps passed, and both sign-off runs gave SIGNOFF PASS
with 29 checks passed. Its routed DEFs have MD5
``2d573d801b342c8cd2f0d596b466da24`` (revision A) and
``2e0d76a6e582b9227ac200287d9dfcb7`` (revision B), the same as the working
build of ``0e8e541``.

=========================  ==================  ==================  ==================
Figure (sign-off)          Release 2.0 A       Release 2.1 A       Release 2.1 B
=========================  ==================  ==================  ==================
Setup at SS                +33.3 ps            +14.1 ps            +14.1 ps
Hold at FF                 +2.5 ps             +6.7 ps             +5.3 ps (10 ps
                                                                   uncertainty)
Worst data transition      82.8 ps             82.9 ps             82.9 ps (of 90)
IR drop, VDD               1.19%               1.28%               1.29%
Cell area                  15,277 um2          16,022.5 um2        16,023.5 um2
Logic power at TT          30.09 mW            30.90 mW            30.92 mW
Total power at TT          127.17 mW           128.06 mW           128.07 mW
Synthesized cells          88,317              91,408              91,408
Wire length                608,116 um          749,483 um          749,507 um
Duration of the run        4,798 s             3,218 s             3,081 s
=========================  ==================  ==================  ==================

The guard adds 404 um2 at synthesis (14,285.8 um2 against 13,882 after the
scan swap), and the routed layout 745 um2 in all. Setup lost 19 ps: the
worst paths are the expander's and the tone path's multipliers, as in
release 2.0, and the wire grew by 23%. Of that growth, the nets on the
guard's own pins hold 12.4 mm; where the rest comes from was not measured.
Revision B's ``frozen`` kept pins, pin order, outline, logic, clock tree,
placement and V7 to M9 against revision A, with 9 clock tree and 5
placement changes under except, and revision A's kept pins, pin order,
outline and V7 to M9 against release 1.0's final layout. ``equiv`` proved
each netlist equal to the synthesis (16,840 registers), ``rtl`` rests 2,216
of 52,426 compare points on random cycles, ``gatesim`` passed 24 of 24
runs, and ``mutants`` caught 29 of 30 mutants and 18 of 20 control mutants,
the survivors being the three equivalent ones that ``mutant_survivors.rst``
gives.

The project's checks of revision A: the four-state reset and the scan shift
of 8 chains of 2,105 flops pass; 52.45% utilization at the start and 54.80%
at the end; SLVT 15.76% of cells; hold buffers 0.76% of the cell area
(1,983); worst clock pin 55.4 ps at SS and 45.0 ps at FF; port skew 19.4 ps
at SS.

What was not run or not checked
-------------------------------

* The release runs of both revisions passed on the same build (release
  notes).
* The guard's stash is bounded by argument (one history write in 14 cycles,
  so at most 237 held writes in 119 of 128 words) and checked by its
  assertions in the unit test, which builds with ``--assert``.
  ``tests/bench/run.sh`` builds without it.
* The wire growth of 23% over release 2.0 is not broken down beyond the
  guard's own nets.
* The bench runs TERMS = 3 only; TERMS = 2 is covered by the unit test of
  the guard and the scheduler, not by the top-level bench.
* Revision B's ECO resizes the root clock buffer and eight other drivers of
  the upper tree and the SRAMs, against five leaf and two SRAM drivers in
  release 2.0, because release 2.1's tree left upper nets at up to 64.8 ps
  against revision B's 60 ps. The flow of revision A does not aim its upper
  nets at revision B's limit.
