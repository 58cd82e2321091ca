First sign-off of both levels
=============================

This round took both levels to GDS for the first time and ran the whole
sign-off on each, the slice first. Before it, the top's clock tree was
balanced against the slices and the flow was made to repair hold at FF.

Top clock tree
--------------

The top's tree reached the slices' ``core_clk`` pins at 136 to 184 ps and the
top's registers at 482 to 494 ps (SS, estimated wires). With the slices' own
insertion delay of about 215 ps, their registers were clocked about 100 ps
before the top's, and the context memories, which the tree builder had put on
a tree of their own, 10 to 22 ps after the registers that feed them. Hold
repair after global routing then added 8,372 buffers at SS alone.

We changed three things:

- The tree is built with ``-max_skew 30``, which makes the builder balance
  the slices' pins against the insertion delay in their timing views.
- The four context memories are taken off ``core_clk`` while the tree is
  built, and afterwards each takes the input of the nearest leaf buffer and a
  buffer of the same cell at its clock pin.
- Every stage loads SS and FF together: setup is repaired at SS and hold at
  both corners. The slice keeps 5 ps of hold in hand, since hold inside a
  block reads a few ps worse in flat timing than alone.

The slice's views now come from the routed slice with extracted wires, one
corner a session, from an SDC without the ports' driving cell.

.. code-block:: text

   clock arrivals (ps, late, corner SS)       before          after
   core_clk registers (5% to 95%)             481.6 - 493.8   325.8 - 333.9
   context memories                           497.0 - 508.6   285.6 - 346.3
   slice pins                                 136.0 - 183.9   152.5 - 156.1
   slice pins + view insertion (max)          349 - 421       318 - 353

.. list-table::
   :header-rows: 1

   * - Top level
     - Tree latency (ps)
     - Hold buffers after the tree
     - Hold buffers after global routing
     - Setup slack after routing, SS (ps)
     - Hold slack after routing (ps)
   * - before (SS only)
     - 129.5 - 484.4
     - 1,962
     - 8,372
     - +7.1
     - +15.2 (SS)
   * - after (SS and FF)
     - 145.2 - 322.4
     - 11,968
     - 9,337
     - +2.6
     - +10.5 (SS), -1.1 (FF)

The buffer count did not fall, because FF is now repaired as well: before the
tree's repair 4,858 endpoints missed hold at FF, 3,967 of them scan inputs
(QN straight to SI) between registers on different gated branches, and 195
inputs of the context memories, which ask 50 ps of hold. The slices are
balanced to their views, but the view's insertion (165 to 197 ps at SS) is
about 35 ps less than the slice's own sign-off reads at its pin (227 ps mean
arrival, with the port's driver): flat timing has to show which is right.

Sign-off
--------

The first slice run failed ``drc`` on 30 markers of M4.S.2 at the west
banks' pin edge: the GDS had the memories' LEF pins drawn as metal, and a
supply pin ended 24 nm from a signal pin. The memories have no layout, so the
stream now leaves their cells empty, as black boxes, and the second run
passed ``drc`` and ``lvs``.

.. code-block:: text

   SIGNOFF OPEN lattice_slice (not signed off): 27 passed; open: structure
   setup/func/SS: 0.023846 ns, hold/func/FF: 0.007202 ns
   port_skew/func/SS/core_clk: 0.009603 ns (at most 0.04685); slew/func/TT: 23.726 ps (at most 60)
   drop/VDD: 0.52086 % (at most 1)

The top's run was made on the build before the fix of the memories' clocks
(see below). In the functional mode it met setup (+23.9 ps at SS) and hold
(+4.7 ps at FF), and ``lvs``, ``routing``, ``macros``, ``corners`` and
``parasitics`` passed. These failed:

.. code-block:: text

   fail structure constant_output: 25 constant outputs; unread_input: 56 unread inputs
   fail crossings unlisted/func: 262 crossings with no [[crossing]] entry
   fail electrical slew/func/SS: 8 pins over; worst rebuffer5866/A 0.3699 ns (at most 0.32)
   fail slack output_setup/shift/SS: -0.23685 ns, apb_rst_n to apb_pready
   fail slack hold/shift/SS: -0.047964 ns, core_rst_n to u_core_reset_sync.first_q$_DFF_P_/D
   fail equiv macros: 2 of 1380 macro inputs differ: u_feedback.u_context_d.u_macro/clk, u_feedback.u_context_c.u_macro/clk
   fail rtl macros: the same two pins; registers: 903 of 18673 undecided
   fail gatesim final/test=*: every test fails on the final netlist

The clock stage had hung ``u_context_c`` and ``u_context_d`` on the nearest
leaf buffer, which in both cases stood behind a clock gate, so those memories
lost their clock whenever the gate closed. That explains the equivalence,
``rtl`` and gate-level failures. The clock stage now takes only leaves of the
free ``core_clk`` tree, but the top was not rebuilt and signed off with it in
this round.

The run had not ended when this record was written; its verdict line is
not given here.

Left open
---------

Every item in the pending list stands with its figure. The top's shift-mode
misses come from the constraints: the reset pins' hold is taken off in the
flow's mode, so repair never saw it, and the shift budgets of ``apb_rst_n``
and ``apb_pready`` add up to the whole period. The slew misses want a
``repair_design`` after global routing. None of these was mended in this
round. Flat timing across both levels was not run here.
