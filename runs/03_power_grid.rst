Power grid and routed hold
==========================

Static IR drop
--------------

Sign-off's ``ir`` check was run alone (``signoff run signoff/reggiano.toml
--only ir``) on five routed layouts of the same netlist, with the bump feed
points that ``make power-sources`` writes for each. The last grid was then
signed off whole (run record 04).

=====  ==================================  ==========  ==========  ==============
Run    Grid                                VDD drop    VSS drop    Commit
=====  ==================================  ==========  ==========  ==============
ir-1   M5, M6, M8, M9 (no M7 straps)       20.1%       20.9%       before 665bf24
ir-2   M7 every 12.48 um, M8 and M9        7.64%       5.20%       665bf24
       every 25 um                         (53.5 mV)   (36.4 mV)
ir-3   M7 every 8.32 um, M8 every 12.5     3.94%       2.69%       not committed
       um, M9 4 um wide                    (27.6 mV)   (18.8 mV)
ir-4   ir-3, macro grids to M7, bumps      1.80%       2.73%       not committed
       counted from the east edge          (12.6 mV)   (19.1 mV)
ir-5   ir-4, wider macro M5 and M6, east   1.15%       1.10%       ff56441
       M9 pair over the register files     (8.1 mV)    (7.7 mV)
=====  ==================================  ==========  ==========  ==============

Every run was worst at one of the two FFT register files on the east edge
(``u_fft.stages[1]...paired_128...u_macro`` or ``...single_64...u_macro``).
The analysis draws 8.17 mW from each of them into 234 um2: sign-off adds
the 2 mW of the limits' ``macro_mw`` to the 6.17 mW that the macro's Liberty
view gives on the workload. All 13 macros draw 97 mW in the analysis, and
the block 129 mW.

In ir-1, M6 and M8 both ran horizontally, so they met only where a strap of
one overlapped a strap of the other: five rows of cuts for the whole block.
Vertical M7 straps now join them. In ir-2 the bulk of the core read 6 to
15 mV, and the segment currents (``ir/VSS.current.csv``) showed each
register file's current leaving through the core M6 straps to the one M7
pair at its west edge, then up to 12.5 um along that 0.544 um strap to an M8
strap. The kit allows M7 no wider than 0.544 um, so ir-3 put the M7 pairs
closer and M8 twice as dense, and widened M9 to 4 um.

ir-3 left the bulk at 2 to 5 mV. Around the worst register file the cells
read a median of 11.7 mV and the macro 27.6 mV, so about 16 mV was lost
inside the macro's own grid. Only 20 cuts joined the macro grid's M5 to M6,
and only five joined M6 to M7 over the macro, each carrying up to 2.5 mA.
The VDD bump columns stood 35 um west of the register files. ir-4 added M6
and M7 to the macro grid, twice as dense as the core's, and counted the
bump columns from the east edge, which brought VDD within the limit::

    fail drop/VSS: 2.7324 % (at most 2), 19.1 mV at u_fft.stages[1].u_stage.u_second_delay.single_64.u_line.u_memory.u_macro (246.163, 188.256)

The cells next to that macro read 1.9 mV. The VSS segment currents showed
no M8 to M9 cut near it: the nearest VSS M9 strap lay 8 um west of the
macro, so the current ran along M8 to reach it. ir-5 moved the M9 pairs so
that the east pair lies over the register files (offset 13 um), and widened
the macro grid's M5 straps to 0.312 um and its M6 straps to 0.544 um, which
gives the M4 to M5 and M5 to M6 crossings more cuts::

    Worstcase IR drop: 8.06e-03 V
    Percentage drop  : 1.15 %
    (VSS) Worstcase IR drop: 7.67e-03 V, Percentage drop: 1.10 %

The west edge now has its first bump column 35 um in, and reads at most
5 mV. The flow's final timing on ir-5 was setup +12.3 ps and hold +14.1 ps,
with no routing marker. Current density is not judged, because the kit's
technology LEF gives no current limits.

Hold on the routed wires
------------------------

With the M7 straps of ir-2, sign-off's ``slack`` check (run alone) passed 35
of 36 items: setup +39.9 ps, and one hold miss of 0.6 ps in func mode at SS,
from ``scan_in[3]`` to the first flop of chain 3, an AXI register on the
late gated branch of ``aclk``. The flow's own timing on the extracted wires
showed the same endpoint at -5.4 ps: its last hold repair works on
global-route estimates, which the routed clock wires overtook. The new stage
``flow/hold.tcl`` (``make hold``) extracts the routed wires, repairs hold at
both corners against the limit plus 4 ps with every placed cell locked, and
routes the changed nets again. On the ir-3 layout the whole sign-off passed
``slack`` (36 of 36 items).

Stage record
------------

The flow reruns a stage when the settings sections that it reads change. A
section was cut short at the first comment inside it, so that a change to
the M8 and M9 straps, below such a comment, left the power grid stage as it
was (``make gds`` did nothing). A section's title is now a comment after a
blank line.
