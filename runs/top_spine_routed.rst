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

RESULTS

Not checked
-----------

NOTCHECKED
