Interface
=========

This note gives what is seen at the ports and registers of ``ivs_engine`` and
``lattice_slice``. Every number that a testbench needs is given here or in the
arithmetic section of the specification (:doc:`specification`), and nowhere
else.

The note describes revision 4. Revision 2 added the ITER_LIMIT register to
release 1.1, revision 3 retires a quote whose market price is zero with
status RANGE, and revision 4 takes the first counter snapshot after a core
reset only once the configuration has arrived. Where revision 1 (release
1.1), 2 or 3 behaves differently, the text says so. With ITER_LIMIT at its reset value of 12, every
result, cycle count and counter of revision 2 equals revision 1's. For quotes
whose market price is not zero, every result, cycle count and counter of
revision 3 equals revision 2's, at every ITER_LIMIT.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 937 ps (1.067 GHz). Every port except APB and scan is
       sampled or driven on its rising edge.
   * - ``apb_clk``
     - in
     - APB clock, 10 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to ``core_clk``.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asynchronous to ``apb_clk``.

The block is specified at these two periods. A rule below that depends on the
ratio of the clocks says over which ratios it holds.

Each reset passes through a two-flop synchronizer in its own domain, so the
logic enters reset at the second rising edge after the pin falls and leaves it
at the second rising edge after the pin rises. Assertion is synchronized too:
the handshake outputs (``quote_ready``, ``result_valid``, ``apb_pready``) then
change only at a clock edge, and a running neighbor never samples them in a
setup window. They are driven low from the edge at which the synchronized
reset asserts, so no transfer is accepted while the logic behind a port is in
reset. A transfer that completes at an earlier edge is taken in and then lost
with the rest of the domain's state.

With ``scan_mode`` high the synchronizers are bypassed and the pins act as the
synchronous resets, and a low reset pin takes the handshake outputs of its
domain low at once, between clock edges. ``apb_pready`` also rises with
``apb_rst_n`` at once. ``quote_ready`` and ``result_valid`` rise only at a
``core_clk`` edge.

Quote ingress
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``quote_valid``
     - in
     - A quote is offered.
   * - ``quote_ready``
     - out
     - The engine takes the quote at an edge where both are high.
   * - ``quote_data[255:0]``
     - in
     - The quote, held stable while ``quote_valid`` is high.

``quote_ready`` is low while the core is in reset, until the configuration
has arrived after the core reset ends, from each take until that quote's
context is written or its RANGE result has entered the result queue, and while
all 256 contexts are in use. A context is freed when its quote's result enters
the eight-entry result queue, and the port shows the head of the queue, so
with ``result_ready`` low the engine takes 264 quotes that are in range (256
contexts and 8 queued results). ``quote_valid`` may be withdrawn at any time
before it is taken.

While a context is free and the result queue has room, ``quote_ready`` is
sampled high again at the 138th or 139th edge after the take when the
feedback pipeline is idle, and at the 171st at the latest. The constants take
a fixed time, and the context write then waits for the roots and slot starts
that the feedback pipeline admits ahead of it. There are at most 16 of them,
a root and a start from each slot, at two cycles each.

.. list-table:: Quote word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:0
     - spot S
     - unsigned Q16.16, currency
   * - 63:32
     - strike K
     - unsigned Q16.16, currency
   * - 95:64
     - expiry T
     - unsigned Q8.24, years
   * - 127:96
     - rate r
     - signed Q8.24, continuously compounded, per year
   * - 159:128
     - market price M
     - unsigned Q16.16, currency; 0 is out of bounds in revision 3
   * - 168:160
     - steps N
     - unsigned, 1 to 511
   * - 169
     - put
     - 1 for a put, 0 for a call
   * - 191:170
     - reserved
     - ignored
   * - 223:192
     - tag
     - returned unchanged in the result
   * - 255:224
     - reserved
     - ignored

Result egress
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``result_valid``
     - out
     - A result is offered. It stays high, with ``result_data`` stable,
       until it is taken.
   * - ``result_ready``
     - in
     - The result is taken at an edge where both are high.
   * - ``result_data[127:0]``
     - out
     - The result.

Results leave in the order in which quotes finish, which is not the order in
which they entered. The tag identifies the quote. ``result_data`` has no
defined value while ``result_valid`` is low.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:0
     - tag
     - as in the quote
   * - 63:32
     - volatility
     - unsigned Q4.28; 0 for status RANGE
   * - 95:64
     - lattice price
     - unsigned Q16.16, currency; 0 for status RANGE
   * - 99:96
     - iterations
     - lattice pricings of this quote, 0 to 12
   * - 101:100
     - status code
     - 0 CONVERGED, 1 MAXITER, 2 OUTSIDE, 3 RANGE
   * - 102
     - floored
     - the lower bracket end was raised to the volatility floor
   * - 127:103
     - reserved
     - zero

The status codes mean:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - CONVERGED
     - the last lattice price lies within the tolerance of the market price
   * - 1
     - MAXITER
     - the count reached the iteration limit without convergence; the last
       trial is reported
   * - 2
     - OUTSIDE
     - the market price lies outside the prices of the two bracket ends; the
       nearer bracket end is reported
   * - 3
     - RANGE
     - a quote field lies outside its bound; nothing was priced

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB controls (AMBA APB, without ``pprot`` and ``pstrb``)
   * - ``apb_paddr[11:0]``
     - in
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - high in every access phase, low while the APB domain is in reset
   * - ``apb_pslverr``
     - out
     - high in the access phase of an access to an unmapped address, a
       write to a read-only register or a refused write of ITER_LIMIT

An access has no wait state unless the APB domain is in reset, in which case
it is held until the reset ends and then completes: a read returns the reset
value, and a write takes effect.

The configuration registers are SIGMA_LO, SIGMA_HI, TOLERANCE and
ITER_LIMIT. At the specified clocks STATUS bit 0 clears 4 APB cycles after a
taken write that finds no transfer in progress. It clears, and stays clear, at
most 9 APB cycles after the last taken write, 6 after the APB domain leaves
reset and 10 after ``core_rst_n`` rises, whichever is latest, so a bit that
stays set longer means that the core is held in reset.

STATUS bit 1 is set by the core and reaches the APB domain through a two-flop
synchronizer. When the core's synchronized reset asserts, bit 1 falls within
2 APB cycles plus one ``core_clk`` cycle, so a read in that window can still
return 0x2 while the core's copy already holds the reset values. No quote is
taken against that copy, because ``quote_ready`` is low from the edge at which
the reset asserts.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x49565304
     - block identifier and revision (0x49565301 in revision 1, 0x49565302
       in revision 2, 0x49565303 in revision 3)
   * - 0x004
     - SIGMA_LO
     - RW
     - 0x0028F5C3
     - lower bracket end, Q4.28 (0.01)
   * - 0x008
     - SIGMA_HI
     - RW
     - 0x20000000
     - upper bracket end, Q4.28 (2.0)
   * - 0x00C
     - TOLERANCE
     - RW
     - 0x000000A8
     - price tolerance, Q8.24 of the strike (about 1.0e-5)
   * - 0x010
     - STATUS
     - RO
     - 0x00000001
     - - bit 0: a configuration transfer is pending, after a taken write of
         a configuration register, an APB reset or the core's request after
         a core reset, until the core holds the registers' values. A
         transfer that is still in progress when the core leaves reset, as
         after a write taken while the core is in reset, is acknowledged
         without being taken. Bit 0 then reads 0 for a few APB cycles after
         the core leaves reset, until the core's request sets it again.
       - bit 1: the core is out of reset and holds the current
         configuration, clear while bit 0 is set
       - bits 31:2 read zero
   * - 0x014
     - QUOTES_IN
     - RO
     - 0
     - quotes taken since the core reset
   * - 0x018
     - RESULTS_OUT
     - RO
     - 0
     - results sent since the core reset
   * - 0x01C
     - PRICINGS
     - RO
     - 0
     - lattice pricings finished by all slices since the core reset; a
       quote with status RANGE adds none
   * - 0x020
     - CYCLES
     - RO
     - 0
     - ``core_clk`` cycles since the core reset
   * - 0x024
     - FEEDBACK_MAX
     - RO
     - 0
     - largest feedback latency seen since the core reset, in cycles
   * - 0x028
     - ITER_LIMIT
     - RW
     - 0x0000000C
     - bits 3:0: iteration limit L, 3 to 12; bits 31:4 read zero

The register index is ``apb_paddr[11:2]``, and the last mapped index is
0x00A, so offsets 0x02C and above are unmapped. Revision 1 has no ITER_LIMIT.
Its last index is 0x009, and an access to 0x028 is an unmapped access with
``apb_pslverr``.

The counters wrap at 2^32. Feedback latency is the number of edges from the
edge at which ``root_valid`` is sampled high at the slice's port to the edge
at which the slice samples that slot's next ``trial_valid``. A root that waits
behind no other root gives 44 or 45.

Iteration limit
~~~~~~~~~~~~~~~

A quote that has neither converged nor fallen outside its bracket retires
with status MAXITER at the first test at which its count is L or more (the
search in the specification gives the rule). A write of ITER_LIMIT is taken
only if its whole 32-bit word lies in 3 to 12. Any other word (0, 2, 13 or
0x10000003, for example) is refused:

- ``apb_pslverr`` is high in the write's access phase,
- the register keeps its value,
- STATUS bit 0 is not set by the write, and
- no configuration transfer starts.

The lower bound keeps the OUTSIDE test after the second pricing, and the
upper bound is revision 1's fixed limit, so the iterations field never
exceeds 12.

Market price of zero
~~~~~~~~~~~~~~~~~~~~

In revision 3 a quote with M = 0 lies outside its bounds (0 < M <= 16 K, see
the quote bounds in the specification). It retires like any RANGE quote, with
its tag, status RANGE, iterations 0, volatility 0, price 0 and the floored bit
clear, and it takes no pricing. QUOTES_IN and RESULTS_OUT count it, and
PRICINGS does not. A quote with M = 1, the smallest price, is priced exactly
as in revision 2.

Revisions 1 and 2 price such a quote like any other. When the lattice price
at the lower bracket end rounds to zero, it lies within the tolerance of M,
and the quote reports CONVERGED at that end after one pricing. No implied
volatility exists for a price of zero, and the one reported is set by
SIGMA_LO, which is why revision 3 refuses the quote.

Counter snapshot
~~~~~~~~~~~~~~~~

The five counters cross to the APB domain together as one snapshot. A
snapshot holds the counts after one ``core_clk`` edge, the CYCLES-th after the
core left reset: PRICINGS includes each root that reached the top by that
edge, and QUOTES_IN and RESULTS_OUT each transfer up to the edge before. While
both domains are out of reset, the core takes a snapshot and the counter
registers load it every 27 APB cycles, exactly. A read returns the snapshot
that the registers hold in its setup phase, so reads whose setup phases lie
between two loads return the same values. A snapshot is at most 40 APB cycles
old.

Each interval is made up of three steps of the snapshot handshake:

.. list-table::
   :header-rows: 1

   * - Step
     - APB cycles
     - Set by
   * - the registers hold the loaded snapshot, with the acknowledge high
     - 24
     - the register file's hold count
   * - the acknowledge's fall reaches the core, which takes the next
       snapshot and raises its request, and the first flop of the APB
       synchronizer captures it
     - 1
     - the core's two-flop synchronizer and request flop, three ``core_clk``
       cycles (four when the first flop resolves late), 2.8 to 3.7 ns
   * - the second flop of the APB synchronizer, then the load
     - 2
     - the APB two-flop synchronizer

The hold is the register file's own, and the other three cycles follow from
the handshake's synchronizers. The request's fall after each load crosses in
the same way within the hold and does not lengthen the interval.

The minimum of 27 APB cycles holds at any ratio of the clocks, because every
step waits for the one before it. For a ``core_clk`` period Tcore of up to
five APB periods Tapb, the maximum is 26 + ceil(4 Tcore / Tapb) APB cycles,
which is 27 while four ``core_clk`` periods fit in one ``apb_clk`` period.
The specified clocks (3.7 ns against 10 ns) meet this at any phase between
them, so the interval does not depend on the ratio.

Every load is one whole snapshot. The core takes each snapshot two to five
``core_clk`` cycles after an ``apb_clk`` edge: at the edge at which it sees
the acknowledge low, and after a core reset not before it has captured the
configuration, both through a two-flop synchronizer. At the specified clocks
a snapshot is therefore still for at least 5.3 ns before every ``apb_clk``
edge, also when the APB side loads it on a request that a core reset has
cleared.

Around a reset the interval is not kept:

- No snapshot is taken while the core is in reset, and the counter registers
  keep their last snapshot. A snapshot taken in the cycles before the reset
  asserts can still be loaded up to 3 APB cycles after it.
- The first snapshot after the core leaves reset is taken once the
  configuration has arrived, and it carries the cleared counters. It is
  loaded at most 27 APB cycles after the later of two events: the core
  leaving reset, and the load of a snapshot from before the reset. The
  27-cycle interval applies from that load on. After a reset that lasts 3 APB
  cycles or more, the first load comes at most 28 APB cycles after
  ``core_rst_n`` rises. After a shorter one it can come up to 30 APB cycles
  after the synchronized reset asserts.
- An APB reset clears the counter registers until the next snapshot arrives,
  within 3 APB cycles after the APB domain leaves reset. The interval from
  the last load before an APB reset to the first after it can be shorter
  than 27.

In revisions 1 to 3 the first snapshot after a core reset is taken as soon as
the acknowledge is low. A core reset of 10 to 21 ``core_clk`` cycles that
begins after the APB synchronizer has taken a request can then change the
snapshot less than one ``core_clk`` period before the load of that request.
The counter registers can then hold a mix of two snapshots for one interval.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

SIGMA_LO, SIGMA_HI, TOLERANCE and ITER_LIMIT live in the APB domain. The
core holds a copy, which a request and acknowledge handshake brings up to date
after each taken write. The four values cross together as one bundle of
96 + 4 bits, so the core never holds a mix of old and new values, and its
copy always ends equal to the APB registers.

- A write is sent as soon as any transfer in progress ends. Writes that land
  during a transfer are sent together by the next one.
- The bracket is captured into a quote's context when the quote is taken, so
  a bracket change applies to quotes taken after the core's copy changes.
- A tolerance or limit change applies from the first test that finds the
  core's copy changed. Tests close to the write may use either value, as
  given under Requests that meet. A quote whose count has reached a lowered
  limit retires MAXITER at its first test under the new limit, with its last
  trial and its own count. That count lies between the two limits and is at
  most one more than the quote's count when STATUS bit 0 reads 0. A raised
  limit lets the quotes in flight go on to the new limit.
- A core reset puts the core's copy back to the reset values (L = 12). After
  the reset ends, the core asks for the whole configuration, takes the APB
  registers' values, ITER_LIMIT included, and keeps ``quote_ready`` low until
  they have arrived.
- After an APB reset ends, the registers hold their reset values, and these
  are sent to the core. Until the transfer completes, the core keeps its
  copy. Quotes in flight then keep their bracket, and use the new tolerance
  and the limit of 12 from their next test.

What a reset of one domain alone does
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - APB domain
   * - ``core_rst_n`` alone
     - every quote in flight and every queued result is lost; counters clear;
       ``quote_ready`` and ``result_valid`` low from the edge at which the
       synchronized reset asserts; the core's copy of the configuration
       returns to the reset values (L = 12); after release the configuration,
       ITER_LIMIT included, is fetched, then ``quote_ready`` rises
     - registers keep their values; counter registers keep the last snapshot,
       then follow the cleared counters; STATUS bit 1 falls within 2 APB
       cycles plus one ``core_clk`` cycle of the synchronized reset asserting
       and stays low until the configuration has arrived
   * - ``apb_rst_n`` alone
     - quotes and results carry on; the reset values of SIGMA_LO, SIGMA_HI,
       TOLERANCE and ITER_LIMIT (12) arrive after release and apply as above
     - registers take their reset values; ``apb_pready`` low from the edge at
       which the synchronized reset asserts

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - context memories (one port)
     - a returning root and a quote being written in the same cycle
     - the root goes first; the quote waits with ``quote_ready`` low, and
       its write follows in the next free port cycle
   * - feedback pipeline
     - roots of several slots in the same cycle
     - one root enters every two cycles, the lowest slot number first among
       those waiting; no root is dropped
   * - free slots
     - several free slots and one waiting quote
     - slots are given in the order 0, 2, 4, 6, 1, 3, 5, 7, so that the
       first quotes spread over the four slices
   * - result queue
     - two quotes finishing close together, and ``result_ready`` low
     - each finished result waits in its slot, which stays taken until the
       result has moved into the queue; results enter the queue in the order
       in which they finished, the lower slot first in a tie
   * - quote that is out of range
     - a RANGE result and a finished quote
     - the finished quote goes first; the RANGE result waits in the ingress
       with ``quote_ready`` low
   * - APB register
     - an APB write and a core-side use of the same field
     - the core sees the old value until the transfer completes, then the
       new one; no partial bundle is ever used
   * - core's copy of ITER_LIMIT or TOLERANCE
     - a taken write of the register and a quote's limit or convergence test
       while the transfer is in flight
     - A test of a pricing whose root reached the top before the write's
       access phase ended uses the old value. This holds while one
       ``apb_clk`` period spans at least 2 + 2n ``core_clk`` periods, where n
       is the number of roots that the feedback pipeline admits ahead of this
       one, so at the specified clocks (10.7 periods) it holds for up to four
       roots ahead. At the specified clocks a test of a pricing whose root
       reached the top 6 or more cycles before the access phase ended uses
       the old value in every case. A test of a pricing whose root
       reaches the top after STATUS bit 0 reads 0 uses the new one. A test in
       between may use either, but the core takes the new value once for all
       quotes, so after a quote's test has used it, its later tests use it
       too. After a limit write a quote retires with a count between the two
       limits, and a quote past a lowered limit with at most one pricing more
       than it had when STATUS bit 0 read 0. PRICINGS counts a root at the
       edge at which it reaches the top.
   * - APB access during an APB reset
     - an access and the reset
     - the access waits with ``apb_pready`` low, and completes after the
       reset with the reset values

Lattice slice
-------------

The slice's ports are registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronous reset, active low, launched by the spine's slice reset register
   * - ``trial_valid``
     - in
     - a trial for slot ``trial_slot`` is present for one cycle
   * - ``trial_slot``
     - in
     - quote slot 0 or 1 of the slice
   * - ``trial_data[191:0]``
     - in
     - the trial word below
   * - ``root_valid``
     - out
     - high for one cycle when a pricing's root value is ready
   * - ``root_slot``
     - out
     - the slot whose pricing finished
   * - ``root_value[31:0]``
     - out
     - V(0,0), unsigned Q8.24 of the strike
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - scan; ``scan_out`` is tied low until insertion

A trial is sent only to a slot that is idle, which is the case from the
cycle after its ``root_valid`` (or after reset) until its next trial. A trial
for a busy slot is a protocol error and has no defined outcome.

.. list-table:: Trial word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 23:0
     - pu
     - unsigned Q1.23, discounted up probability
   * - 47:24
     - pd
     - unsigned Q1.23, discounted down probability
   * - 79:48
     - u
     - unsigned Q3.29
   * - 111:80
     - d
     - unsigned Q3.29
   * - 143:112
     - seed mantissa
     - unsigned Q1.31, in [1, 2)
   * - 155:144
     - seed exponent
     - signed, 12 bits
   * - 164:156
     - steps N
     - 1 to 511
   * - 165
     - put
     - 1 for a put
   * - 191:166
     - reserved
     - zero

The seed is the terminal-level start spot S0 d^N / K. Its value is
mantissa * 2^(exponent - 31).

Pricing time
~~~~~~~~~~~~

With the other slot idle, a pricing of N steps takes a fixed number of cycles
from ``trial_valid`` to ``root_valid``, which the reference model gives. With
both slots busy each pricing takes longer, as the slots share the lanes by the
rules in the specification; the model's schedule gives the exact cycle of
every ``root_valid`` for any sequence of trials.
