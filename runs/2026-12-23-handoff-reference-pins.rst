Hand-off port-delay references and the ECO clock tree reports
=============================================================

Release 1.1's top read its functional setup at TT 0.994 ps better on the
hand-off views than sign-off did, in the release runs of 1.2 and 1.3, just
inside the read-back bound of 1 ps. The slice's views read back within
0.38 ps. Neither had been traced. The revision tops had already been fixed
for the same kind of difference in release 1.3, but the rule that writes the
SDC of the slice and of release 1.1's top had not.

Cause
-----

The port delays of both levels refer to the register clock pin whose arrival
lies nearest the mean (``doc/integration.rst``, Hand-off views). Sign-off
resolves that pin in its own timer, and the hand-off session resolves it in
the layout tool's timer. We wrote the functional SDC of both levels at each
corner again in the build folder of commit 7dc96f0, whose layouts are
release 1.1's, and compared the reference pins with sign-off's resolved
constraints of the same mode and corner (``effective.sdc``). They differed at
every corner of both levels:

.. list-table::
   :header-rows: 1

   * - Level and corner
     - Sign-off's reference
     - Hand-off SDC's reference
   * - slice, TT
     - ``g_lane[3].u_lane.u_spot_multiply.low_product[47]``
     - ``u_issue.g_slot[0].d[2]``
   * - top core_clk, SS
     - ``u_feedback.retire_price[25]``
     - ``u_feedback.retire_sigma[7]``
   * - top core_clk, TT
     - ``u_scheduler.g_entry[140].entry_q[7]``
     - ``u_feedback.retire_strike[31]``
   * - top apb_clk, TT
     - ``u_apb_regs.sigma_lo[15]``
     - ``u_apb_regs.sigma_lo[3]``

The slice also differed at SS and FF, and the top's core clock at FF. The
top's worst setup path at TT runs from ``result_ready`` to the clock gate of
result queue entry 1, so its input delay moves with the reference
register's clock arrival, and that is the 0.994 ps. With the pins of
sign-off put into those SDC files by hand, the read-back sessions gave
exactly sign-off's functional slacks at all three corners of both levels.

Fix
---

The hand-off rule of both levels now passes each SDC through
``scripts/pin_reference.py`` after the session writes it, as the revision
tops' rule does (commit 0e749b3). The script replaces the reference pin of
each clock's port delays with sign-off's and fails if sign-off's resolved
constraints are missing or name more than one pin for a clock.

Run
---

A clean clone of commit 2c57ed7, after its CI run (``.ci/run``), built both
GDS files and ran the whole sign-off of the slice and of release 1.1's top,
then ``make handoff-readback``:

.. code-block:: sh

   make gds-slice gds-top
   signoff run signoff/lattice_slice.toml -j 12
   signoff run signoff/ivs_engine.toml -j 12
   make handoff-readback

Both sign-off runs gave SIGNOFF PASS (+26.9 / +9.7 ps and +18.039 /
+6.235 ps, the release figures). Every session of both levels read back and
the comparison passed:

.. code-block:: text

   level          mode   corner check   read back   sign-off    diff
   lattice_slice  func   SS     hold       29.219     29.219  +0.000 ok
   lattice_slice  func   FF     setup     193.923    193.923  +0.000 ok
   lattice_slice  func   TT     setup     150.474    150.474  -0.000 ok
   ivs_engine     func   SS     setup      18.039     18.039  +0.000 ok
   ivs_engine     func   TT     setup     164.602    164.602  -0.000 ok
   ivs_engine     func   TT     hold       13.726     13.726  -0.000 ok
   ivs_engine     shift  FF     setup     843.634    843.633  +0.001 ok
   handoff-readback: 24 slacks within 1.0 ps of sign-off

.. list-table::
   :header-rows: 1

   * - Slack (ps), read back minus sign-off
     - Release 1.3 run (6eb024f)
     - 2c57ed7
   * - top, func TT setup
     - +0.994
     - 0.000
   * - top, func SS setup
     - +0.103
     - 0.000
   * - top, func TT hold
     - -0.019
     - 0.000
   * - slice, func TT setup
     - +0.379
     - 0.000
   * - slice, func SS hold
     - -0.067
     - 0.000
   * - largest of the 24
     - 0.994
     - 0.001

The make target then stopped at revision 2's views, whose sign-off was not
run in this build, so the comparison of the two levels was run by hand with
the target's own command. The revision tops' hand-off rule did not change
and was not run again.

ECO clock tree reports
----------------------

The flow's clock tree report stops on the spare flops, whose clock pins are
tied low and carry no clock, so the spare stage and the metal-only ECO had
none. ``eco/zero_price/clock_report.tcl`` now writes it from each final
database with the stage's own extraction (``make spares-clock-report
eco2-clock-report``, part of both revisions' project checks and of CI's
layout checks). It counts the spare flops apart and fails on any other
register without a clock. Given an SDC that defines no clock of the design,
it stopped with "``u_apb_regs.counters_q[0]$_DFFE_PP_/CLK`` has no clock",
as it should.

In the clean build of 2c57ed7, revision 2's stage report and the two new
ones read:

.. list-table::
   :header-rows: 1

   * - SS, late (ps)
     - Revision 2
     - Spare base
     - Revision 3
   * - core_clk registers, min, mean, max
     - 399.8, 418.5, 445.6
     - 399.8, 418.5, 445.6
     - 399.8, 418.5, 445.6
   * - apb_clk registers, min, mean, max
     - 251.3, 254.4, 271.7
     - 251.3, 254.4, 271.7
     - 251.3, 254.5, 271.8
   * - clock gates (314), mean
     - 352.5
     - 352.5
     - 352.5
   * - slice clock pins, min and max
     - 147.4, 162.1
     - 147.4, 162.1
     - 147.4, 162.1
   * - core_clk setup and hold skew
     - 286.0, 183.3
     - 286.0, 183.3
     - 286.0, 183.4
   * - spare flops counted apart
     - none
     - 80
     - 80

The ties of the spare base left the clock tree as revision 2's to the
report's 0.1 ps. Revision 3 moved the APB clock's latest arrival and the
core clock's hold skew by 0.1 ps, through the coupling of its rerouted nets.

What failed or went unchecked
-----------------------------

- ``make handoff-readback`` as a whole did not pass in this build, because
  revision 2's sign-off was not run in it. The whole release command with
  the hand-off was not repeated on 2c57ed7.
- The skew figures are the timer's worst over each whole clock, with the
  early and late derates in, and not the skew between registers that
  communicate.
