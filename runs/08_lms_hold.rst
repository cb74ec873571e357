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
Release 1.3, revision A     ``build/hold_a/final``                  ``a54a5349``
Release 1.3, revision B     ``build/hold_b/final``                  ``fe5b4eca``
==========================  ======================================  ============

The change
----------

The logic is the RTL change of commit ``2256162`` drawn by hand in the
spares' cell types (INVx1, NAND2x1, NOR2x1, AND2x2, AO22x1, SDFHx1 and
BUFx4). The decode of 0x038 reuses the term switch's decode of address bits
11 to 7 and its read-slot gate. A write takes the core's own
``write_pending`` (the AND3 of both full flags and the inverted response
register, repeated by a BUFx3) through a spare inverter, so that the
response register's output gains no pin. The address bits 4, whose
register outputs already drive an inverter (INVx3 and INVx2), are read
through a spare inverter on that inverter for the same reason. Each term's
held value comes from two NOR2s beside its LMS_HOLD flop, one for the read
data gate and one for the next-value gate. The response registers keep their inputs:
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
INVx1         10           10
NAND2x1       9            9
NOR2x1        18           18
AND2x2        5            5
AO22x1        6            6
BUFx4         32           32
All           83           83
Groups        20           19
============  ===========  ===========

Both revisions use the same logic spares, apart from the order in which the
three read data AO22s (groups 33, 49 and 50) are given to the terms, and
all but four of the same buffers. Revision A's ``term_off[2]/D`` stood at
120.0 ps, so its driver got a spare BUFx4 of its own before the change
(``spare_31_buffer_1``), which revision B (41.9 ps there) does not need.

==========================================  ===========  ===========
Nets                                        Revision A   Revision B
==========================================  ===========  ===========
New nets                                    83           83
Existing nets with other pins or wires      72           70
Of those, nets that lost a pin (rerouted)   41           39
==========================================  ===========  ===========

The change lays signal wire on M2 to M7 and vias V1 to V6 only
(``scripts/wire_by_layer.py``, start DEF against final DEF), so these are
the masks that it needs. M1, V7, M8, V8 and M9 and every cell and fill
cell are unchanged:

=====  ==============  ==============
Layer  A added (um)    B added (um)
=====  ==============  ==============
M2     109.3           95.4
M3     208.8           197.6
M4     435.8           398.3
M5     287.0           300.3
M6     220.0           287.1
M7     182.3           184.6
V1     83 cuts         80 cuts
V2     183             195
V3     214             211
V4     167             170
V5     59              73
V6     31              38
=====  ==============  ==============

Timing
------

``make hold-report-a`` and ``make hold-report-b`` (flow)::

    Revision A   Mode   Corner   Setup WNS ps      Hold WNS ps
                 func   SS       23.1 -> 23.1      18.4 -> 18.4
                 func   FF       217.7 -> 217.7    7.4 -> 6.0
                 shift  SS       4600.2 -> 4600.2  18.4 -> 18.4
                 shift  FF       4800.0 -> 4800.0  7.4 -> 6.0
    Revision B   func   SS       19.6 -> 19.7      17.0 -> 17.0
                 func   FF       219.1 -> 218.2    4.7 -> 4.7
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
(155 nets and 1,045 pins in A, 153 and 1,011 in B)::

    Revision A, before                       after
    term_switch_term_next_1/A2   114.1 ps    term_switch_term_next_1/A2  117.1 ps
    term_switch_term_next_2/Y    119.1 ps    term_switch_write_data_1/Y  116.4 ps
    term_off[2]/D                120.0 ps    spare_49_ao22/B1            116.3 ps
                                             term_switch_rdata_2/Y       116.1 ps

    Revision B, before: none.   after: 34 pins within 5%, none over 90 ps:
    write_address[0]/QN net      88.7 ps (6 pins)
    term_switch_term_load/B      87.7 ps
    write_address[3]/QN net      86.9 ps (6 pins)
    write_address[6]/QN net      86.8 ps (6 pins)
    spare_49_flop/QN (hold_n_1)  85.9 ps (5 pins)
    read_address[0]/QN net       85.7 ps (5 pins)
    spare_48_flop/QN (hold_n_0)  85.6 ps (5 pins)

Revision A meets 120 ps with 2.9 ps to spare and revision B meets 90 ps
with 1.3 ps to spare. The AXI registers' outputs in B (SDFHx1, 55 to 66 ps
in release 1.2 on these nets) gain 20 to 30 ps from one new branch of 5 to
10 um; the registers that have no buffered or inverted copy keep that
branch. Sign-off's ``electrical`` check of revision B, run alone on this
layout (``signoff run --only equiv,electrical``), read 88.73 ps at
``term_sum_i[1][16]/SI``, on the ``write_address[0]`` net, in both modes.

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
10    7 with the write pair that read ``s_axi_bvalid``          0       3
      replaced by an inverter on the core's ``write_pending``,
      and the address bits 4 read through a spare inverter on
      the inverter that their registers already drive
11    10 with a second NOR2 per term beside the LMS_HOLD flop,  0       0
      so that each held value drives one gate (committed)
====  ========================================================  ======  =======

Runs 8 and 9 made B worse and were not kept. Run 7 is the script of commit
``5c43b43``, which left revision B 14 pins over 90 ps on three nets: the
outputs of the ``s_axi_bvalid`` and ``read_address[4]`` registers (99.6
and 95.2 ps), whose new branches went 16.8 and about 10 um to the nearest
free NAND2 and NOR2, and a NOR2x1 (``held_1``) that drove two AO22s on
either side, 13 and 15 um away, with no free buffer within reach (91.6 ps).
The nearest free NAND2 and NOR2 to the AXI registers lie 5 to 17 um away,
and a register output at 60 to 80 ps takes no more than 3 to 8 um of new
wire at 90 ps, so moving the gates could not close it. Run 10 takes those
two registers' nets out of the change: the core already has
``write_pending`` (both full flags and no response pending) in an AND3 that
a BUFx3 repeats, and ``read_address[4]`` already drives an INVx3. Run 11
splits ``held_t``. Runs 10 and 11 are the script of commit ``605821a``.

Spares and scan
---------------

``make spare-report`` reads each revision's ``lms_hold_spares.txt``: the 83
used spares are off their ties and drive a load, the other 2,253 are tied
with their outputs open, and the spares of both final DEFs are the same
cells in the same places. Coverage of the unused spares: every register
lies within 20.29 um of a group with an unused cell, and six registers of
the tone band on the AXI leaf (the three LMS_HOLD flops among them) now lie
up to 30.62 um from an unused flop that serves them, over the 25 um bar
that the full set met. The report gives this without failing. ``make
spare-report-fault`` fails on a copy with ``spare_0_flop/SE`` open and on a
copy with ``spare_48_flop/SE`` left on its group's tie, as it must.
