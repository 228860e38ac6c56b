Slice with scan chains, routed, and its hold ECO
================================================

The slice was placed again at commit afd0022 with its six scan chains stitched after global
placement, then taken through the clock tree, routing, an ECO stage and fill on 8 threads
(``make gds-slice final-views-slice``). The RTL and synthesis are those of commit e79ab89.

Stitching
---------

``flow/scripts/scan_stitch.tcl`` found one clock root for all 4,858 scan flops, so the slice has no
lockup latch:

.. code-block:: text

   Clock root u_clock_mux/_4_: 4858 scan flops
   Chain 0: scan_in[0] to scan_out[0], 809 flops
   Chain 5: scan_in[5] to scan_out[5], 810 flops
   Stitched 6 chains of 4858 flops with 0 lockup latches

The first build left the buffer and tie that drive ``scan_out`` low in the RTL on a net that kept
the port's name. ``write_verilog`` then gave each ``scan_out`` port two drivers, and sign-off's
structure check failed on them (``6 nets with drivers that can fight ... scan_out[0]``). The stitch
now removes a port's old net together with the buffers and ties that drive only it, and the slice was
placed and routed again. The same run showed a top lockup latch resized to ``DLLx2`` by placement
repair, so lockups are now marked dont_touch.

Hold ECO
--------

The routed slice missed hold at the fast corner on ``ce_data`` inputs, whose minimum input delay is
0 from the mean clock arrival while their port registers are clocked 23 ps later. Sign-off's slack
check on that database:

.. code-block:: text

   fail hold/shift/FF: -0.005062 ns (at least 0), ce_data[9] to u_ce_store/link_data[9]$_DFF_P_/D;
        3 of 10017 endpoints miss

``flow/scripts/eco.tcl`` reads the routed database with its extracted wires, inserts hold buffers
with an 8 ps margin (13 cells, RSZ-0064 on one endpoint), and routes again. The first version rerouted
only the 24 touched nets over the kept wires, and the detailed router stopped with a segmentation
fault after ``checkConnectivity break`` on many nets that the repair had not touched. The stage now
drops every signal wire and routes all nets again along their guides, which took 25 minutes:

.. code-block:: text

   Number of violations = 13837, 1576, 1076, 15, 0

.. list-table:: Slack in ps, flow-mode SDC (hold at the fast corner)
   :header-rows: 1

   * - stage
     - slow setup WNS
     - slow hold
     - fast hold
   * - placement
     - -4.4
     - 7.9
     -
   * - clock tree
     - -0.8
     - 19.0
     - 8.9
   * - global route, repaired
     - -20.9
     - 12.8
     - 1.9
   * - detailed route, extracted
     - 4.8
     - 0.6
     - -3.6
   * - ECO, routed again, extracted
     - 5.7
     - 13.3
     - 6.9

The final slice has 61,959 cells (7,700.6 um2), 20.4% SLVT and 2,658 hold buffers (2.52% of cell
area), by ``make check-vt-share check-hold-buffers``. Global routing had no overflow (M2 50%, M3 41%).

Not checked here
----------------

The sign-off figures of this database are in ``runs/runs.csv`` and the README, from the whole run
that followed. The flow's own figures above use the flow-mode SDC, not the three sign-off modes.
