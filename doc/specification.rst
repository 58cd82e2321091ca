Specification
=============

patang-ivs is an American-option implied-volatility engine. A quote (spot,
strike, expiry, rate, market price, steps, call or put, tag) enters on a
256-bit stream. The engine prices the option by backward induction on a
recombining binomial lattice at a trial volatility, compares the lattice
price with the market price, and moves the volatility by a bracketed secant
step until the two agree within a tolerance or the quote reaches its
iteration limit, at most twelve pricings. The result (tag, volatility, price,
iterations, status) leaves on a 128-bit stream, in the order in which quotes
finish.

Four lattice slices (``u_slice0`` to ``u_slice3``, module ``lattice_slice``)
do the induction, each for two quotes at a time. The top (``ivs_engine``)
holds 256 quote contexts, the scheduler, the secant unit and the lattice
set-up. It sends each trial's constants to a slice and takes the root value
back. The ports, the quote and result words, the registers and the reset
behaviour are given in :doc:`interface`.

This is revision 4. Revision 2 added one APB register, ITER_LIMIT, through
which software can lower the number of pricings after which a quote that has
not converged retires. It was built as an ECO on the routed top of release
1.1 (revision 1), so the slices, ports, pins, clocks, memories, outline and
floorplan below are those of release 1.1. Revision 3 retires a quote whose
market price is zero with status RANGE and reads 0x49565303 from ID. It is a
metal-only change: spare cells are first placed into revision 2's routed top
(the spare base, still revision 2 in function), and revision 3 is then made
from those spares by changing only wires and vias on M1 to M4. Revision 4
takes the first counter snapshot after a core reset only once the
configuration has arrived, so that every load of the counter registers is a
whole snapshot, and reads 0x49565304 from ID. It is made the same way from
spares that revision 3 left free. The RTL of each revision is kept as a
change against the one before, and release 1.1, revision 2, the spare base
and revision 3 stay buildable and signed off beside revision 4.

The engine is built in ASAP7 for 1.067 GHz (937 ps) at SS, 0.63 V, 100 C,
with 5% OCV and 28 ps of setup and 8 ps of hold uncertainty.
The SRAM macros have a typical Liberty view only, so memory paths are timed
at SS and at FF on that view with a 10% derate, and their timing figures are
estimates.

Numbers and notation
--------------------

Every datapath value is an integer with an implied binary point. Qm.f is an
unsigned value with m integer and f fraction bits; a signed value is said so
and is two's complement. In the formulas below, ``>>`` is a shift that
rounds toward minus infinity (an arithmetic shift for signed values), ``//``
is the floor of the quotient of non-negative integers, and ``sat32(x)`` is
``min(x, 2**32 - 1)``. No rounding happens anywhere but where a formula
says so. The reference model (``model/``) computes exactly these formulas and
is the arbiter of every bit.

Constants:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - LOG2E
     - 1549082005
     - log2(e), Q2.30
   * - LN2
     - 2977044472
     - ln(2), Q0.32
   * - C3
     - 715827883
     - 1/6, Q0.32
   * - C4
     - 178956971
     - 1/24, Q0.32
   * - C105
     - 1127428915
     - 1.05, Q2.30
   * - ONE
     - 2**24
     - 1.0 in Q8.24
   * - EXP_TABLE[i], i = 0..15
     - round(2**(i/16) * 2**31)
     - 2 to the power i/16, Q1.31

The table holds 2147483648, 2242560872, 2341847524, 2445529972, 2553802834,
2666869345, 2784941738, 2908241642, 3037000500, 3171459999, 3311872529,
3458501653, 3611622603, 3771522796, 3938502376 and 4112874773.

Power of two
~~~~~~~~~~~~

``exp2(t)`` takes a signed Q12.24 value t (36 bits) and returns a mantissa m
(Q1.31, in [1, 2)) and an exponent e (signed), whose value is
m * 2**(e - 31):

.. code-block:: text

   e  = t >> 24                        # floor of t
   f  = t & (2**24 - 1)                # fraction, 24 bits
   fh = f >> 20                        # 4 bits
   fl = f & (2**20 - 1)                # fl / 2**24 < 1/16
   g  = (fl * LN2) >> 24               # fl * ln 2, Q0.32
   y  = C3 + ((g * C4) >> 32)          # Q0.32
   y  = 2**31 + ((g * y) >> 32)        # Q0.32
   y  = 2**32 + ((g * y) >> 32)        # Q1.32
   y  = 2**32 + ((g * y) >> 32)        # exp(g), Q1.32
   m  = min((EXP_TABLE[fh] * y) >> 32, 2**32 - 1)

``fixed(m, e, F)`` turns such a pair into an unsigned value with F fraction
bits: with ``k = e - 31 + F``, it is ``m << k`` for k >= 0 and ``m >> -k``
otherwise, then ``sat32``.

``mulnorm((ma, ea), (mb, eb))`` multiplies two such pairs:

.. code-block:: text

   p = ma * mb                          # Q2.62, in [2**62, 2**64)
   if p >= 2**63:  m = p >> 32, e = ea + eb + 1
   else:           m = p >> 31, e = ea + eb

``norm(v, F)`` turns an unsigned value v > 0 with F fraction bits into a
pair: with L the bit length of v, ``m = v << (32 - L)`` (or ``v >> (L - 32)``
when L > 32) and ``e = L - 1 - F``.

Quote bounds
~~~~~~~~~~~~

A quote is priced only if all of these hold; otherwise it retires at once with
status RANGE, iterations 0, volatility 0 and price 0. SIGMA_LO and SIGMA_HI
are the core's copies at the edge at which the quote is taken, and
``sqrt_dt`` and ``lo`` are defined in the next section.

.. list-table::
   :header-rows: 1

   * - Bound
     - Why
   * - 1 <= N <= 511
     - bank depth
   * - S > 0, K > 0, K <= 16 S, S <= 16 K
     - S/K fits Q8.24 with margin for the lattice
   * - 0 < M <= 16 K
     - no implied volatility exists for M = 0 (revision 3; revisions 1 and 2
       bound only M <= 16 K); M/K fits Q8.24
   * - 45965 <= T <= 8 * 2**24 (one day to eight years)
     - sqrt(dt) fits Q2.30 and stays above 2**-11
   * - abs(r) <= 2**22 (0.25 per year)
     - exp(r dt) stays near 1
   * - abs(r) * T <= N * 2**46 (abs(r) dt <= 0.25)
     - pu and pd stay below 2 in Q1.23
   * - SIGMA_HI * sqrt_dt <= 2**59 (sigma_hi sqrt(dt) <= 2)
     - u fits Q3.29
   * - lo * sqrt_dt >= 2**38 (sigma sqrt(dt) >= 2**-20)
     - u - d stays well above zero
   * - lo < SIGMA_HI
     - the bracket is not empty

Quote constants
~~~~~~~~~~~~~~~

The ingress forms these once per quote. S, K and M are Q16.16, T is Q8.24
and r is signed Q8.24.

.. code-block:: text

   sqrt_dt = isqrt((T << 36) // N)                 # Q2.30, isqrt = floor of the square root
   rt      = (r * T) >> 24                         # signed Q8.24
   rtl     = (rt * LOG2E) >> 30                    # signed, r T log2(e), Q.24
   t_a     = sign(rtl) * (abs(rtl) // N)           # r dt log2(e), truncated toward zero
   a       = fixed(exp2(t_a), 30)                  # exp(r dt), Q2.30
   disc    = fixed(exp2(-t_a), 30)                 # exp(-r dt), Q2.30
   s0k     = (S << 24) // K                        # S/K, Q8.24
   mk      = (M << 24) // K                        # M/K, Q8.24
   floor   = (abs(r) * sqrt_dt * C105) >> 56       # 1.05 |r| sqrt(dt), Q4.28
   lo      = max(SIGMA_LO, floor)
   hi      = SIGMA_HI
   floored = floor > SIGMA_LO

The volatility floor keeps p inside (0, 1) for every trial, since a trial
never lies below ``lo``. Raising the lower bracket end at entry, rather than
each trial in the set-up, keeps the stored trial equal to the priced one, so
the secant step and the reported volatility use the value that was priced.

Trial set-up
~~~~~~~~~~~~

For a trial volatility sigma (Q4.28) the set-up forms the trial word:

.. code-block:: text

   x      = (sigma * sqrt_dt) >> 28                # sigma sqrt(dt), Q2.30, at most 2.0
   t_x    = (x * LOG2E) >> 36                      # Q12.24
   u      = fixed(exp2(t_x), 29)                   # Q3.29
   d      = fixed(exp2(-t_x), 29)                  # Q3.29
   num    = (a >> 1) - d                           # signed, Q3.29
   den    = u - d                                  # Q3.29
   p      = 0 if num <= 0 else min((num << 24) // den, 2**24 - 1)   # Q0.24
   pu     = (p * disc) >> 31                       # Q1.23
   pd     = ((2**24 - p) * disc) >> 31             # Q1.23
   (me, ee) = exp2(-(N * t_x))                     # d^N
   q      = s0k * me                               # Q9.55
   L      = bit length of q
   seed_m = q >> (L - 32)                          # Q1.31
   seed_e = ee + L - 1 - 55

Lattice
~~~~~~~

Node values V and spots S are Q8.24 of the strike. A spot above the format
saturates at 0xFFFFFFFF. It is not held there: the alternating spot step
brings a spot near the top of the range back below it at the next level, and
holding it saturated cost 0.9% of the strike on a 31-step at-the-money call at
sigma 2.0.

Terminal level (n = N, nodes j = 0..N). The spots come from 16 interleaved
chains held as mantissa and exponent, so that a chain step never waits on a
multiplier's latency and a tiny S0 d^N keeps its precision:

.. code-block:: text

   U1  = norm(u, 29)                       # u as a pair
   P1  = mulnorm(U1, U1)                   # u^2
   P2  = mulnorm(P1, P1)                   # u^4
   P4  = mulnorm(P2, P2)                   # u^8
   P8  = mulnorm(P4, P4)                   # u^16
   G   = mulnorm(P8, P8)                   # u^32, the chain step
   X0  = (seed_m, seed_e)
   Xj  = mulnorm(X(j - h), Ph)  for j = 1..15, h the largest power of two <= j
   Xj  = mulnorm(X(j - 16), G)  for j >= 16
   S(N, j) = spot(Xj)

The chain exponents reach about -1,480, so they are held as 12-bit signed
values. ``spot((m, e))`` is 0xFFFFFFFF for e >= 8, and ``m >> (7 - e)``
otherwise (zero once the shift reaches 32). S(N, j) is then S0 u^(2j - N) / K.

Induction (levels n = N-1 down to 0, nodes j = 0..n, with k = N - n):

.. code-block:: text

   S(n, j) = mulspot(S(n+1, j),   u)    for k odd
   S(n, j) = mulspot(S(n+1, j+1), d)    for k even
   mulspot(s, f) = sat32((s * f) >> 29)
   cont    = sat32((pu * V(n+1, j+1) + pd * V(n+1, j)) >> 23)
   V(n, j) = max(cont, ex(S(n, j)))

and at the terminal level ``V(N, j) = ex(S(N, j))``, where the exercise value
``ex(s)`` is ``s - ONE`` if ``s > ONE`` else 0 for a call, and ``ONE - s`` if
``s < ONE`` else 0 for a put. The root value is V(0, 0).

The spot step alternates between the lower child times u and the upper child
times d, so every spot stays within one step of its terminal twin, and a spot
that underflows or saturates at the edge of the lattice stays alone there.

Search
~~~~~~

Trial 1 is ``lo`` and trial 2 is ``hi``. When the root of trial i returns with
price P (Q8.24), and (sigma_a, P_a) is trial i-1 with its price:

.. code-block:: text

   diff = P - mk                                        # signed
   if abs(diff) <= TOLERANCE:            retire CONVERGED, report (sigma_i, P)
   elif i == 1:                          next trial hi
   elif i == 2 and P_a - mk > 0:         retire OUTSIDE, report (sigma_a, P_a)
   elif i == 2 and diff < 0:             retire OUTSIDE, report (sigma_i, P)
   elif i >= L:                          retire MAXITER, report (sigma_i, P)
   else:
       if i >= 3: (lo if diff < 0 else hi) = sigma_i
       ga   = P_a - mk
       den  = diff - ga
       num  = diff * (sigma_i - sigma_a)                 # signed, Q.52
       if den == 0 or abs(num) >= abs(den) << 32:  next = (lo + hi) >> 1
       else:
           step = sign(num) * sign(den) * (abs(num) // abs(den))   # Q4.28
           next = sigma_i - step
           if next <= lo or next >= hi:               next = (lo + hi) >> 1

TOLERANCE and the iteration limit L (ITER_LIMIT, 3 to 12) are the core's
copies at the time of the test. The test is made in the secant's first stage,
4 or 5 cycles after the root reaches the top and 2 cycles later for each root
that the feedback pipeline admits ahead of it, and the core takes a new copy
one APB edge plus 2 to 3 ``core_clk`` cycles after the write. Neither instant
is seen at the ports, so the interface (Requests that meet) bounds the tests
that may use either value while a transfer is in flight. The iteration count
reported is i, the number of pricings, the two bracket ends included. The reported price is
``sat32((P * K) >> 24)`` in Q16.16. A RANGE result has the floored bit clear.

The limit test is i >= L rather than i == L. A quote whose count has already
passed a lowered limit then stops at its next test, where an equality test
would let it run past 12 and wrap its 4-bit count. The CONVERGED and OUTSIDE
tests and their order are those of revision 1, and since L is at least 3, no
quote retires MAXITER before its OUTSIDE decision at i = 2. Revision 1 has no
limit register and retires MAXITER at exactly i = 12. The limit is compared in
the secant's first stage, in place of revision 1's compare with the constant
12, so the step's latency and the feedback budget are unchanged.

Accuracy
~~~~~~~~

The root value lies within 1.0e-4 of the strike of the same American lattice
in double precision, built from the same quantized inputs, for the cases of
the model's accuracy study (T = 1 year, r = 0.05, S/K 0.8, 1.0 and 1.2, 31,
127 and 511 steps). Calls whose lattice spots pass 256 K with weight, and deep
in-the-money lattices of many steps, lie further below, because of the number
format. A spot above 256 K saturates in Q8.24, which takes value from a call
with a large sigma sqrt(T) and few steps. The truncation of pu and pd to 24
bits loses up to about 2.4e-7 of the value at each level, which adds up deep
in the money. A 4-step call with S/K 1.384, T 3.392 years and r 0.0453 lies
0.090 K below the double lattice at sigma 2.0. At 511 steps the
rounding of the 511 levels makes the root move by up to about 300 units of
Q8.24 as sigma moves, so a TOLERANCE below that can end such a quote at
MAXITER with the market price inside the bracket. This is expected, and the
reset TOLERANCE (168) is meant for lattices of up to about 255 steps.

Top
---

Data flows from the south pins north to the slices and back.

Ingress
~~~~~~~

The ingress takes a quote into a holding register, drops ``quote_ready``,
checks the bounds and forms the constants above with a sequential unit (one
shared divider, square root and power-of-two datapath), in at most 200
cycles. It then takes a free context, writes the four context words in one
port cycle, and puts the context number on the ready queue. A RANGE quote
takes no context; its result goes to the result queue.

Context memories
~~~~~~~~~~~~~~~~

Four fakeram_256x128 macros, indexed by context number. The macro has no
write mask, so every write is a whole word.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - A
     - 31:0, 63:32, 95:64, 104:96, 105, 106
     - mk, K, tag, N, put, floored
   * - B
     - 31:0, 63:32, 95:64, 127:96
     - sqrt_dt, a, disc, s0k
   * - C
     - 31:0, 63:32, 67:64
     - lo, hi, iterations dispatched
   * - D
     - 31:0, 63:32, 95:64
     - sigma_a, P_a (the previous trial and its price), sigma_b (the trial
       in the lattice)

Unused bits are written as zero.

Scheduler and slots
~~~~~~~~~~~~~~~~~~~

Eight slots (slot s is slot s mod 2 of slice s div 2) each carry one quote
for all its trials. A free slot takes the context at the head of the ready
queue, in the slot order 0, 2, 4, 6, 1, 3, 5, 7. Its first trial passes the
set-up like any other. A slot is freed when its result has entered the result
queue.

Feedback pipeline
~~~~~~~~~~~~~~~~~

A returning root, or a slot start, enters the feedback pipeline. It accepts
one entry every two cycles, roots before starts, the lowest slot number first
among waiting roots. An entry reads the context (A to D), runs the search
step, the set-up, writes C and D back, and sends the trial to its slot. The
budget from ``root_valid`` at a slice to that slot's ``trial_valid`` at the
slice is 64 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - slice boundary and spine to the center, arbitration
     - 4
   * - context read
     - 3
   * - secant, one divide
     - 15
   * - set-up, one divide and the exponentials
     - 21
   * - dispatch and spine to the slice
     - 5
   * - queueing, eight roots arriving together
     - 14
   * - spare
     - 2

Each divide takes at most 9 cycles. Eight roots within two cycles queue at
most 14 cycles.

Result egress
~~~~~~~~~~~~~

A finished quote's result waits in its slot's result register and moves into
an eight-entry queue in finishing order, and the port shows the head of the
queue. Backpressure on ``result_ready`` therefore holds only finished slots
and never the feedback pipeline.

APB and configuration
~~~~~~~~~~~~~~~~~~~~~

The register file runs on ``apb_clk``. The configuration bundle (SIGMA_LO,
SIGMA_HI, TOLERANCE and the four bits of ITER_LIMIT, 100 bits in all)
crosses to ``core_clk`` with a four-phase request and acknowledge through
two-flop synchronizers, held stable while the request is high. A refused
write of ITER_LIMIT neither loads the register nor starts a transfer. The
counter snapshot crosses back the same way, continuously. A core reset clears
the snapshot request without its acknowledge, while the APB side may still
load a request from before the reset out of its synchronizer. In revision 4
the core therefore takes its first snapshot after a core reset only once it
has captured the configuration, whose request also comes through a two-flop
synchronizer. Every snapshot is then taken two to five ``core_clk`` cycles
after an ``apb_clk`` edge, at least 5.3 ns before the next one at the
specified clocks, so each load finds it still. The core's flag
that it holds the configuration (STATUS bit 1) crosses through a two-flop
synchronizer of its own, so it falls up to 2 APB cycles after the core's
reset asserts. The lag is left as it is, since ``quote_ready`` is low
throughout. The outcomes are in :doc:`interface`.

Resets, clock gates and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register resets synchronously from its domain's synchronized reset,
because the ASAP7 scan flop (SDFH) has no asynchronous reset. Each reset pin
passes through a two-flop synchronizer whose assertion is synchronized as
well, so ``quote_ready``, ``result_valid`` and ``apb_pready`` are driven from
flops of their own clock and fall at a clock edge. ``scan_mode`` bypasses the
synchronizers.

Clock gates (ICGx1 with its test enable on ``scan_en``), SRAMs and
synchronizers stand behind wrappers. Each gate's enable includes its domain's
synchronized reset, so every gated register sees its reset.

Full scan uses SDFH at both levels: eight chains in each slice, each
continued by a segment of top flops, seven chains of top flops alone and one
of ``apb_clk`` flops, 40 in all, at the top's west ports. The scan ports are
declared in the RTL and tied off until insertion.

Lattice slice
-------------

Each slice has ``LANES`` = 4 lanes (2 is accepted; 3 is not built). Node j of
a level lives in lane j mod LANES at address j div LANES. Value and spot share
one 64-bit word (value in bits 31:0). Each lane has four banks of 128x64
(fakeram7_128x64): two ping-pong sides for each of the two slots, 16 macros
per slice. The terminal level is written to side 0 and each level n to side
(N - n) mod 2. With ``LANES`` = 2 each (lane, slot, side) takes two macros,
still 16.

Schedule
~~~~~~~~

The lanes take one group of LANES consecutive nodes a cycle, from one slot.
A level of n + 1 nodes has ceil((n + 1) / LANES) groups, issued in increasing
node order. Cycle numbers are rising edges of ``core_clk`` counted at the
slice's ports, and T0 is the edge at which ``trial_valid`` is sampled.

- The trial port takes at most one trial per edge, so two slots never
  receive trials at the same edge. "In phase" means trials at edges T0 and
  T0 + 1.
- A slot's terminal level may issue from T0 + 40 on (SEED = 40, the seed
  unit's time), for each slot on its own. Each slot has its own seed unit
  (one pipelined multiplier), because trials for the two slots can arrive on
  consecutive edges and one multiplier cannot form 40 products for both in
  that time.
- A slot's level n < N may issue its first group from the edge of the last
  group of level n + 1 plus 7 on (P = 7). Its later groups may issue at any
  edge.
- At each edge, of the slots that may issue, the one with the smaller current
  level n goes first, and slot 0 in a tie. The other slot issues at every
  edge at which the first may not. A level can therefore be interrupted after
  any group.
- After slot s issues group g at edge t, its lane 0 bank on the read side is
  read again at address g + 1 at edge t + 1, whatever issues then. Lane 3
  takes node 4g + 4 from that read. The address wraps at the bank depth,
  which happens only for nodes beyond the level, whose values are not used. That bank is idle at t + 1 unless slot s
  issues group g + 1 there, which reads the same word.
- ``root_valid`` for the slot is sampled high at the slice's port at the edge
  of its level-0 issue plus 8.

The RTL meets these numbers exactly, padding where its pipeline is shorter.
The pricing cycles of a slot are the edges from T0 to its ``root_valid``.

Throughput
~~~~~~~~~~

A 127-step pricing has 128 levels and 8,256 node updates, 2,112 groups when
packed four a cycle. The target is 2,200 cycles per pricing per slice in the
sustained run, which leaves 88 cycles per pricing for bubbles at small
levels, the seed and the feedback that the other slot does not hide. The
reference model gives the figure from both slots in phase, as after reset.

Lane datapath
~~~~~~~~~~~~~

Each lane has two 32x24 multiplies and an add (continuation), a 32x32 multiply
(spot), the exercise value and the max. Lane 3 needs node j + 1 from lane 0,
so it runs one cycle behind the others. The node read is one cycle: the
address is at the bank's pins at edge t, and at edge t + 1 the lane's read
register holds the selected word.

Floorplan
---------

The outline was set from the first synthesis at full size, as the plan
foresees, and is fixed at RTL freeze. Utilization is the area of standard
cells and taps over the core less macros, measured on the placed design by
``make check-floorplan``, and the target is 63% in a slice and in the top's
own region.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - die
     - 464.9 x 232.5 (108,089 um2), 2:1
     - core inset 2.16 um
   * - slice, four in a row along the north edge
     - 88.506 x 200.07
     - 16 banks in two columns of eight along the west and east edges, pins
       facing inward; lanes in a ring between them
   * - plain channels between slices 0 and 1, 2 and 3
     - 11.96 wide
     - wires only, no rows
   * - centre column between slices 1 and 2
     - 76.5 wide
     - the four context memories (2 x 2) at its head, the feedback
       pipeline, secant, set-up and scheduler
   * - south band
     - 28.1 high
     - ingress, egress and port staging along the south pins
   * - west strip beside ``u_slice0``
     - 6 wide
     - APB and scan wires from the west pins to the band

The slices are taller and narrower than first planned because each holds
only about 45,000 cells. Their banks fix the height (eight macros of 21.6 um
with 2.16 um between them), and the width gives 62.6% of the free area. With
the slices fixed, a wider centre column enlarges both the column and the south
band, by about 466 um2 of free area a micron, and 76.5 um gives the top's
region 63.2%. ``u_slice2`` and ``u_slice3`` are mirrored (MY), so every slice
has its trial and root pins on the corner of its south edge nearest the
column.

Pins
~~~~

The quote stream, the result stream, the clocks and the core reset are on the
south edge in the order of ``flow/ivs_engine/south_pins.txt``, which is the
quote-staging neighbour's order: the quote stream on the west half, the clocks
and the core reset under the centre of the column, and the result stream on
the east half. APB, ``apb_rst_n`` and scan are on the west edge.

Layers and power
~~~~~~~~~~~~~~~~

Slices route on M1 to M6 and bring VDD and VSS out on M6. The top routes on M1
to M7 and crosses the slices on M7. M8 and M9 carry power only and are fed at
the bump sites, one VDD and one VSS site in every 50 um by 50 um tile. The 3%
static drop is shared as 2.0% for the top grid and 1.0% within a slice. The
top's IR analysis loads each slice with the power of its own sign-off run.
Each 128x64 macro is taken to draw 1.5 mW and each 256x128 macro 3.0 mW, so
the power and static IR-drop figures are estimates.

The four slices draw about 330 mW, or 3.4 W/mm2 over the die, so the top's
grid is dense above M6:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (each net)
     - Width (um)
     - Pitch (um)
   * - M7
     - vertical, across the slices' M6 pins
     - 0.288
     - 5.4
   * - M8
     - horizontal
     - 1.7
     - 5.4
   * - M9
     - vertical, aligned to the bump columns
     - 1.7
     - 50/9

The M8 and M9 straps stay under the 2 um width limit of the rules, with 1 um
between nets. Each bump lands on a 16 um square pad, which meets the three M9
straps of its net under it. The M7 pitch keeps the runs along a slice's narrow
M6 pins to 2.7 um at most.

Spare cells
~~~~~~~~~~~

The spare base is revision 2's routed top with 80 clusters of spare cells
placed into it, so that a later change can be made in the metal and via
masks alone. It is still revision 2 in function. The mix and the count are
derived from revision 2's routed top by ``make spares-plan``.

The top's own logic (without fill, taps, memories and slices) is 98,451 cells
of 15,741.5 um2, and the spares take 1% of that area, 157.5 um2. A cluster
holds one cell of each kind that a small control fix takes (a compare, a
decode, an enable, a select) and one plain flop. The inverter, NAND2 and NOR2
come twice, because nearly every fix needs them for polarity and for its last
level. Each kind is the LVT drive that the top uses most, so the SLVT share
does not grow. Four-input gates are kept, because a 32-bit zero test takes
11 of them and of two-input gates against 31 two-input gates. The kit's only
four-input NAND and NOR are the ``xp75`` drives, which the flow keeps out of
synthesis and repair so that they never land on a timing path by choice.
As spares they are placed on purpose, where a fix with slack to spare can use
them. The top has no plain flop (all of its flops are scan flops), so the flop
is the smallest plain one. XOR2 is taken over XNOR2 because the top uses more
of it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell (``_ASAP7_75t_L``)
     - Per cluster
     - Area (um2)
     - Top's cells of the family
   * - inverter
     - ``INVx1``
     - 2
     - 0.0875
     - INV 19,063
   * - NAND2
     - ``NAND2x1``
     - 2
     - 0.1750
     - NAND2 1,333
   * - NOR2
     - ``NOR2x1``
     - 2
     - 0.1750
     - NOR2 1,051
   * - NAND4
     - ``NAND4xp75``
     - 1
     - 0.2041
     - none
   * - NOR4
     - ``NOR4xp75``
     - 1
     - 0.2041
     - none
   * - AOI21
     - ``AOI21x1``
     - 1
     - 0.1166
     - AOI21 682
   * - OAI21
     - ``OAI21x1``
     - 1
     - 0.1166
     - OAI21 819
   * - AOI22
     - ``AOI22x1``
     - 1
     - 0.1458
     - AOI22 233
   * - OAI22
     - ``OAI22x1``
     - 1
     - 0.1458
     - OAI22 2,065
   * - XOR2
     - ``XOR2x2``
     - 1
     - 0.1604
     - XOR2 1,360, XNOR2 1,267
   * - buffer
     - ``BUFx4``
     - 1
     - 0.1021
     - BUF 12,769
   * - flop
     - ``DFFHQNx1``
     - 1
     - 0.2916
     - none
   * - tie
     - ``TIELOx1``
     - 1
     - 0.0437
     -
   * - cluster
     -
     - 16
     - 1.9683
     -

With its tie a cluster takes 1.968 um2, so the budget gives 80 clusters,
1,280 cells and 157.5 um2.

The clusters sit in the top's logic region: the south band, the centre column
below the context memories and the strip between them. The region leaves out
the macros with their keep-outs, the slices, the channels and the west strip,
so no cluster lies over them. 68 clusters stand on a square grid of 20 um,
with the origin (4, 7 um) that needs the fewest clusters, and two more at the
east end of the band bring every point of the region within 14 um of a
cluster's site. The other 10 go to the control units in turn, each to the
free point of a 10 um grid with the most of that unit's registers within
10 um:

.. list-table::
   :header-rows: 1

   * - Control unit
     - Registers
     - Middle (um)
     - Clusters added
   * - APB registers
     - 293
     - 13, 15
     - 2
   * - configuration synchronizer
     - 385
     - 19, 15
     - 2
   * - ingress
     - 270
     - 97, 19
     - 2
   * - constants
     - 1,361
     - 143, 43
     - 1
   * - scheduler
     - 2,435
     - 234, 206
     - 1
   * - secant
     - 2,666
     - 175, 41
     - 1
   * - egress
     - 1,846
     - 239, 91
     - 1

Each spare takes the free site nearest its cluster's site at which every pin
on the tie has a free M2 via site, and the flop also a clear stretch of its own
M2. Every other net keeps its wiring while the ties are routed (see below), so
a pin under another net's wire could not be reached. Measured on the final
layout, every point of the region has each gate kind within 13.7 to 15.9 um
and a spare flop within 18.0 um, and the farthest spare stands 18.8 um from
its cluster's site.

Each cluster's TIELO drives every input of its spares, the flop's clock and
data included, and every output is open. No kind needs a high input to be
harmless, so no cluster has a TIEHI. A spare flop is on no scan chain, and its
clock pin on the tie keeps it off the clock tree, so the tree and the 40
chains are unchanged. Spares and ties are ``dont_touch``, so that no repair
uses or removes them. They are named ``spare_cNN_KIND`` (``_1`` and ``_2``
where a kind comes twice), the tie ``spare_cNN_tie`` and its net
``spare_cNN_tielo``, so that reports and checks find them by the prefix.

The spares add 157.5 um2, 0.66 points of the top region's 23,846 um2 of free
area. On the placed design, where the floorplan check holds its target, that
takes 63.3% to 64.0%.

The spares go into the routed top as a stage of their own. Fill is removed,
the spares are placed into free sites with every start cell locked, and only
the tie nets are routed. The router would otherwise move the wires of
neighbouring nets and clock trunks, so in a scratch design read from the DEF
every other net is made special with its present shapes, the tie nets are
routed with M4 as their top layer, and their wiring is spliced into the
stage's DEF. The ties are also kept off the tracks beside the 48 clock nets
that each carry 5% or more of a clock's registers, because their coupling
to the clock tree moved the mean clock arrival, and with it the register to
which sign-off refers the port delays, by 1.6 ps of setup. Fill goes back
last.

A later change uses the spares without touching the base layers. Its logic is
built over nets that already exist, mapped onto the spare kinds alone, and
each gate is bound to the nearest free spare of its kind. The spares' inputs
move from their tie to the patch nets and the changed flop's D pin to the
patch output, while the gates that the patch bypasses stay in place. Only the
nets whose pins changed are routed, by the same held-wire method, with M4 as
their top layer, so that M5 and above keep every wire and via.

Revision 3 took 15 spares and revision 4 another 10: four from the cluster
beside the configuration synchronizer and six from the three clusters beside
the APB registers. 1,095 spare gates and the 80 flops remain free.

Clocks
~~~~~~

``core_clk`` enters at the south edge below the centre column and drives one
tree at the top, which reaches the four slices' ``core_clk`` pins and the
top's own registers. Each slice builds its own tree from its pin, and the
top's tree is balanced against the slices' insertion delay from their timing
views. The four context memories are sinks of the same balanced tree: each
has a leaf buffer of its own at its clock pin, fed from the net that feeds
the nearest leaf of plain registers, which puts it one tree level ahead of
those registers. A memory holds its inputs for 50 ps after its clock, more
than a register's clock-to-output at FF (about 31 to 39 ps), so every input
driven straight from a register clocked with or before the memory needs hold
buffers. Those registers also start the secant's and the set-up's long
paths, where the buffers cost setup, so the memories are clocked early.

In each slice the node banks stay on the tree builder's own branch for
macros, one level higher up it than the builder put them. The buffer that
drove a bank's clock pin drops out: the banks whose buffers hang from one
buffer of that branch take a new buffer of the same cell, fed from that
buffer's input, and the emptied buffers are removed. The builder had clocked
the banks 10 to 15 ps after the gated registers that write them at FF.

``apb_clk`` drives the APB register file and its side of the crossings only.
The final timing check is flat across both levels.

Scan
~~~~

Each slice has eight chains of 737 or 738 flops. The top's 18,267
``core_clk`` flops are shared out so that all 39 ``core_clk`` chains hold
about the same count. There are 41,871 ``core_clk`` flops in all (4 x 5,901
in the slices and 18,267 in the top), so the target is about 1,073.6 a
chain.

- Each of the 32 slice chains continues at the top from the slice's
  ``scan_out`` pin through a segment of about 336 top flops to its top port.
- Seven chains of about 1,074 top flops alone run on ports 32 to 38.
- The 403 ``apb_clk`` flops form chain 39, so no chain crosses a clock domain.

Every ``core_clk`` chain holds 1,073 or 1,074 flops, so a pattern load takes
about 10.7 us at 100 MHz (it was 26 us with the top's chains kept apart).

The chains are first stitched by location to give placement their wires, and
stitched again once the clock tree stands, at both levels, in the order of a
walk down the tree. Each buffer's loads are visited west to east and the
flops of one leaf nearest first, so neighbours on a chain share a leaf, or a
buffer just above it. A scan input fed straight from the previous flop then
sees little uncommon clock path and meets hold without a buffer. For two
neighbours on branches that part at the root, the derates alone take about
40 ps of hold at SS (10% of some 400 ps of insertion). The walk is cut into
the chains' counts: in release 1.1, chain k of n takes floor((k+1)T/n) -
floor(kT/n) of all T flops of its clock, less the slice's own flops ahead of
it, so every count is fixed by the chain's port. The chains then take
consecutive pieces of the walk, each piece its own chain's count, in the
west-to-east order of the chains' first flops from the first stitch, and keep
their ends. The top's segments hang behind the slices rather than ahead of
them, so that each slice's ``scan_in`` stays on its top port as in the RTL
and the slices' pins carry the same functional signals in both netlists. The shift path from a slice's
last flop to the first top flop of its segment crosses the boundary like any
port path, and is timed in the shift mode at both levels and flat.

The figures above, the rule that fixes each count by the chain's port, and
the Size table below are release 1.1's. Revision 2 adds four ``core_clk``
flops at the top (the core's copy of L) and eight ``apb_clk`` flops
(ITER_LIMIT and the bundle's four new bits). The ECO does not cut the walk
again. It puts each new ``core_clk`` flop on a different chain among the
shortest (1,073 flops), chosen by nearness. The new flop goes just ahead of
the nearest flop on those chains under its own clock gate, or else of the
nearest flop on them, in which case a hold cell on the new flop's scan input
is accepted. The counts of revision 2 therefore no longer follow the
formula:

- The new ``core_clk`` flops are on chains 2, 5, 10 and 15.
- Chains 0, 7, 13, 18, 20, 23, 26, 28, 31, 33 and 36 hold 1,073 flops across
  both levels, and the other 28 ``core_clk`` chains hold 1,074 (41,875 in
  all).
- Chain 39 holds 411 ``apb_clk`` flops (403 + 8).

Each new flop is clocked from the nearest leaf of its own clock and gate, and
chain ends and scan ports do not move.

Size
----

Cells are counted at the first synthesis of the RTL at full size with
``LANES`` = 4.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan (cells)
     - First synthesis (cells)
     - Registers
     - Macros
   * - ``lattice_slice``, each
     - 68,000
     - 44,927
     - 5,901
     - 16 x fakeram7_128x64
   * - ``ivs_engine``, own logic
     - 58,000
     - 85,203
     - 18,670
     - 4 x fakeram_256x128
   * - total
     - 330,000
     - 264,911
     - 42,274
     - 68

The table is release 1.1's. Revision 2 adds twelve registers at the top
(four ``core_clk`` and eight ``apb_clk``), 18,682 in all. The ECO takes only
the cones of the changed registers from the synthesis of the patched RTL, so
the table is not redone for it. The spare base adds 1,280 spare cells and
ties at the top, 80 of them plain flops on no chain, and revisions 3 and 4
add no cell and no register.

The slice came out smaller than planned, because its lanes share one 32x32
multiplier between the spot step and the terminal chains and its control is
small. The top came out larger, because the set-up's two exponentials and
dividers (36,500 cells) and the secant unit (15,800) are pipelined for a root
every two cycles. Neither figure was padded or cut.
