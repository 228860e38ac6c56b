Second repair on the routed top: the ECO's own routes extracted
================================================================

The top of ``runs/top_stitch_eco.rst`` (flow of 8b27b34, whole sign-off runs on 77627b4) passed
27 checks in each workload and failed on slack and electrical only: setup -33.8 ps at SS in func
and capture, hold -65.0 ps at SS in shift on ``scan_in[25]`` into ``u_slice_4/scan_in[1]``, and 12
pins over the 320 ps slew limit. This record covers the stage added after the ECO,
``flow/cqi_top/mend.tcl`` (``make mend-top``, database ``5_mend``; the finish now starts from it).

What the ECO's routes showed
----------------------------

The stage first extracts the ECO's routed database and times the sign-off modes on it. That view
equals the sign-off runs exactly (setup -33.8 ps, TNS -889.5 ps; shift hold -65.0 ps at SS,
-17.4 ps at FF). Read from it and from the database:

* Setup: the worst paths end at ``u_job_control/reg_rdata[*]`` and at the accumulators
  ``u_mi_combine/g_subband[10|12|4].g_modulation[*].sum[*]``. On the second kind the launch register
  ``u_mi_combine/word_address[0]`` takes its clock at 657.8 ps and the capture registers at
  547.8 ps (SS, with the 5% derate), and the two taps part at the trunk's root, so only 38.4 ps
  come back as reconvergence pessimism. The data path is 831 ps of logic and fan-out buffers.
* Slew: every pin over the limit is the input of a long-wire repeater in a channel between two
  slices, on a net that runs along the die's south edge over a slice to the next channel, for
  example ``net19263`` from ``wire19275`` at (630, 2) um to ``wire18718`` at (425, 3) um: 204 um of
  M2, 6.4 kOhm and 36 fF, 487 ps of slew. These are scan-in and scan-out nets between the slices'
  pins and the scan ports at the south edge. No repeater can sit between two channels, so repair
  put its new repeaters beside the old ones at the channel's foot (for example ``wire19275`` next
  to ``wire18719``). The placement estimate of such a net has the same resistance and capacitance
  per micron as its extracted wire, yet reads about 260 ps of slew against the extracted 487 ps,
  so repair on estimates does not split it either.
* Hold: the ``scan_in[25]`` path holds two hold buffers and ``wire2058``, which drives 51.8 fF to the
  slice pin (380 ps of slew there). Its input delay counts from the slice's own ``scan_clk``
  arrival, whose early and late values differ by 42 ps under the derate.

First run (flow of 2d0f93b)
---------------------------

Repair on the extracted wires, with placement estimates only for the nets that repair changes:
slew and capacitance with 15% and 10% margins (20 buffers), setup with a 12 ps margin (147 cells
resized, 17 buffers), hold with a 10 ps margin (386 buffers), then every signal net routed again
along its guides (0 markers, 37 min at 12 threads). Own extraction of the new routes:

.. list-table::
   :header-rows: 1

   * - view
     - func setup SS
     - shift hold SS
     - shift hold FF
     - slew pins
   * - ECO's routes (equals the sign-off runs on 77627b4)
     - -33.8 ps (TNS -889.5)
     - -65.0 ps
     - -17.4 ps
     - 12
   * - repair's own view before routing
     - -8.4 ps (TNS -25.4)
     - +18.6 ps
     - +10.0 ps
     - 0
   * - new routes, extracted
     - -16.5 ps (TNS -523.1)
     - -20.1 ps
     - +0.4 ps
     - 14

Setup repair stopped at -8.4 ps on the accumulators; the useful-skew step refused every register
because it read the hold slack of all inputs, which on an accumulator is the short path from its
own output back to its D pin, a path that a clock delay moves at both ends.

Fixes (flow of the commit after 2d0f93b)
----------------------------------------

* Detours through the spine: a two-pin net between two cells that both sit outside the spine's
  height and more than 60 um apart crosses a slice. Both of its cells move to the spine's edge in
  their own channels, and a repeater of the driver's kind goes halfway along, so the net runs
  along the spine and the nets before and after it run up and down the channels. The moved cells'
  nets lose their extracted wires in the repair's view (``flow/cqi_top/spef_drop.py`` copies the
  SPEF without them, and fails on a listed net that the SPEF lacks; seen failing on a made-up
  name) and are estimated from the placement. 19 nets, 38 cells, 19 repeaters.
* Useful skew: a register that ends a path under the 12 ps margin takes a ``BUFx2`` at its clock
  pin when its outputs keep 12 ps of setup slack after 40 ps more clock delay and its D pin keeps
  8 ps of hold slack after 25 ps, counting only paths from other registers (a path from the
  register to its own D moves at both ends). 78 accumulator registers took one each, and every
  listed path then met by 12.1 ps in the repair's view. After these insertions OpenSTA's
  incremental worst slack read -1,169 ps while every listed path met; the stage now times again
  from scratch after them.
* Slice inputs: each slice input pin under 35 ps of hold slack gets ``BUFx2`` cells within its setup
  slack, in front of the buffer that drives the pin. Placed at the pin itself, on a run of this
  stage that was stopped, they read 1,092 ps of slew at their inputs, because the new load is not
  in the extracted wire's network.

Run with the fixes (flow of 09e0056)
------------------------------------

Command: ``make gds-top FLOW_THREADS=12``; the ECO's database of 8b27b34 was kept, so only the new
stage and the finish ran (55 min and 8 min). Repair: slew 7 buffers, setup 147 cells resized and
17 buffers, 78 useful-skew buffers, hold 410 buffers and 36 in front of slice inputs; 689 cells
added or changed in all. Every signal net was routed again along its guides: 0 markers, 31 min
48 s at 12 threads (peak 19.1 GB).

.. list-table::
   :header-rows: 1

   * - view
     - func setup SS
     - shift hold SS
     - shift hold FF
     - slew pins
   * - ECO's routes
     - -33.8 ps (TNS -889.5)
     - -65.0 ps
     - -17.4 ps
     - 12
   * - after setup repair
     - -8.4 ps
     - -65.0 ps
     - -17.4 ps
     - 0
   * - after the useful skew
     - +12.1 ps
     - -65.0 ps
     - -17.4 ps
     - 0
   * - repair's own view before routing
     - +2.9 ps
     - +18.6 ps
     - +10.0 ps
     - 0
   * - new routes, extracted
     - -11.4 ps (TNS -303.3)
     - -20.2 ps
     - +4.9 ps
     - 0

What is left, read from the new routes:

* Setup: the worst paths still start at ``u_mi_combine/word_address[0]`` and end at accumulators,
  now those of ``g_subband[4]`` (-11.4 ps at ``g_subband[4].g_modulation[2].sum[14]``), which the
  repair's view had above the 12 ps margin. Hold repair took the setup margin from 12.1 ps to
  2.9 ps, and the new routes took about 14 ps more.
* Hold: ``scan_in[25]`` into ``u_slice_4/scan_in[1]`` again (-20.2 ps at SS, met at FF). The repair's
  view had this pin above 35 ps, so the slice-input step left it alone, and hold repair put two
  buffers on it (``hold19388``, ``hold19389``); the routed path reads 217 ps of data delay against
  42 ps of derate on the slice's clock and 186.7 ps of the view's hold time. Why the repair's view
  read it at least 55 ps better than the routes was not found in this session.

Whole sign-off runs (tree of 09e0056)
-------------------------------------

Commands: ``signoff run signoff/cqi_top.toml -j 6 --record`` and ``signoff run signoff/cqi_top.toml
-D variant=shift -D slice_run=build/signoff/cqi_slice_shift --out build/signoff/cqi_top_shift -j 6
--record``, side by side (73 minutes each). Both runs started in the 70 s before commit 09e0056 was
written, on the same file contents.

* 27 checks pass in each: DRC (391 of 1,955 windows), LVS, routing, crossings, clocks (port-register
  skew 19.7 ps at SS against 47.2 ps), power (171.2 mW func, 68.1 mW shift), IR (func 1.62% VDD,
  1.85% VSS; shift 0.66%, 0.76%), gate-level simulation 24 of 24, equivalence, structure, mutants.
* Electrical: every item passes (no pin over the slew limit, worst ``wire11478/A`` at 281.4 ps; no
  capacitance miss). The check still reads FAIL, because its pending row had nothing left under it;
  the row is removed.
* Slack, open: setup -11.4 ps at SS in func and capture (57 endpoints, -305.4 ps in all), hold
  -20.2 ps at SS and -5.2 ps at TT in shift, met at FF; func hold met at every corner (+4.6 ps at
  FF). Sign-off reads the same figures as the stage's own extraction of its routes.
* Both verdicts: SIGNOFF FAIL, on the electrical check's stale pending row only, with slack open.
* The own checks on these databases: chains pass (top 1,014 to 1,018 flops, 2 lockups), hold
  buffers 9.29% of the top's cell area (7,340), SLVT share top 15.5% and block 20.0%.
* Clock trees (``make check-clock-tree`` on the routed top of 09e0056): pass at both levels in every
  mode; top ``core_clk`` 49.1 ps at SS (589.1 to 638.2 ps, mean 615.4 ps) and 39.3 ps at FF,
  ``scan_clk0`` 62.0 and 79.7 ps, ``fab_clk`` 52.9 and 33.4 ps; slices 5.0 to 23.4 ps after the
  top's mean in func at SS. The 78 clock-pin buffers did not widen the top's spread (49.6 ps before).
* Shift simulation (``make shift-sim`` on these netlists): 54 of 54 chains pass with the
  tester-sequence monitor (1,077 s).
