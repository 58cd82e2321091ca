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

Figures come from the release run: `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit d89fb93 with an empty build folder, which
rebuilt both levels to GDS, ran the whole sign-off of each with the release
bars, and then the project's own checks. The benches give the same cycle
figures at every commit since RTL freeze. "SS" is 0.63 V, 100 C with 5% OCV
and the specification's uncertainties. The SRAM macros have only a typical
timing view, so the memory paths at SS and FF are timed on it with a 10%
derate, and their slack is an estimate. The SRAMs' power is the stated 1.5 mW
per 128x64 and 3.0 mW per 256x128, so power and static IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 127-step pricing per slice, sustained | at most 2,200 cycles | 2,181 (model 2,181.0) | slice bench `sustained`, top bench `workload`, model |
| root to next trial constants | at most 64 cycles | 45 (workload), 48 (eight roots together) | top bench `workload`, `eight` |
| core_clk, slice | 937 ps | setup +23.7 ps (SS), hold +7.1 ps (FF), both modes | slice sign-off |
| core_clk, top | 937 ps | setup +15.2 ps (SS), hold +5.6 ps (FF); shift setup +768.5 ps | top sign-off |
| core_clk flat across both levels | 937 ps | func setup +5.7 ps (SS), hold +5.7 ps (FF); shift setup +759.5 ps, hold +5.7 ps | `make flat-timing` |
| static IR drop in a slice (estimate) | at most 1.0% | 0.52% | slice sign-off |
| static IR drop, top grid (estimate) | at most 2.0% | 1.76% (VDD), 1.55% (VSS) | top sign-off |
| power at TT (estimate) | | 82.9 mW per slice, 363.8 mW top with the slices | sign-off power |
| SLVT share | at most 25% of cells per level | 18.7% slice, 17.5% top | `make check-vt` |
| utilization, slice and top region | 63% | 62.7% and 63.2% at placement | `make check-floorplan` |
| plain channels between slices | at most 12 um | 11.96 um | `make check-floorplan` |
| outline | about 2:1, die area at most 17,710 and 108,100 um2 | slice 88.5 x 200.1 um (17,707 um2), top 464.9 x 232.5 um (108,072 um2, ratio 2.000) | sign-off goals, `make check-floorplan` |
| withdrawn 256x64 shape | zero instances | 0 at both levels | `make check-withdrawn` |
| south-edge pin order | the neighbour's order | 391 pins in order | `make check-south-pins`, `doc/south_pins.rst` |
| accuracy against a double-precision lattice | 1.0e-4 of the strike | within 6.4e-5 | `make model-test` |
| cells at first synthesis (plan 68,000 and 58,000) | | 44,927 per slice, 85,203 top | synthesis |
| router DRC | none | 0 at both levels | flow, route and ECO stages |
| scan chains | 40, full scan | 39 `core_clk` chains of 1,073 or 1,074 flops across both levels, 403 `apb_clk` flops on chain 39; 1,586 cycles flush all 40 | `make scan-shift`, `make check-floorplan` |
| coverage of lines and branches | 90% | 100% and 100% slice, 99.5% and 97.6% top | sign-off coverage |
| mutants caught | 85% and 70% | 97% and 95% slice, 93% and 75% top | sign-off mutants |

## Status

Both levels are signed off at commit d89fb93. The release run from a clean
checkout ended in SIGNOFF PASS at both levels with the release bars, and
every project check passed. `signoff/pending` is empty. The run and the
figures against the earlier layouts are recorded in
`runs/2026-12-21-release.rst`. CI (`.ci/run`, with an empty HOME) passed in
915 s in a clean clone of commit 1db1bf9, its 18 parts side by side; the
longest chain was the benches and the slice's function checks (907 s),
beside the layout of both levels (632 s with the top's proof).

RTL freeze is declared on the RTL of commit a62f107 (declared at 5176b38), and
no RTL has changed since. The outline is 464.9 x 232.5 um (108,072 um2 in
sign-off), with four slices of 88.506 x 200.07 um along the north edge,
channels of 11.96 um, a centre column of 76.5 um, a south band of 28.1 um and
a west strip of 6 um.

Open:

- Sign-off's DRC checks a fifth of the windows in each run. Three seeds at
  each level on the release layout covered 76 of the slice's 189 windows and
  317 of the top's 1,128, all clean. The rest was not checked.
- The top's IR analysis gives each of a slice's supply pins its share of the
  slice's current at one point, which overstates the drop along the pins.
  The 16 um bump pad is our assumption, since the plan names only the sites.
- Power, IR drop and the memory paths' slack rest on the SRAMs' stated power
  and typical-only views, as said above.
- Seven top mutants and two slice mutants survive in the release run's
  draw. `doc/verification.rst` gives each one's reason.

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
