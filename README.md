# patang-ivs

patang-ivs is an American-option implied-volatility engine. It prices each
quote by backward induction on a recombining binomial lattice and moves the
trial volatility by a bracketed secant step until the lattice price meets the
market price. Four hardened lattice slices do the induction, two quotes each,
and the top holds 256 quote contexts, the scheduler, the secant unit and the
lattice set-up. The block is built in ASAP7 for 1.067 GHz (937 ps) at SS,
0.63 V, 100 C.

![Top level after detailed routing, with the M8 and M9 power mesh hidden](doc/layout.png)

The routed slice, with its 16 node banks in two columns, is drawn in
`doc/layout_slice.png`. Both pictures come from `make layout-picture` and
show release 1.1, whose placement revisions 2 and 3 keep.

## Targets and results

Revision 4 takes the first counter snapshot after a core reset only once the
configuration has arrived, so that every load of the counter registers is a
whole snapshot, and reads ID 0x49565304. It is made as a metal-only change on
revision 3, which retires a quote whose market price is zero with status
RANGE and was itself made from spare cells of the spare base (revision 2's
routed top with 80 clusters of spares). The slices are release 1.1's. The
figures come from the release run of 1.4 at commit bf31a17
(`runs/2026-12-24-release-1.4.rst`): sign-off of all six configurations,
the project's checks on every top, and the hand-off read-back, all in one
clean build. The crossing figures of revision 4 come from its record
(`runs/2026-12-24-eco3-snapshot-reset.rst`), and the same unit benches
passed again in the release build. "SS" is 0.63 V, 100 C with 5% OCV and
the specification's uncertainties. The SRAM macros have only a typical timing view, so the memory
paths at SS and FF are timed on it with a 10% derate, and their slack is an
estimate. The SRAMs' power is the stated 1.5 mW per 128x64 and 3.0 mW per
256x128, so power and static IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 127-step pricing per slice, sustained | at most 2,200 cycles | 2,181 (model 2,181.0); 2,149 in revision 4's `workload`, whose counter window moved | slice bench `sustained`, revision 3's and 4's `workload`, model |
| root to next trial constants | at most 64 cycles | 45 (workload), 48 (eight roots together) | revision 3's `workload`, `eight` |
| core_clk, slice | 937 ps | setup +26.9 ps (SS), hold +9.7 ps (FF) | slice sign-off |
| core_clk, spare base | 937 ps, and within 1 ps of revision 2's +18.182 and +7.071 ps | setup +18.156 ps (SS), hold +7.054 ps (FF) | sign-off of `ivs_engine_spares` |
| core_clk, revision 3 | 937 ps, and within 3 ps of the spare base | setup +16.350 ps (SS), hold +7.079 ps (FF); shift setup +591.3 ps | sign-off of `ivs_engine_eco2` |
| core_clk, revision 4 | 937 ps, and within 3 ps of revision 3 | setup +16.349 ps (SS), hold +6.817 ps (FF) | sign-off of `ivs_engine_eco3` |
| core_clk flat across both levels, spare base and revisions 3 and 4 | 937 ps | func setup +17.2 ps (SS) on all three, hold +5.2, +5.1 and +5.5 ps (FF); shift setup +556.5 ps | `make spares-flat-timing eco2-flat-timing eco3-flat-timing` |
| static IR drop in a slice / top grid (estimate) | at most 1.0% / 2.0% | 0.52% / 1.755% on the worse rail | slice sign-off, sign-off of `ivs_engine_spares`, `ivs_engine_eco2` and `ivs_engine_eco3` |
| power at TT (estimate) | at most 83.0 mW per slice and 364.0 mW top | 82.6 mW per slice, 362.68 mW top with the slices (spare base, revisions 3 and 4) | sign-off power and goals |
| cell area | at most 7,600 and 16,740 um2 | 7,430 um2 slice, 15,899 um2 top with spares | sign-off placement and goals |
| spare base: cells moved, removed, resized | 0 | 0, 0, 0 | `ivs_engine_spares` frozen and goals |
| spare base: cells added, nets rerouted | at most 1,280 and 80 | 1,280 (80 clusters of 15 spares and a tie), 80 (the tie nets) | `ivs_engine_spares` frozen and goals |
| spare base: ports, pins, pin order, outline, placement, clock tree, logic | kept | kept, the 80 spare flops under `except` with their reason | `ivs_engine_spares` frozen |
| revision 3: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | `ivs_engine_eco2` frozen and goals |
| revision 3: nets rerouted | at most 100 | 60 | `ivs_engine_eco2` frozen and goals |
| revision 3: base layers, M5 to M9 and V4 to V9 | kept | kept (18 of 18 frozen items) | `ivs_engine_eco2` frozen |
| revision 3: masks that differ from the spare base | M1 to M4 and V1 to V3 only | M2, M3, M4, V1, V2, V3 | `make eco2-check-masks` |
| revision 4: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (10 spares used, 1,095 gates left) | `ivs_engine_eco3` frozen and goals |
| revision 4: nets rerouted | at most 50 | 22 | `ivs_engine_eco3` frozen and goals |
| revision 4: ports, pins, outline, placement, clock tree, M5 to M9 and V4 to V9 | kept | kept (18 of 18 frozen items, against revision 3) | `ivs_engine_eco3` frozen |
| revision 4: masks that differ from revision 3 | M1 to M4 and V1 to V3 only | M2, M3, M4, V1, V2, V3 | `make eco3-check-masks` |
| revision 4: every load of the counter registers is a whole snapshot | no change within 937 ps before a load, at every reset length and phase | smallest change-to-load 6,253 ps over 53,164 loads; revision 3's crossing fails (878 loads, 0 to 936 ps) | `make eco3-units eco3-crossing-before` |
| equivalence of the final netlists | proved | revisions 3 and 4 against their synthesis and RTL, the spare base against revision 2's | sign-off equiv and rtl, `make eco2-equiv eco3-equiv spares-equiv` |
| hold-repair cells | at most half of 1.0's 3,062 and 16,404 | 1,323 slice, 5,157 top (revisions 3 and 4) | `make eco2-hold-count eco3-hold-count` |
| SLVT share | at most 25% of cells per level | 7.5% slice, 11.0% top (spare base, revisions 3 and 4) | `make spares-check-vt eco2-check-vt eco3-check-vt` |
| utilization, slice and top region | 63% | 62.7% and 63.2% at placement (1.1's, kept); 64.0% with spares | `make eco2-check-floorplan` |
| plain channels between slices | at most 12 um | 11.96 um | `make eco2-check-floorplan` |
| outline | about 2:1, die area at most 17,710 and 108,100 um2 | slice 88.5 x 200.1 um (17,707 um2), top 464.9 x 232.5 um (108,072 um2) | sign-off goals |
| withdrawn 256x64 shape | zero instances | 0 at both levels | `make eco2-check-withdrawn eco3-check-withdrawn` |
| south-edge pin order | the neighbour's order | 391 pins in order | `make eco2-check-south-pins eco3-check-south-pins` |
| accuracy against a double-precision lattice | 1.0e-4 of the strike | within 6.4e-5 in the model study's 24 cases (T 1 year, r 0.05, S/K 0.8 to 1.2, 31 to 511 steps); calls with spots past 256 K and deep in-the-money lattices of many steps lie further below (specification, Accuracy) | `make model-test` |
| router DRC | none | 0 in all three stages; sign-off's routing check passed on each | `make spares-check-drc eco2-check-drc eco3-check-drc` (CI), sign-off routing |
| hand-off views read back | sign-off's slack within 1 ps | 72 of 72 within 0.001 ps (slice, 1.1 top, revision 2, spare base, revisions 3 and 4) | `make handoff-readback` |
| scan chains | 40, full scan, balanced within one flop | as revision 2; the 80 spare flops on no chain, clock pins tied low; 1,586 cycles flush all 40 (revisions 3 and 4) | `make eco2-scan-shift eco3-scan-shift`, `make eco2-check-floorplan eco3-check-floorplan` |
| coverage of lines and branches | 90% | 100% and 100% slice, 99.7% and 97.8% top (revision-3 and revision-4 RTL) | sign-off coverage |
| mutants caught | 85% and 70% | 97% and 95% slice, 90% and 80% top (revision-3 and revision-4 RTL) | sign-off mutants |

## Status

Release 1.4 is commit bf31a17. From a clean clone of it with an empty build
folder and an empty HOME, `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS for `lattice_slice`, `ivs_engine` (release 1.1),
`ivs_engine_eco1` (revision 2), `ivs_engine_spares` (the spare base),
`ivs_engine_eco2` (revision 3) and `ivs_engine_eco3` (revision 4), and every
project check passed on each top, the mask checks among them. `make handoff
handoff-readback` in the same build read back all 72 slacks within 0.001 ps
of sign-off. `make eco3-units`, which that `make signoff` did not yet run,
passed afterwards in the same build and is part of `make signoff` from
commit 2a17f95 on (`runs/2026-12-24-release-1.4.rst`). A CI rehearsal of
commit 3b7c347 (`.ci/run` from a clean clone with an empty HOME) passed its
41 parts in 1,731 s. The commits after bf31a17 change only documents, run
records and the list of checks that `make signoff` runs.

Release 1.3 is commit 6eb024f. From a clean clone of it with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for
`lattice_slice`, `ivs_engine` (release 1.1), `ivs_engine_eco1` (revision
2), `ivs_engine_spares` (the spare base) and `ivs_engine_eco2` (revision 3),
and every project check passed on each top, the mask check among them.
`make handoff handoff-readback` in the same build read back every
configuration's slacks within 1 ps of its sign-off. Since that release the
hand-off SDCs of the slice and of release 1.1's top name sign-off's
port-delay reference registers, as the revision tops' already did, which
removed a 0.994 ps difference at the top's TT setup
(`runs/2026-12-23-handoff-reference-pins.rst`), and the spare base and the
revisions have a clock tree report (`make spares-clock-report
eco2-clock-report eco3-clock-report`). The documents were corrected where
they said more or other than the design does: the accuracy claim, STATUS,
the result port, `quote_ready`, FEEDBACK_MAX, the counters and the window of
a limit write. `signoff lock` passes with 94 locked files and
`signoff/pending` is empty.

Open:

- The slices carry no spares. A metal-only fix inside a slice needs a new
  slice base.
- Sign-off's DRC checks a fifth of the windows in each run. Every
  configuration had the default draw in the release run of 1.4, and the
  spare base and revision 3 one more draw each in release 1.3's build, all
  clean. The windows outside them were not checked.
- Power, IR drop and the memory paths' slack rest on the SRAMs' stated power
  and typical-only views, as said above.
- In the release run of 1.4 seven top mutants survive on the revision-3 and
  revision-4 RTL, and eight on the revision-2 RTL, whose draw took
  `ivs_constants.sv:108`, a survivor of earlier draws, as revision 4's
  work-tree run did (`doc/verification.rst`). The draws did not take the new `market != '0` term, the
  snapshot select's `configured_q` term or the new ID bits.
- The port delays refer to the register whose clock arrival lies nearest the
  mean, and small changes of clock wiring can move that choice by a
  picosecond or two (`runs/2026-12-23-spare-base.rst`). The worst setup
  path of the spare base and of revision 3 starts at `quote_valid`, and the
  two refer it to different registers, the likely cause of revision 3's
  setup 1.8 ps below the spare base (`runs/2026-12-23-release-1.3.rst`).
- The `in_range` endpoint lost 7.4 ps in revision 3 on a path that the
  patch does not touch, by coupling to three market nets that were routed
  again beside it (`runs/2026-12-23-eco2-metal-only.rst`). It keeps +21.5 ps.
- A limit or tolerance write may meet a quote's test in a window in which
  either value is allowed (`doc/interface.rst`, Requests that meet). At the
  specified clocks the rule for a write that ends before a root reaches the
  top holds with up to four roots admitted ahead of it. With five or more it
  can fail, which was found from the RTL and not seen in a simulation.
- Revision 4's counter loads are whole because every snapshot comes two to
  five core cycles after an APB edge, which needs an APB period of more than
  six core periods. After a configuration write just before a one-cycle core
  reset, the APB side can load a request from before the reset after the
  snapshot has changed, and it then finds the cleared counters whole
  (`doc/design_review.rst`, E19).
- The top bench's sustained figure depends on where its counter window
  falls: 2,181 for revision 3 and 2,149 for revision 4, whose snapshots come
  at other instants, on the same slices. The slice bench and the model give
  2,181.

## Release 1.3 (spare base and revision 3)

Release 1.3 is commit 6eb024f, signed off in the release run of
`runs/2026-12-23-release-1.3.rst`.
The spare base places 80 clusters of 15 LVT spares and a TIELO (1% of the
top's logic area) into revision 2's routed top, on a 20 um grid over the
south band and the centre column, denser beside the control units, with
every start cell locked. Only the 80 tie nets are routed: every other net is
held as special wiring of its own shapes in a scratch design, and the ties'
wiring is spliced into the stage's DEF. The ties keep off the main clock
wires, so that the spare base times as revision 2. Revision 3 is built from
15 of those spares. The patch script finds the two changed points by the
cone search, builds the new terms over existing nets (the market register
outputs, the FINISH decode, the ID read select) at inputs of the gates that
drive `in_range` and `prdata[0]`, binds each gate to the nearest free spare
of its kind, and proves the patched netlist before routing. Only the 60
changed nets are routed, with M4 on top, and the 12 market nets that reach
M5 or M6 keep their wiring and gain a branch. `doc/specification.rst` (Spare
cells) and `doc/interface.rst` (Market price of zero) describe them, and
`doc/design_review.rst` has the reviews E8 to E17. The records are
`runs/2026-12-23-spare-base.rst` and `runs/2026-12-23-eco2-metal-only.rst`.

Not checked for release 1.3: the DRC windows outside sign-off's two
draws, a clock tree report of the two ECO stages (the report stops on the
spare flops' tied clock pins, `tools/README.rst`; written since commit
bcf2b41 by a script of the ECO), and mutants in the new logic of revision 3.

## Earlier releases

- Release 1.2 (revision 2), commit 77bef18: SIGNOFF PASS for the slice,
  release 1.1's top and revision 2 in its release run,
  `runs/2026-12-23-release-1.2.rst`.
- Release 1.1, commit 93741a7: SIGNOFF PASS at both levels in its release run,
  `runs/2026-12-22-slice-view-wires.rst`.
- Release 1.0, commit d89fb93: SIGNOFF PASS at both levels in its release run,
  `runs/2026-12-21-release.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, model note, port budgets |
| `rtl/` | SystemVerilog, one module per file; behavioral SRAM models in `rtl/macros/` |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/`, `tests/` | testbenches, unit benches, model tests, generated vectors (`tests/cases/`) |
| `constraints/` | SDC of both levels, functional and shift modes |
| `flow/` | layout scripts per level: floorplan, grid, placement, clock, routing |
| `eco/` | revision 2 (`iteration_limit`), revision 3 (`zero_price`) and revision 4 (`snapshot_reset`): RTL and test patches, the cone search, the spare stage and the ECO scripts |
| `scripts/` | kit set-up and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3 with
NumPy and pytest, and the tools listed in `tools/README.rst`.

The test command, which CI runs, is:

    make test

It runs 41 parts side by side, each in a make of its own with its log in
`build/ci/`: the model tests, the benches, unit benches and four-state
simulation of release 1.1 and of revisions 2, 3 and 4 (with the crossing
bench on revision 4 and on revision 3's crossing), the sign-off function
checks of five configurations (the spare base shares revision 2's design and
bench), the layout flow of both levels at full size through the final
stage, the revision-2 ECO, the spare stage and the two metal-only ECOs,
sign-off's early check of each level, the equivalence proofs, the layout
checks and the mask checks. A summary at the end fails the run if any part
failed. `make signoff` rebuilds everything from a clean checkout, runs the
whole sign-off of the slice and of the five tops (release 1.1, revision 2,
the spare base, revisions 3 and 4; `SIGNOFF_FLAGS=--release` for the release
bars), and then the project's own checks on every top. `make handoff` builds the hand-off views
of every level and top, and `make handoff-readback` reads them back against
sign-off. Stages are redone when an input's content changes, not its date.
