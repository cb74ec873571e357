Runs
====

One row per run that decided something. Timing is at the slow corner with
5% OCV and the specification's uncertainty, from the flow's own timer or from
sign-off as marked. Overflow is that of global routing, which stops on any.
Area is the standard-cell area in um2. A record of each run stands beside
this table, and ``signoff.csv`` holds the figures of the last recorded
sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-terms
     - 072124b
     - synthesis
     - -150 (estimate)
     - -43.8 (estimate)
     - not run
     - not run
     - not run
     - 36,469 with macros
     - ``01_first_synthesis.rst``
   * - lay-scan-en
     - not committed
     - placement
     - -121.2
     - -113.6
     - not run
     - not run
     - not run
     - not run
     - ``02_first_layout.rst``
   * - lay-l12
     - not committed
     - detailed route, sign-off in part
     - -45.0 (sign-off)
     - not read
     - -0.5 (sign-off)
     - 0
     - 2 router markers
     - not read
     - ``02_first_layout.rst``
   * - lay-hold18
     - 4ce573b
     - detailed route, sign-off in part
     - +22.9 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0 router markers
     - 16,172
     - ``02_first_layout.rst``
   * - ir-2
     - 665bf24
     - routed hold stage
     - +27.4 (flow)
     - 0
     - +14.8 (flow)
     - 0
     - 0 router markers
     - not read
     - ``03_power_grid.rst``
   * - ir-3
     - not committed
     - full sign-off
     - +22.9 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - pass
     - 16,171
     - ``03_power_grid.rst``
   * - ir-5
     - ff56441
     - full sign-off
     - +26.4 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - pass
     - 16,155
     - ``04_signoff.rst``
   * - signoff-a
     - b44831f
     - full sign-off
     - +26.4 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - pass
     - 16,155
     - ``04_signoff.rst``
   * - signoff-b
     - b44831f
     - ECO, full sign-off
     - +26.4 (sign-off)
     - 0
     - +6.4 (sign-off, 10 ps uncertainty)
     - 0
     - pass
     - 16,158
     - ``04_signoff.rst``
   * - extraction-7
     - not committed
     - routed hold stage, sign-off in part
     - +22.0 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 router markers
     - not read
     - ``05_closure.rst``
   * - no-carry-2
     - not committed
     - ECO, sign-off frozen only
     - not read
     - 0
     - +5.3 (flow, revision B, 10 ps uncertainty)
     - 0
     - 0 router markers
     - not read
     - ``05_closure.rst``
   * - margins-15-1
     - c2936a0
     - full sign-off of both revisions
     - +23.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - pass in revision B; not run in revision A, whose GDS was not yet merged
     - 15,841
     - ``05_closure.rst``
   * - release-a
     - 9d3b30e
     - fresh clone, full sign-off with release bars
     - +23.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - pass
     - 15,841
     - ``doc/release_notes.rst``
   * - release-b
     - 9d3b30e
     - fresh clone, ECO, full sign-off with release bars
     - +20.3 (sign-off)
     - 0
     - +4.7 (sign-off, 10 ps uncertainty)
     - 0
     - pass
     - 15,845
     - ``doc/release_notes.rst``

   * - term-switch-patch
     - not committed
     - ECO patch, sign-off equiv
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - not read
     - ``06_term_switch.rst`` (first patch failed equiv on the read data)
   * - term-switch-a
     - 133b498
     - ECO and repair, sign-off without the function checks
     - +23.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - pass
     - 15,856
     - ``06_term_switch.rst``
   * - record-1.1-a
     - 20487ff
     - fresh clone, base, ECO, full sign-off with ``--record``
     - +23.9 ps (sign-off)
     - 0
     - +7.4 ps (sign-off)
     - 0
     - pass
     - 15,856
     - ``06_term_switch.rst``
   * - record-1.1-b
     - 20487ff
     - fresh clone, ECO on revision A of 1.1, full sign-off with ``--record``
     - +20.3 ps (sign-off)
     - 0
     - +4.7 ps (sign-off, 10 ps uncertainty)
     - 0
     - pass
     - 15,862
     - ``06_term_switch.rst``
   * - release-1.1-a
     - 629ad59
     - fresh clone, base, ECO, full sign-off with release bars
     - +23.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - pass
     - 15,856
     - ``doc/release_notes.rst``
   * - release-1.1-b
     - 629ad59
     - fresh clone, ECO on revision A of 1.1, full sign-off with release bars
     - +20.3 (sign-off)
     - 0
     - +4.7 (sign-off, 10 ps uncertainty)
     - 0
     - pass
     - 15,862
     - ``doc/release_notes.rst``
   * - release-1.1-a-2
     - a320592
     - fresh clone on another host, full sign-off with release bars
     - +23.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - pass
     - 15,856
     - ``doc/release_notes.rst``
   * - release-1.1-b-2
     - a320592
     - fresh clone on another host, ECO on revision A of 1.1, release bars
     - +20.3 (sign-off)
     - 0
     - +4.7 (sign-off, 10 ps uncertainty)
     - 0
     - pass
     - 15,862
     - ``doc/release_notes.rst``
   * - spares-nearest
     - not committed
     - spare cells, each flop nearest its group's centre, coverage report
     - +23.0 (flow)
     - 0
     - +7.4 (flow)
     - 0
     - 0 router markers
     - not read
     - ``07_spare_cells.rst`` (flop bar missed in the FFT, 37 to 92 registers)
   * - spares-served
     - 1f6edef
     - spare cells, flops placed to serve registers, partial sign-off of A
       (frozen, equiv, rtl, lvs, routing) and of B (frozen, equiv)
     - +23.1 (flow)
     - 0
     - +7.4 (flow)
     - 0
     - 0 router markers
     - not read
     - ``07_spare_cells.rst``
   * - record-1.2-a
     - 1f6edef
     - fresh clone, base, term switch, spares, full sign-off with ``--record``
     - +24.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - pass
     - 16,085
     - ``07_spare_cells.rst``
   * - record-1.2-b
     - 1f6edef
     - fresh clone, ECO on revision A of 1.2, full sign-off with ``--record``
     - +20.3 (sign-off)
     - 0
     - +4.7 (sign-off, 10 ps uncertainty)
     - 0
     - pass
     - 16,091
     - ``07_spare_cells.rst``
   * - release-1.2-a
     - ccce2dd
     - sign-off with release bars on the build of record-1.2-a
     - +24.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - pass
     - 16,085
     - ``doc/release_notes.rst``
   * - release-1.2-b
     - ccce2dd
     - sign-off with release bars on the build of record-1.2-b
     - +20.3 (sign-off)
     - 0
     - +4.7 (sign-off, 10 ps uncertainty)
     - 0
     - pass
     - 16,091
     - ``doc/release_notes.rst``
   * - hold-tries
     - not committed
     - LMS hold, runs 1 to 6 and 8 to 9 of run record 08 (layout, extraction
       and flow timing of both revisions)
     - -124.5 to +23.1 (flow)
     - -0.19 to 0
     - +6.0 (flow)
     - 0
     - 0 router markers
     - not read
     - ``08_lms_hold.rst`` (2 to 41 pins over 120 ps in A, 14 to 55 over
       90 ps in B)
   * - hold-1.3
     - 5c43b43
     - LMS hold on both revisions of 1.2, run 7 of run record 08, reports,
       project checks and views
     - +23.1 (flow; B +19.6)
     - 0
     - +6.0 (flow; B +4.7)
     - 0
     - 0 router markers
     - 16,085 (B 16,091)
     - ``08_lms_hold.rst`` (B: 14 pins over 90 ps)
   * - signoff-1.3-a-1
     - 5c43b43
     - full sign-off of revision A with ``--record``, beside the project's
       checks
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - 0
     - pass
     - not read
     - ``doc/release_notes.rst`` (gatesim: long_wrap past its 20-minute
       time-out; 28 passed)
   * - signoff-1.3-a-2
     - 5bb6103
     - full sign-off of revision A with ``--record`` and ``patience = 2``,
       beside ``.ci/run``
     - +24.1 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - pass
     - 16,085
     - ``doc/release_notes.rst`` (SIGNOFF PASS, 29 passed)
   * - signoff-1.3-b
     - de42a0e
     - full sign-off of revision B with ``--record`` and ``patience = 2``
     - +20.3 (sign-off)
     - 0
     - +4.7 (sign-off, 10 ps uncertainty)
     - 0
     - pass
     - 16,091
     - ``doc/release_notes.rst`` (SIGNOFF OPEN, 28 passed, electrical open:
       14 pins over 90 ps)
   * - hold-tries-2
     - not committed
     - LMS hold, runs 10 and 11 of run record 08 (layout, extraction and
       flow timing of both revisions)
     - +23.1 (flow; B +19.7)
     - 0
     - +6.0 (flow; B +4.7)
     - 0
     - 0 router markers
     - not read
     - ``08_lms_hold.rst`` (B: 3 pins over 90 ps in run 10, 0 in run 11)
   * - hold-1.3-2
     - 605821a
     - LMS hold on both revisions of 1.2, run 11 of run record 08, reports
       in the working build, and ``signoff run --only equiv,electrical`` of
       revision B
     - +23.1 (flow; B +19.7)
     - 0
     - +6.0 (flow; B +4.7)
     - 0
     - 0 router markers
     - 16,085 (B 16,091)
     - ``08_lms_hold.rst`` (B: worst 88.7 ps; electrical failed only on the
       stale pending row, then removed)
   * - record-1.3-a, record-1.3-b
     - 19662b8
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the
       lock, 21 of 21 steps in 210 minutes (``signoff-a``, ``signoff-b``)
     - +24.1 (sign-off; B +20.4)
     - 0
     - +5.9 (sign-off; B +4.7, 10 ps uncertainty)
     - 0
     - pass
     - 16,085 (B 16,091)
     - ``doc/release_notes.rst`` (SIGNOFF PASS in both, 29 passed each)
   * - release-1.3-b
     - 16763b7
     - sign-off with release bars on the build of record-1.3-b
     - +20.4 (sign-off)
     - 0
     - +4.7 (sign-off, 10 ps uncertainty)
     - 0
     - pass
     - 16,091
     - ``doc/release_notes.rst`` (SIGNOFF PASS, 30 passed)
   * - release-1.3-a
     - 16763b7
     - sign-off with release bars on the build of record-1.3-a
     - +24.1 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - pass
     - 16,085
     - ``doc/release_notes.rst`` (SIGNOFF PASS, 30 passed)
   * - baseline-2.0
     - 19662b8
     - ``signoff run --only power`` of both revisions of release 1.3 with
       release 2.0's locked limits, and the cell census
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16,085 (B 16,091)
     - ``09_release_2_0.rst`` (logic power 31.09 mW, B 31.11 mW)
   * - layout-2.0-tries
     - not committed
     - tries 1 to 11 of run record 09, placement to the routed repair,
       some with revision B and spares
     - +21.5 to +31.9 (flow, routed); +18.4 to +24.9 (global route)
     - 0
     - -3.4 to +11.9 (flow)
     - 0
     - 0 router markers
     - 15,071 to 16,348 before spares
     - ``09_release_2_0.rst`` (try 3: logic power 30.79 mW by sign-off)
   * - layout-2.0
     - 7c93b7b
     - try 12 of run record 09 in the working build, revision B and its
       ECO report
     - +31.9 (flow)
     - 0
     - +2.5 (flow)
     - 0
     - 0 router markers
     - 15,277 (B 15,282)
     - ``09_release_2_0.rst`` (B: 85 instances touched)
   * - record-2.0-a, record-2.0-b
     - 7c93b7b
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the
       lock (``signoff-a``, ``signoff-b``)
     - +33.3 (sign-off; B +32.5)
     - 0
     - +2.5 (sign-off; B +5.0, 10 ps uncertainty)
     - 0
     - pass
     - 15,277 (B 15,282)
     - ``doc/release_notes.rst`` (SIGNOFF PASS in both, 29 passed each;
       logic power 30.09 mW in both)
   * - release-2.0-a
     - 1196856
     - sign-off with release bars on the build of record-2.0-a
     - +33.3 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - pass
     - 15,277
     - ``doc/release_notes.rst`` (SIGNOFF PASS, 30 passed)
   * - layout-2.1
     - 0e8e541
     - the RTL with the history guard through the flow of release 2.0 in
       the working build, and revision B's ECO report
     - +13.8 (flow)
     - 0
     - +6.7 (flow)
     - 0
     - 0 router markers
     - 16,022.5
     - ``10_release_2_1.rst`` (B: 32 instances touched)
   * - eco-2.1-tries
     - not committed
     - revision B's ECO with larger sizes first, then with a faster
       threshold voltage first, on the layout of layout-2.1
     - +5.7 and -2.4 (flow)
     - 0 and -0.0045
     - -7.3 and +5.3 (flow, FF)
     - 0
     - 0 router markers
     - not read
     - ``10_release_2_1.rst`` (both ECO reports FAIL)
   * - record-2.1-a, record-2.1-b
     - c7fcf3f
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the
       lock (``signoff-a``, ``signoff-b``)
     - +14.1 (sign-off; B +14.1)
     - 0
     - +6.7 (sign-off; B +5.3, 10 ps uncertainty)
     - 0
     - pass
     - 16,022.5 (B 16,023.5)
     - ``doc/release_notes.rst`` (SIGNOFF PASS in both, 29 passed each;
       logic power 30.90 and 30.92 mW)
   * - release-2.1-b
     - c7fcf3f with the signoff.csv of e97b3eb
     - sign-off with release bars on the build of record-2.1-b
     - +14.1 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - pass
     - 16,023.5
     - ``doc/release_notes.rst`` (SIGNOFF PASS, 30 passed)
   * - release-2.1-a
     - e97b3eb
     - sign-off with release bars on the build of record-2.1-a
     - +14.1 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - pass
     - 16,022.5
     - ``doc/release_notes.rst`` (SIGNOFF PASS, 30 passed)
   * - record-2.2-first
     - 987a153
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the
       lock
     - +20.6 (sign-off; B +18.7)
     - 0
     - +7.7 (sign-off; B +4.9, 10 ps uncertainty)
     - 0
     - pass
     - 16,084.0
     - ``11_release_2_2.rst`` (A PASS; B FAIL on port skew, 46.6 ps of
       44.6; make checks FAIL on port skew in both)
   * - record-2.2-a, record-2.2-b
     - faf877e
     - the same clone and build folder, layout redone from the routed
       repair, ``make signoff SIGNOFF_FLAGS=--record`` (``signoff-a``,
       ``signoff-b``)
     - +20.6 (sign-off; B +18.7)
     - 0
     - +7.7 (sign-off; B +4.9, 10 ps uncertainty)
     - 0
     - pass
     - 16,084.0 (B 16,084.5)
     - ``11_release_2_2.rst`` (SIGNOFF PASS in both, 29 passed each;
       15 of 15 steps)
   * - record-2.3-a, record-2.3-b
     - 0f53899
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the
       lock (``signoff-a``, ``signoff-b``)
     - +20.6 (sign-off; B +19.7)
     - 0
     - +7.7 (sign-off; B +4.9, 10 ps uncertainty)
     - 0
     - pass
     - 16,084.0 (B 16,084.5)
     - ``12_release_2_3.rst`` (SIGNOFF PASS in both, 29 passed each;
       worst clock-network pin 73.6 ps at SS, B 53.3 ps)
