Slice port budgets
==================

Every port of ``lattice_slice`` is registered on both sides of the boundary.
A trial bit leaves a register in the top's spine and enters a register in the
slice, and a root bit goes the other way, so each crossing is a path from one
flop to the next with exactly one period. We split that period between the two
levels and give the slice its part as port delays in its own constraints.

The cycle
---------

At 937 ps, less the 28 ps of setup uncertainty, a crossing path has 909 ps from
the launching clock edge to the capturing one. Both levels time it with 5%
derates, and each side's part holds:

- on the launching side, the register's clock-to-output and its wire to the
  slice's pin (a port buffer at the slice);
- on the capturing side, the wire from the pin to the register and the
  register's setup time;
- the difference between the top's clock tree and the slice's, since the top's
  tree is balanced against the slice's insertion delay but not exactly.

The split
---------

The slice's pins stand at the corner of its south edge nearest the centre
column, and its port registers can be placed right behind them. The top's
boundary registers sit in the south band, but the trial and root wires of
``u_slice0`` and ``u_slice3`` first run along the plain channel beside them, and
the top's share also has to cover the skew between the two trees. We therefore
give the top 60% of the period and the slice 40%:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay (max)
     - Outside delay (min)
     - Slice's own part
   * - ``trial_valid``, ``trial_slot``, ``trial_data``, ``core_rst_n``
     - 0.60 T = 562 ps (input)
     - 0
     - 375 ps, pin to register setup
   * - ``root_valid``, ``root_slot``, ``root_value``
     - 0.60 T = 562 ps (output)
     - 0
     - 375 ps, clock to pin
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 0.60 T
     - 0
     - as above, in both modes

The two parts add up to one period, so a crossing that meets both budgets
meets the flat check as well. The delays count from the mean clock arrival at
the slice's registers (``at_mean_arrival``), so the slice's own insertion delay
is not charged to either side. The minimum outside delay is zero: the slice
holds its own hold time at its pins, and the top's clock-to-output adds
margin.

``core_rst_n`` is launched by the spine's slice reset register, one flop per
slice loaded from the top's synchronized core reset. In the slice it is taken
by the port registers (the trial valid flop, the trial port's clock gate and
the root registers) and by one register whose output resets the rest of the
slice, so its 375 ps carry only its wire to those registers. The reset tree
of the rest of the slice starts at that register and has a cycle of its own.

At the top, the slice's timing view carries the slice's part of each
crossing, so the top is held to the same split when it times its own side.

Shift mode
----------

In shift mode the clock is 10 ns and the same shares apply, which leaves
several nanoseconds on each side.
