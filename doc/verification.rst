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
netlists.

Testbench runs
--------------

Each bench has its own runs, chosen by ``+test=NAME``. All runs together stay
under the command's 40 s, because mutants repeat them many times.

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
       resets, each followed by one lone root (below)
   * - ``apb_reset``
     - an APB reset during an access and with quotes in flight, an access held
       through it, reset values, the new tolerance reaching the core
   * - ``apb``
     - every register: reset values, read-write bits, address bits 1:0,
       ``pslverr`` on read-only and unmapped addresses, STATUS bit 0, CYCLES
       against ``core_clk``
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

Mutants
-------

The command draws 30 mutants over all modules and 20 more in control logic
(``signoff run signoff/NAME.toml --only mutants -j 6``). The table gives the
survivors of the top from runs before and after the lone-root rounds were
added, and of the slice, whose bench did not change and whose run after gave
the same two.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 40 10 10 40

   * - Mutant
     - Before
     - After
     - Effect at the ports
   * - ``ivs_feedback.sv:593``, ``stamp_q[42]`` (slot 5, bit 2) stuck at 1
     - survived
     - caught
     - FEEDBACK_MAX 4 low when the root arrives with bit 2 of the cycle
       clear (the lone-root rounds read 45, 45 and 41 in the ``core_reset``
       run with this mutant on)
   * - ``ivs_divider_seq.sv:24``, bit 0 of the count stuck at 0 in its
       decrement (constants unit)
     - survived
     - survived
     - none
   * - ``ivs_fixed.sv:17``, ``right < 0`` read as ``right < 1`` (constants
       unit)
     - survived
     - survived
     - none
   * - ``ivs_divider_bank.sv:80``, bit 1 of unit 3's count stuck at 1 in its
       decrement (set-up)
     - survived
     - survived
     - none
   * - ``ivs_constants.sv:108``, the end-of-run test inverted for ``out_hi``
     - survived
     - survived
     - none
   * - ``ivs_ingress.sv:66``, no reset term in the holding register's clock
       gate
     - survived
     - survived
     - none
   * - ``ivs_spine.sv:124``, reset term inverted in slice 2's root boundary
       clock gate
     - survived
     - survived
     - none
   * - ``ivs_config_sync.sv:114``, bit 0 of the snapshot hold's decrement
       stuck at 0
     - survived
     - survived
     - the counter registers change every 15 to 18 APB cycles instead of 27,
       inside the interface's bound
   * - ``ivs_egress.sv:196``, ``write_here`` of queue entry 7 stuck at 1
     - survived
     - survived
     - ``result_data`` while ``result_valid`` is low
   * - ``lattice_slice.sv:57``, no reset term in the trial register's clock
       gate
     - survived
     - survived
     - none
   * - ``slice_seed.sv:217``, the step register written with every power
       (slot 1)
     - survived
     - survived
     - none

In the top's draw of 50, 27 of the 30 general mutants were caught before and
28 after (2 proved equivalent), and 14 of the 20 in control logic both times
(1 proved equivalent, 2 set aside by the command's rule). The slice's bench
catches 29 of 30 and 19 of 20.

We found no port-visible effect for the remaining survivors:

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
- Entry 7 of the result queue takes the push word instead of itself only
  when it lies beyond the count. The stale word can reach ``result_data``,
  but only while ``result_valid`` is low, where the interface defines no
  value.
- The slice's step register is also written with u^2 to u^16 during the seed
  unit's run, but the slot is idle then, and its last write is the step.
- The snapshot hold falls from 24 to 13 APB cycles, so the counter registers
  change more often. Polling CYCLES back to back in a scratch copy of the
  bench saw a change every 27 APB cycles without the mutant and every 15 to
  18 with it. The interface bounds only the age of a snapshot (40 APB
  cycles), which both meet, and gives no time for which a snapshot stays.
  With a stated shortest stay, such as 20 APB cycles, a check could catch
  this mutant.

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
     - 7,835 of 51,921 instances
     - all chains pass
   * - ``ivs_engine``
     - 40
     - 32 through the slices (737 or 738), 7 of the core (2,609 or 2,610),
       1 of ``apb_clk`` (403)
     - 30,208 of the top netlist's 107,871 instances, with the slices' cones
     - all chains pass

The placed DEFs gave the same chains and passed too. On scratch copies of the
slice's netlist, one flop's SI tied low stopped the trace ("chain from
scan_in[0] reaches 0 scan terminals"), and one flop's SE tied low passed the
trace and failed the simulation on chain 0 (249 of 513 bits wrong).

What was not run
----------------

- Capture and the functional path in scan mode are not simulated, and no
  test patterns are generated. The shift simulation has no delays.
- ``make fourstate`` and ``make scan-shift`` are not part of ``make test``.
  The shift simulation takes about 6 minutes for both levels.
- The four-state bench covers start-up, one core reset and one APB reset,
  not the whole traffic of the main bench.
- The simulator warns that ``ivs_exp2`` writes ``exponent``,
  ``fraction_high`` and ``g`` from two ``always_ff`` blocks (element 1 in one,
  the others in another), which the language does not allow for
  ``always_ff``. Verilator accepts it, and the results are unaffected.
