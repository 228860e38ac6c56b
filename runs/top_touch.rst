Last repairs on the routed top: the view built again after each step
======================================================================

The second repair stage (``runs/top_mend.rst``, flow of 09e0056) left setup at -11.4 ps at SS in
func and capture and hold at -20.2 ps at SS in shift on ``scan_in[25]`` into ``u_slice_4/scan_in[1]``
(whole sign-off runs on the tree of 09e0056). This record covers the two stages added after it:
``flow/cqi_top/touch.tcl`` (``make touch-top``, database ``5_touch``) and
``flow/cqi_top/retouch.tcl`` (``make retouch-top``, database ``5_retouch``; the finish starts from
it). Both share ``flow/cqi_top/skew.tcl`` (useful skew and slice-input hold delay, the procedures
of the second repair stage).

Cause read from the second repair stage
---------------------------------------

Its view before routing read the ``scan_in[25]`` path at +18.6 ps or better, although hold repair had
only put two buffers (about 50 ps) on a path that read -65 ps. The routed path's last net is
``net2057``, from ``wire2058`` at (422, 4) um to the slice pin at (114, 93) um: 304 um of M6 and
92 um of M5, 51.1 fF, 381 ps of slew at the pin, where the slice's view asks 186.7 ps of hold
time. The likely cause is that the repair commands estimate again from the placement each net
whose cells they try to change, and keep that estimate when they take the change back, so that after
repair the view no longer holds the extracted wire of such a net. The new stages therefore build
their view again after each step: every net of a new cell, and every net that lost a pin, takes
the placement estimate; every other net, resized cells' nets among them, keeps its extracted wire
(``spef_drop.py`` writes the SPEF without the changed nets). The stage reports the view both as the
repair leaves it and built again: after the first pass's hold repair the two read shift hold
22.8 ps and 20.5 ps at SS, 12.0 ps and 6.7 ps at FF, and func hold 4.1 ps and 3.3 ps at FF.

First pass (``make touch-top FLOW_THREADS=12``, flow of 2fef148)
---------------------------------------------------------------

Three runs of the stage stopped before the one recorded here:

* the first in setup repair's rebuffering (RSZ-0074: no tree from the global routes for the QN net
  of ``u_mi_combine/word_address[0]``, route to 1 of 2 pins); setup repair now runs without
  rebuffering;
* the second was stopped in its hold repair: it estimated the nets of resized cells as well, and the estimate
  of ``net2042``, from the upsized repeater ``wire2043`` at (422, 7) um to ``u_slice_0/scan_in[2]``
  at (114, 133) um, read 1,687 ps of slew and 559 ps of wire delay. The extracted wire reads the
  same (434 um of M4 and M3, 91.6 fF): the scan inputs enter at the middle of the south edge and
  run to every slice from a repeater there, and the slice view gives its pins no slew limit, so
  no repair splits them. With resized cells keeping their wires this path was the worst left
  after setup repair (-2.5 ps in func);
* the third was stopped in its useful-skew step, to add ``split_slice_feeds``: a two-pin net from a cell to a slice
  pin, longer than 250 um, that ends a setup path under the margin takes a ``BUFx12f`` halfway on
  the spine's side of the pin (one net: ``net2042``).

The recorded run took 57 min (detailed route 35 min 52 s, 0 markers, peak 21.5 GB). Setup repair
resized 235 cells (156 of them to another threshold voltage), swapped pins on 53 and cloned 7;
75 registers took a clock-pin buffer; hold repair inserted 438 buffers, delay chains 50 more and
18 in front of slice inputs; 773 cells were added or changed.

.. list-table:: Slack of the stage's own view, ps (SS unless named)
   :header-rows: 1

   * - step
     - func setup (TNS)
     - func hold FF
     - shift hold SS
     - shift hold FF
   * - second repair's routes, extracted
     - -11.4 (-308.2)
     - 4.1
     - -20.2
     - 4.9
   * - setup repair, view as repair leaves it
     - -2.5 (-2.5)
     - 4.1
     - -20.2
     - 4.9
   * - slice feed split, view built again
     - 6.8 (0.0)
     - 4.1
     - -20.2
     - 4.9
   * - useful skew
     - 13.9 (0.0)
     - 4.1
     - -20.2
     - 0.4
   * - hold repair, view built again
     - 13.9 (0.0)
     - 3.3
     - 20.5
     - 6.7
   * - delay chains and slice inputs (before routing)
     - 13.9 (0.0)
     - 2.5
     - 25.5
     - 8.9
   * - new routes, extracted
     - -19.7 (-151.1)
     - 3.9
     - 17.4
     - 6.3

Hold closed on the new routes in every mode. Setup did not: the worst path, from
``u_core_bridge/reg_addr[3]`` to ``u_job_control/reg_rdata[25]``, read +13.9 ps before routing and
-19.7 ps after, 31.6 ps of it at one stage (``u_job_control/place10274``, 86.6 ps to 118.2 ps, the
net behind ``place10275`` growing from 25.7 fF to 32.5 fF). The useful-skew step had refused this
register (17.1 ps of hold at D from other registers). The ``g_subband[4]`` accumulators read
-10.8 ps. One pin went over the slew limit: ``touch_slice_delay_120411/A``, 391.6 ps, a hold buffer
that ``slice_input_hold`` put in front of the new feed repeater, at the end of its 217 um input wire.

Second pass (``make retouch-top FLOW_THREADS=12``, flow of 3b84612)
-------------------------------------------------------------------

The same steps on the first pass's routes, with slew and capacitance repair first (15% and 10%
margins: 5 slew violations, 5 buffers), a 25 ps setup margin, rebuffering allowed (it ran to the
end this time: 39 buffers, 342 cells resized, 270 of them to another threshold voltage, pins
swapped on 115, one clone), and hold repair keeping 20 ps of setup slack. 142 registers took a
clock-pin buffer, hold repair inserted 99 buffers, delay chains 4 and slice inputs 6; 584 cells
were added or changed. The stage took 61 min (detailed route 37 min 4 s, 0 markers, peak 21.5 GB).

.. list-table:: Slack of the stage's own view, ps (SS unless named)
   :header-rows: 1

   * - step
     - func setup (TNS)
     - func hold FF
     - shift hold SS
     - shift hold FF
   * - first pass's routes, extracted
     - -19.7 (-151.1)
     - 4.2
     - 17.4
     - 6.3
   * - setup repair, view as repair leaves it
     - 5.5 (0.0)
     - 3.2
     - 17.4
     - 6.3
   * - setup repair, view built again
     - -11.7 (-11.7)
     - 3.1
     - 17.4
     - 6.3
   * - useful skew
     - -11.7 (-11.7)
     - 3.1
     - 11.2
     - -2.1
   * - hold repair, view as repair leaves it
     - -11.7 (-11.7)
     - 3.1
     - 25.9
     - 12.0
   * - hold repair, view built again
     - -11.7 (-11.7)
     - 3.1
     - 2.0
     - -4.4
   * - delay chains and slice inputs (before routing)
     - -11.7 (-11.7)
     - 3.1
     - 25.9
     - 9.8
   * - new routes, extracted
     - -12.3 (-39.7)
     - 1.6
     - 18.2
     - 6.9

The two readings of each repair differ by up to 17 ps of setup and 18 ps of hold, which is the gap
that the rebuilt view closes. The path that setup repair left, ``u_core_bridge/reg_addr[3]`` to
``u_job_control/reg_rdata[25]`` (-11.7 ps), goes through ``u_job_control/place10274``, now
``BUFx12f``, which still takes 111 ps to drive its 27.6 fF wire; the useful-skew step refused that
register and eight more of ``u_job_control/reg_rdata[*]`` and ``u_ce_link/port_data[4]`` for lack of
hold slack at D (12.3 to 31.5 ps from other registers, against the 35 ps that a buffer needs).
On the new routes hold is met in every mode and no pin is over the slew limit; setup misses by
-12.3 ps on ``u_mi_combine/word_address[0]`` to ``g_subband[12].g_modulation[0].sum[5]`` and by at
most 4.4 ps on a few of its neighbours (TNS -39.7 ps), accumulators that the useful-skew step had
delayed in this pass.

Not converging: a full reroute moves single paths by up to 34 ps (first pass: +13.9 ps before
routing and -19.7 ps after on the same path), and in the second pass the worst path after routing
was not among those under the 25 ps margin in the useful-skew step, because every signal
net is routed again. A reroute of only the changed nets over the kept wires was tried on the second repair's
database (three nets dropped): the detailed router read 71,514 markers at a tenth of its first
pass and 394,312 at a fifth, and the trial was stopped.

Whole sign-off runs (top of the flow of 3b84612, tree of 0ec6a6b)
-----------------------------------------------------------------

``make gds-top FLOW_THREADS=12`` (finish and GDS only; every earlier stage kept), then both whole
runs side by side at ``-j 6`` with ``--record`` (73 min). Each reads SIGNOFF OPEN: 28 checks pass,
slack is open, and nothing else fails.

* Slack: setup -12.3 ps at SS in func and capture (11 of 7,981 endpoints, -39.7 ps in all),
  ``u_mi_combine/word_address[0]`` to ``g_subband[12].g_modulation[0].sum[5]``, as the stage's own
  extraction read it. Hold passes everywhere: func and capture +31.4 ps SS, +14.1 ps TT, +3.4 ps
  FF; shift +18.2 ps SS, +11.0 ps TT, +6.9 ps FF.
* Electrical: 0 pins over the slew limit (worst 266.7 ps at ``u_cqi_select/f_base[3]/D`` at SS),
  0 over capacitance.
* DRC on 391 of 1,955 windows, LVS, routing, crossings, clocks, power (171.2 mW func, 68.1 mW
  shift), IR (func 1.62% VDD and 1.85% VSS, shift 0.66% and 0.76%), gate-level simulation,
  equivalence and mutants pass.

Own checks on these databases:

* ``make check-targets``: Vt share (SLVT top 16.1%, block 20.1%), hold buffers (top 9.84%, 7,877
  buffers), outline: pass.
* ``make check-chains``: pass (chains of 1,014 to 1,018 flops, 2 lockups).
* ``make shift-sim``: 54 of 54 chains (1,166 s).
* ``make check-clock-tree``: fails on ``scan_clk0`` at FF, 98.0 ps of spread over 6,103 registers
  against 94 ps; ``core_clk`` 92.8 ps at SS (589.1 to 681.9 ps) and 57.3 ps at FF; slices 4.4 to
  23.2 ps after the top's mean in func at SS. The spread comes from the 295 buffers at register
  clock pins (78, 75 and 142 from the three repair stages).
* Flat timing (``scripts/flat_timing.tcl``, one session a mode, 2 threads each): func and capture
  fail setup at SS (-12.3 ps, TNS -77.1 ps; 474 s and 477 s), hold +25.2 ps SS and +0.5 ps FF;
  shift passes (setup +162.5 ps, hold +18.2 ps SS and +6.9 ps FF; 588 s). Besides the sign-off's
  accumulator paths, broadcast paths from ``u_ce_distribute/ce_data[79]`` and ``[108]`` into the
  ``link_data`` registers of ``u_slice_3`` and ``u_slice_7`` miss by up to 8.4 ps flat and pass in
  the top's abstract view; on the databases of 09e0056 the same kind of path read -35.5 ps flat.
  The flat path shows no clock reconvergence credit; why the abstract view reads these paths
  better was not examined.
