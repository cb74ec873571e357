Release notes
=============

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
