Spare base: spare cells in revision 2's routed top
===================================================

The spare base is revision 2's final top (``build/ivs_engine_eco1/final.odb``,
as make rebuilds it) with 80 clusters of spare cells placed into it, so that a
later change can be made in the metal and via masks alone. It is revision 2
in function and is signed off as such, with revision 2's design list, bench
and synthesis (``signoff/ivs_engine_spares.toml``). The stage is
``eco/zero_price/spares.tcl`` with its site search in ``spare_sites.tcl``,
the plan comes from ``spare_plan.py``, and the held-wire routing from
``held_route.tcl`` and ``splice_def.py``. ``make spares-layout`` runs it in
one layout session of 44 s on 8 threads, and two runs gave the same final
DEF byte for byte.

What was placed
---------------

The specification (Spare cells) derives the mix and the count. In short:

- 80 clusters of 16 cells, 1,280 cells and 157.5 um2, which is 1.00% of the
  top's 15,741.5 um2 of logic. A cluster holds two each of INVx1, NAND2x1
  and NOR2x1, one each of NAND4xp75, NOR4xp75, AOI21x1, OAI21x1, AOI22x1,
  OAI22x1, XOR2x2, BUFx4 and DFFHQNx1, and a TIELOx1, all LVT.
- 68 clusters on a 20 um grid at origin (4, 7 um), two more at the east end
  of the south band, and 10 beside the control units by register weight
  (APB registers and configuration synchronizer 2 each, ingress 2, constants,
  scheduler, secant and egress 1 each).
- 80 tie nets ``spare_cNN_tielo`` of 37 loads each (every spare input, the
  flop's clock and data included), 1,218 um of wire on M2 to M4. Outputs are
  open, and spares and ties are ``dont_touch``.
- Of the 169,953 fillers removed first, 164,164 went back under their own
  names and places, and 774 new ones fill the gaps.

Measured on the final layout, every point of the top's logic region has each
gate kind within 13.7 to 15.9 um and a spare flop within 18.0 um.

Routing the ties with every other wire held
-------------------------------------------

Revision 2's ECO let the router move neighbouring wires: sign-off counted 581
rerouted nets for 410 nets whose wiring the ECO removed. Here only the tie
nets are routed. In a scratch design read from the DEF, every other signal
net becomes a special net whose shapes are its present wires, the tie nets
are routed with M4 on top, and their wiring is spliced into the stage's DEF,
which the stage reads back. Holding 107,000 nets takes about 3 s and routing
the 80 ties about 8 s.

Held metal leaves the router no room to make its own, and the first runs
showed it:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - spares legalized by the placer into free sites
     - 37 spare pins without an access point (DRT-0073)
   * - 2
     - sites where each tied pin has an M2 via site clear of other metal
     - 21 pins without access, from a wrong M2 track spacing in the search
       (the tracks alternate 45 and 36 nm)
   * - 3
     - M2 tracks read from the track grid
     - 1 pin without access, routed after the spare moved to its next
       site, but 63 M2 violations against the flops' own M2 obstructions
   * - 4
     - the flop's M2 obstructions kept clear of other metal on their track
     - 6 violations (corner spacing, end of line)
   * - 5
     - 40 nm of room beside the obstruction ends
     - no usable site for one flop within 15 um
   * - 6
     - 25 nm beside the ends, and a reach of up to 30 um
     - 2 end-of-line violations on the same track
   * - 7
     - 40 nm beyond the ends on the same track
     - 0 violations

The router's report of the tie route and its check of the whole final design
both list no violation. ``make spares-check-held`` compares the final DEF with
revision 2's: all 107,279 nets keep their pins and wiring, and the 80 tie nets
are new. The same comparison against release 1.1 fails with 581 nets, the
count that sign-off gave revision 2.

Timing
------

The spare base must keep sign-off's setup and hold within 1 ps of revision
2's. Hold does, and setup misses by 0.63 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2
     - Spare base
   * - setup at SS, sign-off
     - +18.182 ps
     - +16.556 ps
   * - hold at FF, sign-off
     - +7.071 ps
     - +6.997 ps
   * - setup and hold, sign-off's netlist and SPEF with revision 2's
       reference pins
     - +18.182 and +7.071 ps
     - +18.306 and +7.003 ps
   * - setup at SS and hold at FF, own extraction
     - +20.14 and +2.83 ps
     - +19.54 and +2.72 ps
   * - flat timing, functional setup and hold
     - +17.2 and +5.2 ps
     - +17.2 and +5.0 ps
   * - power at TT with the slices (estimate)
     - 362.68 mW
     - 362.68 mW
   * - cell area of the top
     - 15,741 um2
     - 15,899 um2

The worst path (``quote_valid`` to the enable of the ingress's holding
gate) has the same data delays in both layouts. What moved is its port
budget's reference. The port delays refer to the register whose clock
arrival lies nearest the mean, and the tie wires changed the extracted load
of 308 clock nets by up to 0.17 fF, by coupling. That moved the mean so far
that ``u_scheduler.g_entry[55].entry_q[1]`` (422.2 ps) replaced
``u_feedback.retire_price[0]`` (420.5 ps) as the ``core_clk`` reference, and
``sigma_lo[28]`` replaced ``sigma_lo[23]`` for ``apb_clk``. With revision
2's reference pins put back into sign-off's constraints, in a timing session
on sign-off's netlist and SPEF, setup is +18.31 ps, so the layout itself
moved setup by +0.12 ps and hold by -0.07 ps.

Checks
------

Sign-off of ``ivs_engine_spares`` on the work tree (commit 5ed3094) passed
every check but ``record``, which had no row yet for the configuration:
frozen 8 of 8 items with the 80 spare flops under ``except`` in logic and
clock tree, goals ``cells_added`` 1,280, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 80, equiv and
rtl with the spare flops present, DRC and LVS clean, IR drop 1.755%. A second
whole run with ``--record`` wrote the rows (below).

The project's checks on the spare base (``make spares-project-checks``) all
passed::

   ok   ivs_engine: top region utilization with spares 64.0% (157 um2 of spares and ties), target 63%
   ok   ivs_engine: 80 spare flops (spare_*) off the chains, clock pins tied low (0 not)
   floorplan and scan: PASS (0 failed)
   ok   build/ivs_engine_spares/final.def: 99731 cells, LVT 88757, SLVT 10974 (11.0%), other 0
   withdrawn shape: PASS
   hold cells: ivs_engine final, 5157 cells, 418.52 um2
   ivs_engine: SCAN PASS, 40 chains, 1586 shift cycles
   flat timing func SS setup: WNS 17.2 ps, TNS 0.0 ps
   flat timing func FF hold: WNS 5.0 ps, TNS 0.0 ps
   flat timing shift SS setup: WNS 556.6 ps, TNS 0.0 ps
   flat timing shift FF hold: WNS 5.0 ps, TNS 0.0 ps
   equiv ivs_engine: netlist_noscan.v against the RTL, exit 0, 34 s

The chain check now counts the spare flops apart by their prefix and
requires each clock pin on a tie cell. Given revision 2's top, which has no
spares, with ``--spares spare_`` it fails on both counts (0 spare flops, 0
um2 of spares).

A second whole run, alone on the machine at commit 03b9ab2 (``signoff run
signoff/ivs_engine_spares.toml -j 12 --record``), gave SIGNOFF PASS with 30
checks passed and wrote the configuration's rows of ``runs/signoff.csv``,
with the same figures (setup +16.556 ps, hold +6.997 ps, 362.68 mW, cell
area 15,899 um2, IR drop 1.755%). A run started before it, beside a CI run,
was killed by the kernel for lack of memory after its equiv check. The
hand-off views of the spare base read back all 12 slacks within 0.001 ps of
this run.

Further attempts: ties kept out of the clock wires' context
-----------------------------------------------------------

Placing the spares without their tie wiring changes no net's extraction, so
the tie wires are the whole cause. The later attempts route the ties again,
after the first route has settled the placement, with obstructions from
``keep_clear.py`` on the track lines beside clock wires. Where the router
cannot close, the keep-out is cut locally and the route repeated (7 rounds in
the final stage). Each attempt was judged by sign-off's slack item on its
DEF.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tie route
     - Clock nets changed (sign-off's extraction)
     - Mean core_clk arrival shift at SS
     - Setup and hold at sign-off
   * - 1 (commit c513ac8)
     - M2 to M4, every other net held
     - 312, 4.68 fF in all
     - 0.035 ps
     - +16.556 and +6.997 ps
   * - 2
     - as 1, kept off the tracks beside every clock net alike
     - 295, 1.78 fF
     - 0.0079 ps
     - +16.487 and +7.036 ps
   * - 3 (commit 09a0b28)
     - the 48 clock nets that each carry 5% or more of their clock's
       registers kept clear entirely, the other 1,639 crossed where needed
     - 308, 1.77 fF
     - 0.0026 ps
     - +18.156 and +7.054 ps

In attempt 2 the remaining shift of the mean came mostly from the upper
core clock tree, whose nets drive 3,000 to 18,000 registers each. Protecting
those nets keeps the core clock's reference at SS on revision 2's register
(``u_feedback.retire_price[0]``), and setup is within 0.03 ps of revision 2's
in every mode and corner where the reference stays, and within 0.15 ps
everywhere. No clock net could be left untouched: 1,711 of the 3,040 tied
pins have clock metal within 0.5 um, and 22 of the 48 protected nets still
change by up to 0.025 fF. The reference holds only because the mean stays
within about 0.005 ps of revision 2's, so any later change near the clock
tree can move it again. Attempt 3's placement is attempt 1's line for line,
67 of the 80 ties take new wiring, every other net keeps revision 2's pins
and wiring, the router's checks are clean, and three runs gave the same DEF.
Its layout session takes about 6 minutes against 44 s.

The whole sign-off runs above, the rows of ``runs/signoff.csv`` and the
project's checks were made on attempt 1's layout. On attempt 3's, only
sign-off's frozen and slack items, the project's layout checks and
equivalence proof, and revision 3's ECO with its frozen check, mask check,
layout checks and proof were run. The release run of 1.3
(``2026-12-23-release-1.3``) then made the whole sign-off, the project's
checks and the hand-off on this layout, rebuilt from a clean checkout to the
same DEF, with SIGNOFF PASS at +18.156 and +7.054 ps. Its record check passed
against attempt 1's rows, since a slack may lie within 2% of the period,
and the rows were then renewed from that build.

What failed or went unchecked
-----------------------------

- Attempt 1 missed the setup budget by 0.63 ps, and attempt 2 by 0.70 ps.
  Attempt 3 meets it, and its whole sign-off run, project checks and
  hand-off were made in the release run of 1.3.
- The stock-class DRC markers and the windows that sign-off's draw left out
  were not looked at.
- The stage makes no clock tree report, because the flow's report stops on
  the tied clock pins of the spare flops. Since commit bcf2b41 ``make
  spares-clock-report`` writes it from the final database, and it gives
  revision 2's arrivals and skew to 0.1 ps
  (``2026-12-23-handoff-reference-pins``).
