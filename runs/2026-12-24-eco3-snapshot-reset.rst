ECO 3, revision 4: the counter snapshot after a core reset
==========================================================

In revisions 1 to 3 a core reset clears the snapshot request without its
acknowledge, and at the first core edge after the reset the core takes a new
snapshot of the cleared counters. If the APB synchronizer's first flop had
taken the old request, the APB side still loads it two APB edges later, from
a snapshot that may have changed less than one core period before. The
crossing bench written for revision 4 showed it on revision 3's crossing at
the specified clocks:

.. code-block:: text

   tb_config_sync: FAIL timing at 290566425 ps (core reset, length 10, offset 11, request 58 ps after a core edge): snapshot_data changed 381 ps before the load edge at 290566424 ps, loaded cycle 0
   tb_config_sync: 345553 passed, 878 failed

Every failure was a timing one, with resets of 10 to 21 core cycles, and
every length from 11 to 20 failed at each of the eight phases.

Fix
---

Revision 4 (``eco/snapshot_reset/rtl.patch``) takes the first snapshot after
a core reset only once the core has captured the configuration. The
configuration request also arrives through a two-flop synchronizer, so every
snapshot is then taken two to five core cycles after an APB edge and is
still for at least 5.3 ns before the next. ID reads 0x49565304. Two other
ways were set aside. A register that remembers a completed configuration
handshake would take a spare flop onto the clock tree and off every scan
chain. Gating the snapshot on the configuration acknowledge as well would
stretch the 27-cycle interval whenever a write meets a snapshot, which the
top bench's refresh monitor holds exact.

The first load after a short core reset moved. The APB side now loads the
snapshot from before the reset once the reset has ended and holds it for
24 cycles, so the first new load came 28 or 29 APB cycles after the reset's
end in 12,909 runs of the bench, against the interface's 27. The interface
now gives 27 APB cycles after the later of the reset's end and that load
(design review E20), and the bench's check follows it.

Changed points and patch
------------------------

Revision 2's cone search compared revision 4's synthesis with revision 3's:
39,890 compare points, 164 changed (the 160 snapshot flops, the snapshot
request and ``prdata[2:0]``), no register added or removed.
``eco/snapshot_reset/spare_patch.py`` reuses revision 3's layout reader,
proofs and binding with recipes of its own.

.. list-table::
   :header-rows: 1

   * - Point
     - Revision 4
     - Pin moved
     - Spares
   * - snapshot select of the 160 flops
     - hold OR NOT configured
     - ``_136455_/C``, the select tree's first cell, net on M2
     - NOR2, INV (cluster c02)
   * - ``snapshot_request_q``
     - D AND (request OR configured)
     - ``_136633_/A``, the cell that drives D, net on M4
     - INV, AOI21 (c02)
   * - ``prdata[0]``
     - D AND NOT ID select
     - ``eco1__095811_/B``, on revision 3's term
     - INV, NAND2 (c27)
   * - ``prdata[1]``
     - D AND NOT ID select
     - ``eco1__123123_/B``, two cells behind D
     - INV, NAND2 (c28)
   * - ``prdata[2]``
     - D OR ID select
     - ``eco1__123127_/A``, the inverter that drives D
     - NAND2, INV (c31)

The first two runs of the patch script stopped. The first read the snapshot
flops' D cones as no select of hold and counter, because the kit's flops
have QN alone and D follows each leaf inverted. The second found no pin for
``prdata[1]`` on wiring up to M4: its D net and both inputs of the NAND2
that drives it reach M5 in revision 2's ECO (E21). The script now searches
up to three cells behind D through nets of one load, and proves each choice
on its cone.

The patched netlist was proved equal to the revision-4 RTL before routing
(28 s). 22 nets changed and were routed with M4 on top, every other net
held; ``configured_q``'s QN net, which reaches M6, kept its wiring and
gained a branch.

.. code-block:: text

   metal: 10 spares bound, 5 pins moved, 22 nets changed
   held_route: 107363 nets held, 22 to route up to M4
   branch_def: 21 nets take their routed wiring, 1 keep theirs and gain a branch, 107362 keep the base's
   ivs_engine_eco3: 0 router violations

Sign-off and checks
-------------------

The slice's and revision 4's whole sign-off runs (``-j 8``, the second with
``--record``) ran in the work-tree build on the inputs of commit 7919cb9:

.. code-block:: text

   SIGNOFF PASS lattice_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_pricing_cycles=2149 bench_feedback_cycles=45 synth_cells=85885 ... cell_area_um2=15899 wire_length_um=7.7033e+05 power_mw=362.68 period_ns=0.937 setup_slack_ns=0.016349 hold_slack_ns=0.006817 ...
   SIGNOFF PASS ivs_engine_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3 (release 1.3)
     - Revision 4
   * - setup at SS, hold at FF (sign-off)
     - +16.350 ps, +7.079 ps
     - +16.349 ps, +6.817 ps
   * - own extraction after the route, SS and FF
     - +19.5 ps, +2.7 ps
     - +19.5 ps, +2.8 ps
   * - flat timing, functional SS setup and FF hold
     - +17.2 ps, +5.1 ps
     - +17.2 ps, +5.5 ps
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 60
     - 0, 0, 0, 0; 22 (goal at most 50)
   * - power at TT with the slices (estimate)
     - 362.68 mW
     - 362.68 mW
   * - hold-repair cells of the top
     - 5,157
     - 5,157
   * - ``bench_pricing_cycles`` from the top's ``workload``
     - 2181
     - 2149
   * - mutants, all and control
     - 90, 80
     - 90, 75

Sign-off's frozen check kept all 18 items against revision 3 (ports, pins,
pin order, outline, placement, base layers, clock tree, M5 to M9 and V4 to
V9). The mask check found M2, M3, M4, V1, V2 and V3 changed against revision
3's GDS, and it failed against revision 2's GDS without spares (16 layers,
GATE and V0 among them). ``make eco3-project-checks`` passed: floorplan and
chains (80 spare flops off the chains), SLVT share, withdrawn shape, south
pins, 5,157 hold cells, scan shift through 40 chains in 1,586 cycles, flat
timing in both modes, the equivalence of the final netlist with the RTL
(36 s), and the clock tree report (80 spare flops unclocked, no other).
``make eco3-bench eco3-units eco3-fourstate eco3-crossing-before`` passed.

The workload's figure fell from 2181 to 2149 although the slices are release
1.1's. The bench takes it from two counter snapshots at the ends of its
steady window, and the snapshots now come at other instants after the core
reset, so the window ran from 6 to 124 pricings over 63,393 cycles where
revision 3's ran from 6 to 126 over 65,411. The slice bench's ``sustained``
run and the model give 2,181. The control mutants fell from 80 to 75
because the draw took ``ivs_constants.sv:108``, a survivor of earlier draws
with no effect at the ports.

Not done
--------

- The DRC deck ran on sign-off's default draw of 226 of 1,128 windows only.
- ``make signoff`` as a whole, with the other four configurations beside
  revision 4, was not run, and no release run was made.
- The draw did not take the new ``configured_q`` term of the snapshot select
  or ID bits 1 and 2.
- The crossing bench runs at the specified clocks only. In the case of E19,
  where a write launches a configuration transfer just before a one-cycle
  core reset, the snapshot changes before the APB side loads the old
  request. That load finds the cleared counters whole only because the
  change comes three to five core cycles after an APB edge, which needs an
  APB period of more than six core periods.
