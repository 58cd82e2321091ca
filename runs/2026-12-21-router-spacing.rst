First detailed routes
=====================

The slice's first detailed route (banks abutted in their columns) ended with
14 violations of the router's own check: ten of metal spacing on M4 at the
banks' pin edges and four gcells of vertical congestion in the lanes' area.
Every spacing marker sat on a boundary between two stacked banks:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_006862_ inst:u_banks.g_lane\[3\].g_slot\[1\].g_side\[1\].u_bank.g_single.u_macro
     bbox = (17.2360, 47.5200) - (17.2600, 47.5680) on Layer M4

The bank's clock pin stands 0.22 um below its top edge, and the wire to it came
too close to the lowest pin of the bank above. The banks now stand 2.16 um
apart, the step on which both the rows and the banks' M4 pins fall, and the
slice routed with no violation.

The top's first route left three: the same spacing between the two context
memories of each stacked pair, and one on M6 between the top's supply strap
and ``u_slice0``'s own M6 supply pin at the slice's edge. The context memories
now stand 2.16 um apart too, and the top's M5 and M6 straps stop 1 um short of
each slice.

.. list-table::
   :header-rows: 1

   * - Level
     - Violations before
     - Violations after
     - Setup slack after routing (ps)
   * - ``lattice_slice``
     - 14
     - 0
     - +21.0
   * - ``ivs_engine``
     - 3
     - 0
     - +11.6

Slack after routing is from extracted parasitics at SS only, with hold
repaired at SS. Hold at FF, the top's clock tree against the slices'
insertion delay, and sign-off's own extraction were not checked.
