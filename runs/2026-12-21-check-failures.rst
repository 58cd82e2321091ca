Project checks on bad inputs
============================

The floorplan check, the SLVT share, the withdrawn-shape check and the scan
shift simulation had passed on every layout but had never been seen to fail.
We ran each one as make runs it on the layouts in the build folder (the slice
of ad69a71 and the top of 896cf21, by their file times), with the scripts of
aedb57d, and then once more with one input swapped for a copy that breaks
the rule. The copies were made in a scratch build folder, written
``$(SCRATCH)`` below, and the paths in the printed lines are shortened the
same way. Every check passed on the build folder's files and failed on its
bad copy.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Exit status
     - Time (s)
   * - ``make check-floorplan``
     - build folder
     - PASS (0 failed)
     - 0
     - 18
   * - ``make check-floorplan``
     - top DEF with ``scan_in[0]`` on the south edge
     - FAIL (1 failed)
     - 1
     - 18
   * - ``make check-floorplan``
     - top DEF with ``u_slice1`` mirrored
     - FAIL (1 failed)
     - 1
     - 18
   * - ``make check-vt``
     - build folder
     - PASS, 18.7% and 18.8%
     - 0
     - 2
   * - ``make check-vt``
     - slice DEF with 4,000 more SLVT cells
     - FAIL, 26.3% in the slice
     - 1
     - 2
   * - ``make check-withdrawn``
     - build folder
     - PASS
     - 0
     - 4
   * - ``make check-withdrawn``
     - kit list and slice netlist with one fakeram_256x64
     - FAIL on both files
     - 1
     - 4
   * - ``make scan-shift-slice``
     - build folder
     - SCAN PASS, 8 chains, 1,250 cycles
     - 0
     - 110
   * - ``make scan-shift-top``
     - build folder
     - SCAN PASS, 40 chains, 3,122 cycles
     - 0
     - 288
   * - ``make scan-shift-slice``
     - slice DEF with one SI moved to another chain's net
     - SCAN FAIL in the trace
     - 1
     - 57
   * - ``make scan-shift-slice``
     - slice DEF with one SE moved to ``trial_valid``
     - SCAN FAIL in the simulation
     - 1
     - 107

Floorplan
---------

The check reads the placed DEF of each level:

.. code-block:: text

   python3 scripts/check_floorplan.py --slice $(BUILD)/lattice_slice/place.def --top $(BUILD)/ivs_engine/place.def

For the bad run the top's DEF was replaced by a copy in which ``scan_in[0]``
moved from the west edge to x = 200 um on the south edge:

.. code-block:: text

   sed '/- scan_in\[0\] /,/FIXED/ s/FIXED ( 42 119676 ) N/FIXED ( 200000 42 ) N/' \
     $(BUILD)/ivs_engine/place.def > $(SCRATCH)/floorplan/ivs_engine/place.def

.. code-block:: text

   FAIL ivs_engine: APB and scan pins on the west edge (1 of 164 not)
   floorplan and scan: FAIL (1 failed)

A second copy, with ``u_slice1`` placed FN instead of N, failed on the
orientation alone:

.. code-block:: text

   FAIL ivs_engine: u_slice1 orientation FN (N)
   floorplan and scan: FAIL (1 failed)

SLVT share
----------

The check reads the last routed stage of each level:

.. code-block:: text

   python3 scripts/check_vt.py $(BUILD)/lattice_slice/route.def $(BUILD)/ivs_engine/eco.def

The bad copy of the slice's DEF has the first 4,000 LVT components that are
not taps, fill or decaps renamed to their SLVT twins:

.. code-block:: text

   awk '/^COMPONENTS/{c=1} /^END COMPONENTS/{c=0}
        c && n<4000 && !/TAPCELL|FILLER|DECAP/ && sub(/_ASAP7_75t_L /,"_ASAP7_75t_SL ") {n++} {print}' \
     $(BUILD)/lattice_slice/route.def > $(SCRATCH)/vt/lattice_slice/route.def

.. code-block:: text

   FAIL $(SCRATCH)/vt/lattice_slice/route.def: 52591 cells, LVT 38781, SLVT 13810 (26.3%), other 0
   ok   build/ivs_engine/eco.def: 112344 cells, LVT 91171, SLVT 21173 (18.8%), other 0
   SLVT share: FAIL

A first copy that renamed 4,000 components from the top of the section
changed the tap cells as well, which the check does not count, and gave 22.7%
and a pass, as it should.

Withdrawn shape
---------------

The check reads the kit's macro list and each level's netlist, placed DEF and
last routed DEF:

.. code-block:: text

   python3 scripts/check_withdrawn.py $(BUILD)/kit/macros.tsv \
     $(BUILD)/lattice_slice/synth.v $(BUILD)/lattice_slice/place.def $(BUILD)/lattice_slice/route.def \
     $(BUILD)/ivs_engine/synth.v $(BUILD)/ivs_engine/place.def $(BUILD)/ivs_engine/eco.def

The bad run took a copy of the macro list with a ``fakeram_256x64`` row
appended and a copy of the slice's netlist with the instance
``fakeram_256x64 u_withdrawn_bank (.clk(core_clk));`` added before
``endmodule``:

.. code-block:: text

   FAIL $(SCRATCH)/withdrawn/kit/macros.tsv: 1 of fakeram_256x64
   FAIL $(SCRATCH)/withdrawn/lattice_slice/synth.v: 1 of fakeram_256x64
   ok   build/lattice_slice/place.def: 0 of fakeram_256x64
   withdrawn shape: FAIL

Scan shift
----------

The slice's run converts its routed DEF to a netlist and shifts through its
eight chains on its own, so the bad inputs were slice DEFs. The command is
that of ``make scan-shift-slice`` with ``SCAN_JOBS=3``, ``$(SCAN_COMMON)``
standing for the LEFs, libraries and models of ``mk/verify.mk``:

.. code-block:: text

   python3 scripts/scan_shift.py --top lattice_slice --def $(BUILD)/lattice_slice/route.def \
     --clock core_clk --high core_rst_n $(SCAN_COMMON) --out $(SCAN_DIR)/lattice_slice

In the first bad copy the SI pin of ``root_value[3]$_SDFFE_PP0P_`` was taken
off net ``_000003_`` (the QN of ``root_value[2]``) and put on net
``_000008_``, which already feeds the SI of ``root_value[6]``. The trace
stops before any simulation:

.. code-block:: text

   SCAN FAIL lattice_slice: chain from scan_in[2] reaches 2 scan terminals after root_value[7]$_SDFFE_PP0P_ (551 flops): root_value[3]$_SDFFE_PP0P_, root_value[6]$_SDFFE_PP0P_

A break that leaves the chain's wiring whole is left to the simulation, so a
second copy moved the SE pin of the same flop from its scan-enable buffer to
the ``trial_valid`` port, which the testbench holds low. The flop then loads
its data pin, tied low in the shift cone:

.. code-block:: text

   chain 2: cycle 740, scan_out[2] 0, expected 1
   CHAIN 2 scan_in[2] scan_out[2] length 737 inverted 1 checked 513 errors 250
   SCAN FAIL lattice_slice: the shift simulation failed, log $(SCRATCH)/bad-run/scan-enable/lattice_slice/run.log

The top's run was made on the build folder only. Its bad cases would take
about 5 minutes each and exercise the same trace and testbench.

The scan part of the floorplan check was rewritten when the top's chains
were balanced across the levels (runs/2026-12-21-scan-balance.rst): it now
traces all 40 chains from the top's ports through the slices and holds every
``core_clk`` chain of both levels to the same count within one flop. It
passes on the rebalanced top of commit 9a7132f (``scan chains: [403, 1073,
1074]``) and fails on the placed top of commit 896cf21, whose own chains are
the old ones:

.. code-block:: text

   FAIL ivs_engine: core_clk chains balanced (737 to 2610 flops)
   scan chains: [403, 737, 738, 2609, 2610], slices [737, 738]
   floorplan and scan: FAIL (1 failed)

Not checked
-----------

- The floorplan check reads the placed DEFs only, so a pin or macro that a
  later stage moved would not be seen.
- The scan shift of the top reads the top's route stage (``SCAN_STAGE``), not
  the ECO stage that CI counts as the top's last. ``make signoff`` runs it on
  the final stage.
- The withdrawn-shape check was not given a bad DEF, and it does not read
  the exported netlists, the GDS or the hand-off views.
- The floorplan check takes the kit's LEFs and the slice's LEF from
  ``build/`` by default, and make does not pass ``$(BUILD)`` to it, so a run
  in another build folder reads those views from ``build/``.
