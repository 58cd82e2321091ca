Outline and region sizes
========================

The first syntheses came out well away from the plan's estimates, so the
outline was set from them, as the plan foresees. With the RTL of the day the
slice gave 44,927 cells and 6,479 um2 of standard cells, and the top 85,203
cells and 12,980 um2 (first run of the top that day: 111,038 cells, on an
earlier RTL). Placement adds the scan flops, port buffers, taps and repair on
top: 7,278 um2 in the slice and about 15,100 um2 at the top.

Slice
-----

We kept the slice tall, since its 16 banks stand in two columns of eight
(172.8 um of macros, 187.9 um with the 2.16 um steps between them), and chose
the width for 63% of the free area:

- 1,639 sites by 741 rows, 88.506 x 200.07 um, core inset 0.54 um;
- free area 11,618 um2 (core less banks), placed cells 7,278 um2: 62.6%.

Top
---

With the slices fixed, the die follows from the centre column's width: the
die is twice as wide as high, and the south band takes the height that the
slices leave. A wider column makes both the column and the band larger, by
about 466 um2 of free area for each micron.

.. list-table::
   :header-rows: 1

   * - Column (um)
     - Die (um)
     - Free area of the top region (um2)
     - Top cells (um2)
     - Utilization
   * - 84.0
     - 472.4 x 236.2
     - 27,328
     - 15,869
     - 58.1%
   * - 79.5
     - 467.9 x 233.8
     - 25,149
     - 15,031
     - 59.8%
   * - 76.5
     - 464.9 x 232.5
     - 23,846
     - 15,059
     - 63.2%

The top region is the core less the slices and the two channels, and its free
area leaves out the context memories. At 76.5 um the band below the slices is
28.1 um high. The run at 84 um also showed about 1,500 endcap and tap cells in
each channel, which is meant for wires alone: the top's taps now drop row
pieces under 10 um, which clears the channels and the 6 um west strip.

The cell figures moved between these runs as the RTL changed; the last row is
from the clean CI run recorded in the table.
