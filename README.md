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

Revision 3 retires a quote whose market price is zero with status RANGE and
reads ID 0x49565303. It is made as a metal-only change on the spare base,
which is revision 2's routed top with 80 clusters of spare cells. The slices
are release 1.1's. The figures below for the spare base and revision 3 come
from whole sign-off runs and the project's checks in the work tree, not from
a release run (see Status): revision 3 at commit 27dd8a2 and the spare base
at commit 03b9ab2. Slice figures are from the release run of 1.2 at
commit 77bef18. "SS" is 0.63 V, 100 C with 5% OCV and the specification's
uncertainties. The SRAM macros have only a typical timing view, so the memory
paths at SS and FF are timed on it with a 10% derate, and their slack is an
estimate. The SRAMs' power is the stated 1.5 mW per 128x64 and 3.0 mW per
256x128, so power and static IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 127-step pricing per slice, sustained | at most 2,200 cycles | 2,181 (model 2,181.0) | slice bench `sustained`, revision 3's `workload`, model |
| root to next trial constants | at most 64 cycles | 45 (workload), 48 (eight roots together) | revision 3's `workload`, `eight` |
| core_clk, slice | 937 ps | setup +26.9 ps (SS), hold +9.7 ps (FF) | slice sign-off (1.2 release run) |
| core_clk, spare base | 937 ps, and within 1 ps of revision 2's +18.2 and +7.1 ps | setup +18.156 ps (SS), hold +7.054 ps (FF) with the ties kept off the clock wires (commit 09a0b28); +16.6 and +7.0 ps in the whole run of the first tie route | sign-off slack item; sign-off of `ivs_engine_spares` |
| core_clk, revision 3 | 937 ps, and within 3 ps of the spare base | setup +16.35 ps (SS), hold +7.08 ps (FF) on the spare base of commit 09a0b28; +16.3 and +6.8 ps, shift setup +591.4 ps in the whole run on the first | sign-off slack item; sign-off of `ivs_engine_eco2` |
| core_clk flat across both levels, revision 3 | 937 ps | func setup +17.2 ps (SS), hold +4.6 ps (FF); shift setup +556.6 ps, hold +4.6 ps | `make eco2-flat-timing` |
| static IR drop in a slice / top grid (estimate) | at most 1.0% / 2.0% | 0.52% / 1.755% on the worse rail | slice sign-off, `ivs_engine_eco2` sign-off |
| power at TT (estimate) | at most 83.0 mW per slice and 364.0 mW top | 82.6 mW per slice, 362.68 mW top with the slices (spare base and revision 3) | sign-off power and goals |
| cell area | at most 7,600 and 16,740 um2 | 7,430 um2 slice, 15,899 um2 top with spares | sign-off placement and goals |
| spare base: cells moved, removed, resized | 0 | 0, 0, 0 | `ivs_engine_spares` frozen and goals |
| spare base: cells added, nets rerouted | at most 1,280 and 80 | 1,280 (80 clusters of 15 spares and a tie), 80 (the tie nets) | `ivs_engine_spares` frozen and goals |
| spare base: ports, pins, pin order, outline, placement, clock tree, logic | kept | kept, the 80 spare flops under `except` with their reason | `ivs_engine_spares` frozen |
| revision 3: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | `ivs_engine_eco2` frozen and goals |
| revision 3: nets rerouted | at most 100 | 60 | `ivs_engine_eco2` frozen and goals |
| revision 3: base layers, M5 to M9 and V4 to V9 | kept | kept (18 of 18 frozen items) | `ivs_engine_eco2` frozen |
| revision 3: masks that differ from the spare base | M1 to M4 and V1 to V3 only | M2, M3, M4, V1, V2, V3 | `make eco2-check-masks` |
| equivalence of the final netlists | proved | revision 3 against its synthesis and RTL, the spare base against revision 2's | sign-off equiv and rtl, `make eco2-equiv spares-equiv` |
| hold-repair cells | at most half of 1.0's 3,062 and 16,404 | 1,323 slice, 5,157 top | `make eco2-hold-count` |
| SLVT share | at most 25% of cells per level | 7.5% slice, 11.0% top | `make eco2-check-vt` |
| utilization, slice and top region | 63% | 62.7% and 63.2% at placement (1.1's, kept); 64.0% with spares | `make eco2-check-floorplan` |
| plain channels between slices | at most 12 um | 11.96 um | `make eco2-check-floorplan` |
| outline | about 2:1, die area at most 17,710 and 108,100 um2 | slice 88.5 x 200.1 um (17,707 um2), top 464.9 x 232.5 um (108,072 um2) | sign-off goals |
| withdrawn 256x64 shape | zero instances | 0 at both levels | `make eco2-check-withdrawn` |
| south-edge pin order | the neighbour's order | 391 pins in order | `make eco2-check-south-pins` |
| accuracy against a double-precision lattice | 1.0e-4 of the strike | within 6.4e-5 | `make model-test` |
| router DRC | none | 0 in both stages | `make spares-check-drc eco2-check-drc` |
| hand-off views read back | sign-off's slack within 1 ps | revision 3 12 of 12 within 0.001 ps; spare base 12 of 12 within 0.001 ps | `make handoff-readback` |
| scan chains | 40, full scan, balanced within one flop | as revision 2; the 80 spare flops on no chain, clock pins tied low; 1,586 cycles flush all 40 | `make eco2-scan-shift`, `make eco2-check-floorplan` |
| coverage of lines and branches | 90% | 100% and 100% slice, 99.7% and 97.8% top (revision-3 RTL) | sign-off coverage |
| mutants caught | 85% and 70% | 97% and 95% slice, 90% and 80% top (revision-3 RTL) | sign-off mutants |

## Status

Release 1.2 is the last signed-off release. Release 1.3 is not made yet,
though every part of it has landed. `ivs_engine_eco2` (revision 3) and
`ivs_engine_spares` (the spare base) each gave SIGNOFF PASS in a whole run
with `--record`, every project check passed on both tops, the mask check
passed, and the hand-off views of both read back all 12 slacks within
0.001 ps. Those runs were made on the first tie route of the spare stage,
whose setup was 1.6 ps below revision 2's. The stage was then changed to
keep the ties off the main clock wires (commit 09a0b28), which brings setup
to +18.156 ps, within the 1 ps budget. On that layout and revision 3's ECO
on it, sign-off's frozen and slack items, the mask check, the project's
layout checks and the equivalence proofs were run and passed, but not the
whole sign-off, scan shift, flat timing or hand-off, so the rows of `runs/signoff.csv` for both configurations must be written
again by whole runs. The release run of all five configurations from one
clean checkout has not been made. CI (`.ci/run`, with an empty HOME) passed
its 34 parts in 2,157 s in a clean clone of commit c8d1cdc, past the 30
minutes aimed at, because the two revision benches each took about 25
minutes to compile. With them compiled without C++ optimization it passed
in 1,693 s in a clean clone of commit 62b68e3. The spare stage of commit
09a0b28 takes about 6 minutes where it took 1. `signoff lock` passes and
`signoff/pending` is empty.

Open:

- Whole sign-off runs, project checks and hand-off of the spare base and
  revision 3 on the spare stage of commit 09a0b28 (see above). The port
  delays refer to the register whose clock arrival lies nearest the mean,
  and small changes of clock wiring can move that choice by a picosecond or
  two (`runs/2026-12-23-spare-base.rst`).
- The slices carry no spares. A metal-only fix inside a slice needs a new
  slice base.
- Sign-off's DRC checks a fifth of the windows in each run. Revision 3 and
  the spare base had one default draw each, and the rest was not checked.
- Power, IR drop and the memory paths' slack rest on the SRAMs' stated power
  and typical-only views, as said above.
- Seven top mutants survive on the revision-3 RTL, those of revision 2
  (`doc/verification.rst`). The draw did not take the new `market != '0`
  term or ID bit 0.
- The `in_range` endpoint lost 7.4 ps in revision 3 on a path that the
  patch does not touch, by coupling to three market nets that were routed
  again beside it (`runs/2026-12-23-eco2-metal-only.rst`). It keeps +21.5 ps.
- A limit or tolerance write may meet a quote's test in a window in which
  either value is allowed (`doc/interface.rst`, Requests that meet).

## Release 1.3 (spare base and revision 3), in progress

The spare base places 80 clusters of 15 LVT spares and a TIELO (1% of the
top's logic area) into revision 2's routed top, on a 20 um grid over the
south band and the centre column, denser beside the control units, with
every start cell locked. Only the 80 tie nets are routed: every other net is
held as special wiring of its own shapes in a scratch design, and the ties'
wiring is spliced into the stage's DEF. Revision 3 is built from 15 of those
spares. The patch script finds the two changed points by the cone search,
builds the new terms over existing nets (the market register outputs, the
FINISH decode, the ID read select) at inputs of the gates that drive
`in_range` and `prdata[0]`, binds each gate to the nearest free spare of its
kind, and proves the patched netlist before routing. Only the 60 changed nets
are routed, with M4 on top, and the 12 market nets that reach M5 or M6 keep
their wiring and gain a branch. `doc/specification.rst` (Spare cells) and
`doc/interface.rst` (Market price of zero) describe them, and
`doc/design_review.rst` has the reviews E8 to E17. The records are
`runs/2026-12-23-spare-base.rst` and `runs/2026-12-23-eco2-metal-only.rst`.

Not checked for release 1.3: the release run itself, and the DRC windows
outside sign-off's draws.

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
| `eco/` | revision 2 (`iteration_limit`) and revision 3 (`zero_price`): RTL and test patches, the cone search, the spare stage and the ECO scripts |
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

It runs 34 parts side by side, each in a make of its own with its log in
`build/ci/`: the model tests, the benches, unit benches and four-state
simulation of release 1.1 and of revisions 2 and 3, the sign-off function
checks of four configurations (the spare base shares revision 2's design and
bench), the layout flow of both levels at full size through the final
stage, the revision-2 ECO, the spare stage and the metal-only ECO, sign-off's
early check of each level, the equivalence proofs, the layout checks and the
mask check. A summary at the end fails the run if any part failed. `make
signoff` rebuilds everything from a clean checkout, runs the whole sign-off
of the slice and of the four tops (release 1.1, revision 2, the spare base,
revision 3; `SIGNOFF_FLAGS=--release` for the release bars), and then the
project's own checks on every top. `make handoff` builds the hand-off views
of every level and top, and `make handoff-readback` reads them back against
sign-off. Stages are redone when an input's content changes, not its date.
