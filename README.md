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
show release 1.1, whose placement revision 2 keeps.

## Targets and results

Revision 2 adds one APB register, ITER_LIMIT, which lowers the number of
lattice pricings spent on a quote that does not converge. It is made as an
ECO on release 1.1's routed top, and the slices are release 1.1's. Figures
come from the release run of 1.2 at commit 77bef18, in a clean clone with an
empty build folder, which signed off the slice, release 1.1's top and
revision 2's top and ran the project's checks on both tops
(`runs/2026-12-23-release-1.2.rst`). "SS" is 0.63 V, 100 C with 5% OCV and the
specification's uncertainties. The SRAM macros have only a typical timing
view, so the memory paths at SS and FF are timed on it with a 10% derate, and
their slack is an estimate. The SRAMs' power is the stated 1.5 mW per 128x64
and 3.0 mW per 256x128, so power and static IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 127-step pricing per slice, sustained | at most 2,200 cycles | 2,181 (model 2,181.0), also at a limit of 12 | slice bench `sustained`, top bench `workload` on the patched RTL, model |
| root to next trial constants | at most 64 cycles | 45 (workload), 48 (eight roots together) | top bench `workload`, `eight` |
| core_clk, slice | 937 ps | setup +26.9 ps (SS), hold +9.7 ps (FF), both modes | slice sign-off |
| core_clk, revision 2's top | 937 ps, and within 3 ps of 1.1's +18.0 and +6.2 ps | setup +18.2 ps (SS), hold +7.1 ps (FF); shift setup +591.4 ps | ECO sign-off |
| core_clk flat across both levels | 937 ps | func setup +17.2 ps (SS), hold +5.2 ps (FF); shift setup +556.6 ps, hold +5.2 ps | `make eco-flat-timing` |
| static IR drop in a slice (estimate) | at most 1.0% | 0.52% | slice sign-off |
| static IR drop, top grid (estimate) | at most 2.0% | 1.75% on the worse rail | ECO sign-off |
| power at TT (estimate) | at most 83.0 mW per slice and 364.0 mW top | 82.6 mW per slice, 362.7 mW top with the slices | sign-off power and goals |
| cell area | at most 7,600 and 16,740 um2 | 7,430 um2 slice, 15,741 um2 top | sign-off placement and goals |
| ECO: start cells moved | 0 | 0 | ECO sign-off, frozen and goals |
| ECO: cells added | at most 400 | 215 (12 flops, 132 cone cells, 11 repair and 60 hold buffers); 32 removed, none resized | ECO sign-off, frozen and goals |
| ECO: nets rerouted | at most 1,000 | 581 | ECO sign-off, frozen and goals |
| ECO: ports, pins, pin order, outline, placement, clock tree | kept | kept, but for the 12 new flops' clock pins and the 32 removed cells listed with their reason | ECO sign-off, frozen |
| equivalence of the final netlist | proved | proved against the patched RTL and the patched synthesis | `make eco-equiv`, sign-off equiv and rtl |
| hold-repair cells | at most half of 1.0's 3,062 and 16,404 | 1,323 slice, 5,157 top (1.1's top: 5,100) | `make hold-count`, `make eco-hold-count` |
| SLVT share | at most 25% of cells per level | 7.5% slice, 11.1% top | `make eco-check-vt` |
| utilization, slice and top region | 63% | 62.7% and 63.2% at placement (1.1's, kept) | `make eco-check-floorplan` |
| plain channels between slices | at most 12 um | 11.96 um | `make eco-check-floorplan` |
| outline | about 2:1, die area at most 17,710 and 108,100 um2 | slice 88.5 x 200.1 um (17,707 um2), top 464.9 x 232.5 um (108,072 um2, ratio 2.000) | sign-off goals |
| withdrawn 256x64 shape | zero instances | 0 at both levels | `make eco-check-withdrawn` |
| south-edge pin order | the neighbour's order | 391 pins in order | `make eco-check-south-pins`, `doc/south_pins.rst` |
| accuracy against a double-precision lattice | 1.0e-4 of the strike | within 6.4e-5 | `make model-test` |
| router DRC | none | 0 at both levels and in the ECO | flow and ECO stages |
| hand-off views read back | sign-off's slack within 1 ps | SS and FF: revision 2 8 of 8 slacks within 0.98 ps, slice and 1.1 top 16 of 16 within 0.13 ps; TT (after the release) 4 of 4 and 8 of 8 within 1 ps | `make handoff-readback` |
| scan chains | 40, full scan, balanced within one flop | 39 `core_clk` chains of 1,073 (11) or 1,074 (28) flops across both levels, 411 `apb_clk` flops on chain 39; 1,586 cycles flush all 40 | `make eco-scan-shift`, `make eco-check-floorplan` |
| coverage of lines and branches | 90% | 100% and 100% slice, 99.7% and 97.8% top (patched RTL) | sign-off coverage |
| mutants caught | 85% and 70% | 97% and 95% slice, 90% and 80% top (patched RTL) | sign-off mutants |

## Status

Release 1.2 is signed off. Its release run at commit 77bef18 gave SIGNOFF
PASS with the release bars for `lattice_slice`, `ivs_engine` (release 1.1,
rebuilt unchanged) and `ivs_engine_eco1` (revision 2), every project check
passed on both tops, and the hand-off views of revision 2 read back 8 of 8
slacks within 1 ps. `signoff lock` passes and `signoff/pending` is empty.
The ECO is recorded in `runs/2026-12-22-eco1-iteration-limit.rst`, with a
picture of its new cells. CI (`.ci/run`, with an empty HOME) passed in
1,611 s on commit 77bef18, and its 24 parts in 1,578 s in a clean clone of
commit ccb8720.

Open:

- Sign-off's DRC checks a fifth of the windows in each run. With two more
  draws it has checked 78 of the slice's 189 windows and about 310 of
  revision 2's 1,128, all clean. The rest was not checked.
- Power, IR drop and the memory paths' slack rest on the SRAMs' stated power
  and typical-only views, as said above. The top's IR analysis gives each of
  a slice's supply pins its share of the slice's current at one point.
- Seven top mutants of the revision-2 draw survive, one of them new (the
  bundle's launch held at 1), and two in the slice. `doc/verification.rst`
  gives each one's reason.
- The ECO's hold repair added 60 buffers without a violation, padding
  endpoints near its margin, 52 of them on paths of release 1.1. A run
  without that padding was not made. The top's hold-repair classes of
  release 1.1 (2,904 register and 1,390 boundary cells) were not changed.
- Revision 2's hand-off SDC refers the APB input delays to a register that
  the clock reaches 1.0 ps before sign-off's choice, so its SS hold reads
  0.972 ps lower on the views. Why the choices differ was not traced.
- A limit or tolerance write may meet a quote's test in a window in which
  either value is allowed (`doc/interface.rst`, Requests that meet).

## Release 1.2 (revision 2), commit 77bef18

Revision 2 adds ITER_LIMIT at 0x028 (3 to 12, reset 12, other words refused
with `apb_pslverr`), carries the limit to the core in the configuration
bundle, retires a quote as MAXITER once its pricing count reaches the core's
limit, and reads ID 0x49565302. With the limit at 12 every result, cycle
count and counter equals revision 1's. `doc/interface.rst` and
`doc/specification.rst` describe it, and `doc/design_review.rst` has the
review of the change.

The frozen RTL, design lists, constraints and flow of release 1.1 are not
edited, so make rebuilds release 1.1 exactly. The RTL and test changes are
patches in `eco/iteration_limit/`, which make applies to copies under
`build/ivs_engine_eco1/src`. The ECO synthesizes the patched top with 1.1's
script and settings, finds the registers whose function changed by proving a
miter of the two netlists (8 changed data and enable pins, 12 new registers),
copies their fan-in cones into 1.1's final database with every start cell
locked, puts the new flops on their clock leaves and scan chains, repairs
inside the incremental global route, routes and fills. Its own sign-off
configuration is `signoff/ivs_engine_eco1.toml`, with a frozen check against
1.1's routed top and the ECO's goals.

Not checked for revision 2: the DRC windows that sign-off's draws left out.
The hand-off read-back at TT, added after the release commit, matched
sign-off within 0.07 ps for revision 2, and within 0.99 ps for release 1.1's
top (functional setup).

## Earlier releases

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
| `eco/` | revision 2: RTL and test patches, the cone search and the ECO scripts |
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

It runs 24 parts side by side, each in a make of its own with its log in
`build/ci/`: the model tests, the benches, unit benches and four-state
simulation of release 1.1 and of revision 2, the sign-off function checks of
the three configurations, the layout flow of both levels at full size
through the final stage, the revision-2 ECO on that routed top, sign-off's
early check of each level, the equivalence proofs and the layout checks. A
summary at the end fails the run if any part failed. `make signoff` rebuilds
everything from a clean checkout, runs the whole sign-off of the slice, the
top and revision 2's top (`SIGNOFF_FLAGS=--release` for the release bars),
and then the project's own checks on both tops. `make handoff` builds the
hand-off views of the slice, the top and revision 2's top, and `make
handoff-readback` reads them back against sign-off. Stages are redone when an
input's content changes, not its date.
