Integration notes
=================

These notes are for the accelerator team that places eight ``ivs_engine``
instances. The ports, words and registers are given in :doc:`interface`.

Placement and pins
------------------

The block is a rectangle of about 2:1, fixed at RTL freeze. Both wide streams
and the clocks are on the south edge, in the order of the quote-staging
neighbour, which the floorplan reads from ``flow/ivs_engine/south_pins.txt``
(west to east). The APB and scan pins are on the west edge. The block routes
signals on M1 to M7. M8 and M9 carry power only, and the block expects one VDD
and one VSS bump site in every 50 um by 50 um tile of its area, each on a
16 um square pad over the M9 straps (VSS columns at x = 13.86 um and VDD at
38.86 um in each tile, counted from the die's west edge).

Clocks and resets
-----------------

- ``core_clk`` (937 ps) enters at the south edge and is the eighth of the
  LPDDR5X-8533 rate that feeds the quote stream. ``apb_clk`` (10 ns) is
  asynchronous to it.
- Both resets are asynchronous inputs, synchronized inside the block. Either
  may be asserted alone. A core reset loses every quote in flight, which the
  neighbour must offer again. An APB reset returns the configuration to its
  reset values.
- In scan mode (``scan_mode`` high) the reset pins act directly, and
  ``scan_en`` selects shift. The 40 chains run from ``scan_in[39:0]`` to
  ``scan_out[39:0]`` at 100 MHz.

Bring-up
--------

1. Release ``apb_rst_n`` and ``core_rst_n`` in either order.
2. Write SIGMA_LO, SIGMA_HI and TOLERANCE if the reset values do not suit,
   then wait for STATUS bit 0 to clear.
3. Offer quotes. ``quote_ready`` rises once the core holds the configuration.

A quote of N steps needs about N^2 / 8 cycles a pricing on one slot, and a
quote takes up to twelve pricings. The engine holds 256 quotes, eight of
them in the lattice at a time, so the neighbour can offer quotes far faster
than they retire and should keep ``quote_valid`` high while it has work.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty (per corner), netlist, SPEF and
SDC of both levels under ``build/handoff/``. The withdrawn 256x64 macro does
not appear at any level, which ``make check-withdrawn`` shows.
