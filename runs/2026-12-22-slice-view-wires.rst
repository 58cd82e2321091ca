Slice views on sign-off's wires
===============================

The hand-off read-back after the release run of commit 4c15597 failed on two
of its 16 slacks, both the top's functional setup::

   ivs_engine     func   SS     setup      19.263     13.139  +6.124 DIFFERS
   ivs_engine     func   FF     setup     248.847    247.432  +1.415 DIFFERS

The top's worst path at SS ran from ``scan_in[31]`` to
``u_slice3/scan_in[7]``. The read-back session and sign-off read the same top
netlist, SPEF and constraints, and only the slice's Liberty differed. The
top's sign-off reads the views that the flow writes after the slice's final
stage, and those came from the layout tool's own extraction. The hand-off's
slice views are written on sign-off's SPEF.

Cause
-----

The layout tool's extraction of the final slice held 67.57 pF of wire
capacitance over 57,290 nets, against 62.25 pF in sign-off's extraction
(8.5% more). On the net of ``scan_in[7]`` it gave 1.556 fF against 1.441 fF,
split into equal segments and coupled to one neighbour, where sign-off's
couples to 24 nets. The setup table of ``scan_in[7]`` in the slow view was
7.9 ps higher at its first point (-21.86 ps against -29.76 ps), which is the
difference that the read-back saw on the path into that pin. Sign-off
extracts with the open extraction, the platform's rules file and the
cuts' resistances set to the kit's values, because the technology LEF gives
the cuts none.

Fix
---

``flow/lattice_slice/extract.tcl`` extracts the slice's final DEF in the
open tool in the same way, and the three views read that SPEF (commit
fc885be). On the slice of 4c15597 the new SPEF equalled sign-off's after its
header lines (``cmp``), and the slow and fast views equalled the hand-off
views byte for byte. The views changed, so the top was laid out again from
its floorplan. The slice's layout is unchanged. A scratch build of the top
(all stages in about six minutes on eight threads) gave 98,268 cells and
15,722.5 um2 of cell area in its final DEF, 5,100 hold cells, setup +20.2 ps
and hold +3.2 ps in the flow's ECO report. That was judged close enough to
the recorded figures for the record check, and the release run was started
from commit 93741a7 without a sign-off of the scratch build.

Release run
-----------

From a clean clone of 93741a7 with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` ran 7,049 s and gave SIGNOFF PASS at
both levels, and every project check passed. ``make handoff
handoff-readback`` then ran 1,013 s and passed::

   ivs_engine     func   SS     setup      18.142     18.039  +0.103 ok
   ivs_engine     func   FF     setup     236.169    236.102  +0.067 ok
   handoff-readback: 16 slacks within 1.0 ps of sign-off

The slice's figures are those of 4c15597. The top against 4c15597 and
release 1.0:

.. list-table::
   :header-rows: 1

   * - Top
     - 1.0 (d89fb93)
     - 4c15597
     - 93741a7
   * - hold-repair cells (``make hold-count``)
     - 16,404
     - 4,511
     - 5,100 (-69% against 1.0)
   * - by class: scan, memory, boundary, register
     - 10,939, 892, 1,126, 3,447
     - 21, 639, 1,048, 2,803
     - 27, 678, 1,491, 2,904
   * - cell area (sign-off)
     - 16,733 um2
     - 15,664 um2
     - 15,722 um2
   * - power at TT (sign-off, estimate)
     - 363.78 mW
     - 362.17 mW
     - 362.65 mW
   * - setup at SS, hold at FF (sign-off)
     - +15.2 ps, +5.6 ps
     - +13.1 ps, +8.8 ps
     - +18.0 ps, +6.2 ps
   * - worst setup path
     - ingress multiplier
     - ``scan_in[31]`` to ``u_slice3/scan_in[7]``
     - ``quote_valid`` to the ingress holding gate's enable
   * - flat timing, func setup and hold
     - +5.7 ps, +5.7 ps
     - +11.8 ps, +9.1 ps
     - +17.2 ps, +5.7 ps
   * - insertion delay at SS, skew (sign-off)
     - 387 ps, 44 ps
     - 366 ps, 32 ps
     - 392 ps, 49 ps
   * - SLVT share
     - 17.5%
     - 7.7%
     - 11.2%
   * - wire length (sign-off)
     - 762,985 um
     - 760,151 um
     - 763,851 um
   * - router DRC, sign-off DRC (default draw)
     - 0, clean
     - 0, clean
     - 0, clean (226 of 1,128 windows)

The top's tree changed with the new views. At the clock stage the slices'
clock pins were reached at 149.8 to 160.0 ps with slews of 27.6 to 38.2 ps
(139.3 to 150.4 ps and 14.6 to 20.6 ps before), and the slow view's clock
tree path rose by 3.3 ps at its first point. The top's registers followed
them, from a mean of 395.4 ps to 417.4 ps. The boundary class grew by 443
cells, 385 of them on flops fed from input ports, whose hold now sees the
later register clock against the fixed port budget. The port registers of
``core_clk`` spread 32.2 ps about their mean at SS (19.5 ps before, at most
46.9 ps allowed). We did not look further
at why the tree builder drove the slice pins more weakly, and the SLVT share
rose from 7.7% to 11.2% because Vt recovery had less slack above its floor.
Each of these figures still meets its target: hold cells at 31% of 1.0's,
cell area and power below 1.0's, setup above and hold 0.6 ps above 1.0's.

Not checked: the DRC windows outside the default draw; the slice's old views
against the new ones beyond ``scan_in[7]``'s setup table; the top's TT corner
in the read-back.
