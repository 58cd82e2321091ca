First equivalence proof of the final netlists
=============================================

``make equiv`` proves each level's final netlist, with its scan chains
stitched and its scan outputs taken off a copy, equal to the RTL with
``scan_en`` held low. The top keeps the slices as black boxes whose pins are
compared. We ran it on a clean checkout of commit a44d176 built through the
final stage.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time (s)
   * - slice, a44d176
     - equivalent
     - 33
   * - top, a44d176
     - not equivalent
     - 268
   * - top, memory clocks on ungated leaves (scratch copy of the clock stage)
     - equivalent
     - 72
   * - top, routed with the clock stage from before commit 581104d
     - equivalent
     - 73
   * - slice, one AND2 changed to an OR2 (scratch copy)
     - not equivalent
     - 171

Cause
-----

The proof found the clock pins of two context memories different from the
RTL, where all four take ``core_clk``:

.. code-block:: text

   Found difference for PO: u_feedback.u_context_d.u_macro.clk (index 0)
   suspect: u_feedback.g_record[1].u_gate.u_gate (ICGx1_ASAP7_75t_L) net _019346_
   suspect: u_feedback.u_setup_gate.u_gate (ICGx1_ASAP7_75t_L) net _019322_

The clock stage hangs each memory on the input of the nearest leaf buffer
after the tree is built, and it searches every net named ``clknet_leaf_*``,
gated trees included. Its log shows where they went:

.. code-block:: text

   clock: u_feedback.u_context_c.u_macro on a BUFx6f_ASAP7_75t_L beside clkbuf_leaf_2__019346_
   clock: u_feedback.u_context_d.u_macro on a BUFx12f_ASAP7_75t_L beside clkbuf_leaf_111__019322_

Those two memories would be clocked only while a record or set-up gate is
enabled. In a scratch copy of the clock stage, limited to nets named
``clknet_leaf_*_core_clk``, all four memories went to ungated leaves and the
top was proved equivalent. The clock stage in the project is unchanged.

The proof compares registers free, in mode ``replace``. Paired one to one on
an earlier slice netlist, 96 of the slice's reference registers found no
partner and the proof gave no answer after 88 s.
