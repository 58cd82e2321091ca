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
`doc/layout_slice.png`. Both pictures come from `make layout-picture`.

## Targets and results

Figures come from the release run of release 1.1: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 93741a7 with an
empty build folder, which rebuilt both levels to GDS, ran the whole sign-off
of each with the release bars, and then the project's own checks. The benches
give the same cycle figures at every commit since RTL freeze. "SS" is 0.63 V,
100 C with 5% OCV and the specification's uncertainties. The SRAM macros have
only a typical timing view, so the memory paths at SS and FF are timed on it
with a 10% derate, and their slack is an estimate. The SRAMs' power is the
stated 1.5 mW per 128x64 and 3.0 mW per 256x128, so power and static IR drop
are estimates. Release 1.0's figures are in `runs/2026-12-21-release.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 127-step pricing per slice, sustained | at most 2,200 cycles | 2,181 (model 2,181.0) | slice bench `sustained`, top bench `workload`, model |
| root to next trial constants | at most 64 cycles | 45 (workload), 48 (eight roots together) | top bench `workload`, `eight` |
| core_clk, slice | 937 ps | setup +26.9 ps (SS), hold +9.7 ps (FF), both modes | slice sign-off |
| core_clk, top | 937 ps | setup +18.0 ps (SS), hold +6.2 ps (FF); shift setup +758.3 ps | top sign-off |
| core_clk flat across both levels | 937 ps | func setup +17.2 ps (SS), hold +5.7 ps (FF); shift setup +748.2 ps, hold +5.7 ps | `make flat-timing` |
| static IR drop in a slice (estimate) | at most 1.0% | 0.52% | slice sign-off |
| static IR drop, top grid (estimate) | at most 2.0% | 1.76% (VDD), 1.55% (VSS) | top sign-off |
| power at TT (estimate) | at most 83.0 mW per slice and 364.0 mW top (1.0's) | 82.6 mW per slice, 362.7 mW top with the slices | sign-off power and goals |
| cell area | at most 7,600 and 16,740 um2 (1.0's) | 7,430 um2 slice, 15,722 um2 top | sign-off placement and goals |
| hold-repair cells | at most half of 1.0's 3,062 and 16,404 | 1,323 slice (-57%), 5,100 top (-69%) | `make hold-count` |
| SLVT share | at most 25% of cells per level | 7.5% slice, 11.2% top | `make check-vt` |
| utilization, slice and top region | 63% | 62.7% and 63.2% at placement | `make check-floorplan` |
| plain channels between slices | at most 12 um | 11.96 um | `make check-floorplan` |
| outline | about 2:1, die area at most 17,710 and 108,100 um2 | slice 88.5 x 200.1 um (17,707 um2), top 464.9 x 232.5 um (108,072 um2, ratio 2.000) | sign-off goals, `make check-floorplan` |
| withdrawn 256x64 shape | zero instances | 0 at both levels | `make check-withdrawn` |
| south-edge pin order | the neighbour's order | 391 pins in order | `make check-south-pins`, `doc/south_pins.rst` |
| accuracy against a double-precision lattice | 1.0e-4 of the strike | within 6.4e-5 | `make model-test` |
| cells at first synthesis (plan 68,000 and 58,000) | | 44,927 per slice, 85,203 top | synthesis |
| router DRC | none | 0 at both levels | flow, route and ECO stages |
| hand-off views read back | sign-off's slack within 1 ps | 16 of 16 slacks within 0.13 ps | `make handoff-readback` |
| scan chains | 40, full scan | 39 `core_clk` chains of 1,073 or 1,074 flops across both levels, 403 `apb_clk` flops on chain 39; 1,586 cycles flush all 40 | `make scan-shift`, `make check-floorplan` |
| coverage of lines and branches | 90% | 100% and 100% slice, 99.5% and 97.6% top | sign-off coverage |
| mutants caught | 85% and 70% | 97% and 95% slice, 93% and 80% top | sign-off mutants |

## Status

Both levels are signed off at commit 93741a7, release 1.1. The release run
from a clean checkout ended in SIGNOFF PASS at both levels with the release
bars, every project check of `make signoff` passed, and `make handoff
handoff-readback` matched all 16 slacks of sign-off within 1 ps.
`signoff/pending` is empty. The round that led to the release is recorded in
`runs/2026-12-22-hold-recovery.rst` and its last step, the slice views, in
`runs/2026-12-22-slice-view-wires.rst`. CI (`.ci/run`, with an empty HOME)
passed in 406 s in a clean clone of commit 05977bb, its 18 parts side by
side on an otherwise idle machine. Its longest part was the top's function
checks (383 s). Its layouts gave the release's figures again (1,323 and
5,100 hold-repair cells, 7,430.14 and 15,722.47 um2, SLVT 7.5% and 11.2%).

RTL freeze is declared on the RTL of commit a62f107 (declared at 5176b38), and
no RTL has changed since. The outline is 464.9 x 232.5 um (108,072 um2 in
sign-off), with four slices of 88.506 x 200.07 um along the north edge,
channels of 11.96 um, a centre column of 76.5 um, a south band of 28.1 um and
a west strip of 6 um.

Open:

- Sign-off's DRC checks a fifth of the windows in each run. On release
  1.1's layouts it ran its default draw once, 38 of the slice's 189 windows
  and 226 of the top's 1,128, all clean. Three seeds on release 1.0's
  layouts had covered 76 and 317. The rest was not checked.
- The top's IR analysis gives each of a slice's supply pins its share of the
  slice's current at one point, which overstates the drop along the pins.
  The 16 um bump pad is our assumption, since the plan names only the sites.
- Power, IR drop and the memory paths' slack rest on the SRAMs' stated power
  and typical-only views, as said above.
- Six top mutants and two slice mutants survive in the release run's
  draw. `doc/verification.rst` gives each one's reason.
- Of the top's 5,100 hold-repair cells, 2,904 serve registers whose launch
  and capture clocks part at the root of the tree that the tree builder
  makes, and 1,390 serve registers fed from input ports at their budgets.
  Neither class was changed.
- With the new slice views the top's tree reaches the slices' clock pins
  with slews of 28 to 38 ps (15 to 21 ps before) and clocks the top's
  registers about 22 ps later, which raised the boundary class by 443 cells
  and the port skew to 32.2 ps (46.9 ps allowed). The cause in the tree
  builder was not looked into.

## Release 1.1

Release 1.1 is commit 93741a7. It keeps the RTL, the benches, the
specification's margins and the port budgets of release 1.0, and removes
hold buffering at its causes:

- The scan chains are stitched again once the clock tree stands, in the
  order of a walk down the tree, so that neighbours on a chain share a leaf.
- Hold is repaired on the extracted wires of an ECO stage at both levels,
  not on the global routes, whose estimate read the top's tree 27 to 51 ps
  late.
- The slice's node banks sit one level higher up their clock branch, ahead of
  the registers that write them.
- SLVT cells with setup to spare go back to LVT after routing.
- The slice's timing views, which the top is laid out and signed off
  against, are written on the same extraction as sign-off's.

Hold-repair cells fell from 3,062 to 1,323 in the slice and from 16,404 to
5,100 at the top, cell area from 7,599 to 7,430 um2 and from 16,733 to
15,722 um2, and power from 82.9 to 82.6 mW and from 363.8 to 362.7 mW. Setup
is better than release 1.0's at both levels (+26.9 and +18.0 ps against
+23.7 and +15.2 ps), as is hold (+9.7 and +6.2 ps against +7.1 and +5.6 ps),
and the shift mode keeps over 740 ps of setup. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both levels to GDS and gave
SIGNOFF PASS at both with nothing open, and the project's checks passed: flat
timing in both modes, the scan shift of all 40 chains, the four-state
simulation, floorplan and scan, SLVT share, withdrawn shape, south-pin order,
the hold-cell count and the equivalence of both final netlists. `make
handoff` then built the views of both levels, and `make handoff-readback`
matched all 16 slacks within 0.13 ps.

An earlier release run, of commit 4c15597, passed sign-off and every project
check in the same way, but its hand-off read-back differed by 6.1 ps on the
top's functional setup, because the flow's slice views then came from the
layout tool's own extraction. That commit is not a release.

Not checked in the release: the DRC windows that no seed drew, the SRAMs'
own timing and power beyond their stated views, TT in the hand-off
read-back, and the variants of the round in sign-off (they were judged in
the flow).

## Release 1.0

Release 1.0 is commit d89fb93. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both levels to GDS and gave
SIGNOFF PASS at both with nothing open, and the project's checks passed: flat
timing in both modes, the scan shift of all 40 chains, the four-state
simulation, floorplan and scan, SLVT share, withdrawn shape, south-pin order
and the equivalence of both final netlists. `make handoff` then built the
views of both levels, and `make handoff-readback` matched sign-off's slack
within 1 ps at SS and FF.

Not checked in the release: the DRC windows that no seed drew, the SRAMs'
own timing and power beyond their stated views, and TT in the hand-off
read-back. The hand-off package and what the parent needs are described in
`doc/integration.rst`. The tools that the project needs, and which one runs
each step, are listed in `tools/README.rst`. The sign-off is the installed
`signoff` command.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, model note, port budgets |
| `rtl/` | SystemVerilog, one module per file; behavioral SRAM models in `rtl/macros/` |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/`, `tests/` | testbenches, unit benches, model tests, generated vectors (`tests/cases/`) |
| `constraints/` | SDC of both levels, functional and shift modes |
| `flow/` | layout scripts per level: floorplan, grid, placement, clock, routing |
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

It runs 18 parts side by side, each in a make of its own with its log in
`build/ci/`: the model tests, the unit and engine benches and the four-state
simulation, the sign-off function checks of both levels (lock, design, bench,
coverage, mutants), the layout flow of both levels at full size through the
top's ECO and final stages on eight threads, sign-off's early check of each
level once it is placed, the equivalence proof of each level once it is
final, and the layout checks. A summary at the end fails the run if any part
failed. `make signoff` rebuilds every level from a clean checkout, runs the
whole sign-off of the slice and then of the top (`SIGNOFF_FLAGS=--release`
for the release bars), and then the project's own checks (flat timing in
both modes, scan shift, four-state simulation, floorplan and scan, SLVT
share, withdrawn shape, south-pin order, equivalence). `make handoff` then
builds the hand-off views of both levels, and `make handoff-readback` reads
them back against sign-off. Stages are redone when an input's content
changes, not its date.
