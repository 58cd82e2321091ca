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

Figures come from the whole sign-off runs of the slice (layout of commit
ad69a71) and of the top (layout of commit 896cf21), from the flow and the
project's checks on those layouts, and from the benches, which give the same
figures at every commit since RTL freeze. "SS" is 0.63 V, 100 C with 5% OCV
and the specification's uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 127-step pricing per slice, sustained | at most 2,200 cycles | 2,181 | slice bench `sustained`, top bench `workload`, model |
| root to next trial constants | at most 64 cycles | 45 (workload), 48 (eight roots together) | top bench `workload`, `eight` |
| core_clk, slice | 937 ps | setup +23.7 ps (SS), hold +7.1 ps (FF), both modes | slice sign-off |
| core_clk, top | 937 ps | setup +20.5 ps (SS), hold +5.4 ps (FF), both modes | top sign-off |
| core_clk flat across both levels | 937 ps | setup +9.1 ps (SS), hold +5.4 ps (FF) | `make flat-timing` |
| static IR drop in a slice | at most 1.0% | 0.52% | slice sign-off |
| static IR drop, top grid | at most 2.0% | 1.76% (VDD), 1.55% (VSS) | top sign-off, runs/2026-12-21-top-grid.rst |
| power at TT | | 82.9 mW per slice, 364.7 mW top with the slices | sign-off power |
| SLVT share | at most 25% of cells per level | 18.7% slice, 18.8% top | `make check-vt` |
| utilization, slice and top region | 63% | 62.7% and 63.5% | `make check-floorplan` |
| plain channels between slices | at most 12 um | 11.96 um | `make check-floorplan` |
| outline | about 2:1 | 464.9 x 232.5 um (2.000) | `make check-floorplan` |
| withdrawn 256x64 shape | zero instances | 0 at both levels | `make check-withdrawn` |
| accuracy against a double-precision lattice | 1.0e-4 of the strike | within 6.4e-5 | `make model-test` |
| cells at first synthesis (plan 68,000 and 58,000) | | 44,927 per slice, 85,203 top | synthesis |
| router DRC | none | 0 at both levels | flow, route and ECO stages |
| scan chains | 8 per slice, 8 in the top | 737 or 738 per slice chain, 2,609 or 2,610 and 403 in the top, all 40 flushed | `make scan-shift` |
| coverage of lines and branches | 90% | 100% slice, passing at the top | sign-off coverage |
| mutants caught | 85% and 70% | 97% and 95% slice, 93% and 70% top | sign-off mutants |

## Status

Both levels are signed off. The slice's whole run on the layout of commit
ad69a71 and the top's on the layout of commit 896cf21 ended in SIGNOFF PASS,
and `signoff/pending` is empty. On the same layouts, flat timing across both
levels, the scan shift simulation of all 40 chains, the four-state
simulation, the equivalence proofs of both final netlists, and the floorplan,
SLVT and withdrawn-shape checks pass. The round that got there is recorded in
`runs/2026-12-21-views-and-eco.rst` and `runs/2026-12-21-top-grid.rst`.

RTL freeze is declared on the RTL of commit a62f107 (declared at 5176b38), and
no RTL has changed since. The outline is 464.9 x 232.5 um (108,089 um2), with
four slices of 88.506 x 200.07 um along the north edge, channels of 11.96 um,
a centre column of 76.5 um, a south band of 28.1 um and a west strip of 6 um,
which give 62.6% in each slice and 63.2% in the top's region at placement.
From here an RTL change needs a reason from a report, a review or a failing
test.

Open:

- Scan chains are balanced within each level only. The top's seven
  `core_clk` chains of 2,610 flops set the shift time, and the specification
  says why the plan's split is kept.
- The top's IR analysis gives each of a slice's supply pins its share of the
  slice's current at one point, which overstates the drop along the pins.
  The 16 um bump pad is our assumption, since the plan names only the sites.
- Sign-off's DRC samples 226 of the top's 1,128 windows in each run.
- The top's control-logic mutants are caught at exactly the 70% bar, and ten
  survivors over both levels stand in `doc/verification.rst` with their
  reasons.
- The context memories' clock pins arrive from 289 to 408 ps at the tree
  stage, against 389 ps for the top's registers. Timing is met with it.
- CI took 36 minutes in a clean clone of commit b2dd719 (flow 18 minutes),
  above the 30-minute aim.

The tools that the project needs, and which runs each step, are listed in
`tools/README.rst`. The sign-off is the installed `signoff` command.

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

It runs the model tests, the unit and engine benches, the sign-off function
checks of both levels (lock, design, bench, coverage, mutants), the layout
flow of both levels at full size through the top's ECO stage with its checks,
and the equivalence proofs. `make signoff` rebuilds every level from a clean
checkout, runs the whole sign-off of the slice and then of the top, and then
the project's own checks (flat timing, scan shift, four-state simulation,
floorplan, SLVT share, withdrawn shape, equivalence). Stages are redone when
an input's content changes, not its date.
