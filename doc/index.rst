Reggiano-SIC
============

Reggiano-SIC cancels the leakage of a Wi-Fi 7 client chip's own transmitter
into the 80 MHz channel of a link that receives at the same time. It keeps a
history of the transmit samples, rotated by the offset between the two links
and expanded into linear, third-order and fifth-order terms. At each receive
symbol start it transforms the window that lines up with that symbol, and
from every tone that the receiver delivers it subtracts the sum over terms of
coupling times spectrum. On listen-only symbols it adapts the coupling by
LMS. The chip carries two copies, one per direction.

The block is flat, in ASAP7, with 13 SRAMs. It runs at 1.12 GHz at the slow
corner (SS, 0.63 V, 100 C), with its AXI4-Lite port at 560 MHz on a gated
branch of the same clock, and it takes one receive tone every four cycles.

Documents
---------

The plan of the block is the specification with its floorplan and clocking.
The layout flow and the project checks describe how the block is built and
judged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Specification <specification.rst>`_
     - the arithmetic and timing of every unit, exactly, as the reference
       model computes them, including the `half-band coefficients
       <halfband_coefficients.rst>`_
   * - `Units <units.rst>`_
     - the internal interfaces between the units
   * - `Interface <interface.rst>`_
     - what you see at the ports and registers, and the outcome wherever
       requests meet
   * - `Floorplan <floorplan.rst>`_
     - the outline, the macro and pin placement, the power grid and the
       routing layers, with their derivation
   * - `Clocking and timing <clocking.rst>`_
     - clocks, modes, resets, the constraints and the timing budgets
   * - `Layout flow <layout.rst>`_
     - the stages from synthesis to GDS, the scan chains and the clock tree
   * - `Project checks <checks.rst>`_
     - the project's own scripts for the targets that sign-off does not
       measure
   * - `Integration notes <integration.rst>`_
     - what the chip must supply around the block
   * - `Design review <design_review.rst>`_
     - the faults found in the plan, their fixes and the tests that cover
       them
   * - `Release notes <release_notes.rst>`_
     - what each release holds, what its sign-off reported and how to
       rebuild it
