Hand-off views read back against sign-off
=========================================

We built the hand-off views of the signed-off layouts (slice of ad69a71, top
of 896cf21) with ``make handoff`` and read them back in fresh timing
sessions with ``make handoff-readback``, with the scripts of commits abd5b69
and e434ffb. The
build folder held hard links to the final databases of those two builds (the
builds that the sign-off runs of ad69a71 and 896cf21 read), their
``dates.json`` and the two sign-off reports and extractions. The top's place and clock
scripts had changed in the work tree since that layout, so make was given
``-o`` for the final databases (first for the top's place and clock
databases), and ``make -n`` showed no layout stage before each run. The views
were built on three threads and each read-back session ran on one, three at a
time.

The Liberty and abstract of the top loaded in a session of their own, with
555 signal pins in each and none missing from either. A few arcs of the slow
view, at the first point of each table:

.. list-table::
   :header-rows: 1

   * - Arc
     - Kind
     - Rise, fall (ps)
   * - ``core_clk`` to ``result_valid``
     - clock to output, two arcs
     - 591.7, 591.3 and 503.7, 501.7
   * - ``core_clk`` to ``quote_ready``
     - clock to output, two arcs
     - 684.1, 694.3 and 595.3, 615.3
   * - ``apb_clk`` to ``apb_prdata[0]``
     - clock to output, two arcs
     - 381.0, 379.6 and 369.0, 367.3
   * - ``quote_valid``
     - setup, hold
     - 40.7, 75.5 and 231.2, 251.1
   * - ``result_ready``
     - setup, hold
     - 91.9, 99.0 and 278.3, 275.7

The model gives no arc to ``result_data[127:103]``, which are driven low.

Three causes of difference
--------------------------

The first views extracted their wires in the layout tool, as the slice's own
timing views do. Its extraction differs from sign-off's: the first net of
the slice (``_000001_``) has 0.216 fF there and 0.188 fF in sign-off's SPEF,
and setting the cut layers' resistance, as sign-off does, changed nothing in
it. We did not time a read-back on those wires. The hand-off SPEF is now
sign-off's own extraction of each level, copied for each corner, and the
Liberty and SDC sessions read it before the constraints.

On those wires the layout tool's timer still read the top 2.95 ps short of
sign-off at SS. The worst path runs from ``u_feedback.su_constants_q[11]``
to ``u_feedback.u_setup.u_sigma_product.low_product[30]`` and turns on the
rise of ``remap10062`` (XOR2x2, 16 fF, 91 ps slew), which that timer gives
68.4 ps. The same netlist, SPEF and SDC in the open timer that sign-off uses
gave 20.5095 ps against sign-off's 20.509 ps. The layout tool offers no
other delay calculator, so the read-back sessions run in the open timer.

The SDC had been written once for each mode, at SS. Its port delays refer to
the register clock pin nearest the mean arrival, and sign-off picks that pin
at each corner, so port paths at FF differed (the top's setup at FF read
241.1 ps against 246.6 ps, on a path from ``result_ready``). The SDC is now
written for each mode at each corner, with that corner's extraction read.

With that, the shift mode still differed by up to 5,521 ps. The stock
sequential libraries give the clock gate's ``CLK`` to ``GCLK`` arc the
condition ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 the open
timer drops the rising clock at every gate. A gated register then has only a
falling arrival, and the ports whose delays refer to one lose their paths.
Sign-off reads the libraries with that condition taken off the arc, and
``scripts/readback_liberty.py`` now writes the read-back's copies the same
way (ten arcs in each library). The condition stays on the gates' power and
pulse-width groups.

Results
-------

Before is the open timer with per-corner SDC and the stock libraries. After
is the same with the gates' arcs as sign-off reads them. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Level, mode, check
     - Sign-off
     - Before
     - After
   * - slice, func, setup SS
     - 23.678
     - 23.678
     - 23.678
   * - slice, func, hold FF
     - 7.094
     - 7.094
     - 7.094
   * - slice, shift, setup SS
     - 3,653.841
     - 9,174.805
     - 3,653.883
   * - slice, shift, hold SS
     - 21.995
     - 27.670
     - 21.994
   * - slice, shift, hold FF
     - 7.094
     - 7.927
     - 7.094
   * - top, func, setup SS
     - 20.509
     - 20.509
     - 20.509
   * - top, func, setup FF
     - 246.644
     - 246.947
     - 246.947
   * - top, func, hold FF
     - 5.437
     - 5.437
     - 5.437
   * - top, shift, setup SS
     - 660.478
     - 667.772
     - 660.478
   * - top, shift, hold SS
     - 17.775
     - 29.324
     - 17.775
   * - top, shift, hold FF
     - 5.437
     - 9.307
     - 5.437

Before the last fix ``make handoff-readback`` failed, with six of its 16
slacks more than 1 ps from sign-off. All 16 slacks of the last run (two
levels, two modes, setup and hold at SS and FF) agree within 0.303 ps, the
largest being the top's setup at FF, and every loaded net had parasitics. The
run was repeated with the same figures after the sign-off report's layout
check of commit 552748e::

   top    func  SS setup 20.509 ps, hold 17.775 ps (sign-off 20.509, 17.775)
   top    func  FF hold 5.437 ps (sign-off 5.437)
   slice  func  SS setup 23.678 ps (sign-off 23.678)
   slice  func  FF hold 7.094 ps (sign-off 7.094)
   handoff-readback: 16 slacks within 1.0 ps of sign-off

South pins
----------

``make check-south-pins`` passed on the top's final DEF (391 pins, x from
8.172 to 460.716 um). On a copy in which ``result_data[3]`` and
``result_data[4]`` had exchanged their x, it failed::

   FAIL south pins: position 267 (west to east) holds result_data[4] where the order has result_data[3]
   make: *** [mk/handoff.mk:126: check-south-pins] Error 1

Not covered
-----------

- TT was not read back, and the hand-off Liberty was not compared with a
  timing of the netlist it models.
- The slice's hand-off Liberty is written on sign-off's wires, while the
  top's sign-off read the slice's flow views, which carry the layout tool's
  extraction. The top's slacks agree all the same, since none of its worst
  paths passes a slice pin, but paths through the slices were not compared.
- The figures rest on the typical-only memory views, so every slack through
  a memory is an estimate.
- By mistake one ``make check-south-pins`` in the test folder ran without
  ``-o`` while the check still had the DEF as a prerequisite, and it rebuilt
  the top's place, clock, route, ECO and final stages there on eight threads. The test folder's
  databases were linked back to the signed-off ones before any further run,
  and the check no longer starts a layout stage.

Read-back of the release views
------------------------------

The release run built the views again from a clean checkout of commit
d89fb93, after its ``make signoff`` (runs/2026-12-21-release.rst), with
``make handoff handoff-readback`` (806 s). Every slack agreed within 1 ps:

.. code-block:: text

   level          mode   corner check   read back   sign-off    diff
   lattice_slice  func   SS     setup      23.678     23.678  -0.000 ok
   lattice_slice  func   FF     hold        7.094      7.094  +0.000 ok
   lattice_slice  shift  FF     setup    3796.166   3796.210  -0.044 ok
   ivs_engine     func   SS     setup      15.181     15.181  -0.000 ok
   ivs_engine     func   SS     hold       12.157     12.092  +0.065 ok
   ivs_engine     func   FF     setup     259.794    259.122  +0.672 ok
   ivs_engine     func   FF     hold        5.635      5.635  -0.000 ok
   ivs_engine     shift  SS     setup     768.527    768.527  -0.000 ok
   ivs_engine     shift  FF     hold        5.635      5.635  -0.000 ok
   handoff-readback: 16 slacks within 1.0 ps of sign-off

The largest difference, 0.67 ps on the top's setup at FF, is far from any
bar; its path was not traced.

