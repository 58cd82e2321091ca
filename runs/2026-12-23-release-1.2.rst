Release 1.2: the slice, release 1.1's top and revision 2 from one clean checkout
================================================================================

This run takes commit 77bef18 from a clean clone with an empty build folder
and makes everything with one command, then the hand-off views in the same
build:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8
   make handoff handoff-readback THREADS=8

The first rebuilt the kit, synthesized and laid out the slice and release
1.1's top to GDS, applied the revision-2 patches, synthesized the patched top,
ran the cone search and the ECO on 1.1's final top, streamed its GDS, ran the
whole sign-off of the three configurations with the release bars, and then
the project's checks on both tops. It exited 0 after 5,482 s (1 h 31 min) on
15 cores. Sign-off's ``lock`` check reads N/A in a clone outside the project
folder, because the locked files sit beside the project, so ``signoff lock``
was run in the project's own folder on the same commit, where it passed with
83 locked files unchanged.

Verdicts
--------

.. code-block:: text

   figures: bench_pricing_cycles=2181 synth_cells=44911 die_area_um2=17707 core_area_um2=17397 cell_area_um2=7430.1 wire_length_um=3.5732e+05 power_mw=82.597 period_ns=0.937 setup_slack_ns=0.02688 hold_slack_ns=0.009725 ...
   SIGNOFF PASS lattice_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_pricing_cycles=2181 bench_feedback_cycles=45 synth_cells=85650 die_area_um2=1.0807e+05 core_area_um2=1.0508e+05 cell_area_um2=15722 wire_length_um=7.6385e+05 power_mw=362.65 period_ns=0.937 setup_slack_ns=0.018039 hold_slack_ns=0.006235 ...
   SIGNOFF PASS ivs_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: bench_pricing_cycles=2181 bench_feedback_cycles=45 synth_cells=85168 die_area_um2=1.0807e+05 core_area_um2=1.0508e+05 cell_area_um2=15741 wire_length_um=7.677e+05 power_mw=362.68 period_ns=0.937 setup_slack_ns=0.018182 hold_slack_ns=0.007071 ...
   SIGNOFF PASS ivs_engine_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check passed in all three: every main figure lay within 2% of
``runs/signoff.csv``, whose rows come from the runs of 3821643 and 97a272e.
The three final DEFs are byte for byte those of the project's work-tree
build. Revision 2's ``frozen`` check passed its 7 items, with the 32 removed
cells and the 12 new flops' clock pins under ``except``, and its goals gave
``cells_moved`` 0, ``cells_added`` 215 and ``nets_rerouted`` 581. Its IR drop
was 1.755% (VDD) and 1.546% (VSS), as 1.1's.

The project's checks on release 1.1's top and then on revision 2's, in the
order that make ran them:

.. code-block:: text

   floorplan and scan: PASS (0 failed)
   SLVT share: PASS
   withdrawn shape: PASS
   hold cells: ivs_engine final, 5100 cells, 414.28 um2
   lattice_slice: SCAN PASS, 8 chains, 1250 shift cycles
   ivs_engine: SCAN PASS, 40 chains, 1586 shift cycles
   flat timing func SS setup: WNS 17.2 ps, TNS 0.0 ps; into the slices 295.3 ps, out of them 424.0 ps
   flat timing func FF hold: WNS 5.7 ps, TNS 0.0 ps; into the slices 60.4 ps, out of them 15.5 ps
   flat timing shift SS setup: WNS 748.2 ps, TNS 0.0 ps; into the slices 4190.7 ps, out of them 9483.9 ps
   flat timing shift FF hold: WNS 5.7 ps, TNS 0.0 ps; into the slices 64.4 ps, out of them 50.4 ps

   floorplan and scan: PASS (0 failed)
   ok   build/ivs_engine_eco1/final.def: 98451 cells, LVT 87477, SLVT 10974 (11.1%), other 0
   withdrawn shape: PASS
   south pins: 391 pins on the south edge of build/ivs_engine_eco1/final.def in the order of flow/ivs_engine/south_pins.txt
   hold cells: ivs_engine final, 5157 cells, 418.52 um2
   ivs_engine: SCAN PASS, 40 chains, 1586 shift cycles
   flat timing func SS setup: WNS 17.2 ps, TNS 0.0 ps; into the slices 295.0 ps, out of them 424.4 ps
   flat timing func FF hold: WNS 5.2 ps, TNS 0.0 ps; into the slices 60.5 ps, out of them 15.3 ps
   flat timing shift SS setup: WNS 556.6 ps, TNS 0.0 ps; into the slices 4192.6 ps, out of them 9483.9 ps
   flat timing shift FF hold: WNS 5.2 ps, TNS 0.0 ps; into the slices 64.0 ps, out of them 50.4 ps
   BENCH PASS

The last line is the four-state run on the patched copy. The equivalence
proofs of both levels' final netlists, and of revision 2's final netlist
against the patched RTL, each ended equivalent with exit 0. The chains of
revision 2 hold 11 x 1,073 and 28 x 1,074 ``core_clk`` flops
across both levels and 411 ``apb_clk`` flops on chain 39.

Mutants
-------

Each configuration drew its own mutants. The slice caught 29 of 30 general
mutants and 19 of 20 in control logic, with its two survivors of the earlier
runs. Release 1.1's top caught 28 of 30 and 15 of 20 (75%), with
``ivs_constants.sv:108`` drawn again among its survivors. Revision 2's top
caught 27 of 30 and 16 of 20 (90% and 80%, against bars of 85 and 70). Its
draw took ``slice_seed.sv:80`` (caught) in place of ``ivs_constants.sv:108``,
and its survivors are the seven of ``doc/verification.rst``, the bundle's
launch stuck at 1 among them.

Hand-off read-back
------------------

.. code-block:: text

   level          mode   corner check   read back   sign-off    diff
   ivs_engine     func   SS     setup      18.293     18.182  +0.111 ok
   ivs_engine     func   SS     hold       23.925     24.897  -0.972 ok
   ivs_engine     func   FF     setup     236.246    236.280  -0.034 ok
   ivs_engine     func   FF     hold        7.068      7.071  -0.003 ok
   ivs_engine     shift  SS     setup     591.399    591.399  +0.000 ok
   ivs_engine     shift  SS     hold       23.925     24.897  -0.972 ok
   ivs_engine     shift  FF     setup     759.446    759.446  -0.000 ok
   ivs_engine     shift  FF     hold        7.068      7.071  -0.003 ok
   handoff-readback: 8 slacks within 1.0 ps of sign-off

The slice's and release 1.1's top's views read back 16 of 16 slacks within
0.13 ps.

Revision 2's SS hold reads 0.972 ps lower on the views. Its worst path runs
from ``apb_pwdata[12]`` into ``u_apb_regs.tolerance[12]``, whose input delay
refers to the clock arrival at a register chosen as the one nearest the mean
arrival. The hand-off SDC, written by the router's timer, names
``u_apb_regs.sigma_lo[1]``, which the clock reaches at 224.8 ps at SS, and
sign-off names ``u_config_sync.bundle_q[90]``, reached at 225.8 ps. In
release 1.1 both named the same ``apb_clk`` register. Why the two timers
choose differently in revision 2 was not traced. The
constraints and the hand-off scripts belong to the frozen design, so the
difference stays, within the 1 ps bound.

DRC
---

Sign-off's DRC ran its default draw, 38 of the slice's 189 windows and 226 of
the top's 1,128, and found nothing that it judges. Revision 2's draw shows 11
markers of GATE.S.1 at (124.72 to 124.81, 27.79 to 28.10) um, where the ECO's
AO332x1 ``eco1__139609_`` abuts a filler. The rule is one that stock blocks
break too, so sign-off counts it with the other stock markers and does not
judge it. Release 1.1's draw has none.

Two more draws of the DRC windows (``signoff run ... --only drc --seed 1``
and ``--seed 2``, each with its own ``--out``) ran on the same GDS files of
revision 2's top and of the slice, and passed: 226 and 38 windows each, with
nothing judged. The draws overlap. Counted from the windows' contents, the
three draws together checked 78 of the slice's 189 windows and about 310 of
the top's 1,128 (a few windows of the top may be merged by that count). The
other windows were not checked, and no draw ran on release 1.1's top.

TT read-back
------------

The read-back sessions at SS and FF were then joined by TT at both levels
(``mk/handoff.mk`` and ``mk/eco_checks.mk`` of the next commit, run on the
same build). Sign-off times TT as well, so its report has the slacks to
compare:

.. code-block:: text

   ivs_engine     func   TT     setup     164.606    164.534  +0.072 ok
   ivs_engine     func   TT     hold       14.707     14.775  -0.068 ok
   ivs_engine     shift  TT     setup     698.106    698.106  -0.000 ok
   ivs_engine     shift  TT     hold       14.707     14.775  -0.068 ok
   handoff-readback: 12 slacks within 1.0 ps of sign-off
   ...
   lattice_slice  func   TT     setup     150.853    150.474  +0.379 ok
   lattice_slice  func   TT     hold       17.376     17.376  -0.000 ok
   ivs_engine     func   TT     setup     165.596    164.602  +0.994 ok
   ivs_engine     func   TT     hold       13.707     13.726  -0.019 ok
   handoff-readback: 24 slacks within 1.0 ps of sign-off

The first block is revision 2, the second the slice and release 1.1's top
(shift rows left out here). Release 1.1's functional setup at TT reads
0.994 ps better on the views, just inside the bound. Its path was not traced.
