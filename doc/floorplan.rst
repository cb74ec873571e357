Floorplan
=========

The block is a flat rectangle, 1.2 times as tall as wide, with its 13 SRAMs
placed by the floorplan script from the data flow. The three history macros
stand in a column in the north-west corner. Each term has a slice in the
south that holds its spectrum bank, its coupling bank and the logic between
them. The FFT delay macros are stacked in the north-east corner. A band
from the west pins to the east pins between the slices and the north region
is left for the tone path, so that it never crosses the history column. A
strip along the south edge, below the slices, is left for the AXI slave and
the registers next to their pins. The placer puts the logic into these
regions from its connections, without fences.

::

                         north: tx_*
      +--------------------------------------------------+
      | H0 |ch| H1 | H2 |  front end,         | delays   |
      | MY |  | R0 | MY |  symbol scheduler,  | R0       |
      |    |  |    |    |  FFT                +----------+
      |    |  |    |    |                                |
   W  +-------------------+                              |  E
  rx_*   tone band: input registers, phase, sum, rotate    out_*
      +--------------------------------------------------+
      | S0 |channel| C0 S1 |channel| C1 S2 |channel| C2  |
      | MY |  t0   | R0 MY |  t1   | R0 MY |  t2   | R0  |
      +--------------------------------------------------+
      | AXI slave, registers        south: s_axi_*, clk, scan |
      +--------------------------------------------------+

Every SRAM has its signal and supply pins on one vertical edge on M4, the
west edge in R0. A macro in R0 therefore faces west and one in MY faces east.
Only R0, MX, MY and R180 are allowed, and the floorplan uses R0 and MY.

Macros
------

The sizes are those of the kit's LEF views.

=================  =====  ================  ===========  ============  ======================
Macro              Count  Size (um)         Area (um2)   Total (um2)   Use and orientation
=================  =====  ================  ===========  ============  ======================
fakeram7_2048x39   3      20.330 x 166.600  3,386.98     10,160.93     history H0 MY, H1 R0,
                                                                       H2 MY
fakeram7_256x256   3      33.250 x 84.000   2,793.00     8,379.00      spectrum S0 to S2, MY
fakeram_256x128    3      16.720 x 84.000   1,404.48     4,213.44      coupling C0 to C2, R0
fakeram_256x64     1      16.720 x 42.000   702.24       702.24        FFT delay 512, R0
fakeram7_128x64    1      16.720 x 21.600   361.15       361.15        FFT delay 256, R0
fakeregfile_64x64  2      8.360 x 28.000    234.08       468.16        FFT delays 128 and 64,
                                                                       R0
=================  =====  ================  ===========  ============  ======================

The macros take 24,285 um2 in all.

Outline
-------

The outline was fixed at RTL freeze and is release 1.0's. It stands in
``flow/settings.tcl`` (Floorplan) as ``core_box`` and ``die_box``, and the
floorplan script takes it from there and stops unless the core is a whole
number of sites and rows. Every later netlist keeps it, so that the macros,
the pins, the grid and the bump feed points stay where release 1.0 put them.
The script still places the macros from the data flow, as the sections
below describe, and then stops unless every macro stands at release 1.0's
origin and orientation (``release_macros`` in the settings, by master and by
rank of instance name). The floorplan does not run the pin placer. The pins
stand in ``flow/pins.tcl``, which ``scripts/release_pins.py`` writes from
release 1.0's floorplan DEF, as ``make base`` builds it.

Release 1.0 derived the outline from the netlist of its synthesis, after
the floorplan script had swapped every flop for its scan flop. Utilization
is cells, taps and macros over the core, 52% at the start. Release 1.0's
script summed the cell area A_cells and the macro area A_macros from the
masters. It sized the core once without taps, estimated the taps of that
outline as rows x (2 + ceil(W / 50)) cells of 0.108 x 0.27 um (a tap every
2 x 25 um and an end cap at both ends of every row), and sized the core
again with them on the row grid (sites of 0.054 um, rows of 0.27 um). For
its build at ``TERMS`` = 3 the steps were:

* A_core = (A_cells + A_taps + A_macros) / 0.52 = 73,917 um2
* W = sqrt(A_core / 1.2) = 248.19 um, rounded to 4,596 sites
* H = 0.27 x round(A_core / W / 0.27), which is 1,103 rows
* die width = W + 2 x 2.16 um = 252.504 um
* die height = 0.27 x round(1.2 x 252.504 / 0.27) = 0.27 x 1,122 = 302.940 um
* vertical margins: 1,122 - 1,103 = 19 rows, 9 below the core (2.430 um)
  and 10 above it (2.700 um)

The core is then 1.2000 times as tall as wide, to four digits, and the die
1.19974 times, within 0.03% of 1.2. The die's area is 76,494 um2. Both
vertical margins are whole rows, because the M2 tracks repeat every row from
the die's origin, and rounding the die's height to the row grid moves its
ratio by at most 0.135 / 252.504, or 0.05%. The tap step placed fewer cells
than the estimate, because no taps stand under the macros, so release 1.0's
starting utilization came out just under the target.

======================================  ================================
Figure (release 1.0)                    Value
======================================  ================================
Cell area, 16,301 scan flops included   13,927 um2
Tap estimate                            7,700 cells, 225 um2
Core, W x H                             248.184 x 297.810 um
Die                                     252.504 x 302.940 um
Core origin                             (2.160, 2.430) um
Taps and end caps placed                6,750 cells, 197 um2
Starting utilization                    51.97%
======================================  ================================

On this outline the netlist of release 2.1 (14,285.8 um2 of cells after
the scan swap) starts at a utilization of 52.45%, taps included.

``make check-floorplan`` holds the placed layout to the outline of the
settings. The core and the die must equal ``core_box`` and ``die_box`` to
within 0.001 um, the die must be 1.2 times as tall as wide within 0.1%, and
at least 2.16 um must lie between core and die on the south and north sides.
The item ``macro origins`` holds every macro to release 1.0's origin and
orientation, and the target also fails unless ``flow/pins.tcl`` equals the
pins that ``scripts/release_pins.py`` writes again from release 1.0's
floorplan DEF. On a copy of the placed DEF with the die of 252.504 x
302.130 um that the core had with a margin of 2.16 um on every side, the
check fails::

    FAIL  core: core 2.160 2.160 250.344 299.970 um, 248.184 x 297.810 um (release 1.0: 2.160 2.430 250.344 300.240), height / width 1.2000
    FAIL  die: die 252.504 x 302.130 um (release 1.0: 0 0 252.504 302.940), height / width 1.19654 (target 1.2 within 0.1%), margins 2.160 um south and 2.160 um north

The macros set two lower bounds on the outline. The slice row is 224.9 um
wide (see Term slices), so W must be at least 224.9 um. That needs a core of
about 60,700 um2, which 52% reaches with about 7,300 um2 of cells and taps. The
height must hold the AXI strip (10.8 um), a slice (84 um), the two halos of
the tone band (4 um) and the history column (166.6 um), 265.4 um in all. At
the width bound the core is 269.9 um tall, so the width binds first. The
outline clears both bounds. The floorplan script stops when a macro lies
outside the core, overlaps another or is turned other than R0, MX, MY or
R180.

Term slices
-----------

Each term's slice holds its spectrum bank (MY, pins east) and its coupling
bank (R0, pins west) facing each other across a channel of 25 um. The
channel holds that term's lane selects, the read-modify-write logic of the
coupling queue and the term's two complex multipliers, so the wide words of
both banks stay inside the slice. The slices stand on top of the AXI strip,
10.8 um above the south edge of the core.

One slice is 33.25 + 25 + 16.72 = 74.97 um wide. With a 2 um halo on every
macro side, three slices need 3 x 74.97 + 2 x 4 = 232.9 um with halos between
the slices only, and 236.9 um with halos at the core edges as well. Both are
wider than the core of the plan (design review R8). The slices therefore abut
at the pinless backs of C0 and S1 and of C1 and S2, with no gap and no halo
there, and the row starts at the west edge of the core. Each coupling bank is
placed on the site grid, so each channel is 25 um to within one site, and the
row ends 224.9 um from the west edge. The strip of the core east of the row
is 23.3 um wide in the build and holds logic like a channel. A narrower
strip is blocked (see Halos and blockages).

History column
--------------

The three history macros stand side by side in the north-west corner, with
their top edges at the top of the core. H0 (MY) and H1 (R0) face each other
across a channel of 12 um, which their pins share and which carries only
wires (see Halos and blockages). H2 (MY) stands back to back
with H1, its pins facing east towards the front end and the FFT (design review
R10). The column is 73.0 um wide and 166.6 um tall. Each macro's origin is
placed on the 0.048 um M4 track grid in y and on the site grid in x.

FFT delays
----------

The four FFT delay macros are stacked down the east edge from the top of the
core, in R0 so that their pins face west towards the FFT. From the top down
they are the 512 delay (fakeram_256x64), the 256 delay (fakeram7_128x64) and
the 128 and 64 delays (two fakeregfile_64x64). Neighbours are kept one halo
(2 um) apart, because abutting delay macros put their M4 pins too close
together for the spacing rules, so the stack is 125.6 um tall. Each macro is
flush with the east edge of the core and placed on the M4 track grid in y.

Tone band and pins
------------------

The tone band runs across the whole core between the top of the slices and
the bottom of the history column. Its pin range starts 2 um above the slices
and ends 2 um below the lower of the history column and the delay stack. The
receive pins enter there on the west edge and the corrected tones leave there
on the east edge, so that the input registers, the phase generator, the sum
over terms, the rotation and the output registers can lie in one row above
the six banks that feed them. The FFT's 32-bit output stream and the AXI coupling
access are the only buses that run from the north region to the slices.

=========================  =====  =====  =====  ==================================
Pins                       Count  Side   Layer  Range
=========================  =====  =====  =====  ==================================
``rx_*``                   77     west   M4     tone band
``out_*``                  50     east   M4     tone band
``tx_*``                   41     north  M5     from 2 um east of the history
                                                column to 2 um west of the delays
AXI, clocks, resets,       128    south  M5     whole edge
``irq``, scan
=========================  =====  =====  =====  ==================================

Release 1.0's pin placer took the sides and ranges from these constraints
and chose the order within them. Its places stand in ``flow/pins.tcl``, and
every later floorplan takes them from there.

Halos and blockages
-------------------

Every macro has a halo of 2 um, in which the tap step cuts the rows, so no
cell is placed against a macro edge. The halo is absent only where two macros
abut. The tap step also drops every row piece narrower than 14 um, because
the taps beside a macro leave such a short row unprotected and no useful
logic fits there. The channel between H0 and H1 keeps only 8 um of rows
between its halos, so it holds no cells and carries only the wires to the
pins of both macros, whose logic is placed below and east of the column. The
slice channels keep 21 um of rows and hold their logic.

A soft placement blockage covers the strip east of the slice row when it is
narrower than 14 um, and the sliver above the history column that the track
grid leaves. In the build only the sliver above the column is blocked.

Power grid
----------

The supplies are VDD and VSS. The grid uses these layers:

===========  ==========  ===========  ===========  ==========  =========  ==========
Layer        Direction   Width (um)   Spacing      Pitch (um)  Offset     Grid
===========  ==========  ===========  ===========  ==========  =========  ==========
M1, M2       horizontal  0.018                     0.54                   rails
M5           vertical    0.12         0.072        5.4         0.3        core
M6           horizontal  0.288        0.096        5.4         0.513      core
M7           vertical    0.544        0.512        8.32        8.0        core
M8           horizontal  1.6          1.6          12.5        3.0        core
M9           vertical    4.0          2.0          25          13.0       core, pins
M5           vertical    0.312        0.072        2.16        0.3        each SRAM
M6           horizontal  0.544        0.096        2.7         0.5        each SRAM
M7           vertical    0.544        0.512        4.16        0.5        each SRAM
===========  ==========  ===========  ===========  ==========  =========  ==========

The rails follow every row. The core grid joins M1 to M2, M2 to M5, M5 to M6,
M6 to M7, M7 to M8 and M8 to M9. M6 and M8 both run horizontally, so they
meet only through the vertical M7 straps, which feed every M6 strap each
8.3 um. Over every SRAM a macro grid, with the same 2 um halo, takes the
place of the core straps on M5 to M7. It joins the macro's M4 supply pins
through M5, M6 and M7 to the core's M8 straps, with straps wider or twice as
dense as the core's, because a macro draws its current into a small area.
Sign-off's drop analysis gives each FFT register file 8.2 mW in 234 um2. The cuts from M6 to
M7, M7 to M8 and M8 to M9 are placed at a set cut pitch (0.078, 0.078 and
0.114 um), because the kit's spacing rules reject the default via arrays.
The core's M7 straps take about 13% of the M7 tracks from the signals. The
kit allows M7 no wider than 0.544 um, so the M7 pairs stand close together.
M8 carries no signals, so its pairs stand every 12.5 um, and no M7 strap
carries current more than about 6 um to reach one. The M8 pairs are centred
in the core. The M9 pairs are set so that the east pair lies over the east
column of FFT register files, which draw the most current for their area.
The block's supply pins are its M9 straps. The power grid script checks that
both nets are connected.

The first routed layout had no M7 straps. Its M6 straps then met the M8
straps only where the two overlapped, at five rows, and sign-off read a
static drop of 20.1% on VDD and 20.9% on VSS, worst at the two register
files on the east edge. Run record 03 follows the grid from there to its
present drop of 1.15%.

Static IR drop
--------------

The limit is 2% per rail. For the analysis the macros draw the power that the
requirements give: 5 mW for each fakeram7_2048x39 and fakeram7_256x256, 4 mW
for each fakeram_256x128 and 2 mW for each other macro, 50 mW in all.
Sign-off adds these figures to the power that the macros' Liberty views give
on the simulated workload (47 mW), so its analysis draws 97 mW from the
macros, about twice what the requirements give, and its drop is pessimistic
by that much. Of
this, 42 mW falls on the slices and the history column, about 31,000 um2, or
about 1.4 W/mm2 before any logic. With single feed points 50 um apart this
kit gave 2.7% at 1.6 W/mm2 (design review R9). Sign-off therefore feeds
each bump as a row of points along the M9 strap under its pad, as the chip's
bumps are laid out in the integration notes.

The feed points are listed in ``signoff/power_sources.toml``, which
``scripts/bump_sources.py`` writes from the M9 straps of the routed layout
(``make power-sources``). The bumps stand on every second M9 pair, counted
from the east edge, so that the east pair over the FFT register files has
bumps. Along a pair the two rails alternate 25 um apart, so each rail has a
bump every 50 um along its strap and a column every 50 um across the block.
A bump is placed only where its whole 16 um pad lies on the strap, and it is
fed at nine points 2 um apart across the pad. Sign-off analyses the drop on
the routed layout.

======  ===========  =====  ======
Rail    M9 straps    Bumps  Points
======  ===========  =====  ======
VDD     5            30     270
VSS     5            25     225
======  ===========  =====  ======

Routing layers
--------------

Signals use M1 to M7. The router routes signals on M2 to M7 and clocks on M4
to M7, and M1 carries only the cell pins and the rails. The pins are on M4
(west and east) and M5 (north and south). M8 and M9 carry only the power
grid.
