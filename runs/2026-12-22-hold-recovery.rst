Hold repair at its cause (release 1.1)
======================================

Release 1.0 (commit d89fb93) closed with 16,404 hold-repair cells in the top
(14.9% of its cells, 8.1% of its cell area) and 3,062 in the slice. This
round counted them by the endpoint that they serve, read the paths behind
each class, and changed the flow where the paths showed a cause. The RTL,
the testbenches, the margins (the flow's hold margins, sign-off's 8 ps hold
and 28 ps setup uncertainty, 5% OCV) and the port budgets are unchanged.

Count
-----

``make hold-count`` counts the cells named ``hold*`` in one stage's DEF and
gives each the class of the endpoint of the worst FF hold path through it
(placement estimates of the wires). On 1.0's layouts, rebuilt from commit
ece1927 with results identical to the release:

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Scan input
     - Memory input
     - Boundary (from port / from slice)
     - Register
     - Total
   * - slice, clock
     - 1,022
     - 587
     - 397 (397 / 0)
     - 67
     - 2,073
   * - slice, final
     - 1,694
     - 617
     - 530 (530 / 0)
     - 221
     - 3,062
   * - top, clock
     - 8,796
     - 879
     - 918 (900 / 18)
     - 2,270
     - 12,863
   * - top, route
     - 9,275
     - 879
     - 1,113 (905 / 208)
     - 2,980
     - 14,247
   * - top, final (after the ECO)
     - 10,939
     - 892
     - 1,126 (918 / 208)
     - 3,447
     - 16,404

The check failed as it should on a truncated DEF of each level (ODB-0421)
and on the two small cases in ``tests/cases/`` whose hold cell drives no
endpoint or a clock pin.

Paths
-----

**Scan inputs.** On 1.0's placed top with the tree built and no repair,
4,419 scan inputs missed the 5 ps margin at FF where the previous flop sat
under another clock gate, 110 under the same gate on another leaf, and none
on the same leaf. The stitch orders each chain by location before the tree
exists, so chain neighbours are often on branches that part at the root,
where the 5% derates act on the whole insertion delay::

   u_egress.g_slot_result[6].result_q[80] QN -> u_egress.order_count_q[2] SI, hold, SS
   launch clock   353.0 ps (behind u_egress.g_slot_result[6].u_gate)
   capture clock  429.6 ps (ungated, four buffers more)
   common point   clkbuf_0_core_clk, reconvergence credit 6.0 ps
   slack          -29.5 ps

**The cells added after global routing.** In 1.0's clock database the
top's register clock pins arrive at SS as follows (late arrival):

.. list-table::
   :header-rows: 1

   * - Wires
     - 5%
     - Median
     - 95%
   * - placement estimate (the tree stage's repair)
     - 410.9 ps
     - 413.8 ps
     - 419.3 ps
   * - global-route estimate (the route stage's repair)
     - 437.8 ps
     - 452.2 ps
     - 479.3 ps
   * - extracted, routed database
     - 407.9 ps
     - 414.2 ps
     - 429.5 ps

The global-route estimate reads the tree 26.8 to 50.9 ps later than the
extraction (5% to 95% of the registers), unevenly. With it, 769 endpoints
that met the margin after the tree's repair missed it (419 data, 350 scan
inputs), and repair buffered them for skew that the routed tree does not
have. The worst were the slices' root values into the spine, for example
``u_spine.g_root[1].boundary_value_q[2]``: +18.8 ps on placement estimates,
-26.3 ps on global routes, where the top's register clock moved 70 ps and the
slice pin's 18 ps; such endpoints took chains of 10 and 11 buffers. The
8,372 and 9,337 cells of runs/2026-12-21-first-signoff came from the same
estimate, with the tree not yet balanced. The ECO then repaired, on
extracted wires, what the estimate had missed.

**Memory inputs in the slice.** The banks hang on the tree builder's macro
branch, which clocked them after the gated registers that write them::

   g_lane[1].u_lane.value_write[20] QN -> bank wd_in[20], hold, FF (tree stage)
   launch clock   129.1 ps (behind g_lane[1].u_lane.u_write_gate)
   capture clock  142.9 ps, library hold time 50.0 ps
   slack          -3.9 ps

126 bank inputs were under the margin at the tree stage. The banks' input
setup kept 87.2 ps at SS and their read paths at least 271 ps (extracted).

**Boundary.** Most boundary cells serve registers fed from the level's input
ports, whose minimum input delay is 0 at the registers' mean clock arrival
(the port budgets of the specification). They were left alone.

**Registers at the top.** On 1.0's tree, 1,501 data inputs missed the margin
at FF; 1,042 of their worst paths have launch and capture clocks that part at
the root buffer. 507 lie between the egress queue's entries, from
``g_queue[i+1]`` into ``g_queue[i]``, whose eight clock gates stand within
10 um of each other but on branches that part at the root (entry 5 into
entry 4: launch clock 209.8 ps, capture 247.0 ps at FF, credit 2.9 ps, slack
-10.3 ps). No fix was made for this class.

Changes
-------

1. **Chains in the tree's order.** Once the tree stands, both levels stitch
   their chains again in the order of a walk down the tree (loads of a
   buffer west to east, a leaf's flops nearest first), with each chain's
   count set by its port and its ends unchanged. Judged at the tree stage on
   1.0's placement: top hold cells 12,863 to 4,582, scan class 8,796 to 5;
   slice 2,073 to 1,065. Setup at the tree stage read +3.0 ps at the top
   there (1.0: +24.1), and +24.0 ps in the next full build.
2. **Hold on extracted wires.** The route stage repairs slew and setup on the
   global routes and no longer hold. The top's ECO stage repairs hold on the
   extracted wires with its margin of 3 ps, and the slice gains the same stage
   with its 5 ps. On 1.0's placement with change 1, the top ended with 5,787
   hold cells against 16,404, and setup after the ECO rose from +5.7 to +29.7
   ps in the flow.
3. **Banks one level up their branch.** In the slice each bank leaves its own
   buffer of the macro branch and takes a new one fed from the buffer above.
   Three other placements were built and dropped:

   .. list-table::
      :header-rows: 1

      * - Bank clocks
        - Hold cells (memory class)
        - Setup after the ECO (flow)
        - Registers' clock, 5% to 95% at SS
      * - macro branch as built (before)
        - 1,475 (642)
        - +28.5 ps
        - 244.8 to 255.0 ps
      * - off the tree while it is built, then a buffer at each bank two
          levels above the nearest register leaf
        - 1,158
        - +16.3 ps
        - 235.2 to 279.5 ps
      * - the same, moved after the tree is built
        - 1,000 (30)
        - +19.0 ps
        - 257.4 to 278.3 ps
      * - two levels up the macro branch, one buffer at the banks it serves
        - 1,015
        - +17.9 ps
        - 251.1 to 263.6 ps
      * - two levels up the macro branch, the buffer at the tap
        - 1,595
        - +27.3 ps
        - far banks clocked after their registers
      * - one level up the macro branch (kept)
        - 1,293 (483)
        - +22.7 ps
        - 244.8 to 256.0 ps

   Taps high on the register tree slowed the registers under them, and
   setup on the multipliers fell with the skew.

   Clocking the top's context memories two levels ahead instead of one was
   also tried: 4,339 hold cells against 4,893, but setup fell to +11.2 ps at
   the route stage, so the top keeps one level.
4. **Threshold voltage recovery.** One top build reached 25.8% SLVT: its
   route stage resized 12,180 cells against 36 setup misses (-39.3 ps) that
   the global-route estimate showed. Both ECO stages now swap SLVT cells
   whose paths keep more than 50 ps of setup back to LVT, in rounds from the
   most slack down, while the level keeps 20 ps (top) or 22 ps (slice) of
   setup, or its own worst slack where that is lower. On that build the
   top went from 25.8% to 12.1% SLVT with setup from +39.8 to +20.0 ps.
5. **Flat timing.** The flat check now reads the sequential cells without
   the clock gate arc's condition and fails if a scan flop is untimed at the
   input that the mode selects. It failed as it should with ``apb_clk`` held
   low (``tests/cases/flat_timing_unclocked.sdc``: 398 flops untimed).

The first builds with change 1 failed equivalence at the slice::

   Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: u_banks.g_lane[2].g_slot[0].g_side[0].u_bank.g_single.u_macro.wd_in[26]

The new stitch had moved a chain's end together with the buffers in front of
the scan output, and one of them also drove logic, which then followed the
new last flop. A buffer whose output drives anything but the path to the
port now stays where it is, and both levels prove equal to the RTL.

Results
-------

The figures after are those of the release run of commit 4c15597 (release
1.1): ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone with an
empty build folder, 6,817 s, SIGNOFF PASS at both levels and every project
check passing. Its layouts and figures are identical to those of the same
run on commit 0006743 before it, which differs only in the two recorded cell
areas. Before is release 1.0. Hold
cells are ``make hold-count`` on the final DEF; timing, area, power, clock,
wire and IR figures are sign-off's; SLVT is ``make check-vt``; flat timing is
``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Top 1.0
     - Top 1.1
   * - hold-repair cells
     - 3,062
     - 1,323 (-57%)
     - 16,404
     - 4,511 (-72%)
   * - of them scan, memory, boundary, register
     - 1,694, 617, 530, 221
     - 17, 531, 517, 258
     - 10,939, 892, 1,126, 3,447
     - 21, 639, 1,048, 2,803
   * - their area
     - 243.9 um2
     - 106.2 um2
     - 1,356.5 um2
     - 368.0 um2
   * - cell area (ceiling 7,600 and 16,740)
     - 7,599.0 um2
     - 7,430.1 um2
     - 16,732.6 um2
     - 15,663.7 um2
   * - placed cells
     - 52,591
     - 49,998
     - 110,262
     - 97,753
   * - power at TT (ceiling 83.0 and 364.0)
     - 82.94 mW
     - 82.60 mW
     - 363.78 mW
     - 362.17 mW
   * - setup at SS, both modes' worst
     - +23.7 ps
     - +26.9 ps
     - +15.2 ps
     - +13.1 ps
   * - hold at FF
     - +7.1 ps
     - +9.7 ps
     - +5.6 ps
     - +8.8 ps
   * - insertion delay, skew (sign-off)
     - 227 ps, 28 ps
     - 228 ps, 25 ps
     - 387 ps, 44 ps
     - 366 ps, 32 ps
   * - SLVT share
     - 18.7%
     - 7.5%
     - 17.5%
     - 7.7%
   * - wire length
     - 363,352 um
     - 357,318 um
     - 762,985 um
     - 760,151 um
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - static IR drop (VDD)
     - 0.52%
     - 0.52%
     - 1.76%
     - 1.76%
   * - flat timing, func setup SS and hold FF
     -
     -
     - +5.7, +5.7 ps
     - +11.8, +9.1 ps
   * - flat timing, shift setup SS and hold FF
     -
     -
     - +759.5, +5.7 ps
     - +751.2, +9.1 ps

The top's setup at sign-off came out 2.1 ps below 1.0's, within the 3 ps
allowed. Its worst path is now the feed-through from ``scan_in[31]`` on the
west edge to ``u_slice3/scan_in[7]`` in the east, timed in the functional
mode against the port budgets. In the slice's slow view the setup at
``scan_in[5]``, ``[6]`` and ``[7]`` went from -60.0, -54.2 and -53.2 ps to
+7.9, +1.6 and -21.9 ps (first table point), since the walk gives those
chains a first flop further from their pins; the other five moved by -10 to
+12 ps. Starting each piece at the flop nearest its chain's head would win
this back; it was not tried. In 1.0 the worst path was in the ingress
multiplier, and the worst hold a scan input (+5.6 ps); now it is the APB
write data into its register (+8.8 ps).

The record check failed on the
new cell areas (7,430.1 against 7,599, and 15,664 against 16,733, beyond 2%),
and with it the top's ``levels``, which needs the slice's run to pass; both
cell areas were recorded with ``--record`` on that build, and every other
figure lay within 2%. After the release, every recorded figure of both
levels was recorded again with ``--record`` from the release build, and
``runs/signoff.csv`` now holds the release run's figures.

``make handoff handoff-readback`` after the release run (753 s) failed on two
of its 16 slacks::

   ivs_engine     func   SS     setup      19.263     13.139  +6.124 DIFFERS
   ivs_engine     func   FF     setup     248.847    247.432  +1.415 DIFFERS

The other 14 agreed within 0.13 ps. The top's sign-off reads the slice's
timing views that the flow writes from its own extraction, and the hand-off
writes the slice's views from sign-off's extraction; with the worst path now
ending at a slice scan input, the two views show. The item stands in
``signoff/pending``. The flow's views were then written from the same
extraction as sign-off's, and release 1.1 was run again at commit 93741a7
(2026-12-22-slice-view-wires).

Not checked: the register class at the top has no fix (the tree builder's
branches, not the stitch, decide it); the boundary class rests on the port
budgets, which were not changed; the variants were judged after the ECO in
the flow, not in sign-off.
