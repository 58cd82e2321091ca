Slice views behind the clock tree
=================================

In the clean CI run the top's clock tree broke the slew limit at every slice:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_slice0/core_clk                     320.00  750.31 -430.31 (VIOLATED)
   clkbuf_leaf_0_core_clk/Y              320.00  722.72 -402.72 (VIOLATED)   616 fF

The slice's timing views had been written from its placed database, before
its own tree, so ``core_clk`` carried the load of all 5,900 flops. The tree
builder reported a latency of 407 to 506 ps, and repair added 4,171 hold
buffers after the tree and 8,001 after global routing. The views now come
from the slice behind its clock tree (``clock.odb``).

.. list-table::
   :header-rows: 1

   * - Views from
     - Top tree, largest slew at a register
     - Hold buffers after the tree
     - Hold buffers after global routing
     - Setup slack after routing (ps)
   * - placed slice
     - 750 ps
     - 4,171
     - 8,001
     - +11.6
   * - slice behind its tree
     - 36.5 ps
     - 1,962
     - 8,372
     - +7.1

The slew is mended. The tree builder now reports 129 to 484 ps of latency,
where the early end is the slices' pins, which stand that much ahead for the
slices' own insertion delay of about 235 ps; flat timing has not checked that
balance yet. Hold repair after global routing still adds over 8,000 buffers at
SS, and the routed top's SLVT share rose to 23.8%, near the limit. Both are
the next round's work on the clock tree.

The early checks passed (PARTIAL) for both levels only with these port
entries added to copies of the sign-off configurations: for the slice, one
entry for every port in both modes with 60% outside; for the top, the scan
ports at 10% in func and 50% in shift, and quote, result, APB and the two
resets in shift at their func shares.
