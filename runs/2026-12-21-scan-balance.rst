Balanced scan chains and the context memories' clock
====================================================

The top kept its own flops on seven ``core_clk`` chains of 2,610, against
737 or 738 in each slice chain, so the top's chains set the shift time. The
context memories hung on the inputs of whichever leaf buffer lay nearest, and
their clock pins arrived from 284 to 405 ps at the tree stage against about
392 ps at the registers. Both were found by reading the signed-off layouts
(doc/design_review.rst, rows L1 and L2).

Scan chains
-----------

The top's stitch now shares the 18,270 top ``core_clk`` flops out so that
every ``core_clk`` chain reaches the same count. The slices' chain lengths
come from the routed slice (5,901 scan flops cut into eight), the 39 chains
are ordered along x by their heads (a slice chain at its ``scan_out`` pin, a
top chain at the centre column), and the top's flops are cut into stripes of
the counts that each chain lacks. The segments hang behind the slices, so the
slices' ``scan_in`` pins stay on their ports as in the RTL and the
equivalence check compares the same pins as before.

The first build with the segments failed sign-off's structure check:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 95 s
           fail drivers: 32 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], ...

Each of the 32 ports had been moved from the slice's net, which kept the
port's name, to a net with another name, so the netlist carried ``assign``
statements and the DEF had a net named after the port with the slice pin as
its driver. The stitch now renames the slice's net and gives the port's name
to the net that reaches the port. With that, the structure check and the
netlist export are clean, and sign-off's equivalence check passed on the
rebalanced top (``signoff run ... --only equiv``, 185 s).

Context memory clocks
---------------------

Four placements of the memories' clock pins were built on the rebalanced
top, each from the placed database:

.. list-table::
   :header-rows: 1

   * - Memories' clock pins
     - Arrival at SS, tree stage (registers 391 to 408 ps)
     - Slew at SS
     - Result
   * - on the output of the nearest leaf of any kind
     - 302 to 423 ps
     - up to 72 ps
     - leaves that drive clock gates arrive early; stopped
   * - on the output of the nearest leaf of registers alone, upsized
     - 408 to 434 ps
     - up to 85 ps
     - 33 to 42 um of wire to each pin; stopped
   * - own buffer fed from that leaf's input net
     - 409 to 422 ps
     - 44 ps
     - routed: -57.2 ps, after the ECO -7.7 ps
   * - own buffer fed from the input net of that leaf's parent
     - 394 to 398 ps
     - 44 ps
     - routed: +5.4 ps, after the ECO +5.3 ps

In the third build the memories were clocked 22 ps after the registers'
median, so their 50 ps of input hold took buffers on the registers that feed
them. Hold repair put five buffers straight after
``u_feedback.sec_price_a_q[8]``, whose other loads start the secant's
comparison, and that path missed setup by 57 ps after routing. The fourth
build takes the memories' buffers one level up, which puts them at the
registers' insertion delay. It is kept. Rebuilt with the renamed scan nets,
the tree came out slightly different, and the memories now arrive 11 to 17 ps
before the registers' median at the tree stage, within the tree's own spread.

Results
-------

Before is the build of commit 896cf21 (the last signed-off top). After is
commit 9a7132f, built from the top's placement with ``make final-top`` on
eight threads on the slice of ad69a71. Flat timing and the scan shift
simulation ran on the final stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``core_clk`` chains
     - 32 x 737/738, 7 x 2,609/2,610
     - 39 x 1,073/1,074
   * - shift cycles to flush every chain (``make scan-shift``)
     - 3,122
     - 1,586
   * - top setup at SS: placement, tree, routing, ECO
     - +51.4, +7.6, +9.7, +9.1 ps
     - +42.8, +24.1, -0.2, +5.7 ps
   * - top hold after the ECO (flow)
     - +5.4 ps
     - +5.7 ps
   * - hold buffers in the final top
     - 18,087
     - 16,404
   * - top cell area after the ECO
     - 93,396 um2
     - 93,268 um2
   * - router violations after the ECO
     - 0
     - 0
   * - memories' clock pins, tree stage (SS)
     - 284 to 405 ps
     - 396.5 to 403.2 ps (registers 407.4 to 433.0, median 413.9)
   * - flat timing func: setup SS, hold FF
     - +9.1 ps, +5.4 ps
     - +5.7 ps, +5.7 ps
   * - flat timing shift: setup SS, hold FF
     - +648.6 ps, +5.4 ps (run on this layout afterwards)
     - +759.5 ps, +5.7 ps
   * - flat clock arrivals at the memories, SS and FF
     -
     - 393.1 to 405.2 ps and 207.1 to 210.8 ps (registers of both levels:
       median 407.0 and 212.9 ps)

The shift path from a slice's last flop to the first flop of its segment
met hold by 24.9 ps at FF in the flat shift session (the worst path out of
the slices).

Sign-off of the rebalanced top
------------------------------

The top's whole sign-off run on this layout (commit 9a7132f's flow, the
slice of ad69a71 and its passing run) passed, and its figures were recorded
in ``runs/signoff.csv`` (``--record``, -j 10, 66 minutes beside other jobs):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2481 s
   figures: ... cell_area_um2=16733 wire_length_um=7.6298e+05 power_mw=363.78 period_ns=0.937 setup_slack_ns=0.015181 hold_slack_ns=0.00563
   SIGNOFF PASS ivs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 896cf21
     - 9a7132f
   * - setup, func SS
     - +20.5 ps
     - +15.2 ps
   * - setup, shift SS
     - +660.5 ps
     - +768.5 ps
   * - hold, func and shift FF
     - +5.4 ps
     - +5.6 ps
   * - static drop, VDD and VSS
     - 1.76%, 1.55%
     - 1.76%, 1.55%
   * - power at TT, slices included
     - 364.7 mW
     - 363.8 mW
   * - cell area
     - 16,861 um2
     - 16,733 um2
   * - wire length
     - 867,838 um
     - 762,985 um

The wire length fell by 12%, mostly because the top's own chains no longer
run their 2,610 flops across the whole band and column. The setup slack lost
5.3 ps, which is within what one rebuild of the top moves it. The rebalanced
top is kept.
