First flat timing of both levels
================================

We timed the final top with four copies of the final slice for the first time
(``make flat-timing``), on a clean checkout of commit a44d176 built with
``make final-slice final-top`` (1,083 s). Each level's parasitics were
extracted from its own final database with the platform's rules, and the
slices' were read into each instance by path. The top's constraints ran in
the functional sign-off mode with their 5% derates and uncertainties, and the
node banks took the 10% that the slice's constraints give them. Setup was read
at SS and hold at FF, one corner per session, about 30 s each for some 324,000
cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - FF hold WNS (ps)
     - Into the slices, setup / hold (ps)
     - Out of the slices, setup / hold (ps)
   * - a44d176
     - -2.2
     - -2.2
     - +5.0
     - +311.6 / +11.5
     - +332.6 / +105.9
   * - a44d176, memory clocks on ungated leaves (scratch copy, see
       2026-12-21-equivalence)
     - -8.1
     - -11.8
     - +5.6
     - +336.4 / +12.3
     - +385.9 / +95.9

The check fails on the a44d176 build. Its one failing endpoint is a port path
of the top, not a crossing:

.. code-block:: text

   362.3 ^ u_slice3/u_banks.g_lane[0].g_slot[0].g_side[1].u_bank.g_single.u_macro/clk
   737.1 v input external delay
  1035.3 v u_egress.g_queue[4].u_gate.u_gate/ENA (ICGx1_ASAP7_75t_L)
           -2.2   slack (VIOLATED)

In the scratch build the failures are the top's own secant logic, led by
``u_feedback.sec_sigma_b_q[0]`` to ``u_feedback.u_secant.abs_spread[15]``
(-8.1 ps). The flow's own route report of that build also missed setup
(-4.1 ps).

Clock arrival
-------------

Flat, the port delays count from the mean clock arrival over the sinks of both
levels, and the chosen pin was a node bank's clock pin at 362.3 ps. The
memories count as sinks because no LEF is read in this session. The sinks at
SS split as follows:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Mean latency (ps)
     - Range (ps)
   * - top registers
     - 18,267
     - 300.8
     - 284 to 328
   * - slice registers
     - 23,604
     - 366.0
     - 349 to 390
   * - memory clock pins
     - 68
     - 339.4
     - 254 to 361

The slices' registers are clocked 65 ps after the top's on average, although
the top's tree was built with a 30 ps skew bound against the slices' timing
views. Setup across the boundary has over 300 ps to spare, so this costs
nothing there. The late capture leaves hold into the slices at +11.5 ps
(``u_spine.g_trial_boundary[2].data_q[29]`` to ``u_slice2/trial_data_q[29]``).
The top's sign-off counts its port delays from its own registers, about 60 ps
earlier than this run does, so the -2.2 ps above is not what the top alone
will show. We did not time the top alone with extracted wires. The flow's
route report (+2.6 ps) uses global-routing estimates, since its extraction is
not read back into the timer.

Seen to fail
------------

- The a44d176 build itself, on the negative setup slack above.
- A copy of the slice's SPEF cut to half its lines stopped the read with a
  syntax error at its end.
- The top's SPEF given for the slices stopped the read, because its nets leave
  the slice's instance by a port.

Not checked
-----------

Shift mode, the TT corner and crosstalk were not timed. Both corners read the
same extraction, since the platform's rules hold one corner. The cause of the
slices' 65 ps lateness was not traced further.
