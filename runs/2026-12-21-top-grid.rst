The top's grid under four slices
================================

The top's first whole sign-off run with each slice loaded at its own run's
power (commit ad69a71) passed every check but the IR drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2017 s
           fail drop/VDD: 11.543 % (at most 2), 80.8 mV at u_slice0 (52.413, 128.877)
           fail drop/VSS: 7.4041 % (at most 2), 51.8 mV at u_slice3 (418.347, 128.493)

The four slices draw 332 mW of the top's 365 mW, about 3.4 W/mm2 over the
die. The grid above M6 was one 1.6 um strap of each net every 50 um on M9 and
every 25 um on M8, and each bump fed a 1.6 um point of its strap. M9 reads
0.4 ohm a square, so a 1.6 um strap has 0.25 ohm/um, and the largest branch
currents (30 mA) ran along the M9 straps next to the bumps.

Changes
-------

- M8 and M9 became a mesh of 1.7 um straps with 1 um between the nets, just
  under the rules' 2 um width limit: M8 at a 5.4 um pitch, and M9 at 50/9 um,
  so that three straps of each net run under every bump pad of that net.
- Each bump is given as a 16 um pad, nine points on the three M9 straps of its
  net under it (``scripts/bump_sources.py`` writes the list).
- After the mesh, the worst node was still the middle of a slice's M6 supply
  pin, between two M7 straps 10.8 um apart. The M7 straps now cross the slices
  every 5.4 um for each net, at 0.288 um instead of 0.544, so power keeps
  about a tenth of M7.

Results
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Grid
     - VDD drop
     - VSS drop
     - Largest branch current
     - Setup, hold after the ECO (ps)
   * - ad69a71
     - M9 1.6 um / 50 um, M8 1.6 um / 25 um, M7 0.544 um / 10.8 um
     - 11.54% (80.8 mV)
     - 7.40%
     - 29.5 mA
     - +3.0, +5.7
   * - e0b8c9e
     - M8 and M9 mesh, 16 um pads
     - 2.41% (16.9 mV)
     - 2.44%
     - 4.1 mA
     - +8.9, +5.8
   * - 896cf21
     - as above, M7 0.288 um / 5.4 um
     - 1.76% (12.3 mV)
     - 1.55%
     - 4.1 mA (VDD)
     - +9.1, +5.4

The drop of e0b8c9e was read with ``signoff run --only ir`` on a build of its
own. The figures of 896cf21 come from its whole sign-off run, which took
56 minutes on 12 cores and 13 GB:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1822 s
   PASS  drc          3 of 3 items passed, 3335 s
           note: the deck ran on 226 of the die's 1128 windows; --seed draws others
   figures: ... power_mw=364.72 period_ns=0.937 setup_slack_ns=0.020509 hold_slack_ns=0.005437 ...
   SIGNOFF PASS ivs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The same layout passes flat timing across both levels (setup +9.1 ps at SS,
hold +5.4 ps at FF), equivalence, the scan shift simulation and the
floorplan and SLVT checks (18.8% at the top).

In the run of e0b8c9e the worst node took 3.3 mA, about a 37th of the
slice's 118 mA, and the slice has 37 VDD pins, so the solver seems to give
each supply pin its share at the pin's middle. A slice draws its current all
along its M6 straps, so this overstates the drop along a pin. We did not model
the pins in more detail.

Not checked here
----------------

The drop was not read with the slices at other workloads, and the bump pad
size is our assumption (the plan names the sites only).
