Sign-off of revisions A and B
=============================

Revision A was built from a clean build folder at commit ``b44831f``
(``make gds``), and signed off whole with ``make signoff-a
SIGNOFF_FLAGS=--record``, which also wrote ``runs/signoff.csv``. Revision B
was then made from that layout (``make eco-b``, ``make eco-report``) and
signed off with ``make signoff-b SIGNOFF_FLAGS=--record``. The project's own
checks ran on both (``make checks``, ``make checks-b``).

Revision A
----------

The run before it, on commit ``ff56441``, passed every check but one::

    fail slew/func/SS: 2 pins over; worst _110559_/A 0.1627 ns (at most 0.12), rebuffer2442/Y 0.1627 ns (at most 0.12)

Setup repair had left a rebuffer INVxp67 driving an INVx13 over 1 um of
wire. The flow's own timing of the routed wires showed the same 163 ps, but
no stage after global routing repaired transitions. The routed hold stage
(``flow/hold.tcl``) now runs the design repair on the extracted wires
before the hold repair. It resized that driver, added no cell, and routed
four nets again. The whole sign-off then passed::

    PASS  electrical   13 of 13 items passed, 262 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  ir           2 of 2 items passed, 1512 s
    PASS  routing      5 of 5 items passed, 1561 s
    PASS  drc          3 of 3 items passed, 1640 s
    SIGNOFF PASS reggiano: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  ============  =====================================================
Item            Slack (ps)    Worst path
==============  ============  =====================================================
setup func SS   +26.4         coupling merge flag of slice 1 to its SRAM write data
hold func SS    +35.0         ``scan_in[4]`` to a tone equalizer flop's scan input
hold func FF    +11.1         the same path
hold shift FF   +11.7         the same path
==============  ============  =====================================================

Other figures of the run: coverage 98.3% of lines and 98.1% of branches,
static drop 1.15% (VDD) and 1.10% (VSS), the worst data transition 109 ps at
SS, port skew 15.0 ps (``clk``) and 13.0 ps (``aclk``) at SS, 590,973 um of
signal wire and 128.8 mW in the power check. The slack of paths into the
SRAMs rests on their typical-only timing views.

What sign-off left out, as its notes say:

* The DRC deck ran on 162 of the die's 806 windows. Its 146,882 markers lie
  in 14 rules that stock blocks also break, and are not judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The SRAMs are black boxes taken as
  their LEF pins.
* Equivalence compared the outputs with ``scan_en`` at 0 only, and not the
  scan outputs.
* The clock slew is judged at the typical corner only. The project's
  ``make check-clock-slew`` reads 59.9 ps at SS and 45.5 ps at FF (limit
  80 ps).
* Four mutants survive (``runs/mutant_survivors.rst``).
* The power and the IR drop of the macros are estimates, from their Liberty
  views plus the limits' macro power (run record 03).

Revision B
----------

The ECO on this layout added 39 buffers on data nets over 90 ps at SS,
resized three SRAM clock buffers and moved three cells: 43 of 128,182
instances (0.03%), the largest move 0.756 um (``eco/README.rst``). No hold
buffer was needed. Sign-off of revision B passed whole, with its frozen
table matching exactly the three resized clock buffers::

    PASS  frozen       6 of 6 items passed, 395 s
    PASS  electrical   13 of 13 items passed, 294 s
    PASS  slack        36 of 36 items passed, 312 s
    SIGNOFF PASS reggiano_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============  ============  =====================================================
Item            Slack (ps)    Worst path
==============  ============  =====================================================
setup func SS   +26.4         as in revision A
hold func SS    +30.3         ``scan_in[4]`` to a tone equalizer flop's scan input
hold func FF    +6.4          the same path, with 10 ps of uncertainty
hold shift FF   +6.8          the same path
==============  ============  =====================================================

Sign-off took the 90 ps data transition limit from revision B's constraints
(worst 82.7 ps at SS). The project's clock slew check read 54.0 ps at SS and
44.4 ps at FF against revision B's 60 ps, and the static drop was 1.24%
(VDD) and 1.17% (VSS). The scan shift simulation, the four-state simulation
and the layout figures passed on revision B as on revision A
(``make checks-b``).
