Power grid and routed hold
==========================

Static IR drop
--------------

Sign-off's ``ir`` check was run alone (``signoff run signoff/reggiano.toml
--only ir``) on two routed layouts of the same netlist, with the bump feed
points that ``make power-sources`` writes for each.

==============================  ==========  ==========  =========================
Grid                            VDD drop    VSS drop    Worst point
==============================  ==========  ==========  =========================
M5, M6, M8, M9 (no M7 straps)   20.1%       20.9%       east FFT register files
M7 straps every 12.48 um,       7.64%       5.20%       east FFT register files
M8 and M9 centred in the core   (53.5 mV)   (36.4 mV)
==============================  ==========  ==========  =========================

In the first grid M6 and M8 both run horizontally, so they met only where a
strap of one overlapped a strap of the other: five rows of cuts for the whole
block. The voltage files (``ir/VDD.voltage.csv``) showed the drop rising
eastward across the band of the FFT column, to 141 mV at the register file
``u_fft.stages[1]...single_64``. Vertical M7 straps now join M6 to M8.

On the second grid the bulk of the core reads 6 to 15 mV (about 1 to 2%), and
the region east of x = 200 um and north of y = 140 um reads 20 to 54 mV.
The segment currents (``ir/VSS.current.csv``) show each register file's
current leaving its macro grid through the core M6 straps to the one M7 pair
at its west edge, and running up to 12.5 um along that 0.544 um strap to the
nearest M8 strap. The kit allows M7 no wider than 0.544 um. The next grid,
written but not yet run, puts an M8 pair every 12.5 um (M8 carries no
signals), an M7 pair every 8.32 um with one over the east register files, and
4 um M9 straps. Until it is run and read, both rails stand in
``signoff/pending``.

Hold on the routed wires
------------------------

With the M7 straps, sign-off's ``slack`` check (run alone) passed 35 of 36
items: setup +39.9 ps, and one hold miss of 0.6 ps in func mode at SS, from
``scan_in[3]`` to the first flop of chain 3, an AXI register on the late
gated branch of ``aclk``. The flow's own timing on the extracted wires showed
the same endpoint at -5.4 ps: its last hold repair works on global-route
estimates, which the routed clock wires overtook. The new stage
``flow/hold.tcl`` (``make hold``) extracts the routed wires, repairs hold at
both corners against the limit plus 4 ps with every placed cell locked, and
routes the changed nets again. It added one buffer; the flow's final timing
then read hold +14.8 ps and setup +27.4 ps. Sign-off has not been run again on
that layout.
