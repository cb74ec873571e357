Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second set of cases was worked through
the plan later. Every finding below changed the plan or the specification,
and each names what covers it now. A bench case is the top-level testbench
run on ``tests/cases/NAME``, and a unit test is the ``run.sh`` of its folder.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The coupling macro has no write mask. A listen burst in bit-reversed
       order (tones 0, 512, 256, 768, all in word 0) reads word 0 four times
       before the first write-back, so each write-back restores the other
       lanes' old values. An AXI write to tone 261 during tone 5's update is
       lost the same way.
     - serious
     - Lane writes wait in one queue per bank and are merged into the newest
       copy of the word when they issue. An LMS result is kept as a step and
       added to the newest lane value.
     - Bench case ``r1_lanes``, compared lane by lane with the model. Unit
       test ``tests/unit/tone`` (coupling bank, both failing cases).
   * - R2
     - A coupling read is queued in the core when ``rst_n`` falls. The core
       queue is cleared and RVALID never rises. With ``aresetn`` instead, the
       old request completes after the reset and answers the next read.
     - serious
     - A core reset completes an outstanding coupling access with SLVERR. An
       AXI reset cancels the AXI entries in the bank queues, and coupling
       accesses get SLVERR until none is pending.
     - Bench cases ``core_reset`` and ``axi_reset``, each with an access in
       flight and another in the first cycle after the reset ends. Unit
       test ``tests/unit/axi`` (either reset with a read waiting).
   * - R3
     - ``tx_time`` wraps every 409.6 us. After the transmitter stops, a
       symbol 390.9 us later aliases the old span and is cancelled with a
       stale spectrum, and LMS trains on it.
     - serious
     - Both spans are cleared after 56,000 cycles (50 us) without a transmit
       sample.
     - Bench case ``r3_silence``. Unit test ``tests/unit/sched``
       (silence).
   * - R4
     - A tone burst never comes for one tag. Its half stays held, later starts
       are dropped, and 16 symbols later two halves carry the same tag.
     - serious
     - A start that finds both halves held reclaims the older one if its burst
       has not begun, counts the burst as lost and clears its tag.
     - Bench case ``r4_skip`` (one burst skipped, 17 more symbols). Unit
       test ``tests/unit/sched`` (reclaim).
   * - R5
     - A packet ends at E and the next starts at E + 16 us (SIFS). A window
       from E - 3 us to E reads zeros, because the only span starts at
       E + 16 us.
     - serious
     - A second span keeps the previous run. A sample is present if it lies
       in either span and has not been overwritten.
     - Bench case ``r5_sifs``. Unit test ``tests/unit/sched`` (gap).
   * - R6
     - Registering ``aclk_en`` at its port makes the AXI clock gate pass the
       wrong edge and leaves 93 ps of the 800 ps AXI budgets. Registering
       ``scan_en`` breaks case analysis.
     - serious
     - ``clk``, ``aclk_en`` and ``scan_en`` are not registered. ``aclk_en``
       drives the AXI clock gate directly, and ``aclk`` is declared on the
       gate output with its real edges.
     - All 11 bench cases (AXI master on its own 560 MHz clock with ready
       signals at random). Sign-off ``slack`` for the AXI port budgets.
       ``make check-scan`` (``scripts/check_scan.py``) for a scan enable
       that does not come from ``scan_en`` through buffers.
   * - R7
     - The tone table registered inputs at edge 1 and outputs at edge 10 but
       called that 10 cycles. The forwarding depth was tied to the first
       schedule.
     - minor
     - L counts from the cycle a tone is on ``rx_*`` to the cycle it is on
       ``out_*``, 12 in the frozen schedule. The bypass depth follows that
       schedule.
     - All 11 bench cases check the exact output cycle of every tone.
   * - R8
     - Three slices with 2 um halos need 233 to 237 um, wider than the
       231 um core.
     - serious
     - Neighbouring slices abut at the pinless backs of the coupling and
       spectrum macros, with no halo there.
     - ``make check-floorplan`` (``scripts/check_floorplan.py``), which
       finds every macro inside the core and no two overlapping.
   * - R9
     - The macros draw about 1.4 W/mm2 over the slices and the history
       column. Single feed points 50 um apart gave 2.7% drop.
     - serious
     - Each bump is fed as a row of points under its 16 um pad.
     - Sign-off ``ir`` on the routed layout, fed from
       ``signoff/power_sources.toml``.
   * - R10
     - All three history macros faced east, so two of them faced a
       neighbour's back across a blocked gap.
     - minor
     - H0 and H1 face each other across a 12 um channel, and H2 stands back
       to back with H1.
     - ``make check-floorplan`` (history orientations, and a free channel
       in front of the pins of every macro).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The oscillator phase is not tied to air time. After a gap of 100.5 us
       at a 1 MHz offset, a per-sample accumulator rotates the next packet by
       half a turn, and the block adds the leakage.
     - serious
     - The phase is the offset frequency times a 32-bit extended air time,
       recovered from ``tx_time`` and the cycles elapsed between samples.
     - Bench case ``offset_phase``. Unit test ``tests/unit/front``
       (air time across gaps and silences). ``model/test_model.py`` shows
       the cancellation across the gap and fails with a per-sample
       accumulator.
   * - S2
     - A run longer than 409.6 us wraps its 16-bit timestamps, so a span from
       0 to 66,536 reads as 0 to 1,000 and the window reads as missing.
     - serious
     - The newest span start is kept no more than 2,047 samples behind its
       end, and the older span is cleared once overwritten.
     - Bench case ``long_wrap``. Unit test ``tests/unit/sched`` (wrap).
   * - S3
     - An unsigned index times the fractional time gives about half a turn
       of error on the upper 512 bins.
     - serious
     - ``rx_index`` is the FFT bin. The phase generator takes it as a signed
       value from -512 to 511, and the banks take it unsigned.
     - Bench case ``workload`` (fractional starts, all bins). Unit test
       ``tests/unit/tone`` (phase generator, every index at 128 fractional
       times). ``model/test_model.py`` fails with an unsigned index.
   * - S4
     - Registered BREADY and RREADY make BVALID and RVALID fall one cycle
       late or early.
     - serious
     - ``s_axi_bready`` and ``s_axi_rready`` are not registered at the port.
     - All 11 bench cases (ready signals at random). Unit test
       ``tests/unit/axi`` (responses held until taken).
   * - S5
     - No check covers the clock transition limits of 80 ps (revision A) and
       60 ps (revision B).
     - serious
     - The SDC sets the clock transition limit. The routed repair resizes
       a clock driver whose net is over 73.6 ps at SS in revision A, and
       revision B's ECO one over 54 ps. A script of the project checks every
       pin of the clock network, buffers' and gates' pins included, at SS
       and FF.
     - ``make check-clock-slew`` (``scripts/check_clock_slew.tcl``) on the
       routed layout at SS and FF, and ``make check-clock-slew-fault``, which
       must fail on a copy with a weakened tree driver. Sign-off ``clocks``
       for the slew at the typical corner.
   * - S6
     - A half filled for a tag whose burst never comes is never reclaimed
       when the other half is enough, and the tag matches again 16 symbols
       later with an old spectrum.
     - serious
     - At every symbol start, a filled half with the new tag is freed first
       and its burst counted as lost.
     - Bench case ``tag_reuse``. Unit test ``tests/unit/sched`` (reuse).

Release 1.1 review
------------------

The plan of release 1.1, the term switch made as an ECO on release 1.0's
routed layout, was reviewed by reading release 1.0's specification,
interface, tone path and register RTL, the revision B ECO, the Makefile and
both sign-off configurations. No flow was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A tone on ``rx_*`` in cycle c meets a write that sets term 2's bit at
       the end of cycle c + 5. Its I sum is registered at edge 6, its Q sum
       at edge 7 and its step at edge 16, so a gate that reads the live bit
       gives an I estimate with term 2, a Q estimate without it, and no
       step. Taking the bit once a burst does not help, because the next
       burst can start 4 cycles after the last tone of the one before.
     - serious
     - The bit is taken for each tone in the cycle after it is on
       ``rx_*``, as ``lms_enable`` is, and zeroes the term's spectrum lane at
       edge 3, which feeds both the product and the gradient. The interface
       gives the exact tone and the tail of steps queued before the switch.
     - Bench case ``term_off``: writes anchored to the cycle of BVALID in
       mid-burst, checked against the model on the exact tone, with a
       COUPLING_DATA write in the tail.
   * - E2
     - Release 1.0's tightest setup paths end at the coupling SRAMs' write
       data, and the slice channels are the fullest rows. A gate on the bank
       queue, the products or the 36-bit sums lands on those paths.
     - serious
     - The candidate endpoints were timed on the base before the RTL was
       written, and the switch acts on the spectrum lane registers, whose
       SRAM read paths had 130.8 ps of slack, not on the queue (22.9 ps),
       the sums (42.8 ps) or the products (59.8 ps). L stays 12.
     - ``make eco-survey`` on the base and on revision A, with the free
       sites around each group (run record 06).
   * - E3
     - ``rtl/`` and ``design.json`` describe release 1.1, so a base built
       from them is a new layout, and a base left at release 1.0 would run
       the bench on the old RTL.
     - serious
     - The base is built from release 1.0's sources in the history, in a
       folder of its own, and a routed DEF whose MD5 differs from release
       1.0's stops the build.
     - ``make base`` in ``make ci`` and in ``make signoff``, both in a
       fresh clone.
   * - E4
     - Revision B's start, its files.synth and the ECO's start name the
       layout of release 1.0, so B would be built and judged without the
       switch, and its except names would match nothing.
     - serious
     - Revision B starts from revision A of release 1.1 before fill, its
       files.synth is release 1.1's synthesis, and its except list is drawn
       again from its own report.
     - Sign-off ``frozen`` and ``equiv`` of revision B against revision A
       of release 1.1 in ``make signoff``.
   * - E5
     - A patch drawn by comparing a new synthesis with the base lists most
       of its cells: the base holds 19,199 repair buffers, 8,253 hold
       buffers and scan chains that a synthesis lacks, and its cell names
       shift with every module.
     - serious
     - The patch is written by hand in ``eco/term_switch.tcl``, finds its
       objects by query, counts its cells against 19 + 40 TERMS, and locks
       the base cells before any repair.
     - ``make eco-report-a``: the patch's cells against the expected count,
       instances touched against 1%.

Release 1.2 review
------------------

The plan of release 1.2, spare cells added to the routed layout of both
revisions of release 1.1, was reviewed by reading the plan, release 1.1's
ECO scripts, sign-off configurations, Makefile, project checks and run
record 06, the kit's cell sizes, and sign-off's notes on spares and on the
frozen kinds. No flow was run for the review. Its findings are numbered S1
to S5 within this section, and the results table below calls them 1.2-S1
to 1.2-S5.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - About 100 spare SDFHx1 flops with CLK, D, SI and SE tied and on no
       chain. The scan check takes every SDFH as a scan flop and fails on
       a scan enable from a tie and on scan flops off every chain, in
       ``make checks`` and ``make checks-b``.
     - serious
     - The scan check leaves out only ``spare_`` flops whose clock, data,
       scan input and scan enable are all tied, says how many, and still
       fails on any other flop off a chain or with another scan enable.
     - ``make check-scan`` on both revisions; ``tests/cases/scan_fixture``:
       ``bad_spare.v`` (a spare flop with its scan input untied) and
       ``bad_chain.v`` (a design flop off its chain) fail.
   * - S2
     - Sign-off's clock_tree kind lists every cell with a clock pin,
       whatever drives it, and logic takes every register as an end point,
       so each spare flop is reported as added in both items of revision
       A's frozen table against release 1.1.
     - serious
     - The spares stand under ``except`` in revision A's frozen table, with
       the reason, and the spare script counts what it adds by type
       against the plan.
     - Sign-off ``frozen`` of revision A against release 1.1's revision A;
       the spare script's counts in ``build/rev_a/3_spares.log``.
   * - S3
     - Revision B starts from release 1.1's database before fill (the
       Makefile's ECO start). B is then built without spares and its frozen
       placement lists about 1,200 removed cells, or, with its start DEF
       left at release 1.1, ships without spares unnoticed. Started from the
       filled layout, B's buffers find no empty site within 1 um.
     - serious
     - The spare script writes a database before fill
       (``build/rev_a/3_spares.odb``), fill stays a stage of its own, B's
       ECO starts from that database, and B's frozen start is revision A of
       release 1.2.
     - Sign-off ``frozen`` and ``equiv`` of B in the clean ``make
       signoff``; ``make spare-report`` counts the spares of both final
       DEFs and fails unless they are the same cells in the same places.
   * - S4
     - A later change made in metal on revision A and carried to B by
       running B's ECO again gets new transition and hold buffers against
       90/60 ps and 10 ps (release 1.1's 139-cell switch cost B 57
       transition and 16 hold buffers), so B's base layers change. A group
       with one buffer and no delay cell cannot repair B's hold at FF, where
       B keeps 4.7 ps.
     - serious
     - A later change is drawn on each revision's own released database,
       repaired from spares alone and checked by ``base_layers`` against
       that revision. Each group holds two buffers of drive 4 and a hold
       delay cell.
     - The group content in ``make spare-report``; the rule in the layout
       document (Spare cells).
   * - S5
     - A group is about 1.2 um2 in about 44,200 um2 of standard-cell area.
       A 20 um pitch with half that pitch over the AXI band, the tone band
       and the slice channels gives about 226 groups and 2,700 cells (2.2%
       of instances), not 100 and 1,200. Two thirds land in the fullest
       rows, where release 1.1's TERM_OFF flop found no gap of 25 sites
       within 12 rows and went 13 um away, and they take the gaps that
       revision B needs.
     - serious
     - The free gaps of 25 sites or more are surveyed by region first. The
       pitch follows from the survey and a budget of 1 to 2% of instances
       and under 2% of cell area, spares use only gaps of 25 sites or more,
       and the fullest regions get fewer flops. Survey, pitch and counts are
       recorded before the script runs.
     - ``make spare-survey`` and ``make spare-report`` in run record 07,
       with the largest register-to-spare distance by region against 25 um.

Release 1.3 review
------------------

The plan of release 1.3, a register LMS_HOLD that stops each term's LMS
steps, made from the spares of release 1.2 in metal and vias alone on each
revision's own released layout, was reviewed by reading the plan, the
interface, the tone equalizer, AXI register and coupling bank RTL, the
synthesis clock-gating setting, the term switch and spare scripts, the spare
report, run record 07, both sign-off configurations and sign-off's notes on
the frozen kinds and equiv. No flow was run for the review. Its findings are
numbered M1 to M5, and the results table below calls them 1.3-M1 to 1.3-M5.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A used flop on any AXI clock leaf: LMS_HOLD has three bits, below
       the synthesis clock-gating minimum of four, so it gets no gate of its
       own, and every inferred gate of the AXI band opens on another
       register's load or on a handshake (write data loads on WREADY, which
       is 0 in every cycle in which a write to 0x038 can load). A write of
       0x4 answers OKAY, the flop keeps 0 and term 2 keeps adapting.
     - serious
     - The three flops join the ungated leaf that clocks CONTROL and
       TERM_OFF, with their own next-state logic. ``eco/lms_hold.tcl``
       takes the flops by their distance to that leaf's sinks and stops
       when fewer than three lie within reach.
     - Sign-off ``equiv`` of both revisions against the synthesis of the
       1.3 RTL; bench case ``lms_hold`` on both final netlists; the
       script's reach lines in its log.
   * - M2
     - The spare report, a step of ``make signoff``, fails when a spare
       flop's CLK, D, SI or SE is off its group's ties, so it stops on the
       used flops, and it would count them as free spares.
     - serious
     - The script writes the list of spares it used. The report reads it,
       checks that each used spare drives a load and is off its ties and
       that every other spare is tied with its output open, and gives the
       coverage from the unused spares.
     - ``make spare-report`` on both layouts; ``make spare-report-fault``
       shows the report failing on a used flop whose scan enable is left
       on its tie.
   * - M3
     - A frozen table has one except list for every kind. Naming the used
       flops there so that clock_tree passes their new clock pins takes
       them out of base_layers too, so a move by one site or a swap to
       SDFHx2 would pass as a metal-only change.
     - serious
     - ``keep`` is base_layers, pins, pin_order, outline and the layers V7,
       M8, V8 and M9, with an empty except list. clock_tree is left out.
       The script checks that every clock net keeps its sinks and that the
       AXI leaf gains exactly the three flops, and equiv's clocks item
       covers the flops' clock.
     - Sign-off ``frozen`` of both revisions against their own 1.2
       layouts; the script's sink check.
   * - M4
     - The hold is taken when the step's valid register loads (cycle
       c + 15), while TERM_OFF and CONTROL.lms_enable are taken in cycle
       c + 1. After an AXI reset, tones from r - 15 to r - 2 still queue
       steps, and after a core reset the sweep zeroes a held term, which
       the bit then keeps at zero. A bench written as for TERM_OFF fails
       on both.
     - moderate
     - The interface gives the c + 15 rule against BVALID, defines r from
       the AXI edge at which ``aresetn`` is sampled low, and gives both
       reset outcomes.
     - Bench case ``lms_hold``: anchored writes one cycle either side of
       the boundary for setting and clearing, an AXI reset in mid-burst
       with a term held, a core reset with terms held, and register reads
       in the first cycle after each reset.
   * - M5
     - Revision A's term_off[2]/D sits at its 120 ps limit at SS, driven
       by the term switch's next-state AO22 alone. The change loads that
       gate's inputs and the router lays neighbouring nets again, so the
       pin goes over.
     - moderate
     - The script first puts a spare BUFx4 beside the driver of every
       TERM_OFF input within 5% of the limit. ``make near-limit`` lists
       every pin within 5% of a limit on the nets that the change
       connected or routed again and on their fan-out, before and after,
       in both revisions.
     - Sign-off ``electrical`` of both revisions; the near-limit lists in
       run record 08.

Release 2.0 review
------------------

The plan of release 2.0, the RTL of release 1.3 synthesized and laid out
from the start on release 1.0's floorplan with cell area and logic power
recovered in both revisions, was reviewed by reading the requirements, the
plan, the locked limits, the floorplan, placement, tree and hold scripts,
revision B's ECO script, both sign-off configurations, the clocking and
floorplan documents, the release notes, run records 03, 05, 07 and 08, the
kit's Liberty figures for a BUFx2, and sign-off's notes on the frozen kinds,
goals and the lock. No flow was run for the review. Its findings are
numbered P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The floorplan script sized the core from the synthesized area, and
       release 1.0's 4,596 sites hold only for a cell area within -9.9 to
       +6.8 um2 of release 1.0's. The 1.3 RTL synthesizes to other cells
       (88,317 against 88,733), so one site more moves the east FFT macros
       and every ``out_*`` pin by 0.054 um, and the frozen outline and pins
       fail.
     - serious
     - ``flow/settings.tcl`` gives release 1.0's core and die as fixed
       values, ``doc/floorplan.rst`` keeps their derivation, the pins come
       from release 1.0's floorplan (``flow/pins.tcl``), and both the
       floorplan script and ``make check-floorplan`` hold every macro to
       release 1.0's origin and orientation.
     - Sign-off ``frozen`` (pins, pin_order, outline) of revision A against
       release 1.0's final DEF; ``make check-floorplan`` in CI.
   * - P2
     - Bounds of 14,800 um2 and 125.0 mW in the locked limits would fail
       the goals until a layout met both, and a miss after three attempts
       would leave the design open against bounds that are not the
       requirements'. The power bound rests on a split of the logic's
       power that no run had measured.
     - serious
     - The locked limits record ``logic_power_mw`` as ``power_mw -
       macro_power_mw`` without a bound. The targets (at most 14,800 um2,
       at least 10% under release 1.3's logic power by the same command)
       are the release's, measured on release 1.3's layouts first.
     - The baseline split in run record 09; sign-off's ``logic_power_mw``
       of both revisions.
   * - P3
     - Revision B's count is decided in narrow bands that routing moves
       (hold between 6 and 14 ps, data transitions between 82.8 and 120 ps,
       clock transitions between 54 and 80 ps), so judging an idea on
       revision A at placement and the tree says nothing of revision B.
     - serious
     - Every idea judged at placement and the tree that was kept is carried
       through routing, the routed repair, the spares and
       ``eco/revision_b.tcl`` before it is adopted, and revision B's count,
       area and power are reported beside revision A's.
     - The attempts table of run record 09; revision B's ECO report in the
       clean ``make signoff``.
   * - P4
     - A downsize or a change of threshold voltage after the routed repair,
       judged by setup alone, sets transitions that no later step repairs
       (a BUFx2 at SS drives 11.5 fF in 86.7 ps as RVT, over revision B's
       82.8 ps target). The leakage saved at TT is small (about 0.2 mW for
       every SLVT cell of 1.3 raised to RVT).
     - serious
     - Sizing and power recovery run at the tree and at global routing,
       before routing. The routed stage then repairs every pin over
       82.8 ps at SS on the extracted wires, and nothing is downsized after
       it. The plan had the tree repair to 82.8 ps on its estimates; run
       record 09 shows that this cost 700 um2 over repairing on the
       extracted wires (tries 7 and 11), so the target is applied there.
     - Sign-off ``electrical`` of both revisions; the power split by part in
       run record 09.
   * - P5
     - Every target of the release binds revision B too, whose area and
       power are revision A's plus its ECO (A at 14,760 um2 with 600 BUFx2
       added gives B 14,804 um2).
     - moderate
     - Revision A aims under the targets by revision B's expected additions,
       and revision B's area and power are reported beside its count.
     - Both revisions' figures in the README's table and in run record 09.

Every bench case named in these tables passed at the last commit that
changed the RTL or the cases. The checks on the layout gave these results on
the routed layouts of release 1.2, in the clean ``make signoff`` of commit
``1f6edef`` (doc/release_notes.rst, run record 07), and, for the rows of
release 1.3, on its layouts built from commit ``5c43b43`` (run record 08),
and, for the rows of release 2.0, in the clean ``make signoff`` of commit
``7c93b7b`` (run record 09), and, for the row of release 2.3, in the clean
``make signoff`` of commit ``0f53899`` (run record 12):

========  ==========================================  ==================================================
Finding   Check                                       Result
========  ==========================================  ==================================================
R6        sign-off ``slack``, ``make check-scan``     pass, pass (8 chains shifted)
R8, R10   ``make check-floorplan``                    pass on release 1.0's floorplan, which both
                                                      releases keep (sign-off ``frozen``)
R9        sign-off ``ir`` with the bump feed          1.22% (VDD), 1.11% (VSS)
S5        ``make check-clock-slew``                   0 clock pins over 80 ps at SS and FF
          sign-off ``clocks``                         pass
E1        bench case ``term_off``                     pass, in sign-off ``bench`` and ``gatesim``
E2        ``make eco-survey``                         lane data 130.8 ps on the base, 101.5 ps after;
                                                      the tightest groups unchanged (22.9 ps)
E3        ``make base``, ``make term-switch``         DEF MD5 equal to release 1.0's and to release
                                                      1.1's revision A
E4        sign-off ``frozen`` and ``equiv`` of B      11 of 11 and 6 of 6 items passed
E5        ``make eco-report-a``                       139 patch cells of 139 expected, 161 of 122,952
                                                      instances (0.13%)
1.2-S1    ``make check-scan``, both revisions         138 spare flops left out, 8 chains shifted;
                                                      ``bad_spare.v`` and ``bad_chain.v`` fail
1.2-S2    sign-off ``frozen`` of A against 1.1 A      11 of 11 items, 138 spare flops under except;
                                                      the spare script's counts equal the plan's
1.2-S3    sign-off ``frozen``, ``equiv`` of B;        11 of 11 and 6 of 6 items; 2,336 spares in both
          ``make spare-report`` (count)               final DEFs, same cells in the same places
1.2-S4    ``make spare-report`` (group content)       157 groups, each with two BUFx4 and one HB1xp67
1.2-S5    ``make spare-survey``, ``spare-report``     2,336 cells (1.86% of instances, 1.41% of cell
                                                      area); largest distance 20.24 um to a group and
                                                      24.46 um to a flop that serves the register
1.3-M1    sign-off ``equiv``, bench ``lms_hold``;     6 of 6 items in A and B; the bench passes on RTL
          the script's reach lines                    and both netlists; three spare flops within
                                                      4.1, 5.6 and 7.9 um of the AXI leaf, none else
1.3-M2    ``make spare-report``,                      83 used spares off their ties in each revision,
          ``make spare-report-fault``                 2,253 tied; both faulty copies fail
1.3-M3    sign-off ``frozen`` of A and B; the         base_layers, pins, pin_order, outline and V7 to
          script's sink check                         M9 pass with an empty except list; 0 clock nets
                                                      differ beyond the three flops
1.3-M4    bench case ``lms_hold``                     pass; 4 anchored writes and both AXI reset
                                                      boundaries move the result when shifted a cycle;
                                                      22 of 22 hand mutants of the new lines killed
1.3-M5    ``make near-limit``, sign-off               A: term_off[2]/D off the list, worst pin 117.1
          ``electrical``                              ps of 120; B: 0 pins over 90 ps, worst 88.7 ps
                                                      (the first layout's 14 pins over closed by the
                                                      script of ``605821a``, run record 08)
2.0-P1    sign-off ``frozen`` of A against release    pins, pin_order, outline, V7 to M9: 7 of 7 items,
          1.0's final DEF; ``make check-floorplan``   0 changes; all 13 macros at release 1.0's origin
                                                      and orientation, pins equal to release 1.0's
2.0-P2    ``signoff run --only power`` on 1.3;        1.3: 31.09 mW (A), 31.11 mW (B); 2.0: 30.09 mW in
          sign-off ``logic_power_mw`` of 2.0          both, the 10% target missed (run record 09)
2.0-P3    attempts table; ``make eco-report``         13 tries, revision B run on 9 of them; 2.0's B
                                                      touches 85 instances (0.08%), largest move
                                                      0.432 um
2.0-P4    sign-off ``electrical`` of A and B;         worst data pin 82.8 ps at SS in both (limits 120
          power by part in run record 09              and 90 ps); no downsize after the routed repair
2.0-P5    README table, run record 09                 A 15,277 um2 and 30.09 mW, B 15,282 um2 and
                                                      30.09 mW; both miss the area and power targets
2.3-S5    ``make check-clock-slew``,                  every pin of the clock network: A 73.6 ps at SS
          ``make check-clock-slew-fault``, both       (limit 80), B 53.3 ps (limit 60); the copy with
          revisions                                   a BUFx2 tree driver fails in both
========  ==========================================  ==================================================
