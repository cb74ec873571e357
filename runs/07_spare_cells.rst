Spare cells
===========

Release 1.2 adds spare cells to the routed layout of both revisions, so that
a later change of a few tens of gates can be made in metal and vias alone.
The function, the pins, the floorplan, the grid and the clock tree stay as
in release 1.1. This record gives the survey that set the pitch, the plan
and its counts, the coverage, and the figures of releases 1.1 and 1.2 side
by side. Figures marked "sign-off" come from the ``signoff`` command, "flow"
figures from the flow's own timer on wires extracted as sign-off extracts
them.

Survey
------

``make spare-survey`` counted the free gaps of at least 25 sites (1.35 um,
the width of an SDFHx1) in every row of release 1.1's revision A before
fill (``build/eco_a/2_repair.def``), by region. The regions come from the
macros, and the north is split between the front end and the FFT at x =
161.79 um, midway between the centres of their registers::

    region    rows    sites  free sites   gaps  gap sites  row area um2  cell area um2  util %
    axi         64   159520      119910    488     101501        2325.8          577.5    24.8
    channel0   311   120668       62043    513      45689        1759.3          854.8    48.6
    channel1   311   120357       51735    427      26424        1754.8         1000.5    57.0
    channel2   311   120357       60261    439      40912        1754.8          876.2    49.9
    tone       159   585028      377816   2182     290040        8529.7         3021.2    35.4
    front      617   966839      587244   4013     416425       14096.5         5535.1    39.3
    fft        617   882159      596144   2909     469544       12861.9         4169.5    32.4
    rest       311   122534      121284    312     121284        1786.5           18.2     1.0
    all       2084  3077462     1976437  11283    1511819       44869.3        16052.9    35.8

    region    0 gaps  1 gap  2 gaps  3+ gaps
    axi            3     16       9       36
    channel0      34    109     107       61
    channel1      65    115      91       40
    channel2      48    131      93       39
    tone           1     17       9      132
    front          0      2       3      612
    fft            1      4     120      492
    rest           0    310       1        0

The slice channels are the fullest: half their row area is taken, and 34
to 65 of their 311 rows have no gap of 25 sites. Their fullest rows keep 36
to 66 free sites in 21 um. Everywhere else most rows have three gaps or
more. The block has 123,113 instances and 16,053 um2 of standard-cell area
(taps included), so the budget of 1 to 2% of instances allows 1,231 to
2,462 spare cells before the spares' own count is added, and 2% of cell
area is 321 um2.

Plan
----

A group without its flop is 14 cells and 1.14 um2, and the flop adds 0.36
um2. A 20 um pitch over the whole standard-cell area, with a flop in every
group, meets a 25 um bar with about 5 um to spare for the offset of each
cell from its group's centre. The AXI band, the tone band and the channels
get a closer pitch. The channels, being the fullest, get every second flop
only, and so does the AXI band, whose 10.8 um height already brings every
register within 6 um of its line of groups. The plan below was set in
``flow/settings.tcl``, with the counts that the script must reproduce:

========  ================  =========  ======  ===========
Region    Pitch x, y (um)   Flop in    Groups  With a flop
========  ================  =========  ======  ===========
axi       12.5, 10.8        every 2nd  20      10
channel0  21, 12            every 2nd  7       4
channel1  21, 12            every 2nd  7       4
channel2  21, 12            every 2nd  7       4
tone      12.5, 16          every one  40      40
east      20, 20            every one  4       4
north     20, 20            every one  72      72
all                                    157     138
========  ================  =========  ======  ===========

The script added 2,336 cells (``build/rev_a/3_spares.log``)::

    eco: the trial placement of the flops leaves 5 registers unserved
    eco: the spare flops serve 16307 of 16307 registers within 25 um
    eco: SDFHx1_ASAP7_75t_R       138 added, expected   138,   50.30 um2
    eco: INVx1_ASAP7_75t_R        314 added, expected   314,   13.73 um2
    eco: NAND2x1_ASAP7_75t_R      314 added, expected   314,   27.47 um2
    eco: NOR2x1_ASAP7_75t_R       314 added, expected   314,   27.47 um2
    eco: BUFx4_ASAP7_75t_R        314 added, expected   314,   32.05 um2
    eco: 2336 spare cells in 157 groups, 138 of them with a flop, 228.8 um2
    eco: 0 start cells moved or resized
    eco: detailed routing done with 0 violations

AND2x2, AO22x1, XOR2xp5, HB1xp67, TIELOx1 and TIEHIx1 are 157 each. The
spares are 1.86% of the 125,449 instances (fill and decap aside) and 1.41%
of the 16,282 um2 of standard-cell area with them. By region, from ``make
spare-report``:

========  ======  =====  =====  ========
Region    Groups  Flops  Cells  Area um2
========  ======  =====  =====  ========
axi       20      10     290    26.39
channel0  7       4      102    9.42
channel1  7       4      102    9.42
channel2  7       4      102    9.42
tone      40      40     600    60.07
front     32      32     480    48.06
fft       40      40     600    60.07
rest      4       4      60     6.01
========  ======  =====  =====  ========

The report counts a group in the region of its centre. The plan's north is
the report's front and FFT, and its east strip is the report's rest.

Coverage
--------

``make spare-report`` measures the Manhattan distance from every register
to the nearest group centre and to the nearest spare flop that serves it (a
leaf net of the plain clock of its domain, or of its own inferred clock
gate, within 10 um of the flop), against 25 um. Both bars are met in every
region:

========  =========  ===================  ==================
Region    Registers  Group, largest (um)  Flop, largest (um)
========  =========  ===================  ==================
axi       464        11.47                18.74 (aclk)
channel0  860        16.03                21.01
channel1  831        15.50                23.33
channel2  872        15.98                23.06
tone      3,099      15.36                19.12
front     6,139      20.24                21.49
fft       4,042      19.96                24.46
========  =========  ===================  ==================

Attempts on the flop bar
------------------------

Of the 16,307 registers, 9,957 sit behind one of 1,693 inferred clock gates,
and only 512 of the 2,291 leaf nets are ungated. The first plans put each
group's flop at the free gap nearest the group's centre, and the flop bar
failed in the FFT, each plan run to the coverage report:

=====================================================  =====  ===============
Plan                                                   Cells  Over the bar
=====================================================  =====  ===============
Flop nearest the centre; centres on a macro's halo     2,226  92 FFT, 1 tone
dropped; tone every 2nd flop                                  (37.04 um)
Flop nearest the centre; centres moved to the halo's   2,336  37 FFT
edge; tone every flop                                         (29.00 um)
The same with the north split at x = 161.79 um and     2,366  63 FFT
the FFT at 17 um, then 16 um                           2,486  55 FFT, 2 front
                                                              (31.05 um)
Flop within 5 um where it reaches the most clock       2,336  7 FFT, 1 front
gates                                                         (26.22 um)
Flop within 5 um, then 8 um, where it serves the most  2,336  20, then 5 FFT
registers not yet served                                      (26.00 um)
The same after a trial that marks the registers it     2,336  none
leaves unserved, which are then served first                  (24.46 um)
=====================================================  =====  ===============

Nearly all the misses lay in the first delay line of the FFT's third stage,
1,024 flops in about 35 x 35 um, clock-gated in groups of a few flops with
no ungated leaf inside. A denser pitch only moved the groups around it. A
search of the free gaps of release 1.1's revision A found, for every
register, a place for a flop within 6 um that a leaf of its own clock gate
passes within 10 um of, so the misses came from where each flop was put,
not from a lack of room. The last plan is the one built. It serves every
register while keeping the budget of the second plan.

Sign-off, releases 1.1 and 1.2
------------------------------

The figures of release 1.2 come from one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``1f6edef`` with an
empty build folder: 16 of 16 steps passed in 2 h 46 min on 15 cores, and
both sign-off runs gave SIGNOFF PASS (28 checks passed each). The clone
stood where no lock folder lies beside it, so the ``lock`` check had
nothing to compare and stood not applicable; ``signoff lock`` in the
working copy passed. The figures of release 1.1 are those of its own record
run (run record 06).

=======================================  ==================  ==================  ==================  ==================
Figure                                   1.1 A               1.2 A               1.1 B               1.2 B
=======================================  ==================  ==================  ==================  ==================
Setup slack, sign-off                    +23.9 ps            +24.1 ps            +20.3 ps            +20.3 ps
Hold slack, sign-off (worst at FF)       +7.4 ps             +7.4 ps             +4.7 ps             +4.7 ps
Power, workload at TT                    128.17 mW           128.17 mW           128.19 mW           128.20 mW
IR drop, VDD and VSS                     1.22%, 1.11%        1.22%, 1.11%        1.29%, 1.19%        1.29%, 1.19%
Standard-cell area, sign-off             15,856 um2          16,085 um2          15,862 um2          16,091 um2
Cells, taps, fill and decap aside        116,350             118,686             116,423             118,759
SLVT share, spares counted               11.29%              11.07%              n/a                 11.07%
Hold-buffer area (buffers)               3.68% (8,253)       3.62% (8,253)       n/a                 3.63% (8,269)
Wire length                              590,148 um          592,481 um          590,229 um          592,563 um
=======================================  ==================  ==================  ==================  ==================

The SLVT share and hold-buffer area of release 1.1's revision B are not
given here. The spares add 2,336 cells and 228.8 um2, all RVT, so the SLVT share and
the hold-buffer share fall a little because the totals grow; no SLVT cell
or hold buffer was added or removed. The tie nets add 2,333 um of wire. The
spare flops' clocks are tied, and the other spares' inputs are constant, so
power grows by 0.003 mW at TT, about the spares' leakage. The static drop
is unchanged to the digits reported.

The flow's timer, per mode and corner (``make eco-report-spares`` for
revision A against release 1.1's, ``make eco-report`` for revision B
against revision A under the revision B constraints):

======  ======  =====================  =====================  ==================  =====================
Mode    Corner  Setup WNS (ps)         Hold WNS (ps)          Setup WNS (ps)      Hold WNS (ps)
                1.1 A, then 1.2 A      1.1 A, then 1.2 A      1.2 A, then 1.2 B   1.2 A, then 1.2 B
======  ======  =====================  =====================  ==================  =====================
func    SS      22.9, 23.1             18.4, 18.4             23.1, 19.6          13.4, 17.0
func    FF      217.5, 217.7           7.4, 7.4               217.7, 219.1        2.4, 4.7
shift   SS      4600.2, 4600.2         18.4, 18.4             4600.2, 4600.1      13.4, 17.0
shift   FF      4800.0, 4800.0         7.4, 7.4               4800.0, 4799.9      2.4, 4.7
======  ======  =====================  =====================  ==================  =====================

TNS is 0 everywhere. Setup at SS moved by 0.2 ps because the router, while
routing the tie nets, took up and laid again the wires of some
neighbouring nets: sign-off's frozen check counts 407 nets rerouted, of
which 314 are the tie nets. Revision B's ECO made on 1.2 A the same edits
as on 1.1 A: 73 cells added (16 hold and 57 transition buffers), 4 clock
buffers resized and 5 cells moved, 80 of 125,449 instances (0.06%),
largest move 0.756 um, with the same seven cells under ``except`` in its
frozen table. None of B's buffers failed to find a site within 1 um, and
B's final DEF holds the same 2,336 spares at the same places as A's.

Frozen checks of the record run::

    PASS  frozen       11 of 11 items passed, 890 s
            note: clock_tree: frozen.except allows 138 changes
            note: logic: frozen.except allows 138 changes
    SIGNOFF PASS reggiano: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS  frozen       11 of 11 items passed, 851 s
    SIGNOFF PASS reggiano_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Revision A's frozen table (pins, pin order, outline, placement, clock tree,
logic, and the layers V7, M8, V8 and M9) passed against release 1.1's
revision A with the 138 spare flops under ``except``, and equiv proved the
layout equal to release 1.1's synthesis (6 of 6 items). The scan check
left out the 138 spare flops and shifted all 8 chains of both revisions.

Routed DEFs of the chain:

==================  ====================================
Layout              MD5 of the routed DEF
==================  ====================================
Release 1.0 A       ``cdc24692fea1d824e917c1b20fc84172``
Release 1.1 A       ``f28a94ae1fc56233ce3429b30f890176``
Release 1.2 A       ``a97a70f42149831196c23953c962d9ad``
Release 1.2 B       ``cb89d0e9bbcc2a61981dd0decd8ff88d``
==================  ====================================

The layout pictures in ``runs/`` were made by ``make image`` from a build
of the same commit whose DEFs have these hashes.

What was not run
----------------

No later change was drawn on the spares, so the ``base_layers`` kind has
not yet been run against either revision. The worst data transition of
revision A at SS sits at its limit (120 ps at ``u_axi_registers.term_off[2]``,
0 pins over), as it did in release 1.1.
