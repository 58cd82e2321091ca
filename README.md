# patang-ivs

patang-ivs is an American-option implied-volatility engine. It prices each
quote by backward induction on a recombining binomial lattice and moves the
trial volatility by a bracketed secant step until the lattice price meets the
market price. Four hardened lattice slices do the induction, two quotes each,
and the top holds 256 quote contexts, the scheduler, the secant unit and the
lattice set-up. The block is built in ASAP7 for 1.067 GHz (937 ps) at SS,
0.63 V, 100 C.

![Top level after detailed routing](doc/layout.png)

## Targets and results

Figures come from commit 8679cd3 (slice sign-off), from the clean CI flow
of commit 49460cb (placement and routing) and from the benches at commit
45f678a, which give the same figures at every commit of this round. "SS" is
0.63 V, 100 C with 5% OCV and the specification's uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 127-step pricing per slice, sustained | at most 2,200 cycles | 2,181 | slice bench `sustained`, top bench `workload`, model |
| root to next trial constants | at most 64 cycles | 45 (workload), 48 (eight roots together) | top bench `workload`, `eight` |
| core_clk at SS, slice | 937 ps | setup +23.8 ps, hold +7.2 ps (FF), all corners and both modes | slice sign-off |
| core_clk, top | 937 ps | functional mode: setup +23.9 ps (SS), hold +4.7 ps (FF) on the layout before the clock-stage fix; setup -4.1 ps after routing on the rebuilt layout (flow's report) | top sign-off run, runs/2026-12-21-first-signoff.rst; CI flow |
| core_clk flat across both levels | 937 ps | setup -2.2 ps (SS), hold +5.0 ps (FF) | `make flat-timing`, runs/2026-12-21-flat-timing.rst |
| static IR drop in a slice | at most 1.0% | 0.52% | slice sign-off |
| static IR drop, top grid | at most 2.0% | not read yet (the top's whole run had not ended) | |
| SLVT share | at most 25% of cells per level | 16.1% slice, 21.0% top | `make check-vt` |
| utilization, slice and top region | 63% | 62.6% and 63.2% | `make check-floorplan` |
| plain channels between slices | at most 12 um | 11.96 um | `make check-floorplan` |
| outline | about 2:1 | 464.9 x 232.5 um (2.000) | `make check-floorplan` |
| withdrawn 256x64 shape | zero instances | 0 at both levels | `make check-withdrawn` |
| accuracy against a double-precision lattice | 1.0e-4 of the strike | within 6.4e-5 | `make model-test` |
| cells at first synthesis (plan 68,000 and 58,000) | | 44,927 per slice, 85,203 top | synthesis |
| router DRC | none | 0 at both levels | CI flow |
| coverage of lines and branches | 90% | 100% slice, passing at the top | sign-off coverage |
| mutants caught | 85% and 70% | 97% and 95% slice, 93% and 70% top | sign-off mutants |

## Status

Neither level is signed off yet: only a SIGNOFF PASS of a whole run is. The
slice's last whole run (commit 8679cd3) ended OPEN on one item, inputs that
no cell reads (the reserved trial bits and `scan_mode`); they now stand under
an allow entry with their reason, and the structure check passes on the same
layout. A whole run of the slice after that change has not been made. The
top's first whole run was made on a layout whose clock stage had put two
context memories on gated clock leaves, which the equivalence proof caught.
The clock stage is fixed, and the rebuilt top misses setup at SS by 4.1 ps in
the flow's report and flat timing misses by 2.2 ps. Every miss stands in
`signoff/pending` with its figure.

RTL freeze is declared with this README, on the RTL of commit a62f107. The outline is 464.9 x 232.5 um
(108,089 um2), with four slices of 88.506 x 200.07 um along the north edge,
channels of 11.96 um, a centre column of 76.5 um, a south band of 28.1 um and a
west strip of 6 um, which give 62.6% in each slice and 63.2% in the top's
region. From here an RTL change needs a reason from a report, a review or a
failing test.

Open:

- top: setup at SS (-4.1 ps), slew on the long root wires from `u_slice0`,
  shift-mode paths from the reset pins, and a whole sign-off run on the
  rebuilt layout;
- flat timing: -2.2 ps on a port path, and the slices' registers clocked
  65 ps after the top's;
- the top's IR drop, with each slice loaded at its own sign-off power, has
  not been read yet;
- ten mutants survive at the two levels, listed with their reasons in
  `doc/verification.rst`.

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
checks of both levels (lock, design, bench, coverage, mutants), and the layout
flow of both levels at full size with its checks. `make signoff` rebuilds
every level from a clean checkout and runs the whole sign-off.
