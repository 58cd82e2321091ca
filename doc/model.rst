Reference model
===============

The reference model is a Python package (``model/``) that computes the
arithmetic of the specification bit for bit and simulates one lattice slice
cycle by cycle. It gives the testbenches their expected values and cycle
numbers, and it gives the accuracy and throughput figures in this note.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``model.arith``
     - constants, ``exp2``, ``fixed``, ``mulnorm``, ``norm``, ``isqrt``
   * - ``model.quote``
     - quote word, bounds, quote constants, configuration reset values
   * - ``model.lattice``
     - trial set-up and trial word, terminal chains, induction, root value
   * - ``model.search``
     - search of one quote under the iteration limit, and the result word
   * - ``model.schedule``
     - slice issue schedule, node banks with lane 3's second read, sustained run
   * - ``model.reference``
     - American CRR lattice in double precision
   * - ``model.study``
     - accuracy table and schedule figures
   * - ``model.vectors``
     - generator of the vector files in ``tests/cases``
   * - ``model.limit_vectors``
     - generator of the limit sets of revision 2
   * - ``model.zero_price_vectors``
     - generator of the vector files of revision 3

A lattice level is computed on NumPy ``uint64`` arrays, because no product
there reaches 2**64 (a spot times u or d stays below 2**64, and
pu V + pd V below 2**57). Everything else uses Python integers.

We use these commands:

- ``make model-test`` runs ``tests/test_model.py`` (pytest must be installed).
- ``make model-vectors`` writes every vector file again. The generator is
  seeded, so an unchanged model writes identical files.
- ``python3 -m model.study`` prints the figures below.

Iteration limit
~~~~~~~~~~~~~~~

The search takes the iteration limit L of revision 2 (ITER_LIMIT, 3 to 12).
The default of 12 gives release 1.1's results, and every vector file of
release 1.1 regenerates unchanged with it. L is either one value or a
function of the pricing count, for a limit that changes between two tests,
and a value outside 3 to 12 raises an error. For a limit that moves from an
old value to a new one, ``trajectory`` gives a quote's result for each count
of pricings tested under the old value, 0 to 12, which covers every point at
which the core can take the change.

``python3 -m model.limit_vectors tests/cases`` (``make eco-vectors``) writes
four top sets in the form below: ``iteration``, six quotes with one result
for each limit 3 to 12, and ``lowered`` (12 to 5), ``raised`` (5 to 9) and
``reverted`` (4 to 12, as after an APB reset), whose quotes run to twelve
pricings under the default limit and have one result for each count. The
configuration file of these sets adds the two limit words after TOLERANCE.
The model tests hold each row to the retire rule and regenerate the files.

Zero market price
~~~~~~~~~~~~~~~~~

Revision 3 adds the bound M > 0, so the market bound reads 0 < M <= 16 K.
``constants``, ``solve`` and ``trajectory`` take the revision (1, 2 or 3,
default 2), and only revision 3 applies the new bound. A quote with M = 0 then
retires RANGE with iterations 0, volatility 0, price 0 and the floored bit
clear. Revision 2 prices such a quote, and when its first lattice price is
within the tolerance of zero it reports CONVERGED at the lower bracket end
after one pricing. The two puts of the random set with tags 0x52000009 and
0x52000019 do exactly that. With M > 0 every revision gives the same result at
every limit. Note that M/K rounds to zero for M = 1 and a strike above 256, and
such a quote is still priced.

``python3 -m model.zero_price_vectors tests/cases`` (``make eco2-vectors``)
writes the files of revision 3 beside those of revision 2, which stay as they
are:

- ``top_random_rev3_results.mem`` holds the random set's results under
  revision 3. The set's quote and configuration files are reused unchanged.
  No other committed top set holds a quote with M = 0.
- ``top_zero_price`` is a set of its own for revision 3, described below.
- ``units_constants_rev3.mem`` holds the 4,345 vectors of
  ``units_constants.mem`` with their outputs under revision 3, followed by 85
  added quotes. These are 40 quotes with M = 0 that revision 2 takes in range,
  40 with M = 1 (12 of them with M/K zero) and 5 with M = 0 that fail another
  bound as well. ``units_constants.mem`` holds no quote with M = 0, so its
  vectors keep their outputs.

The revision-3 unit vectors are derived from the committed
``units_constants.mem``, and the generator stops if any of its vectors
differs from the model. Each top file of revision 3 states in its header the
PRICINGS count after one pass of the set, beside the count of revision 2. The
model tests regenerate every vector file of revisions 1, 2 and 3 and compare
them byte for byte, and they check that the committed sets give the same
result under revisions 2 and 3 for every quote with M > 0 and every limit from
3 to 12.

Vector files
------------

Every file is read with ``$readmemh``. Its first line says that it is
generated and by which command, and lines starting with ``//`` are comments.

A slice file has one 320-bit word per trial, in order of trial edge. Edge 0
is the first rising edge at which the slice samples ``core_rst_n`` high. At
most one trial is given per edge, and a slot's trial comes after the edge of
its previous ``root_valid``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 191:0
     - ``trial_data``
   * - 192
     - ``trial_slot``
   * - 199:193
     - zero
   * - 231:200
     - edge at which ``trial_valid`` is sampled
   * - 263:232
     - expected ``root_value``
   * - 295:264
     - expected edge at which ``root_valid`` is sampled high
   * - 319:296
     - zero

A top set has three files. ``top_NAME_quotes.mem`` holds the 256-bit quote
words, ``top_NAME_results.mem`` the expected 128-bit result words in the same
order, and ``top_NAME_config.mem`` the values of SIGMA_LO, SIGMA_HI and
TOLERANCE that the testbench writes before the first quote. Results leave the
engine out of order, so the testbench matches them by tag.

.. list-table::
   :header-rows: 1

   * - Set
     - Contents
   * - ``slice_single``
     - 1, 2, 3, 4, 5, 7, 8, 31 and 127 steps on slot 0, then on slot 1, the
       other slot idle
   * - ``slice_pair``
     - both slots with 1 to 127 steps in many relative phases, including
       levels with a multiple of four nodes with the other slot busy and idle
   * - ``slice_sustained``
     - 127-step pricings on both slots from edges 16 and 17, each next trial
       48 cycles after its root, eight per slot
   * - ``slice_long``
     - one 511-step pricing on slot 1 while slot 0 runs 31-step pricings
   * - ``slice_random``
     - random steps from 1 to 200, random gaps, trial words of random quotes
   * - ``top_workload``
     - 24 quotes of 127 steps that converge in 5 to 9 iterations
   * - ``top_limits``
     - 511 steps, 1 step, the volatility floor, negative rate with pd above
       one, both bracket ends outside, equal trial prices, bounds met exactly
       and one RANGE quote per bound
   * - ``top_maxiter``
     - TOLERANCE 0, four quotes that stop after twelve pricings and one that
       meets its price exactly
   * - ``top_bounds``
     - SIGMA_LO 0x100 and SIGMA_HI 0.25, the only way to reach the bounds on
       ``lo sqrt(dt)`` and ``lo < SIGMA_HI``
   * - ``top_random``
     - 30 random quotes of 1 to 63 steps, about half of them with one field
       moved to the edge of its range, reserved bits set
   * - ``top_zero_price``
     - revision 3 only, 36 quotes of 1 to 31 steps with the default
       configuration: 11 with M = 0 (6 calls and 5 puts, the first quote among
       them), 4 with M = 1, 20 that converge in 3 to 8 pricings and one RANGE
       quote with M above 16 K. Revision 2 would converge on 6 of the M = 0
       quotes at the first pricing and stop the other 5 OUTSIDE. PRICINGS is
       138 after the set, against 154 in revision 2.

Accuracy
--------

We compare the model's root value with the same American CRR lattice in
double precision, built from the same quantized S/K, T, r and sigma. Every
case has T = 1 and r = 0.05. The limit that we hold the model to is 1.0e-4 of
the strike. Errors are model minus double, in units of 1e-6 of the strike.

.. list-table::
   :header-rows: 1

   * - Steps
     - Sigma
     - Type
     - S/K 0.8
     - S/K 1.0
     - S/K 1.2
   * - 511
     - 0.7
     - call
     - -31.3
     - -43.1
     - -56.4
   * - 511
     - 0.7
     - put
     - -19.3
     - -20.2
     - -19.6
   * - 511
     - 1.0
     - call
     - -38.6
     - -50.9
     - -64.2
   * - 511
     - 1.0
     - put
     - -25.7
     - -25.9
     - -25.2
   * - 127
     - 0.3
     - call
     - -4.6
     - -7.1
     - -10.1
   * - 127
     - 0.3
     - put
     - -0.3
     - -2.8
     - -3.2
   * - 31
     - 2.0
     - call
     - -3.8
     - -8.7
     - -9.6
   * - 31
     - 2.0
     - put
     - -1.8
     - -1.7
     - -1.7

The errors are negative because every shift in the datapath rounds toward
minus infinity, and they grow with the number of levels. At 511 steps and
sigma 1.0 the root spot is 1.7e-5 below S/K and the root value is within the
limit, so the spots near the money do not underflow. Every case meets the
limit, and the largest error, -64.2, is that of the 511-step call at sigma
1.0 and S/K 1.2.

In the 31-step at-the-money call at sigma 2.0 the terminal spot at j = 23 is
u**15 K (about 219 K), below the Q8.24 ceiling of 256 K. The first odd step
multiplies it by u (about 1.43) and saturates it, and the even step brings it
back below the ceiling, since a saturated spot is not held. Its error of -8.7
is close to those of its neighbours.

The limit holds for these cases only. A call whose spots pass 256 K with
weight loses the value above the ceiling, and the truncation of pu and pd
loses up to about 2.4e-7 of the value at each level, which adds up deep in
the money over many levels. These legal quotes lie further below the double
lattice (K = 100, calls):

.. list-table::
   :header-rows: 1

   * - S/K
     - T (years)
     - r
     - Steps
     - Sigma
     - Error (units of K)
   * - 1.384
     - 3.392
     - 0.0453
     - 4
     - 1.90
     - -0.025
   * - 1.384
     - 3.392
     - 0.0453
     - 4
     - 2.00
     - -0.090
   * - 1.047
     - 2.968
     - 0.0917
     - 8
     - 1.84
     - -0.0059
   * - 1.0
     - 8
     - 0.05
     - 127
     - 1.0
     - -2.1e-4
   * - 15.8
     - 0.277
     - 0.177
     - 127
     - 0.183
     - -2.9e-4

The first quote, with its market price at the double lattice's price for
sigma 1.90, retires OUTSIDE at sigma 2.0 after two pricings, because the
lattice price at the upper bracket end lies below the market price. These
figures come from ``accuracy_case`` in ``model.study`` with the expiry and
rate as arguments, and ``solve`` for the OUTSIDE result.

The root value is not smooth in sigma at the level of its last bits. Over
200 volatilities spaced 1000 * 2**-28 apart from sigma 1.0 (call, S/K 1.0),
the root departs from a fitted quadratic by at most 78 Q8.24 units at 127
steps (25 rms) and 296 units at 511 steps (78 rms). The reset TOLERANCE is
168 units, so at 511 steps the secant can step across the market price
without landing inside the tolerance, and some 511-step quotes stop at
MAXITER with the market price inside the bracket. The at-the-money call
(T = 1, r = 0.05) with the double-precision price for sigma 1.175 as its
market price is one of them.

Schedule
--------

With the other slot idle, a pricing of N steps with LANES = 4 takes

   40 + sum over n = 1..N of (ceil((n + 1) / 4) + 6) + 8

cycles from ``trial_valid`` to ``root_valid``, which is 377 cycles for 31
steps, 2,921 for 127 and 36,137 for 511.

For the sustained figure both slots start in phase, slot 0's first trial at
edge 16 and slot 1's at edge 17 (the trial port takes one trial a cycle).
Every root is followed by that slot's next 127-step trial F cycles later. We
measure each slot from its root 2 to its root 22, add the two slots' rates,
and invert the sum, which gives cycles per pricing per slice.

.. list-table::
   :header-rows: 1

   * - LANES
     - F = 48 (no queueing)
     - F = 62 (whole budget)
   * - 4
     - 2,181.0
     - 2,181.0
   * - 2
     - 4,202.0
     - 4,202.0

With four lanes the target of 2,200 cycles is met, with 19 cycles to spare.
In steady state the two slots run half a period apart. The slot at the lower
level has priority, so the other one fills its gaps between levels, and 69 of
the 2,181 cycles issue nothing:

- 51 while both slots are pricing and both wait for a level change at once,
- 18 while one slot is between pricings (from its level-0 issue through the
  feedback wait and the seed) and the other runs alone, with a six-cycle gap
  at each of its levels.

The 14 extra cycles of F = 62 are filled by the other slot, so the figure is
the same as for F = 48. Two lanes cannot reach the target, because a 127-step
pricing needs 4,160 groups with them.

All other figures in this note come from ``python3 -m model.study``.
