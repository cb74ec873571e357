Project checks
==============

The sign-off command judges most targets of Reggiano-SIC. A few short
scripts of the project cover the rest: a four-state simulation of the reset,
a shift simulation through every scan chain, and the layout figures that the
command does not measure. Each script prints its progress and its figures,
and exits non-zero on a miss or on any input that it cannot read.

Running the checks
------------------

Run every check with ``make checks``, or one target alone. The layout inputs
are make variables, so you can point a target at another run.

======================  ==================================  ===========================  ====================
Target                  Reads                               Figure                       Limit
======================  ==================================  ===========================  ====================
check-fourstate         RTL of ``design.json``              unknown control outputs      none
check-scan              ``SCAN_DEF`` (placed, stitched)     each chain's length          every bit intact
check-figures           ``START_DEF``, ``FINAL_DEF``        starting utilization         52% within 1 point
\                                                           SLVT share of cells          at most 25%
\                                                           hold-buffer area             under 10%
\                                                           final utilization            reported
check-clock-slew        ``FINAL_NETLIST``, ``FINAL_SPEF``   transition at every pin of   80 ps (A), 60 ps (B)
                                                            the clock network, at the
                                                            slow and fast corners
check-clock-slew-fault  ``FINAL_NETLIST``, ``FINAL_SPEF``   the same check on a copy     must fail
                                                            with a weakened tree driver
check-port-skew         ``FINAL_NETLIST``, ``FINAL_SPEF``   port-register skew and       30 ps
                                                            insertion, both corners
======================  ==================================  ===========================  ====================

Set ``REVISION=B`` for revision B. By default the targets read revision
A's final layout (``build/flow/final/reggiano.def`` and ``.v``, with
``build/flow/8_final.spef``) and, with ``REVISION=B``, revision B's
(``build/eco_b/reggiano_b.def``, ``.v`` and ``.spef``). ``START_DEF`` is
the floorplan of the same build (``build/flow/2_floorplan.def``). Logs and
generated harnesses go to ``build/checks/`` (revision A) and
``build/checks_b/`` (revision B), and ``make checks-b`` runs every check on
revision B.

Checks of the build
-------------------

These targets check the layout and its ECO outside ``make checks``. ``make
signoff`` runs all of them except ``docs``, and CI runs ``base``,
``check-floorplan`` and ``docs``.

==================  ===========================================  ==========================================
Target              Figure                                       Fails when
==================  ===========================================  ==========================================
base                MD5 of release 1.0's routed DEF              it differs from ``BASE_DEF_MD5``, or the
                                                                 history lacks release 1.0's commit
check-floorplan     the placed layout's core, die, starting      the core or die differs from release 1.0's
                    utilization, macro orientations, origins,    in ``flow/settings.tcl``, a macro stands
                    halos and pin edges, pin sides, scan         away from release 1.0's origin or
                    chains and signal layers; the pin places     orientation, any other item misses, or
                    of ``flow/pins.tcl``                         ``flow/pins.tcl`` differs from the pins
                                                                 that ``scripts/release_pins.py`` writes
                                                                 from release 1.0's floorplan DEF
eco-report          revision B against revision A: instances     setup or hold misses, a pin is over a
                    touched, timing per mode and corner before   transition limit, more than 3% of the
                    and after                                    instances are touched, a cell moved over
                                                                 2 um or was removed
spare-survey        free gaps of 25 sites or more by region,     an input cannot be read
                    on the layout before the spares
                    (``build/flow/7_hold.def``)
spare-report        spare count and area by type and region,     the spares of the two revisions differ, a
                    largest distance from a register to a        group's content or ties are wrong, a spare
                    group and to a flop that serves it           input is open, a spare is off its ties or
                                                                 drives a net, the budget of 1 to 2% of
                                                                 instances or 2% of cell area is missed,
                                                                 or a distance is over 25 um
spare-report-fault  the coverage report on a faulty copy of      the report passes the faulty copy
                    revision A's final DEF
docs                messages of the document build               any document gives a warning or an error
==================  ===========================================  ==========================================

``make base`` builds release 1.0 in ``build/base/source`` from its commit in
the history. Its final DEF is the start of revision A's frozen table in
sign-off, and its floorplan DEF holds the pin places, so ``make
check-floorplan`` runs ``make base`` first.

``make spare-report-fault`` takes the scan enable of ``spare_0_flop`` off
its tie net in a copy of revision A's final DEF
(``build/flow/spare_fault.def``) and passes only when the coverage report
fails on that flop.

``tests/mutants/lms_hold.sh`` runs the hand-made mutants of the LMS_HOLD
lines of the RTL (``tests/mutants/README.rst``), and
``scripts/wire_by_layer.py`` gives the signal wire length and the via count
by layer of two DEFs, for a run record.

``make docs`` was seen to fail on the two tables that docutils rejected in
release 1.0 (``doc/clocking.rst`` and ``doc/release_notes.rst``) before they
were mended.

Four-state reset simulation
---------------------------

The testbench ``tests/fourstate/fourstate_tb.sv`` starts the RTL with every
register and memory unknown. It drives only ``clk``, ``aclk_en``, both resets
low and ``scan_en`` low. Every other input stays unknown for the first 4
cycles, and the data inputs stay unknown whenever they are not valid. From
cycle 24 of the reset on, it checks in every cycle that ``out_valid``,
``out_first``, ``out_last``, ``out_cancelled``, the AXI ready and valid
outputs and ``irq`` are known, and so are ``s_axi_bresp`` and
``s_axi_rresp`` while their valid is high. After the release it runs about
500 cycles with register reads and writes, transmit samples, a symbol start,
tone bursts, a core reset alone and an AXI reset alone. The simulator's
command stands in ``tools/fourstate.sh``.

Scan shift simulation
---------------------

``scripts/check_scan.py`` reads the placed netlist and follows each chain
from ``scan_in[k]`` to ``scan_out[k]`` through buffers, inverters and any
lockup latch. It fails on a break, a branch, a flop reached twice, a scan
flop on no chain, a flop without scan, a scan enable that does not come from
``scan_en`` through buffers, and chain lengths that spread by more than 10%.
It leaves out only the spare flops, whose names start with ``spare_`` and
whose clock, data, scan input and scan enable are all on a tie cell or a
constant, and prints how many. Any other flop off a chain, or with another
scan enable, still fails.
The chain's inversion is the parity of the inverting flops and cells along
it, as their Liberty functions give them. The scan flops invert, because
ASAP7's SDFH has only QN.

The netlist is then simulated in Verilator with ``scan_en`` high and
``clk`` at 10 ns, with gates and flops built from their Liberty functions,
the kit's clock gates modelled as in ``tests/models/``, and the memory
models of ``rtl/sram/``. A random bit enters every chain in every cycle for
twice the longest chain's length plus 64 cycles. After its chain's length,
each bit must appear at ``scan_out[k]``, inverted where the chain inverts.

Layout figures
--------------

Utilization is the area of cells, taps and macros over the core area, as
placement reports it. Fill and decap cells are left out. The starting
figure is read from the floorplan with the scan flops in, the final one from
the routed layout.

The SLVT share counts standard cells by their master's ``_SL`` suffix, over
every standard cell except taps, fill and decap. The hold buffers are the
instances that hold repair inserted, and the delay cells that the routed
stage's hold check puts in front of a pin that misses. The repair names each
buffer ``hold`` followed by a number, the check names each delay cell
``hold_pad_N``, and no other instance has such a name, so they are counted
by name. Their area is compared with the area of all standard cells, macros
and taps aside.

Clock transition and port registers
-----------------------------------

Both timing scripts read the final netlist, the SPEF and the functional
constraints with propagated clocks, one corner in each run. The clock
transition is the largest slew over every pin of the clock network:
``scripts/clock_network.tcl`` traces it from each clock's port through the
tree's buffers and clock gates to the clock pins of the registers and
macros, and counts the drivers' and loads' pins on the way. The trace fails
when a register clock pin that carries a clock is not reached. The limit is
the constraints' clock-path limit, 80 ps in revision A and 60 ps in
revision B; the functional constraints are read, and the shift mode has the
same tree. ``make check-clock-slew-fault`` gives the driver of
``sram_clock_buffer_0``'s input a BUFx2 in a copy of the netlist, a pin
inside the tree two levels above a leaf, and passes only if the check then
fails at the slow corner.

A port register is an edge-triggered register that captures a data input or
launches a data output. Its data input lies in the fan-out of an input port
other than ``clk``, ``aclk_en``, ``scan_en`` and ``scan_in``, or its clock
pin starts a path to an output other than ``scan_out``. Its insertion is the
rising clock arrival at its clock pin, midway between early and late. The
port skew of a clock (``clk`` or ``aclk``) is the largest difference between
a port register's insertion and the mean insertion over every register of
that clock, macros aside, because the port budgets count from that mean. It
must stay within 30 ps at the slow and at the fast corner.

Bad inputs
----------

Small inputs that must fail are kept beside the cases:
``tests/cases/scan_fixture/`` holds two short chains with a spare flop
beside them, and three faulty copies (a scan enable tied low, a spare flop
with its scan input on a data net, a design flop off its chain), and ``tests/cases/figures_fixture/`` a layout over the SLVT and
hold-buffer limits and far from the starting utilization. Run them with::

  python3 scripts/check_scan.py tests/cases/scan_fixture/good.v --chains 2 --balance 1
  python3 scripts/check_scan.py tests/cases/scan_fixture/bad_enable.v --chains 2 --balance 1
  python3 scripts/check_scan.py tests/cases/scan_fixture/bad_spare.v --chains 2 --balance 1
  python3 scripts/check_scan.py tests/cases/scan_fixture/bad_chain.v --chains 2 --balance 3
  FIGURES_DEF=tests/cases/figures_fixture/over_limits.def FIGURES_STAGE=final \
    openroad -exit -no_init scripts/check_figures.tcl

The first passes and the others fail. ``bad_chain.v`` runs with a loose
balance, so that it fails on the flop off its chain alone.
