Release 1.4: six configurations from one clean checkout
=======================================================

This run takes commit bf31a17 from a clean clone with an empty build folder
and an empty HOME, and makes everything with one command, then the hand-off
views in the same build:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8
   make handoff handoff-readback THREADS=8

The first rebuilt the kit, both levels of release 1.1, revision 2, the spare
base, revision 3 and revision 4 to GDS, ran the whole sign-off of the six
configurations with the release bars, then the project's checks on every
top. It exited 0 after 13,346 s (3 h 42 min) on 15 cores. The five top
configurations took about 30 minutes of sign-off each, most of it in the
mutants and DRC checks. The hand-off command exited 0 after 2,795 s.

Sign-off's ``lock`` check reads N/A in a clone outside the project folder,
so ``signoff lock`` was run in the project's own folder on the same
commit, where it passed with 94 locked files unchanged and no pending row.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lattice_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ivs_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ivs_engine_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS ivs_engine_spares: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS ivs_engine_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   figures: bench_pricing_cycles=2149 bench_feedback_cycles=45 synth_cells=85885 ... cell_area_um2=15899 wire_length_um=7.7033e+05 power_mw=362.68 period_ns=0.937 setup_slack_ns=0.016349 hold_slack_ns=0.006817 ...
   SIGNOFF PASS ivs_engine_eco3: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``record`` check passed in all six. Every figure line equals the rows
of ``runs/signoff.csv``: the slice at +26.88 ps and +9.725 ps, release 1.1's
top at +18.039 and +6.235 ps, revision 2 at +18.182 and +7.071 ps, the spare
base at +18.156 and +7.054 ps, revision 3 at +16.350 and +7.079 ps and
revision 4 at +16.349 and +6.817 ps (setup at SS, hold at FF). The final
DEFs of the spare base and revisions 3 and 4 are byte for byte those of
the work-tree build in which revision 4 was made
(``2026-12-24-eco3-snapshot-reset``).

Project checks
--------------

Every check of ``make signoff`` passed on all five tops. The lines of
revision 4, in the order that make ran them:

.. code-block:: text

   floorplan and scan: PASS (0 failed)
   ok   build/ivs_engine_eco3/final.def: 99731 cells, LVT 88757, SLVT 10974 (11.0%), other 0
   withdrawn shape: PASS
   south pins: 391 pins on the south edge of build/ivs_engine_eco3/final.def in the order of flow/ivs_engine/south_pins.txt, x from 8.172 to 460.716 um
   hold cells: ivs_engine final, 5157 cells, 418.52 um2
   ivs_engine: SCAN PASS, 40 chains, 1586 shift cycles
   flat timing func SS setup: WNS 17.2 ps, TNS 0.0 ps; into the slices 295.0 ps, out of them 424.4 ps
   flat timing func FF hold: WNS 5.5 ps, TNS 0.0 ps; into the slices 60.5 ps, out of them 15.3 ps
   flat timing shift SS setup: WNS 556.5 ps, TNS 0.0 ps; into the slices 4191.2 ps, out of them 9483.9 ps
   flat timing shift FF hold: WNS 5.5 ps, TNS 0.0 ps; into the slices 64.4 ps, out of them 50.4 ps
   equiv ivs_engine: netlist_noscan.v against the RTL, exit 0, 27 s
   four-state run: 2564 core and 239 APB edges judged, errors 0
   BENCH PASS
   43 layers compared, 6 differ: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0)
   PASS only M1 M2 M3 M4 V1 V2 V3 differ
   revision 3: tb_config_sync: 345553 passed, 878 failed

The other tops gave the lines of release 1.3's run again: flat functional
setup +17.2 ps on every top, hold +5.7, +5.2, +5.2 and +5.1 ps, 1,586
shift cycles, hold cells 5,100 and 5,157.

The command did not run revision 4's unit benches, because ``make signoff``
listed only the check that the crossing bench fails on revision 3. ``make
eco3-units`` was run afterwards in the same build and passed, with
``tb_config_sync: 385158 passed, 0 failed`` and the five other units as
before. The target is in ``make signoff`` from commit 2a17f95 on.

Mutants
-------

Each configuration drew its own mutants. The slice caught 29 of 30 general
mutants and 19 of 20 in control logic. Release 1.1's top caught 28 of 30
and 15 of 20 (75%), with ``ivs_constants.sv:108`` in its draw. Revision 2
caught 27 of 30 and 15 of 20, and also drew ``ivs_constants.sv:108``. The
spare base and revisions 3 and 4 caught 27 of 30 and 16 of 20 (90% and
80%, against bars of 85 and 70). Their seven survivors are the eight of
revision 2 in ``doc/verification.rst`` less ``ivs_constants.sv:108``, which
was not drawn. In the work-tree run of revision 4 the draw had taken it
(75%). The
draws took neither the ``configured_q`` term of the snapshot select nor the
new ID bits.

Hand-off read-back
------------------

``make handoff handoff-readback`` read back all 72 slacks of the six
configurations (12 for each top and 12 for the slice) within 0.001 ps of
sign-off, against a bar of 1 ps. Revision 4's block:

.. code-block:: text

   level          mode   corner check   read back   sign-off    diff
   ivs_engine     func   SS     setup      16.349     16.349  +0.000 ok
   ivs_engine     func   FF     hold        6.817      6.817  +0.000 ok
   ivs_engine     func   TT     setup     164.747    164.747  -0.000 ok
   ivs_engine     shift  SS     setup     591.345    591.345  -0.000 ok
   ivs_engine     shift  FF     hold        6.817      6.817  +0.000 ok
   handoff-readback: 12 slacks within 1.0 ps of sign-off

DRC
---

Sign-off's DRC ran its default draw on each GDS, 38 of the slice's 189
windows and 226 of the top's 1,128 for each of the five tops, and judged
nothing. No other draw was run, and the windows outside the default draw
were not checked.
