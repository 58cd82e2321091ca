Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and were given only the requirements and the
plan. Each finding below came with a failing case, and the plan now carries
the fix. A second reading of the plan gave the cases S1 to S5, a reading
of the landed design the cases L1 to L3, a review of the clock-ordered
scan chains and bank clocks the cases C1 to C6, a review of the plan of
ECO 1 (revision 2) the cases E1 to E4, a review of its change the cases
E5 to E7, a review of the plan of ECO 2 (the spare base and revision 3) the
cases E8 to E11, and a review of that change the cases E12 to E17. The
cases E18 to E21 of ECO 3 (revision 4) come from a fault found in the
released revisions and from the runs of its fix, not from a separate review.
Every row names the test or run that covers it. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight slots can return roots within two cycles. With one root taken
       every four cycles the eighth waits 28 cycles, and its feedback takes
       78 cycles against 64.
     - serious
     - The feedback pipeline takes a root every two cycles, each divide
       takes at most 9 cycles, the budget sums to 62 with 2 spare, and roots
       go before ingress at the context memories.
     - top bench run ``eight`` (FEEDBACK_MAX at most 64) and the ``workload``
       run's ``feedback_cycles`` figure
   * - R2
     - Strict alternation of the two slots by level locks them in phase, and
       a 127-step pricing takes 2,209.5 cycles with the seed latency.
     - serious
     - Pipeline depth P = 7 including lane 3's lag, the slot travels as a
       pipeline tag, fewer-levels-left first with the other slot filling
       every free cycle, seed latency inside the 88-cycle allowance.
     - the model's schedule study (``make model-test``) and the slice bench
       run ``sustained`` (``pricing_cycles``), from an in-phase start
   * - R3
     - Lane 3 reads lane 0's next word from the following cycle's read, which
       at the end of a level with a multiple of four nodes belongs to the
       other slot or to nobody. The top node of levels 3, 7, ..., 123 is
       wrong.
     - serious
     - The finishing slot's lane 0 bank is read again in the next cycle, with
       lane 3's own select over lane 0's four banks. This is now done after
       every issue (see S2).
     - slice bench runs ``pair`` and ``single`` (every root value and root
       edge against the model, other slot busy and idle)
   * - R4
     - With every spot formed from S0 d^N by multiplies by u, S0 d^N = 1.5e-10
       at 511 steps and sigma 1.0 underflows Q8.24, every spot is zero, and
       every call reads as outside the bracket.
     - serious
     - Terminal spots come from mantissa-and-exponent chains converted per
       node, and the induction alternates the lower child times u with the
       upper child times d.
     - model accuracy tests at 511 steps (sigma 0.7 and 1.0) and 31 steps
       (sigma 2.0), and the same quotes in the top bench run ``limits``
   * - R5
     - The lower bracket end gives p outside (0, 1): 31 steps, 2 years,
       r = 5%, sigma 0.01 gives p = 1.14.
     - serious
     - The lower bracket end is raised to max(sigma_lo, 1.05 abs(r)
       sqrt(dt)) when the quote enters, and the result's floored bit is set.
     - model tests and the top bench run ``limits``
   * - R6
     - A core reset alone puts the core's copy of the configuration back to
       its reset values while the APB registers keep the programmed ones.
     - serious
     - After a core reset the core fetches the whole configuration and holds
       ``quote_ready`` low until it has arrived. After an APB reset the reset
       values are sent.
     - top bench runs ``core_reset`` and ``apb_reset``
   * - R7
     - A registered ready still accepts a transfer at the first edge after
       the reset pin falls, and the quote is then dropped.
     - serious
     - Replaced by the fix of S3: reset assertion is synchronized, and the
       handshake outputs fall from flops at the edge at which the logic enters
       reset. A transfer at an earlier edge is taken by logic that is not yet
       in reset.
     - top bench runs ``core_reset`` and ``apb_reset``
   * - R8
     - A clock gate whose enable is the write access stays closed during
       reset, so gated registers keep random contents.
     - serious
     - Every gate's enable includes its domain's synchronized reset.
     - the four-state simulation after reset (no control output unknown) and
       register reads after each reset in the top bench
   * - R9
     - A 510 x 255 um die with a 60 um column leaves the top's region at 30%
       utilization.
     - serious
     - Centre column about 44 um, slices about 104 x 215 um, a south band and
       a west strip; the slice height is set from the first synthesis so that
       both regions reach 63%.
     - the floorplan check (``make check-floorplan``) on the placed design
   * - R10
     - Two context words were overfull (330 bits in 256, 134 in 128).
     - minor
     - Only what the search needs is kept, and count and status moved to the
       bracket word.
     - the context map in the specification and the top bench
   * - R11
     - LANES = 3 needs 171 words per lane and 24 macros per slice.
     - minor
     - LANES is 4 or 2; 3 is not built.
     - the specification
   * - R12
     - "12 iterations" was ambiguous.
     - minor
     - An iteration is one lattice pricing, the two bracket ends included, and
       the result reports the count.
     - top bench run ``limits`` (the MAXITER quote)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At a negative rate the discounted down probability exceeds 1. A
       one-step put, one year, r = -5%, S0 = K, floored sigma 0.0525 gives
       pd = 1.0275, which wraps in unsigned Q0.24, and a market price of 0.03
       then looks inside the bracket.
     - serious
     - pu and pd are held as unsigned Q1.23, and the quote bounds keep
       abs(r) dt at most 0.25, so both stay below 2.
     - model test of the case and the same quote in the top bench run
       ``limits``
   * - S2
     - Slot priority can interrupt a level, but lane 3's extra read was
       specified only after a level's last issue, so lane 3 took a stale word
       in mid-level.
     - serious
     - A level may be interrupted after any group, and lane 0's bank of the
       issuing slot is read again at the next address in the cycle after
       every issue.
     - slice bench runs ``pair`` and ``random`` (interrupted levels, every
       root value and edge against the model)
   * - S3
     - Handshake outputs gated by an asynchronously asserted reset fall at
       any time, inside a running neighbour's setup window.
     - serious
     - Reset assertion is synchronized too, and ``quote_ready``,
       ``result_valid`` and ``apb_pready`` are driven from flops of their own
       clock.
     - top bench run ``core_reset`` (the outputs change only at clock edges)
   * - S4
     - A trial raised to the floor in the set-up is stored and reported at its
       old value, and the secant pairs the old value with the new price.
     - serious
     - The lower bracket end and the first trial are raised in the context
       when the quote enters, so every stored trial is the priced one.
     - model test (one step, r = 10%) and the same quote in the top bench run
       ``limits``
   * - S5
     - The top's IR analysis sees only the context macros' 12 mW, while the
       slices draw their SRAMs' 96 mW and most of the cells' power through
       the same grid.
     - serious
     - In the top's IR run each slice is loaded at its supply pins with the
       total power of its own run.
     - the top's whole sign-off run of the layout of commit 896cf21, whose IR
       analysis loads each slice with its own run's 82.9 mW and feeds the
       grid at the bump pads: 1.76% of VDD and 1.55% of VSS against 2.0%
       (runs/2026-12-21-top-grid.rst)

Reading of the landed design
----------------------------

A reading of the signed-off layouts against the plan gave three more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The top's seven ``core_clk`` chains held 2,610 flops against 738 in
       each slice chain, so every pattern load took 3.5 times what 40 chains
       allow. 18,270 top flops and 32 x 738 slice flops over 39 chains give
       about 1,074 a chain.
     - minor
     - Each slice chain continues at the top through about 336 top flops
       behind the slice's ``scan_out``, and seven chains of top flops alone
       remain. Every ``core_clk`` chain holds 1,073 or 1,074 flops.
     - ``make scan-shift`` (all 40 chains), shift-mode timing in sign-off and
       in ``make flat-timing`` (runs/2026-12-21-scan-balance.rst)
   * - L2
     - The context memories hung on leaf buffers' inputs, so their clock pins
       arrived from 284 to 405 ps against about 390 ps at the registers: over
       100 ps of unplanned skew on the feedback path, with 50 ps of hold at
       the memories' inputs.
     - minor
     - Each memory is a sink of the balanced tree at the registers' leaf
       level, with a buffer of its own fed from the parent of the nearest
       register leaf.
     - the top's clock stage report and the clock arrivals printed by
       ``make flat-timing`` at SS and FF (runs/2026-12-21-scan-balance.rst)
   * - L3
     - The interface bounded only the age of the counter snapshot, so a
       design that refreshed it at any rate passed, and the mutant that
       shortened the hold survived.
     - minor
     - The interface gives the refresh interval: exactly 27 APB cycles while
       both domains are out of reset.
     - top bench monitor on every counter read, runs ``apb`` and
       ``workload`` (doc/verification.rst)

Clock-ordered chains and bank clocks
------------------------------------

The chains stitched in the clock tree's order and the banks moved up their
clock branch were reviewed as written in the specification, by a reviewer
given only the requirements, the specification and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Read as first written, the walk was cut in port order and the pieces
       then handed out in the order of the chains' first flops, so a piece
       of 1,074 could land behind a slice chain (737 + 1,074 = 1,811 flops)
       and one of 336 on a top chain.
     - serious
     - Each chain's count is fixed by its port and the chain takes a piece
       of exactly that count; only the order in which chains take their
       pieces follows their first flops. The text now says so.
     - ``make check-floorplan`` on the last stage's DEF (1,073 to 1,074) and
       ``make scan-shift`` (all 40 chains)
   * - C2
     - The specification counted 41,886 ``core_clk`` flops (18,270 at the
       top), which is 39 x 1,074 worked back, against 4 x 5,901 + 18,267 =
       41,871 in the netlists.
     - minor
     - The figures are 18,267 and 41,871, 1,073.6 a chain.
     - the chain lengths that ``make scan-shift`` prints
   * - C3
     - A memory holds its inputs 50 ps after its clock, more than an SDFH's
       clock-to-output at FF (31 to 39 ps), so an input driven straight from
       a register clocked with the memory misses hold by about 20 ps. The
       text implied that only a late memory needs hold buffers.
     - minor
     - The text gives the reason for clocking the memories ahead of their
       registers, and the buffers that remain are counted by class.
     - ``make hold-count`` (memory inputs) and FF hold in sign-off
   * - C4
     - "A new buffer fed from that buffer's input" could mean a buffer at the
       same depth, which changes nothing and leaves an unloaded buffer.
     - minor
     - The text names the buffer that drops out (the one at the bank's pin)
       and says that emptied buffers are removed.
     - the slice's clock stage report (bank arrivals) and sign-off's
       structure check
   * - C5
     - With the stock clock gate arc, the open timer may pass no clock
       through a gate with ``scan_en`` at 1, so the flat shift check could
       pass with gated flops untimed, among them the chain heads that leave
       the slices.
     - serious
     - The flat check reads the sequential cells without that condition and
       fails if any scan flop is untimed at the input that the mode selects
       (D in the functional mode, SI in shift), apart from synchronizer first
       stages and tied inputs. With the stock cells every SI was timed too.
     - ``make flat-timing``, seen failing on
       ``tests/cases/flat_timing_unclocked.sdc`` (398 flops untimed)
   * - C6
     - A cut between two pieces could leave a synchronizer's first stage at
       the end of a chain, where a scan output would load the settling node.
     - minor
     - A first stage never ends a chain: it trades places with the flop
       before it, as in the first stitch.
     - sign-off's crossings check and ``make check-floorplan`` (chain ends)

ECO 1, programmable iteration limit
-----------------------------------

Revision 2 adds the ITER_LIMIT register as an ECO on the routed top of
release 1.1. Its plan was reviewed by a reviewer given only the requirements,
the plan and the released project, who worked through ordinary operation,
the limits, mode changes and the budgets. The retire rule held in every case
tried: the tests at i = 1, 2 and 12, a limit lowered, raised or refused in
mid-traffic, and each reset alone. The four faults below lie outside the RTL
change.

Review of the plan
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.1's tests do not carry over to revision 2, in the bench or
       outside it. The top bench's ``apb`` run lists 0x028 as unmapped, and
       in revision 2 a read there returns ITER_LIMIT without ``pslverr``, so
       the run fails. The four-state bench expects ID 0x49565301 and reads
       0x49565302. The secant's unit bench is built from release 1.1's RTL
       and never sees the new compare.
     - serious
     - The test changes are patches against the top bench, the four-state
       bench and the unit benches, applied to copies beside the patched RTL.
       0x028 leaves the unmapped list (0x02C stays on it), the expected ID is
       0x49565302, and the unit benches build from the patched RTL. Release
       1.1's tests stay as they are.
     - ``make eco-bench``, ``make eco-fourstate`` and ``make eco-units`` on
       the patched copies, and release 1.1's bench, four-state and unit runs
       still passing on release 1.1
   * - E2
     - The four flops of the core's copy of L share one load and one leaf.
       Placed next to their nearest flop on the same leaf, all four land on
       one chain, which then holds 1,078 flops against 1,073 on the shortest,
       and the floorplan check's balance (a spread of at most one flop)
       fails.
     - minor
     - Each new ``core_clk`` flop goes on a different chain of 1,073 flops,
       next to that chain's nearest flop under the same clock gate where
       there is one. Where there is none, a hold cell on its scan input is
       accepted.
     - the floorplan check's chain trace and balance on the revision-2 top,
       and the scan shift through all 40 chains of the revision-2 top
   * - E3
     - The plan repaired hold on extracted wires after the detailed route and
       then filled, so the new hold cells' nets stay unrouted and sign-off's
       routing check fails. The new ITER_LIMIT flops take ``apb_pwdata``,
       whose minimum input delay is 0, a class of path that needed hold cells
       in release 1.1.
     - serious
     - Hold and setup are repaired inside the incremental global route,
       before the detailed route, in the order of release 1.1's own ECO
       stage. Nothing is added after the last detailed route.
     - sign-off's routing and timing checks on the ECO's configuration
       (``ivs_engine_eco1``), and the ECO's ``cells_added`` figure
   * - E4
     - The configuration bundle's qualified crossing names
       ``core_sigma_lo``, ``core_sigma_hi`` and ``core_tolerance`` as its
       ends. The path from ``bundle_q[99:96]`` into the core's copy of L
       matches no entry, and sign-off's crossings check fails.
     - minor
     - The ECO's sign-off configuration lists the core's copy of L in the
       same entry, beside the other three.
     - sign-off's crossings check on the ECO's configuration

The same reading also brought these points into the plan. The clock gate
enable of the configuration registers changes with the refused write, so the
copied cones cover every changed sequential cell, gates included. The fill is
removed first and put back last. The new bench runs stay short, and an
undecided equivalence point is fixed in the synthesis of the patched RTL,
never in the check.

Review of the change
~~~~~~~~~~~~~~~~~~~~

The revision-2 change was reviewed in its turn, with only the requirements,
the specification and the RTL change given. All three faults are in the
documents, and none needs a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E5
     - The specification did not say which limit a test uses while a
       configuration transfer is in flight. With L = 12 and one quote in
       flight whose 6th pricing is in the lattice, ITER_LIMIT is written to
       3. When the write's access phase ended 13 ns or more before root 6
       reached the top, the quote retired MAXITER with 6 iterations, and
       when it ended 4 ns before, with 7. The compare sits in the secant's
       first stage about 8 cycles after the root arrives, and the core takes
       its copy one APB edge plus 2 to 3 cycles after the write. Neither edge
       is seen at the ports. New in revision 2.
     - minor
     - The interface's table of requests that meet gains a row for a limit
       or tolerance write against a quote's test. A test whose root reaches
       the top before the write's access phase ends uses the old value, one
       whose root reaches it after STATUS bit 0 reads 0 uses the new one, and
       one in between may use either. The quote then retires with a count
       between the two limits, and past a lowered limit at most one above
       its count when STATUS bit 0 reads 0. The bullet on a limit change in
       the configuration crossing says the same.
     - the lowered and raised sequences of the top bench run ``limit_changes``
       (``make eco-bench``, and sign-off's bench on the ECO's configuration
       ``ivs_engine_eco1``), whose lone quote is judged against the model for
       every arrival of the limit between PRICINGS read before the write and
       after the transfer
   * - E6
     - STATUS bit 1 still reads 1 for up to 2 APB cycles after the core has
       entered reset, because the core's flag reaches ``apb_clk`` through a
       two-flop synchronizer. With ``core_rst_n`` pulled low, a STATUS read
       whose setup phase lay 7 to 17 ns after the core's synchronized reset
       asserted returned 0x2 while the core's copy was already at its reset
       values. Also in revision 1.
     - minor
     - The interface says that bit 1 falls within 2 APB cycles plus one
       ``core_clk`` cycle of the core's reset asserting. The RTL is left as
       it is, since ``quote_ready`` is low through that window.
     - a random APB test of the review, which is not in the project. No
       committed test reads STATUS inside the window. The ``core_reset`` run and
       the core-reset sequence of ``limit_resets`` read it 150 ``core_clk`` cycles after the
       reset falls, and the four-state run after the reset ends.
   * - E7
     - The specification's scan rule (chain k takes floor((k+1)T/n) -
       floor(kT/n) flops, so every count is fixed by the chain's port) and
       its Size table (18,670 top registers) describe release 1.1. The ECO
       puts each of its four new ``core_clk`` flops on a different chain
       among the shortest, chosen by nearness, so the counts per port differ
       from the formula.
     - minor
     - The specification says that the rule and the Size table are release
       1.1's and gives revision 2's counts. The new flops are on chains 2, 5,
       10 and 15, chains 0, 7, 13, 18, 20, 23, 26, 28, 31, 33 and 36 hold
       1,073 flops, the other 28 ``core_clk`` chains 1,074, and chain 39
       holds 411 (403 + 8).
     - the floorplan check's chain trace on the revision-2 top
       (``make eco-check-floorplan``) and the scan shift through all 40
       chains (``make eco-scan-shift``)

The rest of the change held in every case tried. These were the limits 3, 4
and 12, results and cycles equal to revision 1's on 48 quotes at L = 12,
counts 1 and 2 at L = 3 with OUTSIDE decided first, lowered and raised
limits, the refused words 0, 2, 13, 0x10000003 and 0xFFFFFFFF, writes during
a transfer, each reset alone in mid-traffic with an access in the first cycle
after it, read-back, and the crossing of the four new bits with the bundle.
The new 4-bit compare kept 776 ps of slack at SS in a trial mapping, and the
hardware cost held too.

ECO 2, spare cells and a metal-only change
------------------------------------------

Revision 3 retires a quote with a market price of zero as RANGE, and is made
with spare cells that are first placed into revision 2's routed top. The plan
of the spare base and of the metal-only change was reviewed by a reviewer
given only the requirements, the plan and the released project. The ID
change, the effect of the spare flops on equivalence and timing, the cell
counts of a metal-only change and the utilization with spares (about 0.6
points more) held. The four faults below were shown, and the plan carries
each fix.

Review of the plan
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E8
     - ``in_range`` has a synchronous reset and loads only in the FINISH
       cycle, and the kit has no enable flop, so its present D net already
       computes reset, hold and load. A patch of the form D AND (M != 0)
       clears the flop at the first edge after an M = 0 quote is taken,
       while revision 3 holds the previous quote's value until that quote's
       FINISH. No port shows the difference, so the bench passes, but
       equivalence compares next states from free register states and
       fails on ``in_range``.
     - serious
     - The patch is D' = D AND NOT(M = 0 AND FINISH), built on the existing
       FINISH decode, so that the new term acts only in the load cycle. The
       patched netlist is proved against revision 3's synthesis before any
       wire is routed.
     - the proof of the patched netlist before routing (``make eco2-patch``),
       the project's equivalence proof of the final netlist
       (``make eco2-equiv``), and sign-off's equiv and rtl items on
       ``ivs_engine_eco2``
   * - E9
     - The router moves the wires of neighbouring nets and clock trunks.
       Revision 2's ECO removed the wiring of 410 nets and sign-off counted
       581 rerouted, so at least 139 nets that the ECO did not touch were
       rewired. At that rate about 60 changed nets of revision 3 become
       about 85, a moved segment on M5 to M7 breaks the held layers, and
       removing a market-bit net's wiring also removes its upper-layer
       segments. The spare stage's tie routing moves other nets the same
       way, against its 1 ps slack budget.
     - serious
     - Both stages route with held wires. In a scratch session read from
       the DEF, every unchanged net is made special with its present shapes,
       only the changed nets are routed with M4 as their top layer, and
       their wiring is spliced into the stage's DEF. A net that gains a
       load keeps its wiring. The frozen items run on each stage's DEF
       before the whole sign-off.
     - sign-off's frozen item (layers and base_layers on
       ``ivs_engine_eco2``) and the ``nets_rerouted`` goals of
       ``ivs_engine_spares`` and ``ivs_engine_eco2``, and the mask check
       (``make eco2-check-masks``)
   * - E10
     - Revision 2's bench fails on revision 3. The random quote set holds
       two puts with M = 0 (tags 0x52000009 and 0x52000019) whose committed
       results are CONVERGED after one pricing at 0.01. The ``random`` run
       queues the set twice, the back-pressure run three times, and a reset
       run loads it. In revision 3 each retires RANGE with no pricing, so
       every one mismatches and the PRICINGS check comes up short.
     - serious
     - Every committed set that holds an M = 0 quote gets revision-3
       results, written by the reference model under the revision-3 bound
       into new files that revision 3's bench loads. Revision 2's files stay
       as they are.
     - the revision-3 bench on the RTL (``make eco2-bench``) and on the
       final netlist (sign-off's bench on ``ivs_engine_eco2``), and the
       model tests that regenerate every vector file of revisions 1 and 2
       byte for byte (``make model-test``)
   * - E11
     - No quote can be taken in the first cycle after a core reset ends,
       because ``quote_ready`` stays low until the configuration has
       arrived. A test that offers an M = 0 quote only in that cycle
       never sees it taken.
     - minor
     - The quote is offered from the first cycle after the reset ends and
       held until ``quote_ready`` rises. It must be taken at the first
       ``quote_ready`` and retire RANGE.
     - the sequences ``zero_core_reset`` and ``zero_both_resets`` of the
       revision-3 bench's ``zero_price`` run (``make eco2-bench``)

Review of the change
~~~~~~~~~~~~~~~~~~~~

The RTL change, the specification of revision 3 and the plan of the spare
base and the patch were reviewed in their turn by a reviewer who had no part
in them. The reviewer worked cases through the RTL and the reference model
and timed candidate patch points in revision 2's routed top with an own
extraction (within about 5 ps of sign-off's). The six faults below were
shown. None needs a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E12
     - The plan puts the new term of ``in_range`` at its D pin. D is driven
       by an AO32 whose worst path, from ``fields_q[40]`` through 17 AO and
       OA stages, has +29.2 ps at SS. An inverter and an AOI21 in series
       after it add about 29 ps with the spares beside the flop, and about
       50 ps at the plan's reach of 15 um, so setup is lost. A spare buffer
       cannot recover it.
     - serious
     - The patch acts on the AO32's load term rather than on D. The patch
       script tries D and every input of the cell that drives it, keeps only
       the candidates that a SAT sweep of the cone proves, and takes the one
       with the fewest cells behind it: input A1, about 300 ps from its
       register. The term stays A1 AND NOT(M = 0 AND FINISH), so E8 holds.
     - the patch script's candidate table (``make eco2-patch``), the proof
       before routing, and sign-off's slack on ``ivs_engine_eco2``
   * - E13
     - The D net of ``prdata[0]`` climbs through V4 to an M5 jog. A patch
       at the D pin takes the pin off that net, and routing it again with
       M4 on top removes the M5 segment and two V4 vias, so the held layers
       and the mask check fail. The new path from ``apb_psel`` also leaves
       hold at FF near the plan's 4 ps.
     - serious
     - The term goes on input B of the NAND2 that drives D, whose net stays
       on M1 to M3, as D OR (psel AND index = 0) built from the existing read
       select. Every net that gains or loses a pin is listed with its
       layers before a patch point is chosen. Hold at D is +43.8 ps at FF in
       the ECO's own extraction.
     - sign-off's frozen layers on ``ivs_engine_eco2``, the mask check
       (``make eco2-check-masks``) and sign-off's hold
   * - E14
     - Twelve of the 32 market-bit nets (bits 132, 139, 148, 151 to 153 and
       158 on M5, bits 144, 150, 154, 157 and 159 on M5 and M6) gain a load.
       A held net is not routed at all, and a net routed again with M4 on
       top loses its M5 and M6 shapes. The plan gave no way to branch such
       a net.
     - serious
     - Each such net is held whole. Its driver pin and its new load move to
       a branch net, which is routed with the changed nets, and the branch's
       wiring is then joined into the held net's record. Four other
       attempts (a second pass with M6 on top, one pass with M4 on top,
       blockages on M5 and M6, the upper wiring held as the net's own
       special wiring) each lost or added shapes on M5 and M6.
     - sign-off's frozen layers and ``nets_rerouted`` on
       ``ivs_engine_eco2``, the router's check of the joined design
       (``make eco2-check-drc``) and the mask check
   * - E15
     - The kit's only four-input NAND and NOR are ``xp25`` and ``xp75``
       drives, and the flow keeps every ``xp`` cell out of synthesis and
       repair, so revision 2's top has none. The top's own four-input gates
       are AND4x1 (351) and OR4x1 (85).
     - minor
     - None. The NAND4 and NOR4 spares are kept as the plan lists them. The
       flow bars ``xp`` cells so that synthesis and repair never choose a
       weak drive on a timing path, and a spare is placed on purpose where
       a fix has slack to spare. The zero test built from them has about
       300 ps of slack, and their pins were reached by the tie routes and
       the patch routes without a router violation.
     - sign-off's DRC, LVS and slack on ``ivs_engine_spares`` and
       ``ivs_engine_eco2``, and the router's checks of both stages
   * - E16
     - The database refuses to connect or disconnect a pin of a
       ``dont_touch`` instance or net, and DEF carries no ``dont_touch``. A
       stage that marks the spares before their supplies and ties are
       connected leaves them unconnected, a database rebuilt from a spliced
       DEF loses the mark, and an ECO cannot move a spare's input off its
       tie.
     - minor
     - The spare stage marks spares and ties after connecting them and
       marks them again by the ``spare_`` prefix after every DEF is read
       back. The ECO clears the mark on the spares and ties it uses,
       reconnects, and sets it again.
     - the spare stage and the ECO (``make spares-layout``, ``make
       eco2-layout``), sign-off's structure item (no unconnected supply)
       on both configurations
   * - E17
     - The sign-off configurations did not hold what the plan holds.
       ``ivs_engine_eco2`` held M5 to M9 but not the via layers V4 to V9,
       which frozen names apart, so a changed V4 would pass.
       ``ivs_engine_spares`` had no goals for added cells and rerouted
       nets and no ``except`` for the spare flops.
     - minor
     - ``ivs_engine_eco2`` holds M5 to M9 and V4 to V9. ``ivs_engine_spares``
       has the goals of 1,280 added cells and 80 rerouted nets and the
       spare flops under ``except`` with their reason.
     - sign-off's frozen and goals on both configurations

ECO 3, the counter snapshot after a core reset
----------------------------------------------

Revision 4 takes the first counter snapshot after a core reset only once the
configuration has arrived. It is made from spares that revision 3 left free,
in the metal and via masks alone. The first row is the fault in revisions 1
to 3 that it mends, and the others were shown by the crossing bench and the
patch search while the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E18
     - ``core_clk`` 937 ps and ``apb_clk`` 10 ns. The APB synchronizer's
       first flop takes a snapshot request, and a core reset of 19 cycles
       asserts at the next core edge and clears the request without its
       acknowledge. At the first core edge after the reset the core takes
       a snapshot of the cleared counters, while the APB side loads the old
       request two APB edges after the first flop took it, 315 ps after the
       snapshot changed. Resets of 11 to 20 cycles do the same at every
       phase of the clocks, and of 10 and 21 cycles at some. On silicon a counter register can load a word that mixes
       two snapshots. Zero-delay simulation loads a whole word, and the
       crossing check waives the path, so no check showed it.
     - major
     - After a core reset the core takes no snapshot until it has captured
       the configuration, which also arrives through a two-flop
       synchronizer. Every snapshot is then taken two to five ``core_clk``
       cycles after an ``apb_clk`` edge, at least 5.3 ns before the next.
       The crossing's reason in every top configuration says what its logic
       guarantees.
     - ``tb_config_sync`` on revision 4 (``make eco3-units``), the same
       bench failing on revision 3 (``make eco3-crossing-before``), sign-off
       of ``ivs_engine_eco3``
   * - E19
     - A configuration write launches a transfer at the APB edge at which
       the first flop takes the snapshot request, and a core reset of one
       cycle follows. The core sees the transfer's request rise after its
       reset and captures the configuration before the APB side loads the
       old request, so the snapshot changes before that load.
     - minor
     - None in the logic. The change still comes three to five
       ``core_clk`` cycles after an APB edge, and the load finds the cleared
       counters whole, at least 6.2 ns after they changed in the bench.
       The interface and the crossing's reason state the guarantee as a
       whole load, not as the order of the two events.
     - ``tb_config_sync``, 23,760 runs with a write from two APB edges
       before to six after the request
   * - E20
     - After a core reset shorter than about 3 APB cycles, the APB side
       loads the snapshot from before the reset after the reset ends and
       holds it for 24 cycles. The first new snapshot then comes 28 or 29
       APB cycles after the reset ends, against the 27 that the interface
       gave.
     - minor
     - The interface gives the first load as at most 27 APB cycles after
       the later of the reset's end and the load of the old snapshot (at
       most 30 after the reset asserts).
     - ``tb_config_sync`` core resume check (1 to 27 cycles seen)
   * - E21
     - ID bit 1 of revision 4 changes the read of ``prdata[1]``, which
       revision 2's ECO built with wiring on M5. The flop's D net and both
       inputs of the NAND2 that drives it reach M5, so a cut at either
       would route M5 again and change a frozen mask.
     - minor
     - The patch search looks up to three cells behind D, through nets of
       one load, for a pin on wiring up to M4 whose change gives the new D,
       and proves each choice on its cone. ``prdata[1]`` is cut at an input
       of the OA211 two cells behind D.
     - the patch's own proofs and the equivalence of the patched netlist
       with the revision-4 RTL (``make eco3-patch``), ``make
       eco3-check-masks``, sign-off's frozen check of ``ivs_engine_eco3``
