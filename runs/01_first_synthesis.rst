First synthesis and the choice of TERMS
=======================================

Run ``syn-terms`` synthesized the full RTL at commit ``072124b`` at the slow
corner with the project's synthesis script, once at ``TERMS`` = 3 and once at
``TERMS`` = 2. Registers are kept as written and clock gates are inferred.

=======  ======  =========  =============  ===========  ======  ================
TERMS    Cells   Registers  Cell area um2  Macros       SRAMs   Estimated slack
=======  ======  =========  =============  ===========  ======  ================
3        87,379  15,902     12,533         23,936       13      -150 ps
2        74,112  13,180     10,323         16,701       10      not read
=======  ======  =========  =============  ===========  ======  ================

Both settings are well above the plan's estimate of about 50,000 cells. The
excess does not come from the terms. The transform alone takes about 29,400
cells against the 14,000 planned, because its four complex twiddle
multipliers and 63 flop delay entries were underestimated, and the tone path
takes about 38,000 against 18,000, because each term needs a coupling times
spectrum product, a gradient product and the step logic of LMS, on top of the
rotation. Each term adds about 13,300 cells, not 8,000.

``TERMS`` stays at 3. At 2 the design would still be 48% over the cell
estimate while losing three of the 13 SRAMs and the third south slice that
the floorplan is built around. At 3 the macro count is exactly the plan's,
and the cell count stays within the specification's ceiling of 100,000. The
area figures are synthesis estimates before scan, tree and repair.

The SLVT share is 16% of cells (14,085), below the 25% target. The worst
estimated path runs from the tone output register ``out_index`` to its port,
which placement must confirm, since synthesis estimates the port's wire.
