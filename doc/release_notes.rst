Release notes
=============

Reggiano-SIC 2.3
----------------

Release 2.3 is the design at commit ``0f53899``. Its RTL, interface,
registers, pins, floorplan, constraints and targets are those of release
2.2, and it repairs release 2.2's known issue in revision A's clock tree
(run record 12).

* The routed repair times every pin of every clock net on the extracted
  wires and gives a driver whose net is over revision A's clock-path limit
  less 8% (73.6 ps at SS) the first stronger cell that brings it under. One
  driver changed: ``clkbuf_7_23_0_clk``, which feeds the clock buffers of
  the three history SRAMs, went from BUFx3 in RVT to BUFx3 in SLVT, and its
  net from 98.8 to 73.5 ps. Revision B's ECO resizes the same ten clock
  drivers as before.
* ``make check-clock-slew`` and the flow's timing figures cover every pin
  of the clock network, from the clock ports through the tree's buffers
  and clock gates to the register and macro clock pins (22,361 pins), not
  the register and macro clock pins alone. ``make check-clock-slew-fault``
  must fail on a copy of the netlist with a weakened tree driver, and does.

The layout is the same as release 2.2's up to routing, so both revisions
are laid out again from the routed repair on.

======================  ======================  ======================  ======================
Figure                  Limit                   Revision A              Revision B
======================  ======================  ======================  ======================
Worst pin of the clock  80 ps (B 60 ps)         73.6 ps (2.2: 98.7)     53.3 ps
network at SS
Worst pin at FF         80 ps (B 60 ps)         51.0 ps                 44.2 ps
Cell area               at most 14,800 um2      16,084.0 um2, missed    16,084.5 um2, missed
Logic power at TT       at most 27.98 mW        31.28 mW, missed        31.29 mW, missed
                        (B 28.00 mW)
======================  ======================  ======================  ======================

Release 2.0's targets for cell area and logic power stay missed, by the
same amounts as in release 2.2. Every other target of the requirements is
met in both revisions.

Sign-off
~~~~~~~~

Both revisions were built by ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone beside the lock, with an empty build folder, at commit
``0f53899``. All 15 steps passed in 182 minutes on 15 cores, and
``runs/signoff.csv`` holds the figures of the two sign-off runs.

=====================  ============================  ============================
Sign-off run           Revision A (``signoff-a``)    Revision B (``signoff-b``)
=====================  ============================  ============================
Verdict                SIGNOFF PASS                  SIGNOFF PASS
Checks passed          29 (``frozen`` 7 of 7)        29 (``frozen`` 11 of 11)
Not applicable         antenna, rebuilt, levels,     antenna, rebuilt, levels,
                       faults, record                faults, record
Duration               3,591 s                       3,617 s
Setup, hold            +20.6 ps, +7.7 ps             +19.7 ps, +4.9 ps
Worst data transition  83.0 ps of 120 ps             82.9 ps of 90 ps
Power, logic power     128.43 mW, 31.28 mW           128.44 mW, 31.29 mW
IR drop (VDD, VSS)     1.36%, 1.12%                  1.37%, 1.14%
Port skew (clk, SS)    27.0 ps of 44.6 ps            33.1 ps of 44.6 ps
Cell area              16,084.0 um2                  16,084.5 um2
=====================  ============================  ============================

Sign-off's electrical check holds the clock tree's buffer pins to the data
limit and its clock check reads the registers' clock pins at the typical
corner, so the clock-path figures above come from the project's ``make
checks`` and ``make checks-b``. The routed DEFs have MD5
``dacc2f38c767326e218994ec27bb83c3`` (revision A) and
``45748601cd83eedef28e226ab88e86cd`` (revision B), the same as in the
working build.

``.ci/run`` in a clean clone of ``593ad8a`` (``0f53899`` with its
records) with an empty HOME passed 7 of 7 steps in 1,122 s. The release
runs (``--release``) of release 2.3 were not run.


Reggiano-SIC 2.2
----------------

Release 2.2 is the design at commit ``faf877e``. Its interface, registers,
pins, floorplan, constraints and targets are those of release 2.1, and it
mends a fault of release 2.1's history guard (run record 11).

* The guard keeps up with the front end's highest rate, one history write in
  7 cycles, which samples of odd time alone give. It holds every write while
  it holds an earlier one, so the history takes the writes in the front
  end's order, and when a run starts it drops the held writes of the run
  before the previous one, which no later window finds present. At most 238
  writes wait at once with three terms, of the stash's 256 entries. The feed
  holds its flush until the stash is empty, so the transform ends within
  4,700 cycles. The tone latency is still 12 and one tone per 4 cycles. The
  specification's Transform section gives the rule and the bounds.
* The bench case ``history_rate`` writes a window address every 7 cycles
  during a transform, and stops on the stash-full assertion with the RTL of
  release 2.1.
* The routed repair brings port registers more than 20 ps after the mean
  clock arrival closer to it, by a faster threshold voltage for the clock
  buffer above them. The new tree had left one 40 ps late.

Every mask changes, so both revisions are laid out anew with the flow of
release 2.1 on release 1.0's floorplan.

Targets of the release
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's targets for cell area and logic power stand, and are missed
by more, because the guard adds 598 flops and its multiplexers:

======================  ======================  ======================  ======================
Target                  Required                Revision A              Revision B
======================  ======================  ======================  ======================
Cell area               at most 14,800 um2      16,084.0 um2 (2.1:      16,084.5 um2 (2.1:
                                                16,022.5)               16,023.5)
Logic power at TT       at most 27.98 mW        31.28 mW (2.1: 30.90)   31.29 mW (2.1: 30.92)
                        (B 28.00 mW)
======================  ======================  ======================  ======================

Every other target of the requirements is met in both revisions.

Sign-off
~~~~~~~~

Both revisions were built by ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone beside the lock, with an empty build folder, at commit
``987a153``. Revision B failed its sign-off run on port skew, and the
project's checks failed port skew in both revisions (run record 11). The
clone then moved to ``faf877e``, which changes the routed repair, and a
second ``make signoff SIGNOFF_FLAGS=--record`` redid the layout from that
stage on and ran every later step anew. All 15 steps passed in 184
minutes on 15 cores, and ``runs/signoff.csv`` holds the figures of the two
sign-off runs.

=====================  ============================  ============================
Sign-off run           Revision A (``signoff-a``)    Revision B (``signoff-b``)
=====================  ============================  ============================
Verdict                SIGNOFF PASS                  SIGNOFF PASS
Checks passed          29 (``frozen`` 7 of 7)        29 (``frozen`` 11 of 11)
Not applicable         antenna, rebuilt, levels,     antenna, rebuilt, levels,
                       faults, record                faults, record
Duration               4,224 s                       4,202 s
Setup, hold            +20.6 ps, +7.7 ps             +18.7 ps, +4.9 ps
Worst transition       98.7 ps (clock path, 80 ps)   82.9 ps of 90 ps
Power, logic power     128.43 mW, 31.28 mW           128.44 mW, 31.29 mW
IR drop (VDD, VSS)     1.36%, 1.12%                  1.37%, 1.14%
Port skew (clk, SS)    26.7 ps of 44.6 ps            33.0 ps of 44.6 ps
Cell area              16,084.0 um2                  16,084.5 um2
=====================  ============================  ============================

Revision A's ``frozen`` check compares it with release 1.0's final layout,
which ``make base`` rebuilt with its released MD5: pins, pin order, outline
and the layers V7, M8, V8 and M9 gave 0 changes. Revision B's compares it
with revision A: pins, pin order, outline, logic, clock tree, placement and
V7 to M9 gave 0 changes beyond the ten clock drivers resized in place under
except. ``equiv`` proved each netlist equal to the synthesis of the RTL,
``rtl`` passed 7 of 7 items (the next states of 2,218 of 16,862 registers on random cycles), ``gatesim`` passed all runs, and ``mutants``
caught 29 of 30 and 18 of 20 control mutants, the survivors being the three
equivalent ones of ``runs/mutant_survivors.rst``. ``lock`` found the 41
locked files unchanged. The project's checks (``make checks`` and ``make
checks-b``), ``make check-floorplan``, revision B's ECO report, the spare
survey, the spare report and its fault target passed. The routed DEFs have
MD5 ``b3e0000abbbb0c3a827b980ab4cba2bd`` (revision A) and
``ded0de99653c6d58494ade83a5305aef`` (revision B), the same as in the
working build.

The release runs (``--release``) of release 2.2 were not run. ``.ci/run``
was not run on release 2.2 before this record.

Known issue of release 2.2: ``reggiano:electrical:slew/func/SS`` and
``reggiano:electrical:slew/shift/SS``. In revision A, five pins of the
clock network were over the constraints' 80 ps limit on clock paths at SS,
the worst the inputs of ``sram_clock_buffer_0`` and ``sram_clock_buffer_1``
at 98.7 ps, on the net of ``clkbuf_7_23_0_clk`` (BUFx3), which feeds the
clock buffers of the three history SRAMs. Neither the sign-off run nor the
project's clock check, which then read only the clock pins of registers
and macros, reported them. Revision B's ECO resized that driver to
BUFx6f. Release 2.3 repairs revision A.


Reggiano-SIC 2.1
----------------

Release 2.1 is the design at commit ``c7fcf3f``. Its interface, registers,
pins, floorplan, constraints and targets are those of release 2.0, and it
mends two faults of release 2.0 (run record 10).

* A transform now works on its window as it stood at the start, for every
  input that the documents allow. From the start until the last window has
  read an address, a front-end history write to that address is held back in
  the fill half of term 0's spectrum bank, and written once the read is done.
  The feed reads term 2 first and term 0 last. The transform ends within
  4,660 cycles at one history write in 7 cycles, the tone latency is still
  12 and one tone per 4 cycles. The specification's History and Transform sections give the rule.
* Revision B's ECO resizes every clock driver at its origin: first to a
  faster threshold voltage of the same size, then to a larger size where the
  data cells beside it can give way. It repairs the setup that a faster
  clock branch costs by resizing cells. ``make eco-report`` fails when a
  clock cell has left its origin.

Every mask changes, so both revisions are laid out anew with release 2.0's
flow on release 1.0's floorplan. The documents also correct four false
statements and state thirteen rules of the interface that were left to the
reader.

Targets of the release
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's targets for cell area and logic power stand, and are missed
by more, because the guard adds 576 flops and its multiplexers:

======================  ======================  ======================  ======================
Target                  Required                Revision A              Revision B
======================  ======================  ======================  ======================
Cell area               at most 14,800 um2      16,022.5 um2 (2.0:      16,023.5 um2 (2.0:
                                                15,277)                 15,282)
Logic power at TT       at most 27.98 mW        30.90 mW (2.0: 30.09)   30.92 mW (2.0: 30.09)
                        (B 28.00 mW)
======================  ======================  ======================  ======================

Every target of the requirements is met in both revisions.

Sign-off
~~~~~~~~

Both revisions were built by ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone beside the lock, with an empty build folder. The clone was taken
at commit ``0e8e541`` and moved to ``c7fcf3f`` during its layout step; the
two differ only in revision B's except list and documents. All 15 steps
passed in 155 minutes on 15 cores, and ``runs/signoff.csv`` holds the
figures of the two sign-off runs.

=====================  ============================  ============================
Sign-off run           Revision A (``signoff-a``)    Revision B (``signoff-b``)
=====================  ============================  ============================
Verdict                SIGNOFF PASS                  SIGNOFF PASS
Checks passed          29 (``frozen`` 7 of 7)        29 (``frozen`` 11 of 11)
Not applicable         antenna, rebuilt, levels,     antenna, rebuilt, levels,
                       faults, record                faults, record
Duration               3,218 s                       3,081 s
Setup, hold            +14.1 ps, +6.7 ps             +14.1 ps, +5.3 ps
Worst data transition  82.9 ps of 120 ps             82.9 ps of 90 ps
Power, logic power     128.06 mW, 30.90 mW           128.07 mW, 30.92 mW
IR drop (VDD, VSS)     1.28%, 1.13%                  1.29%, 1.14%
Cell area              16,022.5 um2                  16,023.5 um2
=====================  ============================  ============================

Revision A's ``frozen`` check compares it with release 1.0's final layout,
which ``make base`` rebuilt with its released MD5: pins, pin order, outline
and the layers V7, M8, V8 and M9 gave 0 changes. Revision B's compares it
with revision A: pins, pin order, outline, logic, clock tree, placement and
V7 to M9 gave 0 changes beyond the nine clock drivers resized in place and
the five moved data cells under except. ``equiv`` proved each netlist equal
to the synthesis of the RTL (6 of 6 items), ``rtl`` passed 7 of 7 items
(2,216 of 52,426 compare points on random cycles), ``gatesim`` passed all
24 runs, and ``mutants`` caught 29 of 30 and 18 of 20 control mutants.
``lock`` found the 41 locked files unchanged. The project's checks (``make
checks`` and ``make checks-b``), ``make check-floorplan``, revision B's ECO
report, the spare survey, the spare report and its fault target passed.
The routed DEFs have MD5 ``2d573d801b342c8cd2f0d596b466da24`` (revision A)
and ``2e0d76a6e582b9227ac200287d9dfcb7`` (revision B), the same as in the
working build.

``.ci/run`` in a clean clone of ``0e8e541`` with an empty HOME passed 7 of
7 steps in 1,586 s.

The release run of revision B followed on the same build, with the
``runs/signoff.csv`` of that run (committed unchanged in ``e97b3eb``) and
the lock beside the clone. ``signoff run signoff/reggiano_b.toml --release``
(``make signoff-b SIGNOFF_FLAGS=--release`` with its own output folder) took
3,136 s::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       11 of 11 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 2558 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reggiano_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of revision A followed on the same build at commit
``e97b3eb``. ``signoff run signoff/reggiano.toml --release`` took 2,897 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 591 s
    PASS  mutants      2 of 2 items passed, 685 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reggiano: 30 passed; not applicable: antenna, rebuilt, levels, faults


Reggiano-SIC 2.0
----------------

Release 2.0 is the design at commit ``7c93b7b``. Its function, RTL,
specification, pins, constraints of both modes and targets are those of
release 1.3. Every mask changes: the RTL of release 1.3, TERM_OFF and
LMS_HOLD included, is synthesized and laid out anew on release 1.0's
floorplan.

The change
~~~~~~~~~~

Releases 1.1 to 1.3 were changes on release 1.0's routed layout, so they
carried what release 1.0's flow left behind: 19,199 buffers kept from the
timing-driven placement, 8,253 hold buffers, a clock tree of 1,217 buffers
with 425.6 ps of insertion delay at SS, and the term switch and LMS_HOLD
drawn from spares. Release 2.0 takes these back by cause, as run record 09
gives them:

* placement keeps the netlist, and transitions are repaired to 120 ps
  before routing and to revision B's 82.8 ps target on the extracted wires,
  where 1,470 pins needed it;
* the SRAM clocks are taken two buffer levels above their nearest leaf, so
  that the write data meets the SRAMs' 50 ps hold with few hold buffers;
* the scan chains are stitched again after the tree, flops of one clock net
  next to each other;
* the tree aims at 50 ps with buffers from BUFx2 to BUFx12, and the SRAM
  clock buffers are BUFx16f;
* power recovery follows setup repair at the tree and at global routing;
* hold is checked one mode and corner a session after the routed repair, as
  sign-off times it;
* spares are a stage of the flow before fill, 157 groups of 13 cells (one
  inverter and one BUFx4 fewer than in release 1.2, to stay under 2% of the
  instances).

Revision B is ``eco/revision_b.tcl`` on revision A's database before fill,
as before. Release 2.0 synthesizes the RTL itself, so the term switch and
LMS_HOLD are gates of synthesis and no longer spares, and every spare of
both revisions is free.

Targets of the release
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 set two targets of its own, for both revisions, measured by
sign-off with the locked workload. Both are missed, after 13 tries that run
record 09 gives with the cause of each figure:

======================  ======================  ======================  ======================
Target                  Required                Revision A              Revision B
======================  ======================  ======================  ======================
Cell area               at most 14,800 um2      15,277 um2 (1.3:        15,282 um2 (1.3:
                                                16,085, -5.0%)          16,091, -5.0%)
Logic power at TT       10% under 1.3's         30.09 mW (1.3: 31.09,   30.09 mW (1.3: 31.11,
                                                -3.2%)                  -3.3%)
======================  ======================  ======================  ======================

The best try (13, an aim of 60 ps for the tree) gave 15,200 um2 and
29.74 mW in revision A, but its revision B left two clock gates within 3 ps
of the 60 ps clock limit, so it was not adopted. The synthesized netlist
alone takes 13,882 um2 after the scan swap, and the flops' clock power and
the clock nets' switching, 18 mW of the 30, follow from the registers and
clock gating of the RTL, which the release keeps. Every target of the
requirements is met in both revisions.

Rebuilding 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 builds only itself and release 1.0, whose final layout is the
start of revision A's frozen table. To rebuild an earlier release, clone
the repository with its history, check out its commit (``a99b950`` for
release 1.3, with its release records, ``1f6edef`` for release 1.2,
``20487ff`` for release 1.1, ``a76a68f`` for release 1.0), and run ``make
ci`` and then ``make signoff``. Each of those builds stops at the first
routed DEF that differs from its release.

Sign-off
~~~~~~~~

Both revisions were built from a fresh clone of commit ``7c93b7b``, placed
beside the lock, with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record``, which passed all 15 of its steps in 225
minutes on 15 cores. The figures of the two sign-off runs stand in
``runs/signoff.csv``.

=====================  ============================  ============================
Sign-off run           Revision A (``signoff-a``)    Revision B (``signoff-b``)
=====================  ============================  ============================
Verdict                SIGNOFF PASS                  SIGNOFF PASS
Checks passed          29 (``frozen`` 7 of 7)        29 (``frozen`` 11 of 11)
Not applicable         antenna, rebuilt, levels,     antenna, rebuilt, levels,
                       faults, record                faults, record
Duration               4,798 s                       4,638 s
Setup, hold            +33.3 ps, +2.5 ps             +32.5 ps, +5.0 ps
Worst data transition  82.8 ps of 120 ps             82.8 ps of 90 ps
Power, logic power     127.17 mW, 30.09 mW           127.18 mW, 30.09 mW
IR drop (VDD, VSS)     1.19%, 1.19%                  1.24%, 1.24%
Cell area              15,277 um2                    15,282 um2
=====================  ============================  ============================

Revision A's ``frozen`` check compares it with release 1.0's final layout,
which ``make base`` rebuilt with its released MD5: pins, pin order, outline
and the layers V7, M8, V8 and M9 gave 0 changes, with an empty except list.
Every cell and the wires on M1 to M7 are new, so the other kinds do not
apply. Revision B's compares it with revision A: pins, pin order, outline,
logic, clock tree, placement and the layers V7 to M9 gave 0 changes beyond
the nine cells under except (five leaf and two SRAM clock buffers resized,
two neighbours moved one site, and the two SRAM clock buffers moved
0.432 um, which release 2.1 corrects). ``equiv`` proved each netlist equal to the
synthesis of the RTL (6 of 6 items), ``rtl`` passed 7 of 7 items (2,219 of
50,836 compare points on random cycles), and ``gatesim`` passed all 24 runs
of the bench on the synthesized and the final netlist. ``lock`` found the
41 locked files unchanged. The project's checks (``make checks`` and
``make checks-b``: four-state reset, scan shift of 8 chains with 16,310
flops and the 138 tied spare flops left out, layout figures, clock slew,
port skew), ``make check-floorplan``, revision B's ECO report, the spare
survey, the spare report and its fault target
passed. The routed DEFs of
release 2.0 have MD5 ``7cc4b52ac94ae8cb5f3308f0696fa5c6`` (revision A) and
``6906fed1161f9c16629765bbc6ca1581`` (revision B), the same as in the
working build of the same commit.

``.ci/run`` in a clean clone of ``7c93b7b`` with an empty HOME passed 7 of
7 steps in 1,746 s, beside the flow of the sign-off run.

The release run of revision A followed on the same build, after commit
``1196856`` had added ``runs/signoff.csv`` and documents, with the lock
beside the clone. ``make signoff-a SIGNOFF_FLAGS=--release`` took 4,562 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 789 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reggiano: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B's release run was not run, for want of time.

Reggiano-SIC 1.3
----------------

Release 1.3 is the design at commit ``19662b8``, whose layouts the script
of commit ``605821a`` draws. It adds one function, LMS_HOLD, drawn on the
released layout of each revision of release 1.2 in metal and vias alone.
Both revisions are signed off (see Sign-off below).

The change
~~~~~~~~~~

A new register, LMS_HOLD at 0x038 (read-write, default 0), holds the
coupling of term t with bit t. A held term keeps cancelling with its
coupling as it stands, while the other terms go on adapting, so software
can freeze a term that has converged without taking it out of the estimate
(TERM_OFF) or stopping every term (``CONTROL.lms_enable``). The bit is taken
when the term's step is registered, in cycle c + 15 for a tone on ``rx_*``
in cycle c. The interface gives the rule against BVALID and the outcome of
both resets. Software written for release 1.2 never writes 0x038, so it
sees no change except that 0x038 answers OKAY.

How it was made
~~~~~~~~~~~~~~~

The specification, the model, the testbench case ``lms_hold`` and the RTL
changed first (commit ``2256162``). ``eco/lms_hold.tcl`` then connects 83
of release 1.2's spare cells into the same logic on each revision's own
released layout, with no cell or fill cell added, removed, moved or
resized, and routes the changed nets (commit ``5c43b43``, revised in
``605821a``). Revision B's ECO is not run again. The build stops unless the
routed DEFs of releases 1.0, 1.1 (revision A) and 1.2 (both revisions) have
their released MD5. Run record 08 gives the spares used, the nets and
layers changed, timing and transitions before and after, and the attempts.

The first script (``5c43b43``) left revision B 14 pins over its 90 ps data
transition limit on three nets. Commit ``605821a`` reads the core's own
``write_pending`` in place of the response register's weak output, reads
address bit 4 of both slots through a spare inverter on the inverter that
its register already drives, and gives each term a second NOR2 of its held
value, so that no NOR2x1 drives two gates far apart. That takes three more
INVx1 and three more NOR2x1 and one NAND2x1 fewer.

Rebuilding 1.3, 1.2, 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clone the repository with its history and check out ``19662b8`` or a later
1.3 commit up to ``a99b950`` for release 1.3, ``1f6edef`` for release 1.2, ``20487ff`` for
release 1.1 or ``a76a68f`` for release 1.0, and run ``make ci`` and then
``make signoff``. Release 1.3's build makes release 1.0 in ``build/base``,
release 1.1's revision A in ``build/eco_a``, release 1.2's revisions in
``build/rev_a`` and ``build/eco_b``, and release 1.3 in ``build/hold_a``
and ``build/hold_b``, stopping at the first routed DEF that differs from
its release.

Sign-off
~~~~~~~~

Both revisions were built from a fresh clone of commit ``19662b8``, placed
beside the lock, with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record``, which passed all 21 of its steps in 210
minutes on 15 cores. The figures of the two sign-off runs stand in
``runs/signoff.csv``.

=====================  ============================  ============================
Sign-off run           Revision A (``signoff-a``)    Revision B (``signoff-b``)
=====================  ============================  ============================
Verdict                SIGNOFF PASS                  SIGNOFF PASS
Checks passed          29 (``frozen`` 8 of 8)        29 (``frozen`` 8 of 8)
Not applicable         antenna, rebuilt, levels,     antenna, rebuilt, levels,
                       faults, record                faults, record
Duration               4,569 s                       3,635 s
Setup, hold            +24.1 ps, +5.9 ps             +20.4 ps, +4.7 ps
Worst data transition  117.1 ps of 120 ps            88.7 ps of 90 ps
Power, IR drop (VDD)   128.18 mW, 1.22%              128.20 mW, 1.29%
Cell area              16,085 um2                    16,091 um2
=====================  ============================  ============================

Each revision's ``frozen`` check compares it with release 1.2's layout of
the same revision: base_layers (every cell and fill cell in the same place
with the same master), pins, pin order, outline and the layers V7, M8, V8
and M9 gave 0 changes, with an empty except list (155 nets rerouted in
revision A, 153 in B). ``equiv`` proved each netlist equal to the
synthesis of the 1.3 RTL (6 of 6 items), ``rtl`` passed 7 of 7 items, and
``gatesim`` passed all 24 runs of the bench, the case ``lms_hold`` among
them, on the synthesized and the final netlist. ``lock`` found the locked
file unchanged. The IR drop was 1.22% (VDD) and 1.11% (VSS) in revision A
and 1.29% and 1.19% in B. The project's checks (``make checks`` and ``make
checks-b``: four-state reset, scan shift of 8 chains with 16,310 flops and
135 tied spare flops left out, layout figures, clock slew, port skew), the
ECO reports of every release, ``make hold-report-a``, ``make
hold-report-b``, ``make near-limit``, the spare report and its fault target
passed. The routed DEFs of release 1.3 have MD5
``a54a5349ed4a773433c5b92dde855c57`` (revision A) and
``fe5b4eca489f816a8d7dafc1813ac35e`` (revision B).

The earlier layouts of release 1.3, from commit ``5c43b43``, were signed off
from a working build: revision A passed (``signoff-1.3-a-2``, 29 checks)
after a first run whose ``gatesim`` timed out on a busy host, and the
configuration took ``patience = 2``, which doubles every time-out and
changes no limit; revision B gave SIGNOFF OPEN (``signoff-1.3-b``) with
``electrical`` open on the 14 pins over 90 ps. ``runs/signoff.csv`` now
holds the figures of the clean run; the earlier ones stand in its history.

``.ci/run`` in a clean clone of ``9ad9d97`` (``19662b8`` and documents)
with an empty HOME passed 7 of 7 steps in 2,164 s, beside revision A's
sign-off run.

The release runs followed on the same build, after commit ``16763b7`` had
added ``runs/signoff.csv`` and documents, with the lock beside the clone.
``make signoff-b SIGNOFF_FLAGS=--release`` took 3,780 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 740 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS reggiano_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff-a SIGNOFF_FLAGS=--release`` followed and took 4,048 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 856 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS reggiano: 30 passed; not applicable: antenna, rebuilt, levels, faults

Reggiano-SIC 1.2
----------------

Release 1.2 is the design at commit ``1f6edef``. Its function, RTL, pins,
floorplan, grid and clock tree are those of release 1.1, and both
revisions ship as before.

The change
~~~~~~~~~~

Both revisions now carry 157 groups of spare cells, 2,336 cells in all:
in each group two inverters, two NAND2, two NOR2, an AND2, an AO22, an
XOR2, two BUFx4, a hold delay cell and a tie-low and a tie-high cell, and
in 138 of the groups a scan flop. Their inputs are tied and their outputs
open. Release 1.1 held no spare cell, so any later logic change, however
small, needed new masks for every layer. With the spares, a change of a
few tens of gates can be made in metal and vias alone, each revision on its
own released database, and checked by sign-off's ``base_layers`` kind (the
layout document, Spare cells).

How it was made
~~~~~~~~~~~~~~~

``eco/spare_cells.tcl`` adds the spares to release 1.1's revision A before
fill, with every cell of release 1.1 locked, on a pitch per region set from
a survey of the free gaps (run record 07). Each flop is placed where it
serves the most registers through a clock leaf net of their own clock gate,
and every register lies within 25 um of a group and of such a flop. No cell
of release 1.1 moved or changed. Revision B is the revision B ECO on that
database, with every spare held. The build stops unless the routed DEFs of
release 1.0 and of release 1.1's revision A have their released MD5.

Rebuilding 1.2, 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clone the repository with its history and check out ``1f6edef`` (or a
later commit that changes documents only) for release 1.2, ``20487ff`` for
release 1.1 or ``a76a68f`` for release 1.0, and run ``make ci`` and then
``make signoff``. Release 1.2's build makes release 1.0 in ``build/base``
and release 1.1's revision A in ``build/eco_a`` first.

Sign-off
~~~~~~~~

Both revisions were built from a fresh clone of commit ``1f6edef`` with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record``, which passed
all 16 of its steps in 166 minutes on 15 cores. The figures of the two
sign-off runs stand in ``runs/signoff.csv``.

=====================  ============================  ============================
Sign-off run           Revision A (``signoff-a``)     Revision B (``signoff-b``)
=====================  ============================  ============================
Verdict                SIGNOFF PASS                  SIGNOFF PASS
Checks passed          28 (``frozen`` 11 of 11)      28 (``frozen`` 11 of 11)
Not applicable         lock, antenna, rebuilt,       lock, antenna, rebuilt,
                       levels, faults, record        levels, faults, record
Duration               3,234 s                       3,613 s
Setup, hold            +24.1 ps, +7.4 ps             +20.3 ps, +4.7 ps
Power, IR drop (VDD)   128.17 mW, 1.22%              128.20 mW, 1.29%
Cell area              16,085 um2                    16,091 um2
=====================  ============================  ============================

The clone had no lock folder beside it, so ``lock`` had nothing to compare
there. Revision A's frozen check compares it with release 1.1's revision A,
the 138 spare flops under ``except``; revision B's compares it with
revision A of release 1.2. The project's checks of both revisions, the ECO
reports, the spare report (every register within 25 um of a group and of a
flop that serves it, the same spares in both revisions) and the spare
report's fault target passed. The routed DEFs have MD5
``a97a70f42149831196c23953c962d9ad`` (revision A) and
``cb89d0e9bbcc2a61981dd0decd8ff88d`` (revision B).

The release runs followed on the same build, after commit ``ccce2dd`` had
added ``runs/signoff.csv`` and documents, with the lock beside the clone.
``make signoff-a SIGNOFF_FLAGS=--release`` took 3,373 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 754 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS reggiano: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff-b SIGNOFF_FLAGS=--release`` took 3,409 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 820 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS reggiano_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` in a clean clone of ``ccce2dd`` with an empty HOME passed 7 of 7
steps in 4,287 s, sharing the host with revision A's release run.

Reggiano-SIC 1.1
----------------

Release 1.1 is the design at commit ``20487ff``. It adds one function to
release 1.0, the per-term switch, and both revisions ship as before.

The change
~~~~~~~~~~

A new register, TERM_OFF at 0x02C (read-write, default 0), switches term t
off with bit t. A term whose coupling has not converged, or whose expansion
carries more noise than the leakage it models (at a low transmit power the
fifth-order term is mostly quantization noise), adds that noise to every
cancelled tone. In release 1.0 the only way to take a term out was to write
its coupling bank to zero, which LMS then moved again. A switched-off term
adds nothing to the estimate of a tone and gives a step of zero, so its
coefficients wait where they stand. The bit is taken for each tone in the
cycle after it is on ``rx_*``; the interface gives the exact tone on which a
write takes effect and the tail of steps already queued. Software written
for release 1.0 never writes 0x02C, which was unlisted, so it sees release
1.0's behaviour. The tone latency stays L = 12.

How it was made
~~~~~~~~~~~~~~~

The switch is a functional ECO on release 1.0's routed layout, not a new
layout, so the floorplan, the clock tree, the grid and the closed timing of
release 1.0 stay as they are. ``make base`` builds release 1.0 from its
release commit ``a76a68f`` in the history and checks its routed DEF's MD5.
The hand-written patch ``eco/term_switch.tcl`` adds 139 cells (6 scan flops
and 133 gates, the count it expects for three terms), the repair on the
routed wires adds 22 buffers, and no cell of release 1.0 moves or changes.
Sign-off proves the layout equal to the synthesis of the new RTL, and
revision A's frozen table shows release 1.0's pins, outline, placement,
clock tree (the six new flops aside) and grid layers unchanged. Revision B
is the revision B ECO on this revision A. Run record 06 gives the choice of
where the switch acts and the figures before and after.

Rebuilding 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~

Clone the repository with its history, check out ``20487ff`` (or a later
commit that changes documents only) for release 1.1, or ``a76a68f`` for
release 1.0, and run ``make ci`` and then ``make signoff``. Release 1.1's
build makes release 1.0 first, in ``build/base``, from the history.

Sign-off
~~~~~~~~

Both revisions were built from a fresh clone of commit ``20487ff`` with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record``, which passed
all 13 of its steps in 89 minutes on 15 cores: synthesis, the release 1.0
base (its routed DEF's MD5 equal to release 1.0's), both ECOs, the views,
both sign-off runs, the project's checks of both revisions, both ECO
reports and the survey. The figures of the two sign-off runs stand in
``runs/signoff.csv``.

=====================  ============================  ============================
Sign-off run           Revision A (``signoff-a``)     Revision B (``signoff-b``)
=====================  ============================  ============================
Verdict                SIGNOFF PASS                  SIGNOFF PASS
Checks passed          29 (``lock``, ``frozen``)     29 (``lock``, ``frozen``)
Not applicable         antenna, rebuilt, levels,     antenna, rebuilt, levels,
                       faults, record                faults, record
Duration               1,922 s                       1,937 s
Setup, hold            +23.9 ps, +7.4 ps             +20.3 ps, +4.7 ps
Power, IR drop (VDD)   128.17 mW, 1.22%              128.19 mW, 1.29%
=====================  ============================  ============================

Revision A's frozen check (10 of 10 items) compares it with release 1.0's
routed DEF, and revision B's (11 of 11) with revision A of release 1.1.

The release runs followed in a second fresh clone, of commit ``629ad59``,
which adds ``runs/signoff.csv`` and documents to ``20487ff``: ``make signoff
SIGNOFF_FLAGS=--release`` passed all 13 steps in 79 minutes, and both
sign-off runs gave SIGNOFF PASS with the release bars, under which an open
item fails, and 30 checks passed each, the record check (16 of 16 figures
equal to ``runs/signoff.csv``) among them. The routed DEFs of both revisions
were equal byte for byte to those of the record run. Their last lines::

    PASS  frozen       10 of 10 items passed, 377 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS reggiano: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 302 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS reggiano_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make ci`` passed in a clean clone with an empty HOME in 791 s (7 of 7
steps, the release 1.0 base among them).

Both were repeated on another host of 15 cores, with ``signoff`` version
1.6d, in fresh clones of commit ``a320592``, which adds only documents to
``629ad59``. ``.ci/run`` with an empty HOME installed the Debian packages
that the host lacked (docutils among them) and passed 7 of 7 steps in
1,224 s. ``make signoff SIGNOFF_FLAGS=--release`` passed all 13 steps in
149 minutes (sign-off runs of 3,401 s and 3,047 s, of which ``drc`` took
2,973 s in revision A), and gave again SIGNOFF PASS for revision A (30
passed; ``lock`` 2 of 2, ``frozen`` 10 of 10, ``record`` 16 of 16) and
revision B (30 passed; ``frozen`` 11 of 11, ``record`` 16 of 16). The
routed DEFs were again equal byte for byte to the record run's (revision
A MD5 ``f28a94ae1fc56233ce3429b30f890176``, revision B
``3a487d0df234ab233b18faa28900541e``).


Reggiano-SIC 1.0
----------------

Release 1.0 is the design at commit ``9d3b30e``. Its release commit is
``a76a68f``, which adds these notes and changes documents only. The release
holds two revisions of the same block, and both ship:

* Revision A, built by the flow from the RTL frozen at commit ``9ac6645``,
  with 5 ps of hold uncertainty and transition limits of 120 ps (data) and
  80 ps (clock).
* Revision B, an ECO on revision A's routed database (``eco/revision_b.tcl``)
  with 10 ps of hold uncertainty and transition limits of 90 ps and 60 ps.
  Its floorplan, macros, pins, power grid, logic and clock tree are
  revision A's.

The die is 252.504 x 302.940 um, 1.2 times as tall as wide, with 13 SRAMs
and 116,189 standard cells (taps, fill and decaps aside) in revision A.

Sign-off
~~~~~~~~

Both revisions were built and signed off from a fresh clone of commit
``9d3b30e`` with an empty build folder, by ``make ci`` and then ``make signoff
SIGNOFF_FLAGS=--release``. The ``signoff`` command applied its release bars,
under which an open item fails, and ``signoff/pending`` is empty. A release
run compares its figures with ``runs/signoff.csv``, which full runs of both
revisions with ``--record`` wrote on the same layout, since the command
takes ``--record`` only in a run of its own.

=====================  ============================  ============================
Sign-off run           Revision A (``signoff-a``)     Revision B (``signoff-b``)
=====================  ============================  ============================
Verdict                SIGNOFF PASS                  SIGNOFF PASS
Checks passed          28                            29 (``frozen`` too)
Not applicable         lock, frozen, antenna,        lock, antenna, rebuilt,
                       rebuilt, levels, faults       levels, faults
Duration               1,603 s                       1,533 s
=====================  ============================  ============================

The last lines of the two runs::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS reggiano: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 305 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS reggiano_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no copy of
the locked limits beside it; it passed in both record runs, whose limits
file is the one committed. ASAP7 has no antenna rules, no block is
hardened apart from the SRAMs, no view is listed as rebuilt and no fault
is planted, so those checks
had nothing to judge. Revision A freezes nothing.

The project's own checks passed on both revisions in the same run
(``make checks`` and ``make checks-b``): the four-state reset simulation, the
scan shift through all 8 chains, the layout figures, the clock slew at SS and
FF, and the port skew. The ECO report passed as well.

=====================================  ======================  ======================
Figure                                 Revision A              Revision B
=====================================  ======================  ======================
Setup slack at SS, func                +23.9 ps                +20.3 ps
Hold slack, worst (FF)                 +7.4 ps (5 ps           +4.7 ps (10 ps
                                       uncertainty)            uncertainty)
Static IR drop, VDD and VSS            1.22%, 1.11%            1.29%, 1.19%
Power at TT (SRAMs included)           128.16 mW               128.18 mW
Cell area                              15,841 um2              15,845 um2
Cells at synthesis                     88,733                  88,733
Routed cells (taps, fill, decaps and   116,189                 116,236
macros aside)
Hold buffers, share of cell area       3.68%                   3.68%
SLVT share of cells                    11.31%                  11.30%
Worst clock pin slew at SS, FF         60.7 ps, 46.5 ps        52.5 ps, 44.2 ps
Port skew at SS, clk and aclk          18.0 ps, 10.4 ps        18.0 ps, 10.4 ps
Die                                    252.504 x 302.940 um    252.504 x 302.940 um
ECO instances touched                  none                    54 of 122,952 (0.04%)
=====================================  ======================  ======================

Every figure of a path through an SRAM rests on the SRAMs' typical-only
Liberty views, derated by 10%, and is an estimate. So is the power, whose
SRAM part is what their Liberty views and the specification's macro power
state.

Known weaknesses
~~~~~~~~~~~~~~~~

These are listed in the README as well:

* Equivalence with the RTL treats an RTL unknown as a don't-care, which two
  out-of-range table reads need.
* Four mutants survive, each argued equivalent in
  ``runs/mutant_survivors.rst``.
* The DRC deck samples 162 of the layout's 806 windows.
* ASAP7 has no LVS deck, and sign-off's LVS traces the metal only.
* Sign-off judges the clock slew at the typical corner only; the project's
  ``make check-clock-slew`` covers SS and FF.
* The IR analysis adds the specification's macro power to the SRAMs' Liberty
  power (97 mW where the specification gives 50 mW), so the drop is
  pessimistic.
* The block has 88,733 cells at synthesis and 116,189 routed, against the
  plan's estimate of about 50,000.

Rebuilding
~~~~~~~~~~

With the tools of ``tools/README.rst`` and the ``signoff`` command
installed, the release was rebuilt from a fresh clone with the README's
commands alone, in these times on a machine of 15 cores and 47 GB:

======================================  ============  ====================
Step                                    Time          Result
======================================  ============  ====================
``git clone`` and ``git checkout``      under 1 s     done
``make ci``                             595 s         5 steps passed
``make signoff``                        4,223 s       10 steps passed
======================================  ============  ====================

The steps of ``make signoff``, from ``build/signoff_steps.txt``::

    signoff: gds passed in 156 s
    signoff: final passed in 62 s
    signoff: eco-b passed in 153 s
    signoff: views passed in 17 s
    signoff: views-b passed in 16 s
    signoff: signoff-a passed, verdict: PASS in 1603 s
    signoff: signoff-b passed, verdict: PASS in 1533 s
    signoff: checks passed in 339 s
    signoff: checks-b passed in 315 s
    signoff: eco-report passed in 29 s

``make ci`` had already built the floorplan, the grid and the placement,
so ``make signoff`` began at the clock tree. The routed DEF files of both
revisions were byte-identical to those of an earlier build of the same flow
in another folder, so the layout repeats exactly.

``make signoff`` writes revision A to ``build/flow/`` and revision B to
``build/eco_b/``, their views to ``views/`` in each, the sign-off reports to
``build/signoff_a/`` and ``build/signoff_b/``, and a summary of its steps to
``build/signoff_steps.txt``. Each sign-off run takes about 36 GB, so the
two run one after the other.
