Timing views with wires, and the top's ECO stage
================================================

The layout tool's ``extract_parasitics`` does not annotate the timer. Only a
SPEF that is written and read back does, as its log says (the note in
``tools/README.rst``).

Three steps had relied on the extraction alone. The slice's timing views were
written with no wires at all, so their clock tree path read 165 to 197 ps at
SS, while the slice's registers sit about 235 ps behind its pin. The top's
tree balanced the slices' pins to the short figure, which is why flat timing
found the slices' registers 65 ps after the top's. The hand-off Liberty had
the same fault, and the routed stages' reports, labelled as extracted, read
global-routing estimates. The first ECO trial showed it too: with the
extraction not read, the repair fell back to placement estimates and resized
11,599 cells, and we stopped it.

Changes
-------

- The views, the hand-off views and every extracted report write the
  extraction to SPEF and read it back before timing.
- The top has an ECO stage on its routed database. It repairs slew, setup
  (3 ps margin) and hold (3 ps) on the extracted wires, removes the wires of
  every net whose pins were resized, moved or added, and lets the router
  reconnect them. The final stage starts from it.
- Both levels repair slew again after global routing, and the incremental
  route now follows the cells that legalization moves, where it used to run
  after them.
- The flow's mode keeps hold on the reset pins, so hold repair covers the
  shift-mode paths into the synchronizers' first stage. In shift, the reset
  pins take 30% of the test clock instead of 50%.
- Layout runs on eight threads by default, the count of these builds.

Results
-------

Before is the clean CI build of commit 7861e56 (flat timing from the build
of a44d176). After is commit ad69a71, built with ``make final-slice views-slice
final-top`` on eight threads.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Before
     - After
   * - slice view, max clock tree path, rise
     - 165 to 197 ps
     - 243 to 275 ps
   * - top tree: slices' pins, mean of the top's core_clk registers
     - 155 ps, 329 ps (build of 8679cd3)
     - 131 ps, 389 ps
   * - slice setup after routing, hold (FF)
     - +10.9 ps (estimate), +8.1 ps
     - +17.0 ps, +7.5 ps (extracted)
   * - top setup after routing
     - -4.1 ps (estimate)
     - -21.3 ps, TNS -1,136.7 ps (extracted)
   * - top after the ECO: setup, hold (FF)
     - no ECO
     - +3.0 ps, +5.7 ps
   * - top router violations after the ECO
     -
     - 0
   * - flat timing: setup, hold (FF)
     - -2.2 ps, +5.0 ps
     - +3.0 ps, +5.7 ps
   * - flat timing into the slices: setup, hold (FF)
     - +311.6 ps, +11.5 ps
     - +275.1 ps, +60.6 ps
   * - flat timing out of the slices: setup, hold (FF)
     - +332.6 ps, +105.9 ps
     - +280.2 ps, +22.4 ps
   * - SLVT share, slice and top
     - 16.1%, 21.0%
     - 18.7%, 18.9%

The ECO took 307 cells resized for setup and 552 hold buffers, and sent
2,556 nets back to the router, which routed them clean in 34 s. The whole top
flow took 16 minutes from the floorplan.

The top's tree now clocks its own registers 60 ps later than before, to meet
the slices' real insertion. The context memories hang on leaf buffers' inputs
and spread from 289 to 408 ps at the tree stage. Hold is met on every path after
the ECO (+5.7 ps at FF), theirs included.

Checks on the final stage
-------------------------

``make flat-timing check-floorplan check-vt check-withdrawn equiv scan-shift
fourstate`` passed on this build. Both levels' final netlists were proved
equivalent to the RTL (33 s and 67 s), and the scan shift simulation flushed
all 40 chains (737 to 2,610 flops, 3,122 shift cycles) with no error.

The slice's whole sign-off run on this build passed:

.. code-block:: text

   figures: ... power_mw=82.945 period_ns=0.937 setup_slack_ns=0.023678 hold_slack_ns=0.007094 ...
   SIGNOFF PASS lattice_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked here
----------------

The shift mode and the TT corner were not timed flat. The ECO's choice of
nets was read from its count, not checked net by net.
