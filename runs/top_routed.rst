Top repeaters, clock balance and routing
========================================

The top of commit afd0022, with its own placement, tree and routing scripts in ``flow/cqi_top/``,
was taken from the floorplan to GDS on the views of the routed slice with stitched scan chains.
The slow view gives the slice's ``core_clk`` an insertion delay of 252.2 ps and its ``scan_clk``
282.7 ps, midway between the early and late clock tree paths.

Cause
-----

The last run stopped in repair after global routing for three reasons. The broadcast buses left
the spine on one buffer a bit and crossed the die unbuffered (747 ps of wire into ``u_slice_4``).
The shift phases ``scan_clk1`` to ``scan_clk3`` reached their slices about 450 ps ahead of
``scan_clk0`` at the top's registers, because the tree builder balances one clock net at a time.
And the builder cloned the clock mux gate, which it does for any clock gate whose sinks lie far
apart. The clone's name escapes the flow SDC's ``set_disable_inferred_clock_gating``, so it added
a gating check on ``scan_enable``:

.. code-block:: text

   Startpoint: scan_enable (input port clocked by scan_clk0)
   Endpoint: clone_1_u_core_clock_mux/_3_
             (rising clock gating-check end-point clocked by scan_clk0)
                               -1569.6   slack (VIOLATED)

Fix
---

* ``flow/cqi_top/global_place.tcl`` runs after global placement and chain stitching. It removes
  the buffers between each top driver and the slice pins (880 buffers), then gives every net into
  two or more slices a chain of repeaters along the spine's centre line: one at each column's pin
  position, driving the north and south slice, and one between columns, so that no leg is longer
  than 105 um. 203 nets took 1,476 repeaters (``BUFx6f`` LVT).
* The tree step holds the four clock mux cells ``FIRM`` while the tree is built, since the builder
  clones no fixed cell, and ``dont_touch`` for repair.
* After the tree, the step measures clock arrivals at the slow corner and puts ``BUFx2`` chains in
  front of clock pins: on the shift input of ``u_fab_clock_mux``, to bring the bus registers'
  ``scan_clk0`` arrival (402.4 ps) to the core registers' (761.7 ps), and on every slice clock pin,
  to bring the slice's registers to the top's mean. That took 100 buffers.
* Hold repair stops at its buffer limit (RSZ-0060) and is caught. The endpoints it leaves, which it
  cannot mend without taking setup from the driver's other loads, get a chain at their own pin
  (``flow/cqi_top/hold.tcl``).

Arrivals at the slow corner with placement parasitics, from a session with that corner alone:

.. list-table:: Clock arrival in ps, after the tree
   :header-rows: 1

   * - clock
     - top registers, min / mean / max
     - slice clock pins
     - slice registers (pin plus insertion)
   * - ``core_clk`` (``func``)
     - 777.9 / 853.1 / 998.6
     - 598.8 to 638.8
     - 851 to 891
   * - ``scan_clk0`` to ``scan_clk3`` (``shift``)
     - 737.5 / 771.8 / 902.8
     - 473.5 to 492.1
     - 756 to 775

Results
-------

.. list-table:: Slack in ps, flow-mode SDC, two corners in one session
   :header-rows: 1

   * - stage
     - slow setup WNS
     - slow setup TNS
     - slow hold
     - fast setup
     - fast hold
   * - placement (slow corner alone)
     - -518.7
     - -1,034.8
     - 12.3
     -
     -
   * - tree built
     - -918.3
     - -4,020.6
     - -337.4
     - -120.8
     - -207.5
   * - clock pins delayed
     - -604.4
     - -3,394.3
     - -613.4
     - 35.2
     - -317.5
   * - tree, after repair
     - -599.6
     - -2,712.3
     - 8.9
     - 39.1
     - -14.7
   * - global route
     - -1,588.8
     - -320,202.4
     - -378.2
     - -1,178.3
     - -422.2
   * - global route, after ``repair_design``
     - -612.9
     - -99,860.9
     - -333.3
     - -174.4
     - -391.4
   * - two routing passes, fill, extracted
     - -572.8
     - -104,825.0
     - -230.0
     - -145.9
     - -313.2

After the tree every endpoint but two groups meets at the slow corner. ``scan_enable`` into slices
1 and 6 misses by about 600 ps, because the new slice view asks for a setup time of 1,245 ps at that
pin and the flow SDC checks it against the next phase edge, 1,250 ps after ``scan_clk0``. Every
sign-off mode holds ``scan_enable`` by case analysis, so this miss belongs to the flow SDC alone.
The ``ce_data`` port registers miss setup by up to 36.1 ps and fast hold by up to 14.7 ps: the
budgets count from the mean arrival, and those registers lie on the early side of a tree whose top
registers spread over 221 ps.

Global routing needed all 30 extra iterations and 14 minutes to clear its overflow in the spine,
and the wires it chose are long. After ``repair_design`` on them, the worst setup path in the core
runs from ``u_core_bridge/reg_valid`` to ``u_job_control/curve_write_address`` (-612.5 ps), and
the worst hold paths enter ``u_slice_7`` (-391.4 ps at the fast corner). Setup and hold were not
repaired on the global routes. In the last run that repair made setup worse and did not converge,
and here the estimate gave some leaf clock nets 3 to 6 ns of slew at their registers.

Detailed routing was capped at two passes (``ROUTE_ITERATIONS=1``). The first full attempt left
16,077 markers after its first pass (18 minutes on 8 threads) and had reached only 30% of its
second pass 8 minutes later, so it was stopped. The layout of this run is therefore not clean.

On the extracted wires the worst setup path is still ``u_core_bridge/reg_valid`` to
``u_job_control/curve_write_address`` (-572.8 ps slow, -145.9 ps fast), a net that global routing
sent far round the congested spine. The worst hold paths end at ``u_slice_7`` in ``shift`` timing,
where routing made the slice's ``scan_clk`` late against the top's registers:

.. code-block:: text

   Endpoint: u_slice_7 (rising edge-triggered flip-flop clocked by scan_clk0)
                         444.1  444.1   clock network delay (propagated)
                                537.6   data arrival time
                         727.8  727.8   clock network delay (propagated)
                         121.0  850.8   library hold time
                               -313.2   slack (VIOLATED)

.. list-table:: Layout
   :header-rows: 1

   * - item
     - figure
   * - standard cells (without taps and fill)
     - 41,293 cells, 5,713.3 um2, SLVT 9.9% of cells
   * - hold buffers
     - 7,125 cells, 520.5 um2 (9.1% of the cell area)
   * - broadcast repeaters
     - 1,476 cells, 216.1 um2
   * - clock tree
     - 1,285 buffers, 100 delay buffers on clock pins
   * - global route
     - 591,613 um, no overflow after 30 extra iterations
   * - detailed route markers
     - 2,483 (980 EOL keep-out, 538 spacing, 215 shorts)

.. list-table:: Run times, 8 threads from the tree on
   :header-rows: 1

   * - stage
     - time
   * - floorplan, grid, scan swap
     - 1 min 40 s
   * - placement (4 threads)
     - 5 min
   * - tree, balance, repair
     - 14 min
   * - global route and ``repair_design``
     - 17 min
   * - detailed route, two passes
     - 48 min
   * - fill, extraction, GDS
     - 7 min

Not checked
-----------

No sign-off run, DRC deck, LVS or IR analysis ran on the top. The layout has 2,483 routing markers.
The top was placed with the stitching script as it stood before it removed the buffer that drove
each old ``scan_out`` net, so the written netlist still carries those dead nets. The ``scan_in``
ports of slices 1 to 6 miss hold by up to 613 ps before repair because their budgets have no
reference pin (``scan_clk1`` to ``scan_clk3`` reach no top register), and hold repair put delay
buffers on them. The ``scan_enable`` miss of the flow SDC was not repaired.

Whole sign-off run
------------------

``signoff run signoff/cqi_top.toml`` on this database (commit c2260ae, 4 cores, 6,245 s) gave SIGNOFF
FAIL. Passed: lock, size, design, placement, equiv, grid, parasitics, corners, coverage, bench
(20 of 20), exceptions, sdc, constrained, macros, gatesim (24 of 24), rtl, mutants and goals. Failed
or open: structure (the lockup latch, ignored inputs and zero report bits, listed afterwards and
passed in a run of structure and crossings alone), clocks, electrical, slack, routing, drc, lvs
(91 shorts), and power, ir and levels, which found no slice report because a slice run had emptied
its folder at the time. The figures and causes stand in ``signoff/pending``.

.. code-block:: text

   fail setup/func/SS: -0.87036 ns (at least 0), scan_in[18] to u_slice_3/scan_in[0]; 981 of 14076 endpoints miss
   fail hold/shift/FF: -0.31281 ns (at least 0), u_job_control/job_half$_SDFF_PN0_/QN to u_slice_7/job_half
   fail port_skew/func/SS/core_clk: 0.10835 ns (at most 0.04715); 143 of 203 port registers over
