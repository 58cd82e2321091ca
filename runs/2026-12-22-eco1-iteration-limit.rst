ECO 1, iteration limit
======================

Revision 2 adds ITER_LIMIT at 0x028. We made it as an ECO on release 1.1's
final top database (commit 93741a7, rebuilt by make from the frozen RTL and
scripts). The RTL change is ``eco/iteration_limit/rtl.patch``, and the ECO
stage is ``eco/iteration_limit/eco.tcl`` with its procedures in ``edit.tcl``.

Changed registers
-----------------

The patched top went through 1.1's synthesis script and settings. It came out
at 85,176 cells against 1.1's 85,658, and a structural comparison of the two
netlists found 10,405 registers whose fan-in cones differ, counters and
datapath included. Synthesis restructures the whole top for a small change,
so the cones are compared by function. ``cones.py`` cuts both netlists at
their registers, clock gates, memories and slices, builds one combinational
miter of the 39,866 compare points that the two share, and proves it with
SAT sweeping. Every point that the sweep does not prove equal counts as
changed::

   cones: 39866 compare points, 8 changed, 24 new, 0 removed; 12 registers added, 132 cells in the new cones

The eight changed points are the data inputs of ``prdata[3:0]``,
``pslverr`` and ``dirty_q``, the enable of ``u_config_gate`` and the data
input of the secant's ``last``. The new registers are ``iter_limit[3:0]``,
``bundle_q[99:96]`` and ``core_iter_limit[3:0]``. The data inputs of the
TOLERANCE register were proved equal in both netlists. Sign-off's equivalence check later proved the ECO's
final netlist equal to the patched synthesis register by register.

ECO stage
---------

The stage runs in one session, in the order of 1.1's own ECO stage, and
saves ``eco_edit``, ``eco_repair`` and ``eco_route`` on the way:

- The 170,583 fillers are noted and removed, the routed top is extracted,
  and the incremental global route is opened.
- The 132 cone cells and 12 scan flops go in, and 32 gates of the old cones
  are left without a load and removed (three of them 1.1's hold buffers on
  the old paths).
- Each new cell is placed at the mean of the cells that it connects to, and
  legalized with every start cell locked. 43 cells moved up to 32.7 um to the
  nearest free site. Thirteen cone cells of the smallest drive whose nets
  span more than 40 um take the next drive, because a first run left a net of
  80 um on an INVx1 at 321.7 ps of slew, 1.7 ps over the limit. Of the cone
  cells, 103 stand in the south band west of x = 58 um beside the APB
  registers, and 29 between x = 60 and 200 um along the south band towards
  the secant.
- A cone input from a port joins the output of a buffer that the port
  already drives. The first runs joined the port's own net, and sign-off's
  port-buffer item failed on 46 ports (``apb_paddr``, ``apb_pwdata``,
  ``apb_psel``, ``scan_mode`` and others).
- The nets made for the new flops' outputs carry no brackets. With
  ``iter_limit[0]`` in a net's name the netlist and the SPEF escaped it
  differently, and flat timing skipped those 12 nets with a warning.
- Each new flop takes the clock net of the nearest flop under the same root
  (``apb_clk``, ``core_clk`` or ``u_config_gate``), and enters a chain just
  ahead of the nearest flop under that root. The eight APB flops join chain
  39. The four ``core_iter_limit`` flops go to chains 2, 5, 10 and 15, each
  among the shortest at its turn.
- Design repair with 20% slew and capacitance margins added 11 buffers.
  Hold repair with 3 ps of margin found no endpoint below the margin (the
  worst was ``u_ingress.fields_q[77]`` at +3.2 ps), but the repair also pads
  endpoints that it judges too close to the margin for coupling and
  variation. It added 60 buffers and resized 4 of the new cells. Start cells
  are kept from sizing.
- 410 nets had their wires removed, the incremental global route was closed,
  the router routed them with no violation, and the second extraction gave
  the report below. The fillers clear of the new cells came back under their
  own names (169,750), and the gaps took new ones.

Traced from the final DEF, 8 of the 60 hold buffers lead to the new logic
(5 into ``iter_limit`` from ``apb_pwdata``, one into ``pslverr`` and one on
each of two new flops' scan inputs). The other 52 pad paths of 1.1 that the
ECO did not edit: 21 into ``u_ingress.fields_q``, 7 into the egress queue,
6 into ``u_feedback.su_constants_q``, 3 into the spine's root registers,
3 into ``sigma_hi`` and 12 elsewhere. A run with the padding left out was
not made, so whether those buffers are needed at sign-off is not known.

The picture below, drawn by ``make eco-picture`` from 1.1's and revision 2's
final DEFs, marks the 215 added cells on the outlines of the slices and the
context memories: flops red, cone cells orange, hold buffers blue and design
repair buffers purple. The hold buffers up the middle column pad paths into
the feedback unit's constant registers, the egress queue and two context
memories' write data.

.. image:: ../doc/eco1_cells.png

Before and after, from the flow's reports of the final extraction::

                      1.1 top    revision 2
   setup, SS (ps)       +20.2        +20.1
   hold, FF (ps)         +3.2         +2.8
   router DRC               0            0

The worst hold path ends at ``u_ingress.fields_q[77]``, a path of 1.1 that
read +3.2 ps in 1.1's report and that the ECO did not edit. Its loss of
0.4 ps was not traced. In a run before the port fix it read +2.3 ps, with
the new cone into ``pslverr`` the worst ``apb_clk`` path at +5.1 ps.

Sign-off
--------

A first sign-off of the ECO with ``--only frozen,crossings,routing,slack,equiv,goals``
passed crossings, equivalence, routing and slack (setup +16.6 ps, hold
+6.6 ps, against 1.1's +18.0 and +6.2 ps) and failed the frozen check on two
items that the ECO makes on purpose::

   fail placement: 32 changes: _104696_ (removed), _104697_ (removed), ...
   fail clock_tree: 12 changes: u_apb_regs.iter_limit[0]$_DFFE_PP_ (added), ...

Those 44 cells are listed under the frozen check's ``except`` with their
reason. Its figures were 221 cells added, 32 removed, none resized or moved,
and 594 nets rerouted, within the ECO's goals of 400 cells and 1,000 nets.

Whole sign-off
--------------

In a clean clone of 97a272e, beside the slice's sign-off run of 3821643 in
the same build folder, ``signoff run signoff/ivs_engine_eco1.toml -j 12
--record`` ran 1,840 s::

   PASS  frozen       7 of 7 items passed, 349 s
   PASS  electrical   13 of 13 items passed, 364 s
   PASS  drc          3 of 3 items passed, 1835 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ivs_engine_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Against release 1.1's top in the run of 3821643:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 top
     - Revision 2
   * - setup, SS / hold, FF (ps)
     - +18.0 / +6.2
     - +18.2 / +7.1
   * - shift setup, SS (ps)
     - +758.3
     - +591.4
   * - cell area (um2)
     - 15,722.5
     - 15,741.5
   * - power at TT with the slices (mW)
     - 362.65
     - 362.68
   * - wire (um)
     - 763,851
     - 767,702
   * - mutants caught (%)
     - 93.3 and 75
     - 90 and 75
   * - cells added / removed / resized / moved
     -
     - 215 / 32 / 0 / 0
   * - nets rerouted
     -
     - 581

The lock reads as not applicable in a clone outside the project's own
folder. The DRC deck ran on 226 of the top's 1,128 windows, its default
draw.

Project checks on revision 2
----------------------------

On the same layout in the project's build (``make eco-checks``, commit
97a272e): floorplan and chains pass, SLVT 11.1%, no withdrawn shape, 391
south pins in order, scan shift through all 40 chains in 1,586 cycles, and
the final netlist proved equal to the patched RTL. Flat timing with the
slices, against 1.1's::

   func  SS setup   +17.2 ps  (1.1: +17.2)
   func  FF hold     +5.2 ps  (1.1: +5.7)
   shift SS setup  +556.6 ps  (1.1: +748.2)
   shift FF hold     +5.2 ps  (1.1: +5.7)

The shift mode's worst path now runs from ``bundle_q[99]`` to
``core_iter_limit[3]``, the new bits' crossing, which the constraints bound
to one core period in every mode. The hold-cell count is 5,157 (1.1: 5,100):
29 scan input, 682 memory input, 1,523 boundary and 2,923 register.

Hand-off
--------

``make handoff handoff-readback`` in the same clean clone, after the three
sign-off runs, built the views of the slice, release 1.1's top and revision
2's top, and read them back. Revision 2's eight slacks::

   ivs_engine     func   SS     setup      18.293     18.182  +0.111 ok
   ivs_engine     func   SS     hold       23.925     24.897  -0.972 ok
   ivs_engine     func   FF     setup     236.246    236.280  -0.034 ok
   ivs_engine     func   FF     hold        7.068      7.071  -0.003 ok
   ivs_engine     shift  SS     setup     591.399    591.399  +0.000 ok
   ivs_engine     shift  FF     setup     759.446    759.446  -0.000 ok
   handoff-readback: 8 slacks within 1.0 ps of sign-off

The SS hold slack reads 0.97 ps apart, close to the 1 ps bound, and was not
looked into. The slice's and release 1.1's 16 slacks stayed within 0.13 ps.

Chains
------

After the ECO the 39 ``core_clk`` chains hold 1,073 (11 chains) or 1,074
(28 chains) flops across both levels, and chain 39 holds 411 ``apb_clk``
flops (403 before).

What failed or went unchecked
-----------------------------

- A first make rule of the revision-2 equivalence overrode the top's RTL
  list in a recursive make, which synthesized and laid out 1.1's top from
  the patched RTL in 1.1's own build folder. The ECO then ran on that
  database and found no change. The rule now calls the proof directly, 1.1's
  top was rebuilt from its frozen RTL (170,583 fillers again), and the ECO
  repeated with the figures above.
- Placing the new cells at the mean of their loads alone pulled the cones
  apart (slews up to 903 ps), and was dropped for the mean of all
  connections.
- The release run of revision 2 (``make signoff SIGNOFF_FLAGS=--release``
  from a clean checkout, all three configurations) was not made.
- DRC ran only its default draw of windows.
