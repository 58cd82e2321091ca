ECO 2, revision 3 as a metal-only change
=========================================

Revision 3 retires a quote with a market price of zero as RANGE and reads ID
0x49565303. We made it on the spare base's routed top with spare cells alone:
no cell is added, removed, resized or moved, and only wires and vias on M2 to
M4 change. The RTL change is ``eco/zero_price/rtl.patch``, applied after
revision 2's patches. ``make eco2-patch eco2-layout eco2-gds``
(``mk/eco2_layout.mk``) runs ``eco/zero_price/patch.py``,
``metal_patch.tcl``, ``metal.tcl`` and ``branch_def.py`` with the held-wire
routing of the spare stage.

Changed points
--------------

Revision 3 went through 1.1's synthesis script and settings, and revision
2's cone search compared its netlist with revision 2's: 39,890 compare
points, two of them changed, ``u_ingress.u_constants.in_range/D`` and
``u_apb_regs.prdata[0]/D``. No register was added or removed.

The patch script finds the existing nets that it builds on by function,
evaluating each candidate over its registers or ports: the FINISH decode
(``net2994``, one of the decode's buffered copies, the nearest without wiring
above M4), the ID read select (``_057158_``, NOT(psel AND paddr[11:2] = 0))
and the 32 QN nets of ``u_ingress.fields_q[159:128]``, which carry the market
price inverted. For each point it tries the flop's D pin and every input of
the cell that drives D, keeps the candidates that a SAT sweep of the cone
proves to give the new D, and among those on nets without wiring above M4
takes the one with the fewest cells behind it.

.. list-table::
   :header-rows: 1

   * - Point
     - Revision 3
     - Patch acts on
     - Why not D
   * - ``in_range``
     - D AND NOT(M = 0 AND FINISH)
     - input A1 of the AO32 ``_154726_`` that drives D, 11 cells deep
     - D's own path had +29.2 ps, and two gates after it would leave about
       -8 ps at placement
   * - ``prdata[0]``
     - D OR (psel AND index = 0)
     - input B of the NAND2 ``eco1__095811_`` that drives D, on M3
     - D's net has an M5 jog, and input A's net reaches M6

Both choices agree with the review of the change (rows E12 and E13 of the
design review). The term at A1 still acts only in the load cycle, so the
flop's reset and hold are kept (E8).

Patch and spares
----------------

The patch has 15 gates, each bound by the script to the nearest free spare of
its kind (Manhattan distance from the mean of the gate's connections), from
the inputs to the output. The gates between a late input and its flop are
pulled four times harder towards the flop.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Distance (um)
   * - ``prdata[0]`` term, NAND2 and inverter
     - ``spare_c27_nand2_2``, ``spare_c27_inv_1``
     - 3.5, 1.9
   * - eight nibble tests, NAND4 on four QN each
     - ``spare_c07``, ``c08``, ``c09``, ``c10``, ``c11``, ``c29``, ``c38``,
       ``c39`` ``_nand4``
     - 4.2 to 41.0
   * - two half tests, NOR4
     - ``spare_c09_nor4``, ``spare_c38_nor4``
     - 6.1, 18.2
   * - M not zero, NAND2
     - ``spare_c38_nand2_2``
     - 6.9
   * - ``in_range`` term, OAI21 and inverter
     - ``spare_c38_oai21``, ``spare_c38_inv_1``
     - 10.5, 4.0

The zero test takes 11 gates. The spare base has one NAND4 a cluster, so the
eight nibble gates spread over eight clusters, up to 41 um from their
registers. The script checks each spare master's Liberty function against
its gate kind pin by pin. Gate kinds swapped in the script (AOI21 for OAI21,
NAND4 for NOR4, NOR2 for NAND2, BUF for INV) each failed its cone proof, and
an AOI21 offered as an OAI21 failed the polarity check. 1,105 of the 1,120
free spares are left.

Proof before routing
--------------------

The patched database's netlist, without scan outputs, was proved against the
revision-3 RTL with revision 3's synthesis stages as hints, as ``make
eco-equiv`` does: EQUIVALENT, 2,486 of 2,486 compare points, nothing
undecided, 27 s. A patch that breaks E8 (D AND M non-zero at the flop, with
the same spares) gave no proof: INCONCLUSIVE after 15 minutes, and make
stopped.

Routing with every other wire held
----------------------------------

60 nets changed pins. All were routed in one call of the held-wire procedure
of the spare stage, with M4 on top:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Handling
   * - market QN nets wired up to M4
     - 20
     - routed, keeping their wiring where the router allowed
   * - market QN nets wired up to M5 or M6
     - 12
     - held whole, each joined by a branch net
   * - new nets (patch outputs)
     - 15
     - routed
   * - ``net2994``, ``_057158_``, ``_066488_``, ``eco1__022129_``
     - 4
     - routed
   * - tie nets of the nine clusters used
     - 9
     - routed

The router lays a listed net with wires above its top layer again below that
layer. The market bits 132, 139, 144, 148, 150 to 154 and 157 to 159 reach M5
or M6, and each is the only source of its bit, so ``metal.tcl`` holds each of
them whole, moves its new load and its driver pin (the flop's QN) to a branch
net, routes the branch with the other nets and joins the branch's wiring
into the held net's record (``branch_def.py``). Four attempts before that
failed to hold M5 and above:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - the 12 nets in a second pass with M6 on top
     - their wires stayed, but every branch climbed onto M5 and M6
   * - one pass with M4 on top for all 60 nets
     - clean, but the 12 nets lost 78 elements on M5 and M6; frozen failed
       layers M5, M6, V4 and V5
   * - routing blockages on M5 and M6 but for the nets' own shapes
     - 86,445 violations against the held metal, and the shapes removed
   * - the upper wiring held as the net's own special wiring
     - the router did not connect through it, 26 violations left

On the first round the branch of ``_009909_`` left three end-of-line
violations against the flop's own M2 at its QN pin. The script then took
that net's next pin (``fields_q[158]/SI``), and the second round was clean.
The router's check of the whole joined design lists no violation. Against
the spare base, 45 nets changed and 15 were added, all of them listed, and
every other net kept its pins and wiring. The 12 held nets kept every
wiring element, 15 of the other 20 market nets kept at least 94% of theirs,
``_009889_`` 79%, and four (``_009888_``, ``_009890_``, ``_009900_`` and
``_009901_``) only 11% to 43%, since the router laid them again within M2 to
M4.

Masks
-----

``make eco2-check-masks`` XORs revision 3's GDS with the spare base's, layer
by layer. Of 43 layers, M2, V1, V2, M3, V3 and M4 differ, and the check
passes. M1 does not change. Against revision 2's GDS of release 1.2's run,
which has no spares, the same check fails on the base layers of the spare
cells and their fill, while M5 and above are still the same:

.. code-block:: text

   43 layers compared, 16 differ: GATE (7/0), unnamed (10/0), unnamed (11/0), unnamed (16/0), unnamed (17/0), V0 (18/0), M1 (19/0), M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), unnamed (88/0), unnamed (97/0), unnamed (98/0)
   FAIL layers outside M1 M2 M3 M4 V1 V2 V3 differ: GATE (7/0), unnamed (10/0), unnamed (11/0), unnamed (16/0), unnamed (17/0), V0 (18/0), unnamed (88/0), unnamed (97/0), unnamed (98/0)

A first try of this against the work tree's revision-2 GDS listed M5 to M7
as well. That GDS had been streamed from an earlier revision-2 DEF and was
older than the DEF beside it, so the comparison was repeated against the
release run's GDS, streamed from the same DEF.

Timing
------

The ECO's own extraction (setup at SS, hold at FF) and sign-off's run of
``ivs_engine_eco2`` on the work tree at commit 27dd8a2 (``signoff run
signoff/ivs_engine_eco2.toml -j 12 --record``, which wrote its rows of
``runs/signoff.csv``), against the spare base's sign-off run of commit
5ed3094:

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base
     - Revision 3
   * - setup at SS, sign-off
     - +16.556 ps
     - +16.343 ps
   * - hold at FF, sign-off
     - +6.997 ps
     - +6.792 ps
   * - shift setup at SS, sign-off
     - +591.419 ps
     - +591.424 ps
   * - worst setup and hold, own extraction
     - +19.5 and +2.7 ps
     - +19.5 and +2.7 ps
   * - ``in_range`` D, setup and hold, own extraction
     - +29.2 and +53.1 ps
     - +21.5 and +52.6 ps
   * - ``prdata[0]`` D, setup and hold, own extraction
     - +4,458.4 and +33.0 ps
     - +4,413.5 and +43.8 ps
   * - flat timing, functional setup and hold
     - +17.2 and +5.0 ps
     - +17.2 and +4.6 ps
   * - power at TT with the slices (estimate)
     - 362.678 mW
     - 362.681 mW

Both slacks lie within the 3 ps that revision 3 may lose against the spare
base. The ``in_range`` endpoint lost 7.7 ps on a path that the patch does
not touch (``fields_q[40]`` through ``rebuffer282`` and ``_106535_``), in its
first two stages. The cause is coupling to the rerouted market nets (see
below).

Coupling on the in_range path
-----------------------------

On the spare base of attempt 3 the loss reads 7.4 ps in the ECO's own
extraction (+28.9 to +21.5 ps). The path was timed with the stage's own
setup on both databases with their own SPEF files (the spare base's
``metal_base.spef`` and revision 3's ``eco2.spef``), and the two nets whose
delay grew were compared with ``scripts/spef_coupling.py``::

   net282: total 11.454 -> 12.743 fF
      _009888_                            0.000 ->    1.075 fF
      _009890_                            0.000 ->    0.472 fF
      _009889_                            0.000 ->    0.465 fF
   _032260_: total 4.474 -> 4.945 fF
      net294                              0.000 ->    0.412 fF
      _009904_                            0.000 ->    0.285 fF

``net282`` is ``fields_q[40]`` after ``rebuffer282``, and ``_032260_`` its
inverted copy at ``_106535_``. Neither gained a pin. ``_009888_`` to
``_009890_`` are the market bits ``fields_q[133]`` to ``fields_q[135]``,
which had no wiring above M4 and were routed again whole, and their new
wires now run beside ``net282``. The two nets gain 1.29 and 0.47 fF, which
slows ``rebuffer282`` by 2.3 ps, its wire by 0.6 ps and ``_106535_``
(fanout 7) by 4.6 ps, and the larger slew adds 1.0 ps in ``_107004_``. Every
later stage is unchanged within 0.05 ps. The arrival grows by 8.6 ps and
the capture clock comes 1.1 ps later, so the slack falls by 7.4 ps. Routing those market nets with a spacing rule
against their neighbours, or keeping their old wiring and adding a branch as
for the twelve nets above M4, would avoid it. Neither was tried, since the
endpoint keeps +21.5 ps and is not the worst path.

Checks
------

Sign-off: SIGNOFF PASS for ``ivs_engine_eco2``, 30 checks passed, antenna,
rebuilt and faults not applicable, and record not applicable in the run that
wrote the record. Its frozen check passed 18 items (ports, pins, pin order,
outline, placement, base layers, clock tree, and every layer from M5 to M9
and V4 to V9) with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 60. equiv proved the final netlist
against revision 3's synthesis and rtl against the revision-3 RTL, and the
revision-3 bench passed on the RTL and in gate simulation. Coverage was
99.66% of lines and 97.80% of branches, mutants 90% and control mutants 80%.

The project's checks on revision 3 (``make eco2-project-checks``) all
passed::

   floorplan and scan: PASS (0 failed)
   ok   ivs_engine: top region utilization with spares 64.0% (157 um2 of spares and ties), target 63%
   ok   ivs_engine: 80 spare flops (spare_*) off the chains, clock pins tied low (0 not)
   ok   build/ivs_engine_eco2/final.def: 99731 cells, LVT 88757, SLVT 10974 (11.0%), other 0
   withdrawn shape: PASS
   hold cells: ivs_engine final, 5157 cells, 418.52 um2
   ivs_engine: SCAN PASS, 40 chains, 1586 shift cycles
   flat timing func SS setup: WNS 17.2 ps, TNS 0.0 ps
   flat timing func FF hold: WNS 4.6 ps, TNS 0.0 ps
   flat timing shift SS setup: WNS 556.6 ps, TNS 0.0 ps
   flat timing shift FF hold: WNS 4.6 ps, TNS 0.0 ps
   equiv ivs_engine: netlist_noscan.v against the RTL, exit 0, 35 s

``make eco2-fourstate`` passed with the new ID, and the south-pin check
found the 391 pins in order. The hand-off views of revision 3 read back all
12 slacks within 0.001 ps of sign-off (below).

Hand-off read-back
------------------

The first read-back of revision 3's views failed on one slack::

   ivs_engine     func   SS     setup      18.227     16.343  +1.884 DIFFERS

The port delays refer to the register whose clock arrival lies nearest the
mean. The hand-off SDC, written by the layout tool's timer, named
``u_feedback.retire_price[9]`` for ``core_clk`` and ``bundle_q[95]`` for
``apb_clk`` at SS, where sign-off's resolved constraints name
``u_scheduler.g_entry[118].entry_q[5]`` and ``sigma_lo[20]``. The two
timers chose differently at every corner. The revision tops' hand-off SDC
now takes sign-off's pick from sign-off's resolved constraints of the same
mode and corner (``scripts/pin_reference.py``), and the 12 slacks then read
back within 0.001 ps.

On the spare base of attempt 3
------------------------------

The spare stage then changed its tie wiring (attempt 3 in the spare base's
record), and the ECO was run again on the new base with the same scripts:
the same 15 spares and 60 nets, the router clean, sign-off's frozen item 18
of 18, the mask check passing with the same six layers, and sign-off's slack
item setup +16.350 ps and hold +7.079 ps against the new base's +18.156 and
+7.054 ps, within 3 ps. On both new layouts the project's layout checks
(floorplan and chains, SLVT, withdrawn shape, south pins, hold cells, router
DRC, slack) and equivalence proofs passed again. The whole sign-off runs,
scan shift, flat timing, four-state run and hand-off on them were made in
the release run of 1.3 (``2026-12-23-release-1.3``), which rebuilt the same
DEF from a clean checkout and gave SIGNOFF PASS at +16.350 and +7.079 ps.

What failed or went unchecked
-----------------------------

- The patched netlist was proved before routing against the revision-3 RTL
  with revision 3's synthesis as hints, the project's method; the direct
  proof against revision 3's synthesized netlist is sign-off's equiv item,
  which ran on the final netlist.
- The clock tree report of the stage stops on the spare flops, whose clock
  pins are tied low (see ``tools/README.rst``), so the ECO had no clock
  report of its own. Sign-off's clock and frozen clock-tree items passed.
  Since commit bcf2b41 ``make eco2-clock-report`` writes it from the final
  database (``2026-12-23-handoff-reference-pins``).
