Integration notes
=================

Reggiano-SIC is a flat hard block with one clock tree. You instantiate it
twice in the chip, once per direction. This page gives what the chip must
supply around it.

Clocks
------

``clk`` is the 1.12 GHz core clock (892.857 ps). The AXI4-Lite port runs on a
gated branch of ``clk`` at 560 MHz. You supply its phase on ``aclk_en``, high
in exactly every second ``clk`` cycle, in the cycle that ends on a rising edge
of your 560 MHz AXI clock. ``aclk_en`` goes straight from the pin to the
block's AXI clock gate, so it must meet that gate's setup at the block pin
within half a period (446 ps). Your AXI master must be clocked by a clock
that is edge-aligned with ``clk`` and shares its source, because the paths
between the two are timed as synchronous.

In scan shift (``scan_en`` high) the AXI clock gate is forced open, and the
whole block shifts on ``clk`` at 100 MHz.

Resets
------

Both resets are active low and synchronous: ``rst_n`` to ``clk`` and
``aresetn`` to the AXI clock. Each is registered at its pin. Hold ``rst_n``
low for at least 2 cycles and ``aresetn`` for at least 2 AXI cycles. Either
may be applied alone. After ``rst_n`` rises, the block zeroes its histories
and coupling banks in 2,048 cycles before it accepts transmit samples,
symbol starts or coupling accesses. STATUS.core_ready shows the end of the
sweep.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Interface
     - Edge
     - Delay outside the block
   * - ``rx_*``
     - west
     - input delay 400 ps before ``clk``
   * - ``tx_*``
     - north
     - input delay 490 ps
   * - ``out_*``
     - east
     - output delay 450 ps
   * - ``s_axi_*``
     - south
     - 800 ps each way, on the AXI clock
   * - ``rst_n``, ``aresetn``, ``aclk_en``, ``irq``
     - south
     - 50% of its clock's period
   * - ``scan_*``
     - south
     - 50% of 10 ns, in shift mode

Delays count from the mean arrival of the block's clock at its registers.
Every port is driven by a BUFx2 cell and loaded with 10 fF in the block's
own sign-off. The minimum delays are 0. The time that these delays leave
inside the block is derived in the clocking document (Timing budgets).

Power
-----

The supply pins VDD and VSS are the M9 straps of the block's grid. Place
the bumps on every second M9 pair, counted from the east edge, with the two
rails alternating 25 um apart along a pair, so that each rail has a bump
every 50 um along its strap. Each pad is 16 um. The block's sign-off feeds
each bump as a row of points along the strap under the pad, as the floorplan
document describes. The block's drop with this feed is 1.15%.
The block's own static drop must stay within its share of the chip's 2%
budget, since the drops of the package, the chip grid and the block add.
