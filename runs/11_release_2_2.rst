Release 2.2: the history guard at one write in 7 cycles
=======================================================

Release 2.2 mends a fault of release 2.1's history guard. Samples of odd
time alone, 7 cycles apart, each start a run of their own and each write a
history word, so the front end can write one word every 7 cycles, while the
guard's stash was sized for one write in 14 cycles. The RTL mend changes
every mask, so both revisions are laid out anew with release 2.1's flow on
release 1.0's floorplan. Figures marked "flow" come from the flow's own
timer on wires extracted as sign-off extracts them.

The stash overflow
------------------

From the start until term 0's feed had read an address, release 2.1's guard
held back a front-end write to that address, in a ring of 128 words of two
entries in the fill half of term 0's spectrum bank. The ring had to take
every write to a window address that came before term 0's feed, which at one
write in 7 cycles is about 290 writes with three terms, against 259 places.
Nothing bounded the arrivals, so the ring's write pointer passed its read
pointer. The lost writes belonged to single-sample runs, which no later
window finds present, so the tones stayed right and only the guard's
assertion saw the fault.

Reading the design for the cause found two more faults of the same sizing.
A held write could reach the history after a later write to the same index
that went straight to the banks, because a direct write did not wait for
the writes held before it. And a held write near offset 1,023 kept every
entry behind it in the stash until term 0's last read, so that up to about
200 entries could still wait there when term 0's frame began to fill the
same half.

The mend
--------

``history_guard`` now holds every write while it holds an earlier one, so
the history takes the writes in the front end's order. Two counts follow
the unread entries of the newest and the previous run. When a run starts,
the read pointer skips the entries of the run before the previous one: only
the newest two runs can hold a present sample, and a later write to one of
their indices comes after them. The newest two runs write at most one word
in 14 cycles between them, so at most 238 entries of the 256 are unread at
once with three terms (159 with two). The guard reads one entry a cycle,
counting a slot that is being written back as free, and reports ``empty``.
The feed holds its flush until then, so the stash has drained before term
0's frame reaches its half. At one history write in 7 cycles the transform
now ends within 4,700 cycles of the start, against 4,660 in release 2.1 (the
specification's Transform section derives both bounds).

==========================================  ==================  ==================
Figure                                      Release 2.1 RTL     Release 2.2 RTL
==========================================  ==================  ==================
``history_rate`` with assertions            stops on the        passes, 2,048 tones
                                            stash-full          of 2 bursts
                                            assertion, about
                                            1,855 cycles
                                            after the start
``history_rate`` without assertions         passes              passes
Unit test, longest transform (TERMS 3, 2)   4,367, 3,268        4,474, 3,338
                                            (old stimulus)      cycles
Unit test, most held at once (3, 2)         168 (old            217, 145 of the
                                            stimulus)           newest two runs
Synthesized cells                           91,408              90,425
==========================================  ==================  ==================

The new bench case ``history_rate`` follows the sequence of the fault: a
packet ends 30 cycles before the start with the newest index at w0 + 1,700,
then 472 single samples of odd time follow 7 cycles apart at index
w0 + 2,048 + k, each on the address of window sample w0 + k, and a
continuous packet carries on from the last of them. A second symbol checks
that the continuous packet's 83 writes made during the first transform
reach the history. The unit test ``tests/unit/history`` now drives the spans
from its own front end and runs five kinds of stimulus at TERMS = 3 and 2:
single-sample runs every 7 cycles on window addresses, a run that blocks the
queue from offset 1,023 on, newer runs that rewrite held indices, the old
jumps, and mixtures. It checks every bank write against the oldest waiting
front-end write, so that a write may pass only held writes of a run that two
newer runs have followed. Five seeds of 120 transforms pass at both sizes
(about 3.4 million checks a seed). The guard's first form lost an entry when
the unpaired entry was taken into the slot being written back in the same
cycle, and this test found it on every seed. The bypass build and a new
bench-only fault, which lets a newer write to an address pass an older one,
both fail as they must.

Port skew of the new layout
---------------------------

The first sign-off of release 2.2, on commit ``987a153``, passed revision A
and failed revision B on one item, port skew::

    FAIL  clocks       15 of 16 items passed, 1514 s
    port_skew/func/SS/clk 0.046589 ns (at most 0.044643),
      u_tone_equalizer.index_pipe[1][7]$_SDFF_PP0_/CLK at 0.4565, mean 0.4099

Revision A passed it with 40.2 ps, over the project's own bound of 30 ps,
so ``make checks`` failed in both revisions. The tree had put a BUFx3 of
60 ps at level 8 above ``clkbuf_leaf_506_clk``, the leaf of two
``index_pipe[1]`` registers, and the leaves of the symbol time, frame and
index pipes (621, 622 and 624) came 24 ps late. Revision B's ECO makes ten
clock drivers faster to meet its 60 ps clock transition, which lowers the
mean arrival by about 6 ps and took the first register over sign-off's
limit.

The routed repair (``flow/hold.tcl``) now starts by speeding up, pass by
pass, the nearest clock buffer above each port register more than 20 ps
after the mean at the slow corner, to the next faster threshold voltage of
its size, which keeps the footprint, pins and wires. Five buffers changed
and the latest port register came from 42.9 to 19.3 ps after the mean.

==============================  ====================  ====================
Port skew, clk, SS (make        Commit ``987a153``    Commit ``faf877e``
checks)
==============================  ====================  ====================
Revision A                      40.2 ps (FAIL)        16.5 ps
Revision B                      46.6 ps (FAIL)        22.8 ps
==============================  ====================  ====================

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` built both revisions in a fresh
clone beside the lock, with an empty build folder, at commit ``987a153``,
and again at ``faf877e`` on the same build folder, where the flow redid the
layout from the routed repair on and every later step ran anew. All 15
steps of the second build passed, and both sign-off runs gave SIGNOFF PASS.
Its routed DEFs have MD5 ``b3e0000abbbb0c3a827b980ab4cba2bd`` (revision A)
and ``ded0de99653c6d58494ade83a5305aef`` (revision B), the same as the
working build of ``faf877e``.

=========================  ==================  ==================  ==================
Figure (sign-off)          Release 2.1 A       Release 2.2 A       Release 2.2 B
=========================  ==================  ==================  ==================
Setup at SS                +14.1 ps            +20.6 ps            +18.7 ps
Hold at FF                 +6.7 ps             +7.7 ps             +4.9 ps (10 ps
                                                                   uncertainty)
Worst data transition      82.9 ps             98.7 ps (of 120)    82.9 ps (of 90)
Port skew, clk, SS         not recorded        26.7 ps             33.0 ps (of 44.6)
IR drop, VDD               1.28%               1.36%               1.37%
Cell area                  16,022.5 um2        16,084.0 um2        16,084.5 um2
Logic power at TT          30.90 mW            31.28 mW            31.29 mW
Total power at TT          128.06 mW           128.43 mW           128.44 mW
Synthesized cells          91,408              90,412              90,412
Wire length                749,483 um          738,826 um          738,841 um
Duration of the run        3,218 s             4,224 s             4,202 s
=========================  ==================  ==================  ==================

The guard's new logic adds 22 flops to release 2.1's 576 and leaves the
synthesized area 10 um2 smaller (14,275.6 um2 after the scan swap). The
routed cell area grew by 61.5 um2 over release 2.1, the wire shrank by
1.4%, and setup gained 6.5 ps; the worst paths are the FFT's and the tone
path's multipliers. The worst data transition of revision A, 98.7 ps, is
the input of an SRAM clock buffer, within revision A's 120 ps; revision B's
ECO repairs transitions to 90 ps. ``frozen`` kept revision B's pins, pin
order, outline, logic, clock tree, placement and V7 to M9 against revision
A with the ten clock drivers under except, and revision A's pins, pin
order, outline and V7 to M9 against release 1.0's final layout. ``equiv``
proved each netlist equal to the synthesis (16,862 registers), ``rtl``
rests the next states of 2,218 registers on random cycles, ``gatesim``
passed 24 of 24 runs, and ``mutants`` caught 29 of 30 and 18 of 20 control
mutants (``mutant_survivors.rst``).

The project's checks of revision A: the four-state reset and the scan shift
of 8 chains pass; 52.44% utilization at the start and 54.88% at the end;
SLVT 20.68% of cells; hold buffers 1.14% of the cell area (3,074); worst
clock pin 56.1 ps at SS and 45.0 ps at FF; port skew 16.5 ps at SS.
Revision B's ECO resized ten clock drivers in place (one, ``clkbuf_7_23_0_clk``,
at 98.8 ps on its net, from BUFx3 to BUFx6f in SLVT), resized five data
cells, added nine hold and three transition buffers, and moved no cell
(27 instances, 0.02%).

What was not run or not checked
-------------------------------

* The release runs (``--release``) of release 2.2 were not run, and
  ``.ci/run`` was not run on it before this record.
* The guard's bounds (238 held writes, 4,700 cycles) are derived in the
  specification and measured by the unit test (217 and 4,474 cycles), not
  proved. The top-level bench sees a lost write of a dead run only through
  the guard's assertions, since no later window finds it present.
* The reference model's hazard check still takes a transform to end within
  4,500 cycles. The locked case ``offset_phase`` starts symbols 4,600 cycles
  apart on one continuous packet, whose transforms end within 4,373 cycles,
  so the window cannot be widened to 4,700 without failing its generation.
* The port registers of the project's check (169 on ``clk``) are fewer than
  sign-off's (183), so the routed repair does not see every register that
  sign-off's port skew measures. Sign-off measures revision B's
  ``u_tone_equalizer.spectrum_hold[2][1]`` at 33.0 ps, over the project's
  30 ps bound and within sign-off's 44.6 ps.
* The bench runs TERMS = 3 only; TERMS = 2 is covered by the unit tests of
  the guard and the scheduler.
