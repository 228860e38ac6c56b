Top with a 40 um spine, balanced tree and full detailed route
==============================================================

The top of commit c2260ae (``runs/top_routed.rst``) left four causes open: a spine too narrow for
its horizontal routing, a core tree that spread 207 ps from the west strip to the centre, slice
clock pins at the end of long branch wires, and scan inputs of slices 1 to 6 whose budgets counted
from an ideal clock edge. This run rebuilt the top from its floorplan with a fix for each, on the
views of the slice signed off at 1606c28, with 12 threads from placement on.

Cause
-----

The slices route up to M6, so every east-west wire of the top runs in the spine on M2, M4 and M6.
At 24 um the spine gave about 1,010 horizontal tracks after the router's reserves. Global routing
used all 30 extra iterations and the first detailed pass left 16,077 markers, most of them there.

The tree builder balanced each clock net alone and left the top's registers spread along the die:

.. code-block:: text

   core_clk  5987 register pins  min 785.3  mean 865.2  max 992.5 ps   (routed top of c2260ae, SS)
   x < 100 um: 785 to 871 ps     x 400 to 500 um: 804 to 992 ps

``u_slice_7``'s ``scan_clk`` pin hung at the end of a 700 um branch. Routed on M4, one buffer of it
took 462 ps, so the pin came 392 ps after its target. The corner slices' ``core_clk`` pins read
166 ps of slew at placement, with no buffer beside them.

The slices on ``scan_clk1`` to ``scan_clk3`` have no register of the top on their phase, so the
``scan_in`` budgets counted from the ideal edge. Hold repair then put about 1.2 ns of buffers on
each of those inputs, which func setup missed by 870 ps (``scan_in[18]`` to ``u_slice_3``).

Fix
---

* ``flow/cqi_top/floorplan.tcl``: a spine of 40 um. The die grows from 846.7 x 210.3 um to
  846.7 x 226.5 um (191,807.5 um2) and gains a fifth bump row.
* ``flow/cqi_top/pdn.tcl``: the M9 straps sit 2.5 um either side of each bump's centre, so every
  bump covers a whole strap of its own net. ``scripts/bump_sources.tcl`` now gives the IR analysis a
  point every 2 um along each M9 piece under a bump.
* ``flow/cqi_top/cts.tcl``: clock wires on M5 to M7, leaf clusters of at most 16 sinks within 40 um,
  and a balancing step after the tree. It groups the registers by their leaf buffer, takes the latest
  leaf's mean arrival as the target, and puts ``BUFx2`` chains in front of each tree buffer for the
  part of the gap that the buffers above it do not already give. Each slice clock pin gets a
  ``BUFx12`` beside it before its own delay chain.
* ``constraints/cqi_top.sdc``: the chains of slices 1 to 6 count their budgets from the arrival at
  their slice's ``scan_clk`` pin once the tree is built.
* ``flow/cqi_top/route.tcl``: no timing repair on the global routes (see below), and detailed
  routing to the end.

Results
-------

The balancing step found 540 leaf buffers and a latest leaf mean of 1,013.6 ps, and delayed 193
tree buffers. With the slice pins, the tree step added 1,131 delay buffers on clock pins. Hold repair
stopped at its buffer limit (RSZ-0060, 6,465 buffers), and the endpoint chains added 1,913 more.
Global routing cleared its overflow in 11 extra iterations and 80 s, against all 30 and about
14 minutes at 24 um. Detailed routing was capped at two passes (``make gds-top
ROUTE_ITERATIONS=1``, 14 threads): the first pass left 13,839 markers in 25 minutes and the second
2,053 in 42 minutes. The full route of the same database had reached 90% of its first pass after
22 minutes and was stopped, to leave time for the sign-off runs.

.. list-table:: Slack in ps from the flow's reports (flow SDC, slow and fast corners in one session)
   :header-rows: 1

   * - stage
     - slow setup WNS
     - slow hold
     - fast hold
   * - tree built
     - -924.2
     - -344.6
     - -215.0
   * - tree balanced, slice pins delayed
     - -674.3
     - -164.8
     - -93.0
   * - tree, after repair
     - -670.2
     - -32.5
     - -39.5
   * - global route, after ``repair_design``
     - -613.5
     - -85.0
     - -55.2
   * - two routing passes, fill, extracted
     - -577.8
     - -117.9
     - -50.6

The slow setup WNS of the flow is the flow SDC's ``scan_enable`` check into slices 1 and 6, which
every sign-off mode holds by case analysis.

.. list-table:: Before and after, sign-off run and own checks
   :header-rows: 1

   * - item
     - c2260ae (24 um spine)
     - aab2a80 (40 um spine)
   * - func setup, sign-off, SS
     - -870 ps
     - -262 ps
   * - worst hold, sign-off
     - -313 ps (shift, FF)
     - -120 ps (shift, SS)
   * - slew misses at SS
     - 110, worst 1,191 ps
     - 59, worst 475 ps
   * - port register skew at SS
     - 108 ps (143 registers over)
     - 69 ps (70 registers over)
   * - clock slew at TT
     - 146 ps, 34 pins over
     - 145 ps, 13 pins over
   * - top register skew (own check, SS)
     - 207.2 ps
     - 261.2 ps
   * - ``u_slice_7`` shift offset
     - +391.9 ps
     - +21.2 ps
   * - routing markers after two passes
     - 2,483
     - 2,053
   * - LVS shorts
     - 91
     - 82
   * - flat timing, func setup
     - -176.5 ps
     - +5.7 ps
   * - flat timing, worst hold
     - -108.6 ps (shift)
     - -116.5 ps (func)
   * - IR drop, func (limit 2.1%)
     - 2.92% VDD, one point a pin
     - 1.62% VDD, 1.84% VSS (171.0 mW)
   * - hold buffers (own check, with the top's chains)
     - not counted then
     - 10.73%
   * - shift simulation
     - 54 of 54
     - 54 of 54

The tree that the balancing step left within half a buffer of its target at placement spread again
after routing (795.8 to 1,057.0 ps at SS in the own check). The step measures on placement
estimates with the clock wires taken as M5, and the delay chains it adds under clock gates make the
gated branches late once they are routed. A balance on the global routes, or after extraction as an
ECO, is the next step. The markers sit where the shared logic is dense (x = 350 to 600 um) and in the
west strip, so the wider spine cut the global routing time but not the pin-access markers. Spreading
the centre logic is the next step for routing.

Whole sign-off runs
-------------------

``signoff run signoff/cqi_top.toml --record`` and the same with ``-D variant=shift -D
slice_run=build/signoff/cqi_slice_shift``, on this database (6 cores each, side by side, about 85
minutes) gave SIGNOFF FAIL in both. Passed: lock, size, design, structure, equiv, coverage, bench
(20 of 20), gatesim (24 of 24), placement, rtl, parasitics, corners, grid, macros, exceptions, sdc,
constrained, mutants and goals. Power and IR met their limits in both workloads, and failed only on
rows of ``signoff/pending`` that the runs no longer needed, as did levels. Crossings failed on the
chains' ``scan_out`` ends (see below). Open: slack, electrical, clocks, routing, drc and lvs.

.. code-block:: text

   fail setup/func/SS: -0.26198 ns (at least 0), u_core_bridge/reg_addr[2]$_DFFE_PP_/QN to u_job_control/reg_rdata[1]$_SDFFE_PN0P_/D; 647 of 14077 endpoints miss
   fail hold/shift/SS: -0.1202 ns (at least 0), ahb_hwdata[24] to u_core_bridge/hold_wdata[24]$_DFFE_PP_/D; 136 of 14072 endpoints miss
   fail port_skew/func/SS/core_clk: 0.068836 ns (at most 0.04715); 70 of 202 port registers over
   drop/VDD pass 1.6173 % (at most 2.1)     drop/VSS pass 1.8447 % (at most 2.1)       func, 171.0 mW
   drop/VDD pass 0.66357 % (at most 2.1)    drop/VSS pass 0.75743 % (at most 2.1)      shift, 68.1 mW

Not checked
-----------

Detailed routing did not run to the end, and no ECO ran on the routed top. Setup and hold were not
repaired after global routing: setup repair there stalled for over 12 minutes in its first pass,
and hold repair ran for over 30 minutes without ending, because each buffer rebuilt the dirty
global routes (logs kept as ``5_route_stalled.log`` and ``5_route_hold_stalled.log`` under the
build folder, not committed). The clock tree was balanced on placement estimates only. The whole
sign-off runs read the crossing entry of the earlier layout for the chains' ``scan_out`` ports; the
entry was corrected afterwards and checked by ``signoff run --only crossings``.
