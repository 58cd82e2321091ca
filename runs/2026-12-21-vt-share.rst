SLVT share at synthesis
=======================

The first synthesis of ``lattice_slice``, with LVT and SLVT libraries at the
synthesis tool's default price on leakage, gave 43,840 cells of which 29.1%
were SLVT, over the specification's quarter before any repair in layout. We
raised the price of the leakier twin of each cell and synthesized again:

.. list-table::
   :header-rows: 1

   * - Leakage price
     - Cells
     - SLVT
     - Estimated slack (ps)
   * - 0.04 (default)
     - 43,840
     - 29.1%
     - 0
   * - 0.10
     - 42,861
     - 21.1%
     - +4
   * - 0.25
     - 43,631
     - 8.3%
     - +2

We kept 0.25 (``SYNTH_LEAK_PRICE``), which leaves room for the Vt swaps of
repair in layout. After placement, clock tree and routing the share stands at
16 to 19% in the slice and 19 to 22% at the top, counted by ``make check-vt``
on each level's DEF. The slack figures are the synthesis tool's estimate of
the layout, not a layout.
