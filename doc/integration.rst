Integration notes
=================

``ivs_engine`` is a hardened block of about 108,000 um2 that solves implied
volatilities for a stream of American option quotes. The accelerator carries
eight of them. Each engine holds four ``lattice_slice`` partitions in a row
along its north side, the four 256x128 context memories, and the top logic in
the south band and the centre column. These notes give what the parent needs
to place, power, clock and time eight engines. The ports, words and registers
are given in :doc:`interface`.

Unless a figure names another run, it comes from the release run of commit
93741a7 (release 1.1), ``make signoff`` with the release bars from a clean
checkout, which ended in SIGNOFF PASS at both levels.

Outline and pins
----------------

The block is a rectangle of 464.886 um by 232.470 um (108,072 um2), fixed at
RTL freeze. Signals route on M1 to M7, and M8 and M9 carry power only. The
abstract blocks M1 to M9 over the whole block, so the parent routes nothing
across it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Count
   * - South
     - quote stream (west half), ``core_clk``, ``apb_clk``, ``core_rst_n``,
       result stream (east half)
     - M5
     - 391
   * - West
     - APB, ``apb_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[39:0]``,
       ``scan_out[39:0]``
     - M4
     - 164
   * - North, east
     - none
     -
     - 0

The south pins follow the quote-staging neighbour's order, west to east,
which the floorplan reads from ``flow/ivs_engine/south_pins.txt``. The table
at the end of these notes lists every south pin with its layer and x. Bits
127 to 103 of ``result_data`` are reserved and driven low, so the Liberty
view gives them no arc.

Power and bumps
---------------

The block expects one VDD and one VSS bump site in every 50 um by 50 um tile
of its area, each on a 16 um square pad over the three M9 straps of its net.
The pads are centred at these points, counted from the die's south-west
corner:

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 38.86 + 50 k, k = 0 to 8
     - 25, 75, 125, 175 and 216.2
   * - VSS
     - 13.86 + 50 k, k = 0 to 8
     - 25, 75, 125, 175 and 207.0

That is 45 pads of each net. The 15 um strip east of the last whole tile has
no bump.

On the sustained workload (the top bench's ``workload`` run) the engine draws
362.7 mW at sign-off's power corner, TT at 0.70 V and 25 C, of which 354.4 mW
is in the macros. This is an estimate, because each 128x64 memory is taken to
draw 1.5 mW and each 256x128 memory 3.0 mW, and the activity comes from a run
without cell delays, so glitch power is left out. Each slice counts with the
82.60 mW of its own sign-off run, which is the slice bench's ``single`` run
and not the sustained one. Eight engines draw about 2.90 W.

The static drop budget is 3% a rail. The specification (Layers and power)
shares it as 2.0% for the top grid and 1.0% within a slice, and a register in
a slice sees both drops. The figures below rest on the same memory power, so
they are estimates as well.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top grid
     - Slice
     - Engine, top plus slice
     - Left of 3%
   * - VDD
     - 1.755% (12.3 mV at ``u_slice2``)
     - 0.521% (3.65 mV)
     - 2.276%
     - 0.724% (5.1 mV)
   * - VSS
     - 1.546% (10.8 mV at ``u_slice1``)
     - 0.514% (3.6 mV)
     - 2.060%
     - 0.940% (6.6 mV)

The engine's analysis takes the bump sites as ideal supplies. The parent's
grid, package and bumps may therefore drop at most 0.72% of VDD (5.1 mV at
0.70 V) and 0.94% of VSS at the engine's bump sites. Note that by budget
alone the two levels could use the whole 3%, so this margin holds only for
the layouts named above and must be taken again from each new sign-off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Requirement
   * - ``core_clk``
     - 937 ps (functional), 10 ns (scan shift)
     - 28 ps, 8 ps
     - one eighth of the LPDDR5X-8533 rate that feeds the quote stream
   * - ``apb_clk``
     - 10 ns
     - 28 ps, 8 ps
     - asynchronous to ``core_clk``

Sign-off times both clocks with this uncertainty. Every input is timed as
driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with 10 fF.

Clock insertion delay, as the mean of the registers' early and late arrival
(sign-off's clocks figures):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS
     - TT
     - FF
   * - top ``core_clk`` registers
     - 392.4 ps
     - 292.1 ps
     - 236.0 ps
   * - top ``apb_clk`` registers
     - 241.2 ps
     - 179.3 ps
     - 143.7 ps
   * - slice registers, from the slice's ``core_clk`` pin
     - 227.5 ps
     - 171.8 ps
     - 140.4 ps

The top's tree reaches the four slices' pins at 149.8 to 160.0 ps (SS, late,
the clock stage's report of the top with estimated wires), so a slice
register sees about 385 ps from the engine's pin at SS, close to the top's
own registers. The four context memories are sinks of the same tree, one
level ahead of the registers: flat timing across both levels puts their
clock pins at 373.6 to 405.3 ps at SS and 198.4 to 209.6 ps at FF, against a
median of 403.8 ps and 211.4 ps over every ``core_clk`` register of both
levels. The port registers of ``core_clk`` spread 32.2 ps about their mean at
SS (at most 46.9 ps allowed), and those of ``apb_clk`` 1.3 ps.

- Both resets are asynchronous inputs, synchronized inside the block. Either
  may be asserted alone. A core reset loses every quote in flight, which the
  neighbour must offer again. An APB reset returns the configuration to its
  reset values.
- In the functional mode the reset pins are bounded to one ``core_clk``
  period from the pin, with no hold check, because they enter two-flop
  synchronizers.
- In scan mode (``scan_mode`` high) the reset pins act directly, and
  ``scan_en`` selects shift. The 40 chains run from ``scan_in[39:0]`` to
  ``scan_out[39:0]`` at 100 MHz. Chain 39 holds the ``apb_clk`` flops.

Port budgets
------------

A budget is the outside delay that the engine's constraints allow, as a
share of the port's own clock period. It counts from the mean clock arrival
at the engine's registers, so the engine's insertion delay is charged to
neither side. The minimum outside delay is zero throughout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Inputs
     - Outputs
   * - ``quote_valid``, ``quote_data``, ``quote_ready``
     - functional and shift
     - 40% (374.8 ps)
     - 40% (374.8 ps)
   * - ``result_valid``, ``result_data``, ``result_ready``
     - functional and shift
     - 40% (374.8 ps)
     - 40% (374.8 ps)
   * - ``apb_p*``
     - functional and shift
     - 50% of 10 ns
     - 50% of 10 ns
   * - ``scan_*``
     - functional
     - 10% (93.7 ps)
     - 10% (93.7 ps)
   * - ``scan_*``
     - shift
     - 50% of 10 ns
     - 50% of 10 ns
   * - ``core_rst_n``, ``apb_rst_n``
     - shift
     - 30% of 10 ns
     -

The stream and APB shares are the specification's targets (locked in
``signoff/ivs_engine.limits.toml``), and the scan and reset shares are set in
``signoff/ivs_engine.toml``. In the release run the worst output path
(``result_data[102]``, from the egress queue's first entry) meets its budget
with 127.8 ps to spare at SS.

Hand-off views
--------------

``make handoff`` writes both levels' views under ``build/handoff/LEVEL``.
It reads the final databases and the last whole sign-off run of each level
from ``build/signoff/LEVEL``, so it must follow ``make signoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, in which the memories are empty cells
   * - ``LEVEL.lef``
     - abstract, with the occupied layers blocked
   * - ``LEVEL.v``
     - netlist without taps, fill and decap
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V,
       25 C), each from a session with that corner alone
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``, ``LEVEL_TT.spef``
     - sign-off's extraction of the same layout, one set of RC rules for
       every corner
   * - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - each sign-off mode's constraints with the port delays resolved against
       a register clock pin at that corner
   * - ``LEVEL_signoff.json``, ``LEVEL_signoff.txt``
     - the sign-off report and its verdict lines

Timing through a context memory rests on its typical-only view, derated by
10%, so those paths and the Liberty arcs that include them are estimates.
The same holds for the slice's node banks. None of the worst paths quoted in
these notes passes a memory.

The Liberty views are written without the input driving cell, which would
otherwise be counted into every arc from a clock pin. The SDC keeps it, as
sign-off times the block. The port delays refer to the register clock pin
nearest the mean arrival, which is a different register at each corner, so
the SDC of the corner being timed must be used. Several registers lie within
a picosecond of the mean, and the layout tool's timer picks other ones than
sign-off at every corner of both levels, so each SDC names the register that
sign-off chose. With the layout tool's pick, release 1.1's functional setup
at TT read 0.99 ps better than sign-off's.

In the shift mode, the stock ASAP7 sequential libraries give the clock gate's
arc from ``CLK`` to ``GCLK`` the condition ``(ENA) + (!ENA * SE)``. With
``scan_en`` held high, the open timer then drops the rising clock through
every gate, so the gated registers lose their clock and the ports whose
delays refer to one of them go untimed. The slice's shift-mode setup at SS
read 9,174.8 ps that way, against sign-off's 3,653.8 ps. The parent must read
those libraries with the condition taken off that arc, as sign-off does and as
``scripts/readback_liberty.py`` writes them.

``make handoff-readback`` reads the views back in fresh sessions and fails
when a slack differs from sign-off's by more than 1 ps or cannot be read. On
the views of the release run of 93741a7 all 16 slacks (both levels, both
modes, setup and hold at SS and FF) agreed within 0.13 ps. The top's
functional setup read 18.142 ps at SS on the hand-off views against
18.039 ps in sign-off, and its hold at FF 6.235 ps in both. With sign-off's
reference pins in the SDC (commit 2c57ed7, same layouts) all 24 slacks of
both levels, TT included, read back within 0.001 ps
(``runs/2026-12-23-handoff-reference-pins``).

The slice's views that the top is laid out and signed off against are
written on the same extraction as sign-off's, and equal the hand-off's slice
views. When they came from the layout tool's own extraction, the top's
functional setup read 6.1 ps higher on the hand-off views than in sign-off,
on a path into a slice's scan input (``runs/2026-12-22-slice-view-wires``).
A parent that characterizes the slice again must therefore use the hand-off
SPEF.

Withdrawn memory shape
----------------------

The memory release withdraws the 256x64 shape (``fakeram_256x64``), and no
level may hold an instance of it. ``scripts/check_withdrawn.py`` counts it in
netlists (``.v``), DEFs (``.def``) and macro lists (``.tsv``, macro name in
the first tab-separated column), and fails on any instance or on a file it
cannot read. The parent runs it on its own netlist, DEF and macro list:

.. code-block:: sh

   python3 scripts/check_withdrawn.py parent_macros.tsv parent.v parent.def

On the hand-off netlists, the final DEFs of both levels and the run-time
kit's list (release run of 93741a7), it printed::

   ok   build/kit/macros.tsv: 0 of fakeram_256x64
   ok   build/handoff/lattice_slice/lattice_slice.v: 0 of fakeram_256x64
   ok   build/handoff/ivs_engine/ivs_engine.v: 0 of fakeram_256x64
   ok   build/lattice_slice/final.def: 0 of fakeram_256x64
   ok   build/ivs_engine/final.def: 0 of fakeram_256x64
   withdrawn shape: PASS

On a copy of the kit list with a ``fakeram_256x64`` row and a copy of the
slice's netlist with one instance of it, the check failed on both files and
exited 1 (``runs/2026-12-21-check-failures``).

Throughput
----------

A slice must finish a 127-step pricing (8,256 node updates) in 2,200 cycles
or fewer. On the sustained workload, with two quotes sharing each slice, the
figures are:

.. list-table::
   :header-rows: 1

   * - Source
     - Cycles per 127-step pricing per slice
     - Run
   * - top bench, ``workload`` run
     - 2,181 (2,180.4 over pricings 6 to 126), feedback 45 cycles
     - ``make bench-top`` (run ``workload``) on the RTL of commit 1179a21
   * - top bench in sign-off
     - 2,181 (feedback 45 to 48 cycles)
     - sign-off of the top in the release run, commit 93741a7
   * - reference model
     - 2,181.0 (next trial 48 or 62 cycles after the root)
     - ``python3 -m model.study`` at commit 1179a21

The bench and the model agree to the cycle, and the model derives its
figure in :doc:`model` (Schedule).

Bring-up
--------

1. Release ``apb_rst_n`` and ``core_rst_n`` in either order.
2. Write SIGMA_LO, SIGMA_HI and TOLERANCE if the reset values do not suit,
   then wait for STATUS bit 0 to clear.
3. Offer quotes. ``quote_ready`` rises once the core holds the configuration.

A quote of N steps needs about N^2 / 8 cycles a pricing on one slot, and a
quote takes up to twelve pricings. The engine holds 256 quotes, eight of
them in the lattice at a time, so the neighbour can offer quotes far faster
than they retire and should keep ``quote_valid`` high while it has work.

Revision 2
----------

Revision 2 adds the ITER_LIMIT register at 0x028 and reads ID 0x49565302
(:doc:`interface`). It is an ECO on release 1.1's routed top, so the parent
sees the same outline, pins, pin order, slices, memories, clocks, grid and
bumps, and every port budget above stands. Its views are written by ``make
handoff`` under ``build/handoff/ivs_engine_eco1``, with the cell still named
``ivs_engine``, beside release 1.1's, and ``make handoff-readback`` compares
them with the ECO's sign-off. In the clean build of the runs below the eight
slacks of revision 2 read back within 0.98 ps of sign-off, the largest being
the functional hold at SS, and the release run of 1.2 (commit 77bef18) gave
the same figures. The APB input delays of revision 2's SDC refer to
``u_apb_regs.sigma_lo[1]``, where sign-off refers them to
``u_config_sync.bundle_q[90]``, whose clock arrives 1.0 ps later at SS, and
that is the 0.97 ps. At TT the four slacks of revision 2 read back within
0.07 ps.

The figures that the parent uses are given below for both. Revision 2's
come from the ECO's sign-off run of commit 97a272e beside the slice's run of
commit 3821643, and from the project's flat timing and hold-cell count on the
same layout. Release 1.1's come from the sign-off run of commit 3821643.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2
   * - ID
     - 0x49565301
     - 0x49565302
   * - power at TT with the slices (estimate)
     - 362.65 mW
     - 362.68 mW
   * - standard-cell area of the top
     - 15,722 um2
     - 15,741 um2
   * - top's setup at SS and hold at FF in sign-off
     - +18.0 ps and +6.2 ps
     - +18.2 ps and +7.1 ps
   * - flat timing, functional setup (SS) and hold (FF)
     - +17.2 ps and +5.7 ps
     - +17.2 ps and +5.2 ps
   * - flat timing, shift setup (SS) and hold (FF)
     - +748.2 ps and +5.7 ps
     - +556.6 ps and +5.2 ps
   * - clock insertion at SS and port skew
     - 392.4 ps and 32.2 ps
     - 392.5 ps and 32.2 ps
   * - static drop of the top grid (estimate)
     - 1.75%
     - 1.75%
   * - hold-repair cells of the top
     - 5,100
     - 5,157
   * - flops on chain 39 (``apb_clk``)
     - 403
     - 411

A bring-up that keeps the limit at 12 needs no write of ITER_LIMIT. To lower
it, write a value of 3 to 12 with the other configuration registers and wait
for STATUS bit 0 to clear. A write outside 3 to 12 returns ``apb_pslverr``
and changes nothing.

Spare base and revision 3
-------------------------

The spare base is revision 2 with 80 clusters of spare cells (1,280 cells,
157.5 um2) placed into its routed top, and revision 3 is made from those
spares by a change of M2 to M4 and V1 to V3 alone (:doc:`specification`,
Spare cells). Revision 3 retires a quote whose market price is zero with
status RANGE and no pricing, and reads ID 0x49565303 (:doc:`interface`,
Market price of zero). A parent that sends M = 0 sees a RANGE result with
the quote's tag in place of revision 2's CONVERGED result at the lower
bracket end, and PRICINGS no longer counts such a quote. Everything else at
the ports is revision 2's: outline, pins, pin order, slices, memories,
clocks, grid, bumps and every port budget above.

``make handoff`` writes the views of both under
``build/handoff/ivs_engine_spares`` and ``build/handoff/ivs_engine_eco2``,
beside the others, with the cell still named ``ivs_engine``. From this
release on, the SDC of each revision top refers its port delays to the
register that sign-off chose, and since commit 0e749b3 the slice's and
release 1.1's do too. Sign-off and the layout tool's timer each
take the register whose clock arrival lies nearest the mean, and in these
tops two registers lie within a picosecond or two of it, so the two timers
picked different ones at every corner (1.9 ps of setup at SS on revision 3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2
     - Spare base
     - Revision 3
   * - ID
     - 0x49565302
     - 0x49565302
     - 0x49565303
   * - power at TT with the slices (estimate)
     - 362.68 mW
     - 362.68 mW
     - 362.68 mW
   * - standard-cell area of the top
     - 15,741 um2
     - 15,899 um2
     - 15,899 um2
   * - top's setup at SS and hold at FF in sign-off
     - +18.2 ps and +7.1 ps
     - +18.2 ps and +7.1 ps
     - +16.4 ps and +7.1 ps
   * - flat timing, functional setup (SS) and hold (FF)
     - +17.2 ps and +5.2 ps
     - +17.2 ps and +5.2 ps
     - +17.2 ps and +5.1 ps
   * - flat timing, shift setup (SS) and hold (FF)
     - +556.6 ps and +5.2 ps
     - +556.5 ps and +5.2 ps
     - +556.5 ps and +5.1 ps
   * - clock insertion at SS and port skew
     - 392.5 ps and 32.2 ps
     - 392.5 ps and 32.2 ps
     - 392.5 ps and 32.2 ps
   * - static drop of the top grid (estimate)
     - 1.75%
     - 1.755%
     - 1.755%
   * - hold-repair cells of the top
     - 5,157
     - 5,157
     - 5,157

Every figure of the table comes from the release run of 1.3 (commit
6eb024f, ``runs/2026-12-23-release-1.3.rst``), with the project's flat
timing and hold-cell count on the same layouts. The views of the spare base, revision 3 and revision 2 read back all 12
slacks of each within 0.001 ps of sign-off in the same build.

Revision 2's ID and results are those of the spare base, which reads
0x49565302. A parent that has to tell the revisions apart reads ID.

Revision 4
----------

Revision 4 is revision 3 with the first counter snapshot after a core reset
taken only once the configuration has arrived, made from 10 spares of the
spare base by a change of M2 to M4 and V1 to V3 alone. It reads ID
0x49565304. Every load of the counter registers is then one whole snapshot
(:doc:`interface`, Counter snapshot). A parent sees a difference only after
a short core reset, when the counter registers may show the snapshot from
before the reset for one more interval before the cleared counters, and
the first new snapshot is loaded at most 27 APB cycles after the later of
the reset's end and that load. Everything else at the ports is revision
3's.

``make handoff`` writes its views under ``build/handoff/ivs_engine_eco3``,
with the cell still named ``ivs_engine``. In the work-tree build of commit
7919cb9 its sign-off gave setup +16.349 ps at SS and hold +6.817 ps at FF,
362.68 mW at TT with the slices (estimate), 15,899 um2 of standard cells,
a static drop of 1.755% (estimate), flat timing of +17.2 ps (functional
setup, SS) and +5.5 ps (hold, FF), and 5,157 hold-repair cells.
Its views read back all 12 slacks within 0.001 ps of sign-off in the same
build.

Regenerating the figures
------------------------

After a new layout and sign-off, the figures above are taken again with:

- ``make handoff handoff-readback`` for the views and the read-back,
- ``make south-pin-table`` for the table below, and ``make check-south-pins``,
- ``make check-withdrawn`` and the command above on the hand-off netlists,
- ``make bench-top`` and ``python3 -m model.study`` for the cycle counts,
- the new ``report.json`` of each level for power, IR drop, clock arrivals
  and slacks.

South-edge pin order
--------------------

West to east, as placed in the release layout (commit 93741a7).

.. include:: south_pins.rst
