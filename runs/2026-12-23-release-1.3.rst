Release 1.3: five configurations from one clean checkout
========================================================

This run takes commit 6eb024f from a clean clone with an empty build folder
and makes everything with one command, then the hand-off views in the same
build:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8
   make handoff handoff-readback THREADS=8

The first rebuilt the kit, synthesized and laid out the slice and release
1.1's top to GDS, made revision 2 on it, placed the spares and routed their
ties (the spare base), made revision 3 on the spare base by the metal-only
ECO, streamed every GDS, and ran the whole sign-off of the five
configurations with the release bars, then the project's checks on all four
tops. It exited 0 after 8,749 s (2 h 26 min) on 15 cores, with an empty
HOME.

A first start of the same command with ``--record`` added was refused by
sign-off before any check ran, because a release run compares its figures
with the record and may not write it. The build folder was emptied and the
run above was started again. Sign-off's ``lock`` check reads N/A in a clone
outside the project folder, so ``signoff lock`` was run in the project's own
folder on the same commit, where it passed with 93 locked files unchanged.

Verdicts
--------

.. code-block:: text

   figures: bench_pricing_cycles=2181 synth_cells=44911 die_area_um2=17707 core_area_um2=17397 cell_area_um2=7430.1 wire_length_um=3.5732e+05 power_mw=82.597 period_ns=0.937 setup_slack_ns=0.02688 hold_slack_ns=0.009725 ...
   SIGNOFF PASS lattice_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=85650 ... cell_area_um2=15722 wire_length_um=7.6385e+05 power_mw=362.65 period_ns=0.937 setup_slack_ns=0.018039 hold_slack_ns=0.006235 ...
   SIGNOFF PASS ivs_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... synth_cells=85168 ... cell_area_um2=15741 wire_length_um=7.677e+05 power_mw=362.68 period_ns=0.937 setup_slack_ns=0.018182 hold_slack_ns=0.007071 ...
   SIGNOFF PASS ivs_engine_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   figures: ... synth_cells=85168 ... cell_area_um2=15899 wire_length_um=7.6904e+05 power_mw=362.68 period_ns=0.937 setup_slack_ns=0.018156 hold_slack_ns=0.007054 ...
   SIGNOFF PASS ivs_engine_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults
   figures: ... synth_cells=84788 ... cell_area_um2=15899 wire_length_um=7.7025e+05 power_mw=362.68 period_ns=0.937 setup_slack_ns=0.01635 hold_slack_ns=0.007079 ...
   SIGNOFF PASS ivs_engine_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check passed in all five. The rows of the spare base and
revision 3 then came from the first tie route (runs of 03b9ab2 and
27dd8a2), and every main figure still lay within 2% of them. The final DEFs
of the spare base and revision 3 are byte for byte those of the project's
work-tree build of 09a0b28, and revision 2's is that of release 1.2's run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2
     - Spare base
     - Revision 3
   * - setup at SS, functional
     - +18.182 ps
     - +18.156 ps
     - +16.350 ps
   * - hold at FF, functional
     - +7.071 ps
     - +7.054 ps
     - +7.079 ps
   * - setup at SS, shift
     - +591.4 ps
     - +591.3 ps
     - +591.3 ps
   * - cell area, power at TT with the slices (estimate)
     - 15,741 um2, 362.68 mW
     - 15,899 um2, 362.68 mW
     - 15,899 um2, 362.68 mW
   * - wire length
     - 767,700 um
     - 769,044 um
     - 770,252 um
   * - static drop of the worse rail (estimate)
     - 1.755%
     - 1.755%
     - 1.755%
   * - frozen items, goals
     - 7 of 7, 8 of 8
     - 8 of 8, 10 of 10
     - 18 of 18, 10 of 10
   * - cells added, removed, resized, moved
     - 215, 32, 0, 0
     - 1,280, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 581
     - 80
     - 60

The spare base lies 0.026 ps (setup) and 0.017 ps (hold) below revision 2,
inside its 1 ps, and revision 3 lies 1.806 ps below the spare base in setup
and 0.025 ps above it in hold, inside its 3 ps. The worst setup path of both runs from the input port
``quote_valid`` into ``u_ingress.u_holding_gate.u_gate``, and its input delay
refers to the register whose clock arrival lies nearest the mean. Sign-off's
resolved constraints name ``u_feedback.retire_price[0]`` on the spare base
and ``u_scheduler.g_entry[55].entry_q[1]`` on revision 3, so the path's
slack moves with the difference of those two clock arrivals. The 1.8 ps was
not split further into that and the path's own delay. The spare base's frozen check
allowed its 80 spare flops under ``except`` in logic and clock tree. Revision
3's kept ports, pins, pin order, outline, placement, base layers, clock tree
and every layer from M5 to M9 and V4 to V9.

Project checks
--------------

Every check of ``make signoff`` passed on release 1.1's top, revision 2,
the spare base and revision 3. The lines of the two new tops, in the order
that make ran them:

.. code-block:: text

   ok   ivs_engine: top region utilization with spares 64.0% (157 um2 of spares and ties), target 63%
   ok   ivs_engine: 80 spare flops (spare_*) off the chains, clock pins tied low (0 not)
   floorplan and scan: PASS (0 failed)
   ok   build/ivs_engine_spares/final.def: 99731 cells, LVT 88757, SLVT 10974 (11.0%), other 0
   withdrawn shape: PASS
   south pins: 391 pins on the south edge of build/ivs_engine_spares/final.def in the order of flow/ivs_engine/south_pins.txt
   hold cells: ivs_engine final, 5157 cells, 418.52 um2
   ivs_engine: SCAN PASS, 40 chains, 1586 shift cycles
   flat timing func SS setup: WNS 17.2 ps, TNS 0.0 ps; into the slices 295.0 ps, out of them 424.4 ps
   flat timing func FF hold: WNS 5.2 ps, TNS 0.0 ps; into the slices 60.5 ps, out of them 15.3 ps
   flat timing shift SS setup: WNS 556.5 ps, TNS 0.0 ps; into the slices 4191.6 ps, out of them 9483.9 ps
   flat timing shift FF hold: WNS 5.2 ps, TNS 0.0 ps; into the slices 64.1 ps, out of them 50.4 ps
   equiv ivs_engine: netlist_noscan.v against the RTL, exit 0, 24 s

   floorplan and scan: PASS (0 failed)
   ok   build/ivs_engine_eco2/final.def: 99731 cells, LVT 88757, SLVT 10974 (11.0%), other 0
   withdrawn shape: PASS
   south pins: 391 pins on the south edge of build/ivs_engine_eco2/final.def in the order of flow/ivs_engine/south_pins.txt
   hold cells: ivs_engine final, 5157 cells, 418.52 um2
   ivs_engine: SCAN PASS, 40 chains, 1586 shift cycles
   flat timing func SS setup: WNS 17.2 ps, TNS 0.0 ps; into the slices 295.0 ps, out of them 424.4 ps
   flat timing func FF hold: WNS 5.1 ps, TNS 0.0 ps; into the slices 60.5 ps, out of them 15.3 ps
   flat timing shift SS setup: WNS 556.5 ps, TNS 0.0 ps; into the slices 4192.2 ps, out of them 9483.9 ps
   flat timing shift FF hold: WNS 5.1 ps, TNS 0.0 ps; into the slices 64.0 ps, out of them 50.4 ps
   equiv ivs_engine: netlist_noscan.v against the RTL, exit 0, 24 s
   four-state run: 2564 core and 239 APB edges judged, errors 0
   BENCH PASS
   43 layers compared, 6 differ: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0)
   PASS only M1 M2 M3 M4 V1 V2 V3 differ

The last lines are the four-state run on revision 3's patched copy and the
mask check of revision 3's GDS against the spare base's. Release 1.1's top
and revision 2 gave the lines of release 1.2's run again (flat functional
setup +17.2 ps on both, hold +5.7 and +5.2 ps, 1,586 shift cycles, hold
cells 5,100 and 5,157).

Mutants
-------

Each configuration drew its own mutants. The slice caught 29 of 30 general
mutants and all 20 in control logic. Release 1.1's top caught 28 of 30 and
15 of 20 (75%). Revision 2, the spare base and revision 3 share the
revision-2 or revision-3 RTL and each caught 27 of 30 and 16 of 20 (90% and
80%, against bars of 85 and 70). Their survivors are the seven of
``doc/verification.rst``. The draws did not take the new ``market != '0``
term or ID bit 0.

Record rows
-----------

Sign-off writes ``runs/signoff.csv`` only in a run of its own. On the
release build, ``signoff run signoff/ivs_engine_spares.toml --only
slack,routing,power,placement --record`` and the same for
``ivs_engine_eco2`` (each with its own ``--out``) renewed the figures that
those checks give. Every renewed figure equals the release run's: setup,
hold, wire length, power, cell, core and die area. Bench cycles, synthesized
cells, endpoints and exceptions were unchanged from the earlier rows and
equal to the release run's figures.

Hand-off read-back
------------------

``make handoff handoff-readback`` exited 0 after 1,862 s. Every
configuration's views read back within 1 ps of its sign-off run:

.. code-block:: text

   level          mode   corner check   read back   sign-off    diff
   ivs_engine     func   SS     setup      18.156     18.156  +0.000 ok
   ivs_engine     func   FF     hold        7.054      7.054  -0.000 ok
   ivs_engine     shift  FF     setup     759.417    759.416  +0.001 ok
   handoff-readback: 12 slacks within 1.0 ps of sign-off
   ...
   ivs_engine     func   SS     setup      16.351     16.350  +0.000 ok
   ivs_engine     func   FF     hold        7.079      7.079  -0.000 ok
   handoff-readback: 12 slacks within 1.0 ps of sign-off
   ...
   ivs_engine     func   TT     setup     165.596    164.602  +0.994 ok
   handoff-readback: 24 slacks within 1.0 ps of sign-off

The blocks are the spare base, revision 3, and the slice with release 1.1's
top (a few rows of each shown). Revision 2's 12 slacks all read back within
0.001 ps as well. In release 1.2 its SS hold read 0.972 ps low, and with the
hand-off SDC now taking sign-off's port-delay reference register that
difference is gone. Release 1.1's functional setup at TT still reads
0.994 ps better on the views, as in release 1.2, and was not traced in
this run. It was traced afterwards to the port-delay reference register of
the hand-off SDC and fixed (``2026-12-23-handoff-reference-pins``).

DRC
---

Sign-off's DRC ran its default draw on each GDS, 38 of the slice's 189
windows and 226 of the top's 1,128 for each of the four tops, and found
nothing that it judges. A second draw on the same GDS files of the spare
base and revision 3 (``signoff run ... --only drc --seed 1``, each with its
own ``--out``) also passed, 226 windows each in about 24 minutes, with
246,352 and 246,398 markers in the 16 stock rules and none judged. The two
draws overlap, their union was not counted, and the windows outside them
were not checked.
