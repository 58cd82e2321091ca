First placement of both levels
==============================

The first full-size placement of ``ivs_engine`` (before commit 5b621c4)
missed the period by 191 ps, with a total negative slack of 484,547 ps. The
slice, placed the same day with the same constraints, had +40 ps.

Cause
-----

None of the failing paths was functional. The worst ran from the ``scan_en``
port to each slice's ``scan_en`` pin:

.. code-block:: text

   468.5  468.5 v input external delay
          479.4 v scan_en (in)
          ...   ten buffers across the die
          816.0 v u_slice3/scan_en (lattice_slice)
   -284.5 624.5   library setup time (the slice's scan_en tree)
                 -191.5 slack (VIOLATED)

The flow's own mode leaves ``scan_en`` free so that repair sees the shift
paths, but it also gave the port half of the 937 ps period, after which the
enable had to cross the die and fan out to every scan flop in one cycle. Once
that was bounded, the next worst path ran from a slice's ``scan_out`` pin to
the top's ``scan_out`` port with an output delay of half the period:
``u_slice3/core_clk`` to ``scan_out[25]``, -223 ps.

Fix
---

- In the flow's mode, ``scan_en`` is bounded by ``set_max_delay 5000``. It
  changes only between shift and capture, which run at the 10 ns test clock.
  The sign-off modes hold it by case analysis, as before.
- The scan ports keep half the test clock in shift mode and a tenth of the
  period in the functional modes, where a chain's ends can lie anywhere on
  the die.
- ``scan_mode`` is held at 0 in the flow's mode too: it is static through a
  test, and the path from its own change to ``quote_ready`` had been timed
  against the core clock.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - before
     - -191.5
     - -484,547
     - ``scan_en`` to ``u_slice3/scan_en``
   * - after
     - +26.8
     - 0
     - ``u_ingress.u_constants.elapsed`` to ``discount``

Left open
---------

The top's core chains hold 2,609 to 2,610 flops against 737 to 738 in a slice
chain, because the top has 18,670 flops on its eight chains. Shift time is set
by the longest chain. The top's own utilization and channel keep-outs were
checked afterwards, in the outline record.
