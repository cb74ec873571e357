Coefficients
~~~~~~~~~~~~

The filter has N = 19 taps and F = 10, so the centre tap h[9] is exactly one
half and every other even offset from it is zero. The nine non-zero taps are
symmetric, h[k] = h[18 - k], and each is a sum of at most three signed powers
of two, 25 terms in all.

======  ==========  ==========================
Tap     h[k]        Signed powers of two
======  ==========  ==========================
0, 18   7           2^3 - 2^0
2, 16   -20         -2^4 - 2^2
4, 14   42          2^5 + 2^3 + 2^1
6, 12   -94         -2^7 + 2^5 + 2^1
8, 10   320         2^8 + 2^6
9       512         2^9
odd     0           (all other taps)
======  ==========  ==========================

The sum of the magnitudes is 1,478, below 2^11, so with inputs below 2^18
the exact sum v fits in 30 signed bits.

The response, at the input rate of 160 Msps:

==========================  ============================
Band                        Figure
==========================  ============================
Passband, 0 to 30 MHz       ripple 0.0059 (0.051 dB)
At 32 MHz                   -0.36 dB
At 40 MHz                   -6.02 dB (gain exactly 0.5)
Stopband, 50 to 80 MHz      peak -44.6 dB
==========================  ============================

Tones within 30 MHz of the centre (index 384 and below in magnitude) are
protected from aliases by at least 44.6 dB. The tones between 30 and 39 MHz
see more alias energy, which the coupling cannot remove. The passband ripple
needs no correction because the coupling absorbs it.

Choice of length
~~~~~~~~~~~~~~~~

The length was chosen for the size of the front end. Each pair of symmetric
taps shares one carry-save product, so a coefficient of three terms costs five
rows of carry-save adders for the pair and one of two terms costs four. The
filter takes 24 rows per part, the centre tap and the rounding constant
included. With the state registers of the transposed form, this brings the
oscillator, the expander and three complex decimators to about 18,800 cells
in a trial synthesis at the slow corner. The candidates were:

=======  =========  =====  ================  ====================
Length   Passband   F      Stopband peak     Rows per part
=======  =========  =====  ================  ====================
23       32 MHz     11     -43.7 dB          32
23       32 MHz     10     -42.1 dB          28
19       32 MHz     11     -38.5 dB          26
19       30 MHz     10     -44.6 dB          24
=======  =========  =====  ================  ====================

A length of 23 costs about 640 cells more per complex decimator for two more
states, which the size estimate of about 19,000 cells for the front end does
not leave room for. At a length of 19, a passband edge of 30 MHz gives 6 dB
more stopband than one of 32 MHz, at the cost of the tones between 30 and
32 MHz.

Design method
~~~~~~~~~~~~~

The continuous half-band coefficients were fitted by least squares over the
stopband only, reweighted towards the minimax solution, because a half-band
filter mirrors its stopband error into the passband ([thesis]_, section 2.2.1,
"Least-Squares Approach to the Design of Case 1 Low-Pass Filters"). The
continuous filter reaches -46.5 dB. Each side coefficient was then given the
five nearest values of at most three signed powers of two at F = 10, and every
combination was checked for its stopband peak ([paper]_, section 4.2,
"Optimization of Finite-Precision Coefficients"). Among those with a peak of
-44 dB or less, the one with the fewest rows was taken, which follows the
paper's aim of the fewest adders rather than the fewest terms (section 3,
"Statement of the Problem").

The structure is the transposed form with carry-save adders and a single
vector merge adder at the output, and each coefficient is a set of hard-wired
shifts ([thesis]_, sections 3.2.1, "Adder Architectures", and 3.2.2, "SPT
Multiplier Architectures"). ``python3 model/design_halfband.py`` prints the
table and the response, and ``--write model/halfband_coefficients.py``
regenerates the module that the reference model imports.

.. [thesis] Thesis excerpt on linear-phase FIR filters, chapter 2, "Design of
   1-D Linear-Phase FIR Digital Filters", and chapter 3, "Implementation of
   1-D Linear-Phase FIR Digital Filters".
.. [paper] J. Yli-Kaakinen and T. Saramäki, "A Systematic Algorithm for the
   Design of Multiplierless FIR Filters".
