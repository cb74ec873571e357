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
