Power and IR drop of the slice
==============================

The routed slice built at commit afd0022 (scan chains stitched, 809 or 810 flops a chain) was run
through ``signoff run signoff/cqi_slice.toml --only power,ir -j 2`` in both workloads, the ``func``
variant into ``build/signoff/power_slice`` and ``-D variant=shift`` into
``build/signoff/power_slice_shift``. The first runs of each variant used the routed slice of 661b63e.
Power is taken at the typical corner (0.7 V) from the bench's activity in the slice ``dut.u_slice_7``,
and the drop is solved over the slice's 17 M6 pin shapes of each net.

Cause
-----

The kit's fakeram Liberty charges every macro about 3 mW of clock energy and leakage, to which
``power.macro_mw`` adds, so the first configuration would have counted each SRAM twice. A
``power.macro_mw`` value also cannot come from a ``[vars]`` entry, because an expanded variable is a
string and the power check takes only numbers. Each variant's ``[power]`` table therefore stands in
a file of its own under ``signoff/power/``, which the configuration includes by ``$variant``.

The first shift run gave 3.1 mW, and its activity showed no shift clock at the slice:

.. code-block:: text

   SIGNOFF clock scan_clk 0.000000 0
   note: no period was compared at scan_clk: these clocks stand still in the workload or start inside the block

The bench drove the four shift clocks as bits of one vector from inside its procedures class, and the
simulator never passed those bit writes on to the ports that parts of the vector drive. The same held
for single ``scan_in`` bits.

Fix
---

* ``make power-libs`` writes copies of the four SRAM Liberty files without ``internal_power``,
  ``leakage_power`` and ``cell_leakage_power`` into ``build/power_libs/``, and both configurations
  name them as the SRAMs' ``lib``. OpenSTA reads the same timing arc sets from each copy as from the
  kit's file (404, 210, 116 and 100 of them), with the same edges and roles.
* The bench drives ``scan_clk0`` to ``scan_clk3`` as four scalars and writes ``scan_in`` whole. The
  rerun reports ``period/scan_clk``: 5 ns against the mode's 5 ns.

.. list-table:: Slice power and drop, typical corner
   :header-rows: 1

   * - run
     - power (mW)
     - SRAM (mW)
     - VDD drop
     - VSS drop
   * - ``func``, slice of 661b63e
     - 20.55
     - 5.50
     - 0.254% (1.78 mV)
     - 0.199% (1.40 mV)
   * - ``func``, slice of afd0022
     - 20.61
     - 5.50
     - 0.209% (1.46 mV)
     - 0.199% (1.40 mV)
   * - ``shift``, slice of 661b63e, no shift clock
     - 3.11
     - 0.40
     - 0.048%
     - 0.038%
   * - ``shift``, slice of afd0022
     - 8.47
     - 0.42
     - 0.046% (0.32 mV)
     - 0.038% (0.26 mV)

The limit is 0.3% at the simulated power. In the rebuilt slice the worst point of both nets is
``u_mi_map/u_ram`` at the east edge, the smallest macro (14.6 x 6.0 um) drawing a full 1.0 mW. The
``func`` window runs from the first ``START`` to the last report of the three jobs (3,431 to
167,264 ns). The ``shift`` window is 200 cycles after 1,200 cycles of fill (6,095 to 7,095 ns). In
the shift run the slice draws 2.26 mW in its flops, 4.50 mW in the logic behind them and 1.29 mW in
the clock tree.

Not checked
-----------

* The routed slice of afd0022 still had the RTL's tie and buffer on the old ``scan_out`` nets, which
  the written netlist joins to the ports, so ``scan_out`` read 0 and the bench counted no toggles at
  the chain ends in the shift window. The flops inside the chains still toggled, as the power shows.
  The stitching of 31776ab removes those cells, and the slice must be rebuilt and both runs repeated.
* The top has no routed database, so neither variant has run there. Only its configuration was
  validated, with ``power.sources`` from the M9 bump pins of its current grid.
* SRAM power is only the specification's figures, so every figure here is an estimate.
* The shift run's ``scan_out`` toggle count is not yet seen on a netlist with working chain ends.
