Timing constraints
==================

Each level has one SDC file, ``constraints/cqi_slice.sdc`` and ``constraints/cqi_top.sdc``. The same
file serves the physical flow and the three sign-off modes. Sign-off sets ``SIGNOFF_MODE`` to
``func``, ``shift`` or ``capture``, and the file then defines only the clocks that run in that mode and
holds the test controls by case analysis. Without ``SIGNOFF_MODE`` the file is in flow mode: every
clock is defined and ``scan_enable`` and ``scan_mode`` are left free, so that placement and repair see
the functional and the shift paths together and shift paths get hold repair. Times are in ps and
capacitances in fF, as in the ASAP7 Liberty files.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - period
     - rising edge
     - uncertainty setup / hold
     - modes
   * - ``core_clk``
     - both
     - 943 ps
     - 0
     - 30 / 8 ps
     - flow, func, capture
   * - ``fab_clk``
     - top
     - 2,500 ps
     - 0
     - 75 / 8 ps
     - flow, func, capture
   * - ``scan_clk0`` to ``scan_clk3``
     - top
     - 5,000 ps
     - 0, 1,250, 2,500, 3,750 ps
     - 30 / 8 ps
     - flow, shift
   * - ``scan_clk``
     - slice
     - 5,000 ps
     - 0
     - 30 / 8 ps
     - flow, shift

``fab_clk`` is asynchronous to ``core_clk``. The four shift phases are one clock family, so paths
between phases (top to slice, and slice to slice through the top) are timed like any other path.
Every register reaches its clocks through a clock mux that ``scan_enable`` selects: ``u_clock_mux`` in
each slice, and ``u_core_clock_mux`` (``core_clk`` or ``scan_clk0``) and ``u_fab_clock_mux``
(``fab_clk`` or ``scan_clk0``) in the top. Clocks are propagated once ``::clock_tree_built`` is 1.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_enable``
     - clocks defined
     - held low at the top
   * - flow
     - free
     - free
     - all
     -
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``fab_clk``
     - ``scan_clk0`` to ``scan_clk3``
   * - ``shift``
     - 1
     - 1
     - the shift clocks
     - ``core_clk``, ``fab_clk``
   * - ``capture``
     - 1
     - 0
     - ``core_clk``, ``fab_clk``
     - ``scan_clk0`` to ``scan_clk3``

In the top the slices take ``core_clk`` and their shift phase straight from the ports, past the top's
muxes. A clock that is not defined in a mode would still reach the slices' clock pins, so the top
holds the stopped clocks low, as the tester does. In the slice the stopped clock reaches only
``u_clock_mux``, whose select is held, so no case analysis is needed there.

In flow mode the functional and the shift clocks are declared logically exclusive, because a mux
passes only one of them to any register. The timer also infers clock-gating checks where
``scan_enable`` meets the clocks in the mux gates. These checks are disabled on the mux cells, because
the tester changes ``scan_enable`` only while every clock is held low.

Timing views of the top flow
----------------------------

The top's stages after the clock tree time the three sign-off modes, not flow mode. Flow mode leaves
``scan_enable`` free and defines every clock at once, so it times paths that exist in no mode. On the
routed top of aab2a80 (``6_final.odb`` with ``6_final.spef``) its worst setup path runs from
``scan_enable`` into slice 1 at -592 ps, while the worst func path that sign-off reports is -262 ps.
It also times the bus inputs against ``fab_clk`` only, so it missed 75 of the 76 hold misses that
the shift view finds on the top's ``5_cts.odb`` of that commit. Repair in flow mode would spend its
effort on paths that nobody signs off. Flow mode is still read for clock tree synthesis and the tree
balancing, because the tree builder sees only the clocks of the current mode, and the functional and
the shift clocks share the trees behind the muxes.

``flow/cqi_top/modes.tcl`` makes one OpenSTA mode for each sign-off mode, each with a slow (SS) and a
fast (FF) scene. Every mode reads ``constraints/cqi_top.sdc`` with ``SIGNOFF_MODE`` set to its name,
with the slice views and the SRAM Liberty files of the scene's corner.

.. list-table::
   :header-rows: 1

   * - mode
     - scenes
     - repaired for
   * - ``func``
     - ``slow``, ``fast``
     - setup and hold
   * - ``capture``
     - ``capture_slow``, ``capture_fast``
     - setup and hold
   * - ``shift``
     - ``shift_slow``, ``shift_fast``
     - hold (setup keeps at least 98 ps)

The shift view differs from sign-off's reading of the same file in one respect. OpenSTA passes no clock
edge through an ``ICGx1`` whose ``SE`` pin is held at 1, so with ``scan_enable`` held every gated
register would lose its clock and its shift paths would go unrepaired. After the shift SDC, the flow
moves the case analysis to the clock-mux selects and the scan flops' ``SE`` pins, leaves the clock
gates' ``SE`` pins free and drops the paths from ``scan_enable``, as flat timing does.

``repair_timing`` treats every scene alike, so shift-only hold misses are repaired together with the
functional ones. On the ``5_cts.odb`` of aab2a80, ``repair_timing -hold -hold_margin 10`` in these
views repaired all 76 misses that only shift had, in 242 s, with 1,661 buffers.

Each stage reads the parasitics, or estimates them, before ``read_modes``, because the port delays
take their reference registers from the clock arrivals when the SDC is read. The timer's command mode
is left at ``shift``, where every clock net carries a shift phase or is held low and ``scan_enable``
stays free, because the resizer takes clock nets and constants from that mode.

A mode holds one set of port delays for both corners, so its reference register is the one nearest
the mean arrival at both corners. Sign-off reads each corner alone and picks the register nearest that
corner's mean. Paths from and to the ports can therefore differ from sign-off by the distance between
the two registers. On aab2a80 this shows only on the bus inputs in shift at SS, which the flow times
23 ps more optimistically than sign-off.

.. list-table:: Worst paths of the routed top of aab2a80 (6_final.odb and 6_final.spef), flow views against the whole sign-off run
   :header-rows: 1

   * - mode and corner
     - check
     - flow (ps)
     - sign-off (ps)
     - worst path
   * - func and capture, SS
     - setup
     - -262.0
     - -262.0
     - ``u_core_bridge/reg_addr[2]`` to ``u_job_control/reg_rdata[1]``
   * - func and capture, SS
     - hold
     - -56.6
     - -56.0
     - ``scan_in[51]`` to ``u_mi_combine/word[183]``
   * - func and capture, FF
     - setup
     - 123.0
     - 123.8
     - ``ce_data[94]`` to ``u_ce_link/port_data[94]``
   * - func and capture, FF
     - hold
     - -46.5
     - -46.5
     - ``u_job_control/curve_write_address[2]`` to ``u_cqi_select/g_curve[5].entry[17]``
   * - shift, SS
     - setup
     - 98.8
     - 98.8
     - ``core_rst_n`` to ``u_csi_report/csi_data[22]``
   * - shift, SS
     - hold
     - -117.9
     - -120.2
     - flow ``scan_in[28]`` to ``u_slice_4`` (sign-off -117.9), sign-off ``ahb_hwdata[24]`` to
       ``u_core_bridge/hold_wdata[24]`` (flow -96.8)
   * - shift, FF
     - setup
     - 341.0
     - 341.0
     - ``core_rst_n`` to ``u_csi_report/csi_data[27]``
   * - shift, FF
     - hold
     - -50.6
     - -50.6
     - ``scan_in[28]`` to ``u_slice_4``

OpenSTA has two behaviours here that you would not expect. ``set_mode`` and ``read_sdc -mode`` leave
the command mode as it is when the named mode already exists, so ``modes.tcl`` switches modes with
``use_mode``, which selects one of the mode's scenes. The estimator sizes its wire tables when the
wire RC is first set, so every scene must be defined before ``open_stage``, and a session cannot
change from the flow view to the modes. The clock tree stage therefore saves its database after the
tree and repairs in a second session.

Port budgets
------------

A budget is the share of the clock period that lies outside the level. It is set as the maximum input
or output delay, and the minimum delay is 0. Both count from the mean clock arrival at the level's
registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), so the clock tree's latency is not
charged to either side. Before the tree is built the delays count from the ideal clock edge.

.. list-table:: Top ports
   :header-rows: 1

   * - ports
     - clock in func and capture
     - budget
     - left inside
     - clock in shift
   * - ``ce_valid``, ``ce_tag``, ``ce_data`` in, ``ce_credit`` out
     - ``core_clk``
     - 65% (613 ps)
     - 300 ps
     - ``scan_clk0``
   * - ``csi_ready`` in, ``csi_valid``, ``csi_data`` out
     - ``core_clk``
     - 45% (424 ps)
     - 489 ps
     - ``scan_clk0``
   * - ``ahb_*`` and ``fab_rst_n``
     - ``fab_clk``
     - 50% (1,250 ps)
     - 1,175 ps
     - ``scan_clk0``
   * - ``scan_in``, ``scan_out``, ``scan_enable``, ``scan_mode``
     - ``core_clk``
     - 10% (94 ps)
     - 819 ps
     - the chain's phase
   * - ``core_rst_n``
     - none
     - 943 ps bound
     -
     - none

The space left inside is the period less the budget and the setup uncertainty. The west link keeps
only 300 ps, so its port registers must sit at the pins. ``fab_rst_n`` is released on a ``fab_clk``
edge, and the bus slave leaves reset on the same edge as its master, so it is an ordinary ``fab_clk``
input with the bus budget.

In shift the functional ports are quiet, and ``scan_clk0`` clocks their port registers through the
top's muxes. They keep the same shares of the 5,000 ps period (3,250 ps for the link, 2,250 ps for the
report and 2,500 ps for the bus), so that no path is left untimed. Bits ``6s`` to ``6s + 5`` of
``scan_in`` and ``scan_out`` carry the chains of slice ``s`` and are timed against that slice's phase
(``scan_clk0`` for slices 0 and 7, ``scan_clk1`` for 1 and 6, ``scan_clk2`` for 2 and 5, ``scan_clk3``
for 3 and 4). Bits 48 to 53 carry the top's own chains on ``scan_clk0``. Their budget is 40% of the
shift period (2,000 ps) in and out. ``scan_enable`` and ``scan_mode`` get 2% (100 ps) against
``scan_clk0``, because they also reach the slices' scan flops on ``scan_clk1``, whose edge comes 1,250
ps later. That budget only keeps their paths timed in the flow. What the block needs is the tester rule
that both pins are static and change only while every clock is stopped. Budgets count from the mean
clock arrival at the top's registers, but ``scan_clk1`` to ``scan_clk3`` reach no register of the top.
The ports of slices 1 to 6 therefore count from the arrival at their slice's ``scan_clk`` pin. Counted
from the ideal edge at the port, each of them would need the whole tree's latency (about 600 ps) as
hold delay in the top, which the same paths then miss in func setup. In func and capture the chains
stand still and the tester reads them only in shift, so the scan ports keep 10% of ``core_clk`` there.
That budget only keeps the paths through them timed. ``scan_enable`` and ``scan_mode`` are held by case
analysis in every sign-off mode, and their delays matter only in the flow.

.. list-table:: Slice ports
   :header-rows: 1

   * - ports
     - clock in func and capture
     - budget
     - left inside
     - clock in shift
   * - ``core_rst_n``, ``ce_*``, ``hyp_*``, ``job_*``, ``mi_*``, ``ps_read``, ``ps_addr`` in
     - ``core_clk``
     - 50% (472 ps)
     - 442 ps
     - ``scan_clk``
   * - ``ps_data``, ``ps_result`` out
     - ``core_clk``
     - 40% (377 ps)
     - 536 ps
     - ``scan_clk``
   * - ``scan_in``, ``scan_out``, ``scan_enable``, ``scan_mode``
     - ``core_clk``
     - 10% (94 ps)
     - 819 ps
     - ``scan_clk``, 40% (2,000 ps)

The top drives every slice input from a register in the spine and takes every slice output into
one. Each slice input is registered inside the slice and each output leaves from a register, so the
slice's own part of a boundary path is short. The budgets give the top about half of the cycle for
its clock-to-output and the route from the spine to the pins (inputs), and 377 ps for the route from
the pins to ``mi_combine`` at the centre of the spine (outputs). The slice's ``core_rst_n`` is the
top's registered copy and is timed like the other inputs. ``job_slice`` is tied in the top and keeps
an ordinary budget: a case analysis would be wrong for seven of the eight copies, and a false path
would leave the input without a bound.

Drivers, loads and derates
--------------------------

Every top port, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and every top output drives 4 fF.
Slice ports use ``BUFx2_ASAP7_75t_R`` and 2 fF. The flow writes the slice's abstract views with
``::abstract_view`` set to 1, which leaves the driving cells out, because ``write_timing_model`` would
add the clock port's driver (about 25 ps) to every arc of the view.

Cell and net delays are derated by 5% early and late for on-chip variation. The four SRAMs
(``fakeram_256x128``, ``fakeram7_128x64``, ``fakeram7_256x32`` and ``fakeram7_64x28``) have only a
typical view, so their cell delays are derated by 10%. Timing figures that pass through an SRAM are
therefore estimates.

The slice's abstract views do not carry these derates: ``write_timing_model`` leaves the SDC's
timing derates out, and the views' scalar arcs are written at zero input slew. At the top, the
views' delay arcs (slice outputs) take the top's derate, but their setup and hold arcs (slice
inputs) read the slice's side without on-chip variation: on ``ce_data[79]`` into ``u_slice_7`` the
view is 27.1 ps optimistic against flat timing (18.5 ps of derate, 8.6 ps of slew;
``runs/top_polish.rst``). Flat timing of the block (``scripts/flat_timing.tcl``) reads these paths
with the derates and is the check that covers them.

The top's last stage, an ECO on the routed database (``flow/cqi_top/slice_eco.tcl``,
``runs/top_slice_eco.rst``), times func and capture with 32 ps more setup uncertainty at the
slices' clock pins (62 ps in all): up to about 23 ps of the slice's own derate on its input paths
and up to about 9 ps for the input slew. It only swaps cells to faster threshold-voltage flavors,
so no wire changes; on the flow of 62ae919 it swapped one repeater of the ``ce_data[78]``
broadcast, and flat timing then passes every mode at SS and FF (that path +6.7 ps flat, was
-0.9 ps). The margin is the flow's, not the sign-off's: the sign-off runs read the 30 ps of the
table above. Hold at slice inputs takes no margin; flat hold passes with +3.6 ps at FF, on a path
out of a slice. Views written with the derate and the input slew in their check arcs would make
the margin unnecessary; they were not written.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - case analysis on ``scan_enable`` and ``scan_mode``
     - func, shift, capture
     - selects the mode's clock at every mux and the mode's input at every scan flop
   * - case analysis 0 on the stopped clocks (top)
     - func, shift, capture
     - the tester runs only the mode's clocks, and the slices take theirs from the ports
   * - clock groups, functional against shift
     - flow
     - a mux passes only one of them to any register
   * - no inferred clock gating on the mux cells
     - flow
     - ``scan_enable`` changes only while every clock is held low
   * - ``set_max_delay -ignore_clock_latency`` 943 ps and no hold check from ``core_rst_n``
     - all
     - asserted asynchronously, released through the synchronizers
   * - the same, 943 ps, between ``fab_clk`` and ``core_clk`` in both directions
     - flow, func, capture
     - synchronized handshake with held data
   * - ``set_max_delay -ignore_clock_latency`` 2,500 ps from ``fab_rst_n`` to ``core_clk``
     - flow, func, capture
     - its bound counts from its 1,250 ps input delay
   * - case analysis 1 on the clock-mux selects and the scan flops' ``SE`` pins instead of ``scan_enable``
     - flat timing and clock tree check in shift
     - OpenSTA passes no clock edge through an ICG whose ``SE`` is held at 1, so the clock gates' ``SE``
       pins are left free and the gated registers stay timed
   * - false path from ``scan_enable``
     - the same
     - ``scan_enable`` is static in shift and changes only while every clock is held low, and once
       it is free its paths reach the clock gates' ``SE`` pins and the gating checks inferred at the
       muxes
   * - no hold check at the scan flops' ``D`` pins, and no setup check there from the flops' own clock
     - shift
     - ``SE`` is held at 1, so the flops store ``SI`` and never ``D``
   * - the same at the scan flops' ``SI`` pins
     - func, capture
     - ``SE`` is held at 0, so the flops store ``D`` and never ``SI``

No clock groups are set between ``fab_clk`` and ``core_clk``, so every crossing keeps a bound. The
longest bound is 2,500 ps, which the top's configuration holds as ``max_delay_ns``.

Unselected scan flop inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register of the top is an ASAP7 ``SDFH`` scan flop. Its Liberty next state of ``QN`` is the
inverse of ``SE ? SI : D``, so the flop stores ``SI`` while ``SE`` is 1 and ``D`` while ``SE`` is 0.
``D`` has setup and hold checks under ``!SE * SI`` and ``!SE * !SI`` and one more without a condition,
and ``SI`` likewise under ``D * SE``, ``!D * SE`` and none. In all 288 constraint tables of ``SDFHx1``
to ``SDFHx4`` in the kit's SEQ libraries the check without a condition equals the larger of the two
conditioned values at each point. OpenSTA turns off the conditioned checks of the input that the
case value of ``SE`` leaves unselected, but it keeps the one without a condition.

In each sign-off mode ``scan_enable`` reaches every ``SE`` pin as a constant, 1 in shift and 0 in func
and capture, so the unselected input never reaches the stored state. The multiplexer is inside the
cell and its select does not move, so a change on that input near an edge cannot disturb the sampled
value either. The tester changes ``scan_enable`` only while every clock is held low, and the edges on
either side of the change belong to the mode that times the selected input. The SDC therefore drops,
in each sign-off mode, the hold check at the unselected pin of every ``SDFH`` cell (``D`` in shift,
``SI`` in func and capture) and its setup check from the flop's own clock. The exception names the
pin, because an exception can't name a Liberty arc, and the pin's conditioned checks are already off
in that mode. Setup is dropped as well, because a port that reaches only these pins would otherwise
keep a setup check without a hold check, which sign-off rejects. Paths from another clock keep their
setup check as the bound that every path between clocks needs. The exceptions stand at the end of
the SDC, because read before the port delays they kept the timer from finishing the file in 9 minutes.

.. list-table:: Hold on the routed top of aab2a80, timed in OpenROAD with the sign-off libraries
   :header-rows: 1

   * - mode and corner
     - endpoints that miss, before
     - of them at the unselected pin
     - endpoints that miss, after
     - worst hold, before and after (ps)
   * - func and capture, SS
     - 47
     - 33
     - 14
     - -56.0, -51.1
   * - func and capture, FF
     - 348
     - 204
     - 144
     - -46.5, -35.1
   * - shift, SS
     - 136
     - 98
     - 38
     - -120.2, -117.9
   * - shift, FF
     - 300
     - 87
     - 213
     - -50.7, -50.7

No other endpoint moved its slack in any mode or corner, for setup or hold. A sign-off run of timing
alone on that database with the exceptions read 13 exceptions instead of 11 and passed its
``exceptions``, ``constrained`` and ``sdc`` checks. The slices' views are written in flow mode and
keep both inputs' checks, so the top still times the slices' unselected inputs, none of which miss on
aab2a80. The slice's own SDC is unchanged.

Clock-domain crossings
----------------------

All crossings are in the top. ``core_bridge`` carries a bus access to ``core_clk`` with a 4-phase
request and acknowledge, each a level taken through a two-stage ``sync_cell``. The request fields are
loaded before the request rises and held until the acknowledge falls. The core side captures them in
the cycle after the synchronized request, at least two ``core_clk`` edges after the request reaches the
first stage. A bound of one ``core_clk`` period on every path between the clocks therefore lets the
held data settle before it is used, with margin for the synchronizer's resolution. The response is
loaded on the edge that raises the acknowledge and is read on the bus side only after the acknowledge
has passed both ``fab_clk`` stages, so the same bound covers it. ``BUSY`` and the ``DONE`` toggle pass their own
``sync_cell`` in ``ahb_regs``.

Each reset is synchronized into both domains (``u_core_reset_sync``, ``u_core_ready_sync`` and
``u_fab_ready_sync``). ``core_rst_n`` has no input delay and is bounded by 943 ps. ``fab_rst_n`` is a
``fab_clk`` input, and its bound into ``core_clk`` counts from its input delay of 1,250 ps, so it
gets one ``fab_clk`` period. In the test modes ``scan_mode`` makes every synchronizer output follow
its reset pin. The bound on ``core_rst_n`` then covers its paths to every register, and in capture the
bound on ``fab_rst_n`` covers its paths to the bridge's core side.

The top's sign-off configuration lists each crossing with its scheme: ``core_rst_n`` as a reset into
its synchronizers and ``fab_rst_n`` as a synchronized input into ``u_fab_ready_sync`` in func, the
reset pins as bypassed in the test modes, the bridge's request and acknowledge and the status bits as
synchronizers, and the held fields and the response as qualified data. ``fab_rst_n`` is listed only
towards ``u_fab_ready_sync``, because an entry that also covered its ``fab_clk`` registers would make it
an asynchronous input. The four shift phases are declared related, so that paths between them are
left to timing.

Clock trees
-----------

The clock trees are measured on each level's final database with its extracted parasitics, at the
slow and fast corners and in each mode, by ``make check-clock-tree``. The measure is the clock arrival
at every register's clock pin, taken midway between the early and the late arrival. This leaves out
the 5% derates, which ``report_clock_skew`` counts as skew, about 30 ps on a 300 ps tree. SRAM clock
pins are not counted. In shift the case analysis moves from ``scan_enable`` to the clock-mux selects
and the scan flops, as in the exceptions above, because otherwise no clock reaches a gated register.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - reason
   * - spread of one clock's arrivals over one level's registers
     - 94 ps (10% of the ``core_clk`` period), every clock and mode
     - Paths inside a level are timed with their own arrivals. The port budgets, however, count
       from the mean arrival, and sign-off allows a port register 5% of the period (47 ps) from
       it. A spread of twice that keeps every register within that window of the mean, so any
       register can serve as a port register. The shift and ``fab_clk`` trees share the buffers
       behind the muxes and are held to the same figure.
   * - offset of each slice copy's registers from the top's mean arrival
     - 5% of the period: 47 ps for ``core_clk`` in func and capture, 250 ps for the shift phases
     - A slice copy's registers see the top's arrival at its clock pin plus the slice's own
       insertion delay. The top's tree must therefore reach each slice's clock pin earlier than
       its own registers by that insertion delay, so that spine-to-slice paths keep the budgets
       that each level was timed with. An offset shifts every boundary path of that copy as a
       port register off the mean would, so it gets the same 5% window.
   * - registers with a clock arrival
     - every scan flop, every mode
     - a register without a clock is untimed

The figures of the shift phases are latencies, so the 1,250 ps between the phases is not counted as
an offset. The offset needs both levels' final databases and the slice's final views, and the check
fails while either level has none.

Neither SDC limits the slew on clock paths (``set_max_transition -clock_path``), so the project has
no clock slew check of its own. Clock slew is judged by sign-off, at 60 ps on the ASAP7 clock pins.

Using the constraints in the flow
---------------------------------

Read the level's SDC without ``SIGNOFF_MODE``. After clock tree synthesis, set ``::clock_tree_built``
to 1 and read the SDC again before timing repair, so that the port delays take their reference pins
from the built tree. To write the slice's abstract views, set ``::abstract_view`` to 1 before reading
the SDC. The views then carry both ``core_clk`` and ``scan_clk``, which the top needs in every mode.

The top's configuration reads the flow's results through the variables ``flow`` (default
``build/flow``) and ``slice_views`` (default ``build/flow/cqi_slice/views``), so that you can point a
run at another build with ``-D``. You can check the constraints of a placed level with::

    signoff run signoff/cqi_slice.toml --early build/flow/cqi_slice/4_place.odb
    signoff run signoff/cqi_top.toml --early build/flow/cqi_top/4_place.odb

An early run judges the constraints in all three modes with ideal clocks. It does not judge slack,
clock latencies or what the port delays count from. Those need the whole run on the routed layout.

In flow mode OpenSTA's ``check_setup`` lists ``core_rst_n`` as an input without a delay and the first
stages of ``u_core_reset_sync`` and ``u_core_ready_sync`` as unconstrained, because their only bound is
the ``set_max_delay`` from the pin. Sign-off counts them as bounded.

Status
------

Early runs pass in all three modes on the synthesized netlists of both levels and on the placed
slice, and on the top with slice views written from the placed slice. The crossings check was run on
the synthesized top: every listed crossing passed, and only the slices' ``scan_out`` pins, whose chains
were not yet stitched, stood unlisted. No whole run has been made, so slack, clock latencies and the
port references are not yet judged.
