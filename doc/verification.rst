Verification
============

The engine is verified against the specification and the reference model at
three levels. Two self-checking testbenches drive the ports of
``lattice_slice`` and ``ivs_engine`` with vectors that the model writes
(``make model-vectors``, ``tests/cases/``) and compare every result and every
root edge. The sign-off command runs them on the RTL, measures their coverage
and draws mutants against them. Two short scripts of the project's own cover
what the command does not: a four-state simulation of the top from unknown
registers, and a shift simulation through every scan chain of the stitched
netlists. Revision 2 is verified with patched copies of the same benches, as
described under Revision 2 below.

Testbench runs
--------------

Each bench has its own runs, chosen by ``+test=NAME``. All runs together stay
under the command's 40 s, because mutants repeat them many times.
With the snapshot refresh monitor of commit 51d5067, the eight top runs took
19.1 s together in ``make bench-top``, and the workload run still printed
``pricing_cycles`` 2181 and ``feedback_cycles`` 45, as before.

.. list-table:: Top (``tb/ivs_engine_tb.sv``)
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - 24 quotes of 127 steps back to back, every result, and the sustained
       pricing cycles per slice from CYCLES and PRICINGS read in one snapshot
   * - ``backpressure``
     - long random stalls of ``result_ready``, then results held until all
       256 contexts are taken, with quotes entering until then and no longer
   * - ``core_reset``
     - two core resets in mid-traffic in a cycle with both handshakes high and
       an APB access under way, handshakes low from the second edge, the
       configuration fetched again and counters cleared, then three quiet
       resets, each followed by the first snapshot's load and one lone root
       (below)
   * - ``apb_reset``
     - an APB reset during an access and with quotes in flight, an access held
       through it, reset values, the new tolerance reaching the core
   * - ``apb``
     - every register: reset values, read-write bits, address bits 1:0,
       ``pslverr`` on read-only and unmapped addresses, STATUS bit 0, CYCLES
       against ``core_clk``, and the counter registers polled during traffic
       for the snapshot refresh (below)
   * - ``limits``
     - the bounds, the volatility floor, both bracket ends, exact limits,
       RANGE quotes, MAXITER at tolerance 0, a narrow bracket
   * - ``eight``
     - eight equal quotes released together, FEEDBACK_MAX at most 64
   * - ``random``
     - random quotes with gaps and withdrawals, random ``result_ready``

.. list-table:: Slice (``tb/lattice_slice_tb.sv``)
   :header-rows: 1

   * - Run
     - What it checks
   * - ``single``
     - one slot at a time, every root value and root edge
   * - ``pair``, ``random``
     - both slots overlapping in varied phases, up to 200 steps
   * - ``long``
     - one 511-step pricing on slot 1 beside 31-step ones on slot 0
   * - ``sustained``
     - 127-step pricings from an in-phase start, cycles per pricing against
       the model's schedule

Every slice run compares each root value and root edge with the model.

Lone root
~~~~~~~~~

FEEDBACK_MAX is the only port-visible figure of the feedback latency, and the
bench cannot see ``root_valid`` or ``trial_valid`` inside the top. The
``core_reset`` run therefore arranges for one root to be the only feedback
since a core reset. With ``result_ready`` low, eight RANGE results fill the
result queue, and single-pricing quotes then hold the slots ahead of the one
under test, each with its result waiting and without a feedback of its own.
A two-pricing quote on the next slot gives the one root. This is done on
slot 0, and twice on slot 5 with the quote taken four edges apart. Every
step of the budget in the specification has a fixed cycle count, so the three
values must be equal, and a lone root needs none of the 14 queueing cycles,
so each must be at most 50. All three read 45.

Snapshot refresh
~~~~~~~~~~~~~~~~

Every read of a counter register in every run passes through a monitor in
the bench's APB model, which holds it to the refresh rule of the interface
(27 APB cycles between loads). A read returns the snapshot held in its setup
phase, so a change of value places a load between the setup edges of the last
read of the old value and the first read of the new one. For two successive
changes of one register the monitor fails when the load interval must have
been shorter than 27, and for CYCLES, which changes at every load, also when
it must have been longer than 27 or when CYCLES has not changed 27 cycles
after its last change. Where no load can have been missed, the CYCLES values
of the two snapshots give their distance in ``core_clk`` cycles, which must
lie within two cycles of 27 APB cycles (288.2 cycles). Reads set up within 3
APB cycles of either reset start the monitor afresh.

The ``apb`` run polls CYCLES, PRICINGS, CYCLES and FEEDBACK_MAX back to back
while eight quotes are priced, and requires at least 20 checked refreshes and
a change of PRICINGS and of FEEDBACK_MAX. After each quiet core reset of the
``core_reset`` run, CYCLES is read back to back until it shows a snapshot
taken after the release, whose load must lie within 28 APB cycles of
``core_rst_n`` rising.

.. list-table:: Refresh as measured (``make bench-top``, commit 51d5067)
   :header-rows: 1

   * - Run
     - Refreshes checked
     - First reads of successive CYCLES values
     - Snapshots apart
   * - ``workload``
     - 245
     - 27 APB cycles in every case
     - 288 to 289 ``core_clk`` cycles
   * - ``apb``
     - 21
     - 24 to 30 APB cycles (one read of CYCLES in every 6 cycles)
     - 288 to 289 ``core_clk`` cycles
   * - ``core_reset``
     - 29
     - 6 to 35 APB cycles (reads of CYCLES up to 26 cycles apart)
     - 288 to 289 ``core_clk`` cycles

The three quiet core resets showed their first snapshot loaded 8 to 10, 14 to
16 and 17 to 19 APB cycles after ``core_rst_n`` rose. In the ``apb`` run
PRICINGS changed 15 times while polled and FEEDBACK_MAX once.

The check was seen to fail on the correct RTL with narrowed limits, in a
scratch copy of the bench that took them from plusargs:

.. list-table::
   :header-rows: 1

   * - Run and limit
     - First error
   * - ``workload``, at most 26
     - successive snapshots 288 core_clk cycles apart, outside 27 to 26
       apb_clk cycles
   * - ``workload``, at most 24
     - CYCLES still 569, 24 apb_clk cycles after its last refresh
   * - ``workload``, at least 30
     - register 020 refreshed within 29 apb_clk cycles of its last refresh,
       at least 30 expected
   * - ``apb``, at least 28
     - successive snapshots 288 core_clk cycles apart, outside 28 to 27
       apb_clk cycles
   * - ``core_reset``, first load by 7
     - first snapshot after the core reset loaded after edge 7 from the
       release, by 7 expected

Mutants
-------

The command draws 30 mutants over all modules and 20 more in control logic
(``signoff run signoff/NAME.toml --only mutants``). The latest run of the top
is ``signoff run signoff/ivs_engine.toml --only bench,mutants -j 4`` on
commit 51d5067, the first with the snapshot refresh check. The table gives
its survivors beside those of two earlier runs of the top, before and after
the lone-root rounds were added. The slice's two survivors come from its own
run, whose bench did not change and which was not run again.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 36 9 9 9 37

   * - Mutant
     - Before lone root
     - Before refresh check
     - 51d5067
     - Effect at the ports
   * - ``ivs_feedback.sv:593``, ``stamp_q[42]`` (slot 5, bit 2) stuck at 1
     - survived
     - caught
     - caught
     - FEEDBACK_MAX 4 low when the root arrives with bit 2 of the cycle
       clear (the lone-root rounds read 45, 45 and 41 in the ``core_reset``
       run with this mutant on)
   * - ``ivs_config_sync.sv:114``, bit 0 of the snapshot hold's decrement
       stuck at 0
     - survived
     - survived
     - caught
     - the counter registers load every 16 APB cycles instead of 27 (the
       ``apb`` run printed "register 020 refreshed within 17 apb_clk cycles
       of its last refresh, at least 27 expected" and snapshots 170 and 171
       ``core_clk`` cycles apart)
   * - ``ivs_divider_seq.sv:24``, bit 0 of the count stuck at 0 in its
       decrement (constants unit)
     - survived
     - survived
     - survived
     - none
   * - ``ivs_fixed.sv:17``, ``right < 0`` read as ``right < 1`` (constants
       unit)
     - survived
     - survived
     - survived
     - none
   * - ``ivs_divider_bank.sv:80``, bit 1 of unit 3's count stuck at 1 in its
       decrement (set-up)
     - survived
     - survived
     - survived
     - none
   * - ``ivs_ingress.sv:66``, no reset term in the holding register's clock
       gate
     - survived
     - survived
     - survived
     - none
   * - ``ivs_spine.sv:124``, reset term inverted in slice 2's root boundary
       clock gate
     - survived
     - survived
     - survived
     - none
   * - ``ivs_egress.sv:196``, ``write_here`` of queue entry 7 stuck at 1
     - survived
     - survived
     - survived
     - ``result_data`` while ``result_valid`` is low
   * - ``ivs_constants.sv:108``, the end-of-run test inverted for ``out_hi``
     - survived
     - survived
     - not drawn
     - none
   * - ``lattice_slice.sv:57``, no reset term in the trial register's clock
       gate (slice run)
     - survived
     - survived
     - not run
     - none
   * - ``slice_seed.sv:217``, the step register written with every power
       (slot 1, slice run)
     - survived
     - survived
     - not run
     - none

In the top's draw on 51d5067, 28 of the 30 general mutants were caught (2
proved equivalent), and 16 of the 20 in control logic (1 proved equivalent, 2
set aside by the command's rule). The run printed ``mutants_percent``
93.333 and ``control_mutants_percent`` 80, against 28 of 30 and 14 of 20 (70)
in the run before the refresh check. Of the two more caught in control logic,
one is the snapshot hold, caught by the new check in the ``apb`` run. The
draw is not the same as in the earlier runs, and ``ivs_constants.sv:108`` is
not in it, so the other one comes from the draw and not from a test. The
slice's bench catches 29 of 30 and 19 of 20.

The release run of commit d89fb93 (``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout) drew ``ivs_constants.sv:108`` again. It caught 28 of
30 general mutants (2 proved equivalent) and 15 of 20 in control logic (1
proved equivalent, 2 set aside), so ``mutants_percent`` 93.333 and
``control_mutants_percent`` 75. Its survivors are the seven above that are
marked survived on 51d5067 or not drawn there, and the snapshot hold was
caught. The slice caught 29 of 30 and 19 of 20 in the same run.

The release run of release 1.1 (commit 4c15597), on the same RTL and
benches, drew ``slice_seed.sv:80`` in place of ``ivs_constants.sv:108`` at
the top. It caught 28 of 30 general mutants and 16 of 20 in control logic
(``mutants_percent`` 93.333, ``control_mutants_percent`` 80). Its survivors
are the two general ones and four of the control ones above
(``ivs_divider_bank.sv:80``, ``ivs_ingress.sv:66``, ``ivs_spine.sv:124``,
``ivs_egress.sv:196``). The slice again caught 29 of 30 and 19 of 20, with
the same two survivors.

The release run of commit 93741a7, which changed only the top's layout, drew
the same mutants at both levels with the same verdicts. For three of the top's
caught mutants the report names the ``apb_reset`` run as the catching run,
where the earlier run named ``eight``.

We found no port-visible effect for the remaining survivors, so no test can
catch them:

- Both dividers run on while their count is off, but their quotient is read
  exactly at the fixed latency after each start, when the mutant holds the
  same bits. Neither count drives anything else.
- ``ivs_fixed`` differs only at a right shift of zero, which needs
  exp(r dt) of 2 or more. The bound abs(r) dt <= 0.25 keeps the exponent of
  exp2(t_a) at -1 or 0 for every priced quote, and a RANGE quote's constants
  are never used.
- ``out_hi`` then follows the bracket register every cycle instead of
  loading it at the end. That register changes only at the next start, after
  the context has been written.
- The clock gates of the ingress holding register, the spine's root boundary
  register and the slice's trial register feed registers that are always
  written before they are read. Run through the four-state simulation with
  the reset term removed, each gave no unknown output and the same results.
  With the spine's reset term inverted the boundary register loads in every
  cycle, but the arrival register behind it takes it only in the cycle after
  ``root_valid``, when it holds the same root.
- Entry 7 of the result queue takes the push word instead of itself only
  when it lies beyond the count. The stale word can reach ``result_data``,
  but only while ``result_valid`` is low, where the interface defines no
  value.
- The slice's step register is also written with u^2 to u^16 during the seed
  unit's run, but the slot is idle then, and its last write is the step.

Revision 2's sign-off run (commit 97a272e, configuration
``ivs_engine_eco1``, patched RTL and the 12-run bench) caught 27 of 30
general mutants and 15 of 20 in control logic (``mutants_percent`` 90,
``control_mutants_percent`` 75, against bars of 85 and 70). Its survivors
are ``ivs_divider_seq.sv:24``, ``ivs_fixed.sv:17``, ``ivs_divider_bank.sv:80``,
``ivs_constants.sv:108``, ``ivs_ingress.sv:66``, ``ivs_spine.sv:124`` and
``ivs_egress.sv:196`` above, and one new one:

- ``ivs_config_sync.sv:92``, the launch condition of the configuration
  bundle stuck at 1, so that the bundle follows the APB registers in every
  cycle. The core loads the bundle only on the synchronized request, and a
  register written during a transfer sets STATUS bit 0 and starts another
  transfer with the same value. The core then takes the new value earlier
  than it would otherwise, inside the window in which the interface allows
  either value (Requests that meet), so no test at the ports can tell the
  mutant apart. We found no port-visible effect and wrote no test for it.

The release run of 1.2 (commit 77bef18) drew ``slice_seed.sv:80`` in place of
``ivs_constants.sv:108`` for revision 2 and caught it, so it caught 27 of 30
general mutants and 16 of 20 in control logic (``mutants_percent`` 90,
``control_mutants_percent`` 80). Its survivors are the other seven above. In
the same run release 1.1's top drew ``ivs_constants.sv:108`` again and caught
28 of 30 and 15 of 20 (93.333 and 75), and the slice caught 29 of 30 and 19
of 20.

Four-state simulation
---------------------

``make fourstate`` runs ``tests/fourstate/ivs_engine_x_tb.sv`` on the top's
RTL in the simulator's four-state mode, with every register and memory
starting unknown. The bench first checks that ``quote_ready`` and
``apb_pready`` are unknown before any clock edge, which shows that the run
did start from X. From the edge at which each domain's synchronized reset
asserts, it checks at every falling edge that ``quote_ready``,
``result_valid``, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` are known,
and that ``result_data`` is known whenever ``result_valid`` is high. After
both resets, after a core reset alone with a quote in flight, and after an
APB reset alone, it reads every register over APB and requires known data
and the reset values, waits for the configuration, and checks a RANGE result
and a two-pricing result against the model. The design's own assertions are
switched off until both synchronized resets have asserted, because their
disable condition is unknown before that.

The run passes (2,468 core and 230 APB edges judged). With a copy of
``ivs_apb_regs`` whose configuration clock gate lacks the reset term
(``FOURSTATE_REPLACE``), SIGMA_LO, SIGMA_HI and TOLERANCE read as unknown
after reset and ``result_valid`` became unknown, and the run failed.

Scan shift simulation
---------------------

``make scan-shift`` runs ``scripts/scan_shift.py`` on each level. It writes
the stitched netlist from the level's DEF (``SCAN_STAGE``, ``route`` by
default) with OpenROAD, since the flow writes no Verilog netlist, and traces
every chain from ``scan_in[i]`` through SI and QN, buffers and inverters to a
scan output. For the top it steps through each slice by the slice's own
chains. The trace fails on a fork, an open end, a flop on two chains or a
scan flop on none. Each chain's length is its flop count, and its inversion
is the parity of its SDFH flops, whose QN inverts, and of its inverters.

The simulation keeps the fan-in of every SI, SE and clock pin and of the scan
outputs, with cell models from the ASAP7 Liberty and the clock gate's model
in ``tb/models``. Flop data pins and the functional enables of the clock
gates are tied to zero, so that only ``scan_en`` can keep a flop shifting or
a gated clock running. With ``scan_mode`` and ``scan_en`` high and the resets
inactive, a pseudo-random bit enters every chain at each edge of a 100 MHz
clock (``apb_clk`` and ``core_clk`` together at the top), and each must leave
its chain after exactly its length, inverted as counted. Every chain is
checked for at least 512 bits.

.. list-table:: Results (``make scan-shift``, routed DEFs of both levels)
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Shift cone
     - Result
   * - ``lattice_slice``
     - 8
     - 737 or 738
     - 6,838 of 152,328 instances
     - all chains pass (1,250 shift cycles)
   * - ``ivs_engine``
     - 40
     - 39 of ``core_clk`` with 1,073 or 1,074 each (32 run through a slice
       chain and then a segment of top flops, 7 hold top flops alone), 1 of
       ``apb_clk`` (403)
     - 21,382 of the top's 273,051 instances, with the slices' cones
     - all chains pass (1,586 shift cycles), final DEF of the release layout

The instance counts take in the filler and decap cells of the final DEFs.
The placed DEFs hold the first stitch, by location, which the clock stage
replaces by the tree's order (see the specification, Scan). On scratch
copies of the slice's netlist, one flop's SI tied low stopped the trace ("chain from
scan_in[0] reaches 0 scan terminals"), and one flop's SE tied low passed the
trace and failed the simulation on chain 0 (249 of 513 bits wrong).

Revision 2
----------

Release 1.1's benches stay as they are and still test release 1.1. The test
changes of revision 2 are patches beside its RTL patch, which make applies to
copies (``mk/eco.mk``). The rule copies ``rtl/``, ``tb/``,
``tests/fourstate`` and ``tests/units`` into a scratch folder under the
ECO's build folder, applies every patch there, and then writes over only
those copies under ``build/ivs_engine_eco1/src`` whose content changed, so
an edit of one patch leaves the stages that read the other copies as they
were. The slice does not change in revision 2, and its bench stays release
1.1's.

We ran ``make -j4 eco-bench eco-units eco-fourstate`` on commit 3821643.
Every run passed, in 14 s of wall time, with the top bench's simulator
already built.

Top bench
~~~~~~~~~

``make eco-bench`` builds the patched top bench from the patched RTL and
runs 12 runs: the eight of release 1.1 and four for the limit. The four
limit runs carry the seven sequences below, each in one simulation and in
this order: ``iteration_limits`` runs ``limit_readback``, resets both
domains and runs ``iteration_limits``, ``limit_changes`` runs
``limit_lowered`` and then ``limit_raised``, ``limit_refused`` runs alone,
and ``limit_resets`` runs ``limit_core_reset`` and then
``limit_apb_reset``. In the patched ``apb`` run the expected ID is
0x49565302 and 0x028 has left the list
of unmapped addresses, so ``pslverr`` is checked there on read-only and
unmapped addresses (0x02C and above). The refused writes of ITER_LIMIT are
checked by ``limit_refused``. The limit sets come from the model
(``make eco-vectors``). In the sets of a changed limit each quote has a row
of results, one for each count of pricings tested under the old limit, and a
quote passes if its result is a word of its row within the allowed counts.

.. list-table:: Limit runs (``eco/iteration_limit/tb.patch``)
   :header-rows: 1

   * - Run
     - What it checks
   * - ``iteration_limits``
     - six quotes (four that run to the limit, one that converges in 6 to 8
       pricings, one OUTSIDE at 2) under every limit, in the order 12, 3,
       11, 4, 10, 5, 9, 6, 8, 7, so that every bit of the limit changes at
       every step
   * - ``limit_lowered``
     - ITER_LIMIT 12 lowered to 5. A lone quote of 63 steps is judged against
       its row for every count between one less than PRICINGS read before
       the write and PRICINGS read after the transfer, and the run fails if
       the quote had not reached the new limit before the write. Then 24
       quotes of 3 to 31 steps are in flight at the change. One retired
       before the write must show the old limit, one taken after the
       transfer the new one, and at least one in flight must retire past the
       lowered limit.
   * - ``limit_raised``
     - ITER_LIMIT 5 raised to 9, as ``limit_lowered``. The lone quote must
       still be short of the old limit after the transfer, and at least one
       quote in flight must go on to the raised limit.
   * - ``limit_refused``
     - under L = 7 with quotes in flight, twelve refused words (0, 1, 2, 0xD,
       0xE, 0xF, 0x10, 0x17, 0x10000003, 0x8000000C, 0xFFFFFFF7,
       0xFFFFFFFF) through the four byte addresses, each with ``pslverr``,
       STATUS 0x2 after it, ITER_LIMIT still 7 and the other configuration
       registers unchanged, every quote at L = 7; then a refused write right
       behind a taken one whose transfer is pending, and quotes at the taken
       value
   * - ``limit_readback``
     - reset values of ID and ITER_LIMIT, every value 3 to 12 written
       through the four byte addresses in turn and read back, STATUS bit 0 seen during each
       transfer and 0x2 after it, ITER_LIMIT kept apart from the other
       configuration registers, and ``pslverr`` on a write of ID and on
       accesses to 0x02C
   * - ``limit_core_reset``
     - two core resets in mid-traffic with a quote offered and a read of
       ITER_LIMIT under way, the handshakes low from the second edge,
       STATUS bit 1 low 150 cycles later, in the second round ITER_LIMIT
       written from 4 to 10 while the core is held (STATUS 0x1), then a
       quote and an APB access from the first cycle after the release and
       every quote after it at the fetched limit
   * - ``limit_apb_reset``
     - quotes in flight under L = 4, an APB reset during a read of
       ITER_LIMIT and an access held through it that reads 12, the quotes in
       flight judged against their rows as the reset values reach the core,
       then a write of 6 held through a second APB reset, which takes effect
       and reaches the core

The lone quotes and the quotes in flight printed:

.. list-table:: Limit changes as seen (``make eco-bench``)
   :header-rows: 1

   * - Run
     - Lone quote
     - Quotes in flight at the change
   * - ``limit_lowered``
     - 7 pricings counted before the write and after the transfer, result
       of a change after pricing 7, 8 iterations
     - 15, of which 4 retired past the lowered limit and 10 at the new one
   * - ``limit_raised``
     - 1 pricing counted before and after, result of a change after pricing
       0, 9 iterations
     - 8, of which 7 went on to the new limit
   * - ``limit_apb_reset``
     - none
     - 8, all at the new limit of 12

The ``workload`` run still printed ``pricing_cycles`` 2181 and
``feedback_cycles`` 45, and the ``eight`` run ``feedback_cycles`` 48. Run
as 15 separate runs at commit 3821643 they took 13.4 s of simulation
together, and merged into 12 runs at commit 270c340 all 12 passed again.

Unit benches
~~~~~~~~~~~~

``make eco-units`` builds every unit bench from the patched RTL. The secant
bench (``eco/iteration_limit/units.patch``) drives the new limit input. It
runs release 1.1's vectors at L = 12 and then the limit vectors that
``tests/cases/units_limit_secant.py`` writes from the model's search: whole
searches under each limit 3 to 12, steps past a lowered limit, the steps
around each limit and the OUTSIDE tests under L = 3. Each vector carries its
limit, and the bench stops on a vector whose limit lies outside 3 to 12.

.. list-table:: Unit benches on the patched RTL (``make eco-units``)
   :header-rows: 1

   * - Bench
     - Vectors passed
     - Failed
   * - ``tb_secant``
     - 10,085, of which 4,090 limit vectors (177 MAXITER at the limit, 655
       past it, 220 converged, 210 outside)
     - 0
   * - ``tb_exp2``
     - 9,863
     - 0
   * - ``tb_divider``
     - 7,995
     - 0
   * - ``tb_setup``
     - 2,995
     - 0
   * - ``tb_constants``
     - 4,344
     - 0

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``make eco-fourstate`` runs the four-state bench of release 1.1 on the
patched RTL. Its patch (``eco/iteration_limit/fourstate.patch``) expects ID
0x49565302 and reads ITER_LIMIT as 0x0000000C after each reset, so the new
register is seen known and at its reset value. The run passed, with 2,564
core and 239 APB edges judged and no error.

Revision 3
----------

Revision 3 retires a quote whose market price is zero with status RANGE and
reads ID 0x49565303 (see the interface, Quote ingress and Registers). Its
test changes are patches in ``eco/zero_price`` beside the RTL patch, applied
after revision 2's patches to copies under ``build/ivs_engine_eco2/src``
(``mk/eco2.mk``). Release 1.1's and revision 2's benches and vector files
stay as they are. ``make eco2-bench eco2-units eco2-fourstate``
(``mk/eco2_bench.mk``) builds and runs the revision-3 benches on the
revision-3 RTL.

Top bench
~~~~~~~~~

The revision-3 bench (``eco/zero_price/tb.patch``) is revision 2's with the
new ID and a new run, ``zero_price``. A committed quote set that holds a
quote with M = 0 is loaded with its revision-3 results
(``top_<set>_rev3_results.mem``, written by ``make eco2-vectors``). Of the
committed sets only ``random`` holds such quotes, the two puts 0x52000009
and 0x52000019, so the ``random``, ``backpressure`` and ``apb`` runs expect
RANGE for them and one pricing less in PRICINGS for each copy taken. When the
bench loads a set it checks the vector file against the specification: the
result of an M = 0 quote must be the RANGE word (tag, status 3, every other
field zero and the floored bit clear), and every other result must equal
revision 2's word in ``top_<set>_results.mem``.

The sign-off command's design check allows twelve runs, and a thirteenth
failed it ("13 runs (at most 12)"). The ``apb_reset`` sequence therefore runs
in the ``apb`` run, after the register checks and a reset of both domains,
and its checks are unchanged. Every other run of revision 2 is kept as it
was, with ID 0x49565303 wherever ID is read.

The ``zero_price`` run uses the model's zero-price set (36 quotes: 6 calls
and 5 puts with M = 0, four priced quotes with M = 1, one quote with M above
16 K, default configuration). It runs three sequences in one simulation:

.. list-table:: Sequences of the ``zero_price`` run
   :header-rows: 1

   * - Sequence
     - What it checks
   * - ``zero_traffic``
     - ID at its reset value. The set twice, back to back and then with
       random gaps and withdrawals, under random ``result_ready``. Every
       result against the model, each M = 0 quote RANGE at its own tag with
       zero fields and 0 iterations, the M = 1 quotes priced as in revision 2.
       At least one M = 0 quote must be taken while priced quotes are in
       flight. QUOTES_IN and RESULTS_OUT must count every quote and PRICINGS
       the priced quotes alone (276). Then three copies of each M = 0 quote
       alone, with PRICINGS read back to back while they pass: it must never
       move from 276, while QUOTES_IN must be seen to move at least three
       times.
   * - ``zero_core_reset``
     - A core reset in mid-traffic of the set. An M = 0 put goes onto the
       port in the cycle in which ``core_rst_n`` rises and is held, with
       stable data, until ``quote_ready`` rises. It must be taken at the
       first ``quote_ready``, retire RANGE, and leave QUOTES_IN 1,
       RESULTS_OUT 1 and PRICINGS 0 (design review, row E11).
   * - ``zero_both_resets``
     - Both domains reset, and the core released 40 APB cycles before the
       APB domain, with an M = 0 call on the port from the core's release.
       The core cannot fetch its configuration while the APB domain is in
       reset, so ``quote_ready`` must stay low until ``apb_rst_n`` rises.
       The first access after the APB reset reads ID. The held quote is then
       judged as in ``zero_core_reset``, and a pass of the set follows with
       its counters.

In every run the monitor also requires ``quote_ready`` low for 12 edges
after a core reset ends, as before.

``make eco2-bench eco2-units eco2-fourstate`` passed on the revision-3 RTL
at commit 27dd8a2. The 12 top runs took 16.2 s together:

.. list-table:: ``make eco2-bench`` on the revision-3 RTL
   :header-rows: 1

   * - Run
     - Result
     - Seconds
   * - ``workload``
     - pass, ``pricing_cycles`` 2181, ``feedback_cycles`` 45
     - 2.5
   * - ``backpressure``
     - pass
     - 3.4
   * - ``core_reset``
     - pass
     - 1.0
   * - ``apb`` (with the APB reset sequence)
     - pass
     - 1.0
   * - ``limits``
     - pass
     - 3.0
   * - ``eight``
     - pass, ``feedback_cycles`` 48
     - 0.7
   * - ``random``
     - pass
     - 0.8
   * - ``iteration_limits``, ``limit_changes``, ``limit_refused``,
       ``limit_resets``
     - pass
     - 1.1, 1.2, 0.2, 0.6
   * - ``zero_price``
     - pass
     - 0.7

The ``zero_price`` run printed:

.. code-block:: text

   zero_price: 36 quotes twice, 11 with M = 0 (6 calls, 5 puts), 20 taken beside priced quotes, PRICINGS of 276 expected
   zero_price: 33 M = 0 quotes alone, PRICINGS read 72 times, QUOTES_IN seen to move 16 times
   zero_core_reset: M = 0 quote 5a400000 offered from the release, first quote_ready 30 edges after it
   zero_both_resets: M = 0 quote 5a500003 offered from the release, first quote_ready 454 edges after it

In ``zero_both_resets`` the APB domain was held for about 427 ``core_clk``
cycles after the core's release, so ``quote_ready`` rose 27 cycles after the
APB domain left reset.

The new checks were seen to fail on revision 2's RTL. A scratch build of the
revision-3 bench on revision 2's patched RTL (``build/ivs_engine_eco1/src``)
failed the six runs below and passed the other six, whose quotes all have
M > 0 and which read no ID.

.. list-table:: Revision-3 bench on revision 2's RTL
   :header-rows: 1

   * - Run
     - Errors
     - First error, and the M = 0 errors behind it
   * - ``backpressure``
     - 7
     - ``tag 52000009: result 00000001000000000028f5c352000009, expected
       00000030000000000000000052000009`` (revision 2 prices the put and
       reports CONVERGED after one pricing), then the other copies and
       PRICINGS
   * - ``random``
     - 5
     - the same for tag 52000009, then 52000019, the copies and PRICINGS
   * - ``apb``
     - 6
     - ``reset value: register 000 reads 49565302, expected 49565303``, then
       the two puts of the random set and ``apb_reset PRICINGS: register
       01c reads 000000a7, expected 000000a5``
   * - ``iteration_limits``, ``limit_resets``
     - 2, 1
     - ID 0x49565302 at reset and after the APB reset
   * - ``zero_price``
     - 153
     - ID 0x49565302 at reset, then every M = 0 result (for example
       ``tag 5a000007: result 000000220004f3a70028f5c35a000007``, OUTSIDE
       after two pricings), ``PRICINGS of the priced quotes alone: register
       01c reads 00000134, expected 00000114``, PRICINGS moving from 308 to
       352 while the M = 0 quotes passed alone, the held quotes of both
       reset sequences (``tag 5a400000``, ``tag 5a500003``, each CONVERGED
       after one pricing, and PRICINGS 1 instead of 0), and ID 0x49565302
       as the first access after the APB reset

The bench prints its first 30 errors. The errors of the reset sequences
were read from a second scratch build that prints them all.

Unit benches and four-state simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-units`` builds every unit bench from the revision-3 RTL. The
constants bench (``eco/zero_price/units.patch``) loads
``units_constants_rev3.mem`` from ``make eco2-vectors``, which holds release
1.1's 4,345 vectors and 85 more with M = 0 or M = 1. All passed: ``tb_exp2``
9,863, ``tb_divider`` 7,995, ``tb_setup`` 2,995, ``tb_secant`` 10,085 and
``tb_constants`` 4,429 (one vector is dropped by the reset in mid-sequence),
none failed. On revision 2's ``ivs_constants`` the same bench failed 40 of
them, each with ``in_range`` set for an M = 0 quote that revision 3 refuses.

``make eco2-fourstate`` runs the four-state bench with ID 0x49565303
(``eco/zero_price/fourstate.patch``). It passed, with 2,564 core and 239 APB
edges judged and no error. On revision 2's RTL it failed with
"register 000 reads 49565302, expected 49565303" after each of its three
resets.

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of ``ivs_engine_eco2`` at commit 27dd8a2 ran the
revision-3 bench on the RTL (16 items) and on the synthesized and final
netlists (gate simulation, 24 items), and all passed. The spare base's whole
run at commit 03b9ab2 ran revision 2's bench on its netlists in the same way.
The figures below come from an earlier run of the function checks alone.

``signoff run signoff/ivs_engine_eco2.toml --only
lock,design,bench,mutants,coverage -j 4`` on the revision-3 RTL and the
12-run bench of commit 27dd8a2 gave SIGNOFF PARTIAL, with lock, design,
bench, coverage and mutants passed and every other check listed as not run.
It said nothing of netlists, because gate-level simulation was not in the
run. A run on the bench of the commit before, which differed only in two
printed lines, gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3
     - Bar
   * - runs passed
     - 12 of 12, 20.5 s of simulation
     - under 40 s
   * - ``bench_pricing_cycles``, ``bench_feedback_cycles``
     - 2181, 45
     - at most 2200, at most 64
   * - lines covered
     - 99.66 % (1,174 of 1,178)
     - 90 %
   * - branches covered
     - 97.80 % (444 of 454)
     - 90 %
   * - ``mutants_percent``
     - 90 (27 of 30, 2 proved equivalent)
     - 85
   * - ``control_mutants_percent``
     - 80 (16 of 20, 1 proved equivalent, 2 set aside)
     - 70

The survivors are seven of those of revision 2, with the reasons given under
Mutants above: ``ivs_config_sync.sv:92`` (launch stuck at 1),
``ivs_divider_seq.sv:24``, ``ivs_fixed.sv:17``, ``ivs_divider_bank.sv:80``,
``ivs_ingress.sv:66``, ``ivs_spine.sv:124`` and ``ivs_egress.sv:196``. The
uncovered lines are the two of ``ivs_fixed`` at a right shift of zero and
the unreachable default of the ingress state machine. The draw did not take
the new ``market != '0`` term or bit 0 of the ID. The scratch run on
revision 2's RTL stands for a mutant that drops both.

Revision 4
----------

Revision 4 takes the first counter snapshot after a core reset only once the
configuration has arrived, and reads ID 0x49565304 (see the interface,
Counter snapshot and Registers). Its test changes are patches in
``eco/snapshot_reset``, applied after revision 2's and revision 3's patches
to copies under ``build/ivs_engine_eco3/src`` (``mk/eco3.mk``). ``make
eco3-bench eco3-units eco3-fourstate`` (``mk/eco3_bench.mk``) builds and runs
the revision-4 benches on the revision-4 RTL.

Crossing bench
~~~~~~~~~~~~~~

``tb_config_sync`` (``eco/snapshot_reset/units.patch``) drives
``ivs_config_sync`` alone at the specified clocks. A counter model on
``core_counters`` steps each of the five counters by its own odd constant
every core cycle and clears them while ``core_rst_n`` is low, so every field
of a whole snapshot is a fixed multiple of the first. The step set
alternates at each core reset, so a snapshot from before a reset never
matches one taken after it. A register model pulses ``config_written`` as
the register file does, and the bench keeps its own copy of the counter
registers, loaded at every ``apb_clk`` edge at which ``snapshot_load`` is
high.

The phase of a run is the time from the last ``core_clk`` edge to the
``apb_clk`` edge at which the first APB synchronizer flop takes the snapshot
request. The bench sets it by stretching one low phase of ``apb_clk`` and
measures it at the request, and each of eight 117 ps bins must be seen for
every combination of the sweep.

.. list-table::
   :header-rows: 1

   * - Run
     - Sweep
     - Runs
   * - plain traffic
     - random single writes and bursts of four
     - 2 x 200 loads
   * - core reset
     - 1 to 30 cycles, asserted at each of the 11 core edges after the
       request, 8 phases
     - 2,640
   * - core reset and write
     - as above, with a write or a burst landing at each APB edge from 2
       before to 6 after the request
     - 23,760
   * - APB reset
     - 1 to 5 cycles, starting 1 to 26 cycles after the request, 8 phases,
       with a write just before or in the first cycle after
     - 320

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - timing
     - ``snapshot_data`` has not changed in the 937 ps before a load edge
   * - whole
     - every field of a loaded word comes from one core cycle
   * - offered
     - the snapshot from before the reset, loaded at most 3 APB cycles after
       the reset asserts, or a current snapshot no older than the last one
       loaded and at most 40 APB cycles old
   * - interval
     - exactly 27 APB cycles between loads away from resets
   * - core resume
     - a new snapshot is loaded at most 27 APB cycles after the later of
       the core leaving reset and the load of the old snapshot
   * - APB resume, hang
     - a load at most 3 APB cycles after the APB domain leaves reset, and a
       load at least every 60 APB cycles
   * - bundle, reset copy, fetch, pending, settle, read
     - the core's copy of the configuration takes only whole, later register
       states, holds the reset values during a core reset, equals the
       registers when STATUS bit 0 falls, and the counters read current 20
       APB cycles after each run's first load
   * - coverage
     - every combination of the sweep ran

With seed 1, ``make eco3-units`` gave ``tb_config_sync: 385158 passed, 0
failed`` on revision 4, over 53,164 loads. The smallest time from a change
of ``snapshot_data`` to a load was 6,253 ps, and the first new load after a
core reset came 1 to 27 APB cycles after the later of the two events.
``make eco3-crossing-before`` runs the same bench on revision 3's crossing
and passes only if the bench fails there. It gave ``345553 passed, 878
failed``, every failure a timing one, with core resets of 10 to 21 cycles and
changes 0 to 936 ps before the load edge. Each run takes about 13 s of
simulation. The bench's checks were each seen to fail on a fault forced from
a scratch copy (a counter field bumped, a stale word, a load hidden, the
word flipped 500 ps before a load, ``configured`` forced either way, STATUS
bit 0 forced low, the core's limit forced during a reset). A load hidden just
before an APB reset was caught by no check.

As first written, from the interface's earlier figure of at most 27 APB
cycles after the core leaves reset, the core resume check failed on revision
4 in 12,909 of its runs, at 28 or 29 cycles. After a reset shorter than about
3 APB cycles the old snapshot is loaded once the reset has ended and held
for 24 cycles. The interface now gives the later of the two events, and the
check follows it.

Top bench, unit benches and four-state simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision-4 bench (``eco/snapshot_reset/tb.patch``) is revision 3's with
ID 0x49565304. Its 12 runs passed on the revision-4 RTL (``make
eco3-bench``). The ``core_reset`` run holds the core in reset for about 19
APB cycles, so its first load after the reset is the new snapshot's, within
the bench's 28 APB cycles of ``core_rst_n`` rising. ``make eco3-units`` ran
release 1.1's unit benches on the revision-4 RTL, all passed with revision
3's counts, and ``make eco3-fourstate`` (ID 0x49565304,
``eco/snapshot_reset/fourstate.patch``) passed with 2,564 core and 239 APB
edges judged and no error.

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of ``ivs_engine_eco3`` on the inputs of commit
7919cb9 ran the revision-4 bench on the RTL (16 items) and on the
synthesized and final netlists (gate simulation, 24 items), and all passed.
Coverage was 99.66 % of lines and 97.80 % of branches, as on revision 3.
``mutants_percent`` was 90 (27 of 30 caught, 2 proved equivalent) and
``control_mutants_percent`` 75 (15 of 20, 1 proved equivalent, 2 set aside).
The survivors are ``ivs_config_sync.sv:92``, ``ivs_divider_seq.sv:24`` and
``ivs_fixed.sv:17`` among the general ones, and ``ivs_divider_bank.sv:80``,
``ivs_constants.sv:108``, ``ivs_ingress.sv:66``, ``ivs_spine.sv:124`` and
``ivs_egress.sv:196`` in control logic, each given under Mutants above.
``ivs_constants.sv:108`` was not in revision 3's draw. The draw did not take
the ``configured_q`` term of the snapshot select or ID bits 1 and 2. The
crossing bench, which is not part of the command's bench, is the test of the
snapshot change, and ``make eco3-crossing-before`` stands for a mutant that
drops it.

The workload's ``bench_pricing_cycles`` read 2149, against 2181 on revision
3, on the same slices. The bench takes the figure from the counter snapshots
at the ends of its steady window, and revision 4's snapshots come at other
instants after the bench's resets, so its window spanned 118 pricings in
63,393 cycles where revision 3's spanned 120 in 65,411. The figure carries
that sampling error of about 1.5%. The slice bench's ``sustained`` run
measures 2,181.

What was not run
----------------

- Capture and the functional path in scan mode are not simulated, and no
  test patterns are generated. The shift simulation has no delays.
- ``make fourstate`` and ``make scan-shift`` are not part of ``make test``.
  The shift simulation takes about 6 minutes for both levels.
- The four-state bench covers start-up, one core reset and one APB reset,
  not the whole traffic of the main bench.
- The first snapshot after an APB reset (within 3 APB cycles after the APB
  domain leaves reset) and the age of a snapshot (at most 40 APB cycles) are
  not checked by the monitor. The ``apb_reset`` run first reads the counters
  after the reset values and the configuration transfer have been checked.
- The refresh interval is simulated at the specified clocks only, where the
  synchronizers' first flops never resolve late. FEEDBACK_MAX changed once
  while polled, so only CYCLES and PRICINGS had an interval checked between
  two of their own changes.
- No committed test reads STATUS within 2 APB cycles plus one ``core_clk``
  cycle of the core's reset asserting, where bit 1 may still read 1 (see
  the interface, APB). The ``core_reset`` run and the core-reset sequence of
  ``limit_resets`` read it 150 cycles after the reset falls.
- The order of a RANGE result of revision 3 and a finished quote meeting at
  the result queue is exercised by the mixed traffic of ``zero_price`` but
  not checked.
- For revision 2 we ran the benches, unit benches and four-state run above.
  The sign-off command's bench, coverage and mutants on the ECO's
  configuration, the scan shift and the floorplan check of the revision-2
  top were not run for this note.
- The simulator warns that ``ivs_exp2`` writes ``exponent``,
  ``fraction_high`` and ``g`` from two ``always_ff`` blocks (element 1 in one,
  the others in another), which the language does not allow for
  ``always_ff``. Verilator accepts it, and the results are unaffected.
