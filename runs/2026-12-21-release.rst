Release 1.0: one sign-off run of both levels from a clean checkout
=================================================================

Both levels had passed whole sign-off runs before, but on layouts of two
commits built step by step in one work tree. This run takes commit d89fb93
from a clean clone with an empty build folder, and makes everything with one
command:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release
   make handoff handoff-readback

The first rebuilt the kit, synthesized and laid out both levels to GDS on
eight threads, ran the whole sign-off of the slice and then of the top with
the release bars (nothing may be open, every check runs), and then the
project's checks on the final stage. It exited 0 after 6,726 s (1 h 52 min)
on a machine that ran two DRC runs beside it. The outline goals on
``die_area_um2`` were in the locked limits.

Verdicts
--------

.. code-block:: text

   figures: bench_pricing_cycles=2181 synth_cells=44911 die_area_um2=17707 core_area_um2=17397 cell_area_um2=7599 wire_length_um=3.6335e+05 power_mw=82.945 period_ns=0.937 setup_slack_ns=0.023678 hold_slack_ns=0.007094 ...
   SIGNOFF PASS lattice_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_pricing_cycles=2181 bench_feedback_cycles=45 synth_cells=85650 die_area_um2=1.0807e+05 core_area_um2=1.0508e+05 cell_area_um2=16733 wire_length_um=7.6298e+05 power_mw=363.78 period_ns=0.937 setup_slack_ns=0.015181 hold_slack_ns=0.005635 ...
   SIGNOFF PASS ivs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed at both levels: every main figure lay within 2%
of ``runs/signoff.csv``. The layouts repeated exactly at eight threads: both
final DEFs are byte for byte those of the work-tree builds that the figures
were recorded from (the slice of ad69a71 and the top of 9a7132f).

The project's checks, in the order that make ran them:

.. code-block:: text

   floorplan and scan: PASS (0 failed)
   SLVT share: PASS
   withdrawn shape: PASS
   south pins: 391 pins on the south edge of build/ivs_engine/final.def in the order of flow/ivs_engine/south_pins.txt, x from 8.172 to 460.716 um
   fourstate: exit 0, 0 s, log build/fourstate/run.log
   lattice_slice: SCAN PASS, 8 chains, 1250 shift cycles
   ivs_engine: SCAN PASS, 40 chains, 1586 shift cycles
   flat timing func SS setup: WNS 5.7 ps, TNS 0.0 ps; into the slices 299.3 ps, out of them 391.8 ps
   flat timing func FF hold: WNS 5.7 ps, TNS 0.0 ps; into the slices 46.1 ps, out of them 23.9 ps
   flat timing shift SS setup: WNS 759.5 ps, TNS 0.0 ps; into the slices 4295.6 ps, out of them 9584.3 ps
   flat timing shift FF hold: WNS 5.7 ps, TNS 0.0 ps; into the slices 51.7 ps, out of them 24.9 ps
   equiv lattice_slice: netlist_noscan.v against the RTL, exit 0, 20 s
   equiv ivs_engine: netlist_noscan.v against the RTL, exit 0, 45 s

Figures against the earlier runs
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, ad69a71
     - Top, 896cf21
     - Slice, release
     - Top, release
   * - setup, func SS
     - +23.7 ps
     - +20.5 ps
     - +23.7 ps
     - +15.2 ps
   * - setup, shift SS
     - +3,653.8 ps
     - +660.5 ps
     - +3,653.8 ps
     - +768.5 ps
   * - hold, FF (both modes)
     - +7.1 ps
     - +5.4 ps
     - +7.1 ps
     - +5.6 ps
   * - static drop, worse rail (estimate)
     - 0.52%
     - 1.76%
     - 0.52%
     - 1.76%
   * - power at TT (estimate)
     - 82.9 mW
     - 364.7 mW
     - 82.9 mW
     - 363.8 mW
   * - cell area
     - 7,599 um2
     - 16,861 um2
     - 7,599 um2
     - 16,733 um2
   * - wire length
     - 363,352 um
     - 867,838 um
     - 363,352 um
     - 762,985 um
   * - mutants caught, general and control
     - 97%, 95%
     - 93%, 70%
     - 97%, 95%
     - 93%, 75%
   * - lines and branches covered
     - 100%, 100%
     - passed, not kept
     - 100%, 100%
     - 99.5%, 97.6%
   * - ``core_clk`` scan chains (flops)
     - 737/738
     - 2,609/2,610
     - 1,073/1,074 across both levels
     - (same chains)

The top's figures moved with the balanced scan chains and the memories'
clock (runs/2026-12-21-scan-balance.rst). Power and IR drop rest on the
stated SRAM power, and the memory paths on the SRAMs' typical view with a
10% derate, so those figures are estimates.

DRC windows
-----------

Sign-off's DRC checks a fifth of the die's 10 um windows in each run. On the
release layout we ran the check twice more at each level with other seeds,
each with its own output folder, beside the release run:

.. code-block:: sh

   signoff run signoff/lattice_slice.toml --only drc --seed 2 --out ...
   signoff run signoff/ivs_engine.toml --only drc --seed 3 --out ...

.. list-table::
   :header-rows: 1

   * - Level
     - Windows in the die
     - Each run
     - Seeds run
     - Distinct windows checked
     - Result
   * - ``lattice_slice``
     - 189
     - 38
     - default, 2, 3
     - 76
     - no violation in any run
   * - ``ivs_engine``
     - 1,128
     - 226
     - default, 2, 3
     - 317
     - no violation in any run

The distinct windows were counted from the clipped GDS that each run leaves
for each window: a window is named by the 10 um tile that holds the centre
of the box that most of its layers share, which gave every run its full
count (38 and 226). The seeds overlap far more than independent draws would
(12 to 17 shared slice windows a pair against about 8, and 164 to 168 shared
top windows a pair against about 45), so three runs covered 40% of the slice
and 28% of the top (317 windows). The rest of each die was not checked.

Not checked
-----------

- The DRC windows that no seed drew.
- The SRAMs' own timing and power beyond their typical view and stated
  power, which the kit does not give.
- The hand-off views at TT, which the read-back does not time.
