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

==================  ==================================  ===========================  ====================
Target              Reads                               Figure                       Limit
==================  ==================================  ===========================  ====================
check-fourstate     RTL of ``design.json``              unknown control outputs      none
check-scan          ``SCAN_DEF`` (placed, stitched)     each chain's length          every bit intact
check-figures       ``START_DEF``, ``FINAL_DEF``        starting utilization         52% within 1 point
\                                                       SLVT share of cells          at most 25%
\                                                       hold-buffer area             under 10%
\                                                       final utilization            reported
check-clock-slew    ``FINAL_NETLIST``, ``FINAL_SPEF``   clock-pin transition at      80 ps (A), 60 ps (B)
                                                        the slow and fast corners
check-port-skew     ``FINAL_NETLIST``, ``FINAL_SPEF``   port-register skew and       30 ps
                                                        insertion, both corners
==================  ==================================  ===========================  ====================

Set ``REVISION=B`` for the tighter clock transition of revision B. Logs and
generated harnesses go to ``build/checks/``.

Release 1.1 adds four checks outside ``make checks``:

==================  ===========================================  ==========================================
Target              Figure                                       Fails when
==================  ===========================================  ==========================================
base                MD5 of release 1.0's routed DEF              it differs from ``BASE_DEF_MD5``, or the
                                                                 history lacks release 1.0's commit
eco-report-a        cells added by the patch and by the repair,  the patch's count differs from its
                    instances touched, timing before and after   expected count, more than 1% of instances
                                                                 are touched, a cell moved over 2 um or was
                                                                 removed, or timing or a transition limit
                                                                 is missed
eco-survey          setup slack and free sites of the endpoints  an endpoint group matches no pin
                    that the term switch touches
docs                messages of the document build               any document gives a warning or an error
==================  ===========================================  ==========================================

Release 1.2 adds four more:

==================  ===========================================  ==========================================
Target              Figure                                       Fails when
==================  ===========================================  ==========================================
term-switch         MD5 of release 1.1's revision A routed DEF   it differs from ``SWITCH_DEF_MD5``
spare-survey        free gaps of 25 sites or more by region      an input cannot be read
spare-report        spare count and area by type and region,     the spares of the two revisions differ, a
                    largest distance from a register to a        group's content or ties are wrong, a spare
                    group and to a flop that serves it           input is open, the budget of 1 to 2% of
                                                                 instances or 2% of cell area is missed,
                                                                 or a distance is over 25 um
eco-report-spares   cells added, timing before and after         any cell of release 1.1 moved, changed
                                                                 size or went, more than 2% of instances
                                                                 are added, or timing is missed
==================  ===========================================  ==========================================

``make spare-report-fault`` takes the scan enable of one spare flop off its
tie net in a copy of the final DEF and fails unless the report fails on it.

Release 1.3 adds these, and ``spare-report`` takes the list of spares that
each revision's change used:

==================  ===========================================  ==========================================
Target              Figure                                       Fails when
==================  ===========================================  ==========================================
hold-a, hold-b      MD5 of release 1.2's routed DEF of the       it differs from ``REV_A_DEF_MD5`` or
                    revision; spares used by type, cells and     ``REV_B_DEF_MD5``, the logic spares differ
                    fill, clock net sinks                        from the expected count, the buffers pass
                                                                 their budget, a cell or fill cell changed,
                                                                 routing leaves a violation, or a clock
                                                                 net's sinks changed other than by the
                                                                 three LMS_HOLD flops
hold-report-a, -b   instances touched, timing per corner and     any instance is touched or timing is
                    mode before and after                        missed
near-limit          pins within 5% of a transition limit on the  an input cannot be read or no listed net
                    changed and rerouted nets and their fan-out  is found in the netlist
spare-report        used spares off their ties and driving a     a used spare is still on its ties or
                    load, unused ones tied with outputs open;    drives nothing, or an unused one is off
                    coverage of the unused spares                its ties; a coverage distance over the
                                                                 bar is reported without failing
==================  ===========================================  ==========================================

``make spare-report-fault`` now also leaves the scan enable of one used
LMS_HOLD flop on its group's tie net in a copy of the final DEF and fails
unless the report fails on it. ``scripts/wire_by_layer.py`` gives the signal
wire and the vias added by layer for the run record, and
``tests/mutants/lms_hold.sh`` runs the hand-made mutants of the new RTL
lines (``tests/mutants/README.rst``).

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
instances that hold repair inserted. The router names each of them ``hold``
followed by a number, and no other instance has such a name, so they are
counted by name. Their area is compared with the area of all standard cells,
macros and taps aside.

Clock transition and port registers
-----------------------------------

Both timing scripts read the final netlist, the SPEF and the functional
constraints with propagated clocks, one corner in each run. The clock
transition is the largest slew at the clock pins of every register, clock
gate and macro.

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
