LMS hold in metal and vias
==========================

Release 1.3 adds LMS_HOLD (0x038), a per-term hold of the LMS adaptation,
to the released layout of each revision of release 1.2, from its spare
cells and in metal and vias alone. This record gives how the change was
drawn, the attempts that led to the script as committed, and the figures
of both revisions before and after. Figures marked "flow" come from the
flow's own timer (``scripts/layout_timing.tcl``, one corner a session) on
wires extracted as sign-off extracts them. Sign-off figures stand in the
release notes.

Starts
------

``make hold-a`` and ``make hold-b`` rebuilt the released layouts of release
1.2 from the tree and the history, with every hash of the chain checked:

==========================  ======================================  ============
Layout                      Routed DEF                              MD5
==========================  ======================================  ============
Release 1.0                 ``build/base/source/build/flow/final``  ``cdc24692``
Release 1.1, revision A     ``build/eco_a/final``                   ``f28a94ae``
Release 1.2, revision A     ``build/rev_a/final``                   ``a97a70f4``
Release 1.2, revision B     ``build/eco_b/reggiano_b.def``          ``cb89d0e9``
Release 1.3, revision A     ``build/hold_a/final``                  ``49baf8e0``
Release 1.3, revision B     ``build/hold_b/final``                  ``628bd9e4``
==========================  ======================================  ============

The change
----------

The logic is the RTL change of commit ``2256162`` drawn by hand in the
spares' cell types (INVx1, NAND2x1, NOR2x1, AND2x2, AO22x1, SDFHx1 and
BUFx4). The decode of 0x038 reuses the term switch's decode of address bits
11 to 7 and its full-slot gates. The response registers keep their inputs:
the term switch's AND2 in front of each takes the NOR of both addresses'
selects. The read data registers take one AO22 each, between the term
switch's AO21 and the register. The three LMS_HOLD flops are the three
spare flops within 10 um of the ungated AXI leaf ``clknet_leaf_20__017827_``
(4.1, 5.6 and 7.9 um); no other spare flop lies within reach. Each is
stitched into the scan chain ahead of the nearest register on that leaf.

============  ===========  ===========
Spares used   Revision A   Revision B
============  ===========  ===========
SDFHx1        3            3
INVx1         7            7
NAND2x1       10           10
NOR2x1        15           15
AND2x2        5            5
AO22x1        6            6
BUFx4         32           32
All           78           78
============  ===========  ===========

Both revisions use the same logic spares, apart from the order in which the
three read data AO22s (groups 33, 49 and 50) are given to the terms, and
all but three of the same buffers. Revision A's ``term_off[2]/D`` stood at
120.0 ps, so its driver got a spare BUFx4 of its own before the change
(``spare_31_buffer_1``), which revision B (41.9 ps there) does not need.

==========================================  ===========  ===========
Nets                                        Revision A   Revision B
==========================================  ===========  ===========
New nets                                    78           78
Existing nets with other pins or wires      72           72
Of those, nets that lost a pin (rerouted)   41           39
==========================================  ===========  ===========

The change lays signal wire on M2 to M7 and vias V1 to V6 only
(``scripts/wire_by_layer.py``, start DEF against final DEF), so these are
the masks that it needs. M1, V7, M8, V8 and M9 and every cell and fill
cell are unchanged:

=====  ==============  ==============
Layer  A added (um)    B added (um)
=====  ==============  ==============
M2     109.0           97.9
M3     205.9           184.0
M4     450.4           407.1
M5     293.0           337.4
M6     207.1           277.5
M7     201.7           181.8
V1     77 cuts         76 cuts
V2     190             192
V3     233             220
V4     163             168
V5     52              64
V6     36              41
=====  ==============  ==============

Timing
------

``make hold-report-a`` and ``make hold-report-b`` (flow)::

    Revision A   Mode   Corner   Setup WNS ps      Hold WNS ps
                 func   SS       23.1 -> 23.1      18.4 -> 18.4
                 func   FF       217.7 -> 219.1    7.4 -> 6.0
                 shift  SS       4600.2 -> 4600.2  18.4 -> 18.4
                 shift  FF       4800.0 -> 4800.0  7.4 -> 6.0
    Revision B   func   SS       19.6 -> 19.6      17.0 -> 17.0
                 func   FF       219.1 -> 218.8    4.7 -> 4.7
                 shift  SS       4600.1 -> 4600.2  17.0 -> 17.0
                 shift  FF       4799.9 -> 4800.0  4.7 -> 4.7

TNS is 0 before and after in every mode and corner. No instance was added,
removed, moved or resized in either revision. Revision A's fast-corner hold
fell to +6.0 ps at ``term_off[0]/SI``, on a scan path that the stitch
shortened.

Transitions
-----------

``make near-limit`` lists every pin within 5% of its transition limit at SS
on the nets that the change connected or routed again and on their fan-out
(150 nets and 1,132 pins in A, 148 and 1,047 in B)::

    Revision A, before                       after
    term_switch_term_next_1/A2   114.1 ps    term_switch_term_next_1/A2  117.2 ps
    term_switch_term_next_2/Y    119.1 ps    term_switch_write_data_1/Y  116.6 ps
    term_off[2]/D                120.0 ps    spare_49_ao22/B1            115.0 ps
                                             term_switch_rdata_2/Y       114.8 ps

    Revision B, before: none.   after: 37 pins within 5%, 14 over 90 ps:
    s_axi_bvalid/QN net          99.6 ps (6 pins)
    read_address[4]/QN net       95.2 ps (5 pins)
    held_1 (spare_50_nor_0/Y)    91.6 ps (3 pins)

Revision A meets 120 ps with 2.8 ps to spare. Revision B misses 90 ps on
three nets. Two are outputs of the AXI registers (SDFHx1, 63 and 65 ps in
release 1.2), whose new branch goes to the nearest free NAND2 and NOR2 of the
AXI band, 16.8 and about 9 um away: on these nets each micron of new branch
added 2 to 3 ps. The third is a spare NOR2x1 that drives two AO22s 10 and 12
um away, under the 10 um at which a branch gets a buffer.

Attempts
--------

The script was judged by one run of both revisions each time (layout,
extraction and timing at SS and FF in functional mode, about 5 minutes).
Pins over the data limit at SS, with a dash where that revision was not
run:

====  ========================================================  ======  =======
Run   Change                                                    A       B
====  ========================================================  ======  =======
1     gates nearest their inputs in code order; buffer chains   41      -
      on the three long nets only; AND2 and AO22 in series on
      the response and read data registers' inputs
2     every branch over 12 um buffered, buffers on a straight   4       51
      line; setup of ``s_axi_rdata[1]/D`` -124.5 ps (read data
      from the core through the AO22, a buffer and 18 um more)
3     the term switch's response and read data gates take the   34      55
      new selects, so no gate is added on a path from the
      core; buffers only within 8 um of the line
4     chains walk from buffer to buffer along the channels      13      41
5     read data AO22 beside its register, read select local     2       37
6     gates that read registers planned by a greedy match;      2       23
      buffered copies of those nets; one buffer for several
      new pins of an existing net; long branches first
7     nets that only gain pins keep their wires; read data      0       14
      AO22 between the AO21 and the register; branches over
      10 um buffered; write decode pairs regrouped (committed)
8     7 with pairwise swaps of the planned spares               -       22
9     8 with a cost of expected transition (3 ps per um)        -       33
====  ========================================================  ======  =======

Runs 8 and 9 made B worse and were not kept; run 7 is the script of commit
``5c43b43``. Revision B's transition limit is therefore missed by the
committed change, and the item stands in ``signoff/pending``. The nearest
free NAND2 and NOR2 to the AXI registers lie 5 to 17 um away (groups 7 to
10 and 27 of the AXI band and channel 1), and a register output at 60 to 80
ps takes no more than 3 to 8 um of new wire at 90 ps. What could close it,
not tried: taking inverted copies of the address bits (the INVx3 that
already repeats ``read_address[4]``) with the decode's polarity changed to
suit, making the bvalid pair an AND2 (group 9's is free), and buffering
every new net with two loads.

Spares and scan
---------------

``make spare-report`` reads each revision's ``lms_hold_spares.txt``: the 78
used spares are off their ties and drive a load, the other 2,258 are tied
with their outputs open, and the spares of both final DEFs are the same
cells in the same places. Coverage of the unused spares: every register
lies within 20.29 um of a group with an unused cell, and six registers of
the tone band on the AXI leaf (the three LMS_HOLD flops among them) now lie
up to 30.62 um from an unused flop that serves them, over the 25 um bar
that the full set met. The report gives this without failing. ``make
spare-report-fault`` fails on a copy with ``spare_0_flop/SE`` open and on a
copy with ``spare_48_flop/SE`` left on its group's tie, as it must.
