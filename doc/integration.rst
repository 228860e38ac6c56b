Integration notes
=================

Figueres-CQI is delivered as one hardened block, ``cqi_top``, that contains eight copies of the
hardened slice ``cqi_slice``. You place it with its channel-estimate link on the west edge, facing the
channel estimator, its CSI report on the east edge, facing the uplink control encoder, the AHB-Lite
port on the north edge and the test ports on the south edge. The ports, registers and protocols are
given in the Figueres-CQI interface specification.

Clocks
------

Every clock enters on M5 near the centre of its edge, and the block's own trunk starts at the pin.
Deliver each clock to its pin with the transition of a ``BUFx4_ASAP7_75t_R`` driving the pin, and with
jitter and pin-to-pin skew inside the uncertainty that the block was signed off with.

.. list-table::
   :header-rows: 1

   * - pin
     - position (um)
     - period
     - uncertainty, setup / hold
     - insertion to the registers, SS / FF
   * - ``core_clk``
     - 417.9, 0 (south)
     - 943 ps
     - 30 / 8 ps
     - 611 / 378 ps
   * - ``fab_clk``
     - 417.8, 226.5 (north)
     - 2,500 ps
     - 75 / 8 ps
     - 151 / 90 ps
   * - ``scan_clk0`` to ``scan_clk3``
     - 418.0 to 418.3, 0 (south)
     - 5,000 ps, rising 1,250 ps apart
     - 30 / 8 ps
     - 625 / 387 (``scan_clk0``) ps

``core_clk`` and ``fab_clk`` are asynchronous, and no path between them needs their phase. The
insertion delays are the mean arrivals at the top's registers on the routed top of the flow of
commit 62ae919 (``make check-clock-tree``, the same figures as on the flow of aea9aed: ``core_clk`` 610.8 ps at SS and 378.4 ps at FF, with
80.0 ps of spread at SS; ``scan_clk0`` 625.4 ps at SS and 386.5 ps at FF, 88.2 ps of spread at
FF against the check's 94 ps; buffers at register clock pins delay capture registers for setup).
The top's last stage (an ECO that swaps one repeater's threshold voltage, flow of 62ae919) left
them unchanged. The block's Liberty view carries them
in its port arcs, and its port budgets count from them, so your own paths to and from the block
need no further allowance for the block's tree. The slices are balanced against the top inside the
block. The four shift clocks must keep their order and spacing at the pins to within the hold
uncertainty, because each phase boundary in the chains is timed with that 8 ps alone.

Port budgets
------------

A budget is the share of the clock period that your logic may take outside the block, counted from
the clock's arrival at the block's registers. The block takes the rest.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - your share
   * - ``ce_valid``, ``ce_tag``, ``ce_data`` in, ``ce_credit`` out
     - ``core_clk``
     - 65% (613 ps)
   * - ``csi_ready`` in, ``csi_valid``, ``csi_data`` out
     - ``core_clk``
     - 45% (424 ps)
   * - ``ahb_*`` and ``fab_rst_n``
     - ``fab_clk``
     - 50% (1,250 ps)
   * - ``scan_in``, ``scan_out`` in shift
     - the chain's phase
     - 40% (2,000 ps)
   * - ``scan_enable``, ``scan_mode``
     - none
     - static, changed only while every clock is stopped
   * - ``core_rst_n``
     - none
     - asynchronous assertion, release within 943 ps of the pin

Every minimum delay is 0, so hold at the pins is met with no delay in your logic. The west link
leaves only 300 ps inside the block, so drive the ``ce_`` pins straight from registers.

Resets and credits
------------------

``core_rst_n`` may be asserted at any time and must stay low for at least 16 ``core_clk`` cycles.
``fab_rst_n`` is released on a ``fab_clk`` edge, like the rest of the AHB system, and must stay low for
at least 4 ``fab_clk`` cycles. Either reset may be applied alone, with the outcomes given in the
interface specification.

``core_rst_n`` must also clear the channel estimator's credit count. After the release of
``core_rst_n`` the estimator must count credits from the 12th rising edge of ``core_clk`` at the latest,
because the block returns six credits from its 14th edge on. The estimator must never write the buffer
half that a running job uses.

The uplink control encoder takes reports on ``csi_valid`` and ``csi_ready``. It may stall for as long
as it needs, but the next job cannot start until both beats of the report have been taken. A report
cut by ``core_rst_n`` is not completed, and the next beat is beat 0 of a new report, so ``core_rst_n``
must also reset the encoder's beat count, as it clears the estimator's credit count.

Software must load all 64 entries of ``MI_CURVE`` and of ``INVERSE_CURVE`` after power-up, before the
first job. Neither table is cleared by a reset, and both can be changed only while no job runs. A
``START`` while a job runs is answered with ERROR and ignored.

Test
----

The block has 54 scan chains: six in each slice and six in the top. Bits ``6s`` to ``6s + 5`` of
``scan_in`` and ``scan_out`` belong to slice ``s``, and bits 48 to 53 to the top. Slices 0 and 7 shift on
``scan_clk0``, 1 and 6 on ``scan_clk1``, 2 and 5 on ``scan_clk2``, 3 and 4 on ``scan_clk3``, and the top on
``scan_clk0``. Every scan flop has an inverting output, so a chain of odd length returns its input
inverted. The chain table of the hand-off views gives each chain's length, order and lockup latches.

The clock muxes are plain multiplexers selected by ``scan_enable``, so a clock that is high while the
select changes gives a short pulse. Apply a pattern in this order:

#. Set ``scan_mode`` to 1 with every clock stopped low, and keep it there for the whole test.
#. With ``core_clk``, ``fab_clk`` and all four shift clocks low, set ``scan_enable`` to 1 and let it
   settle.
#. Shift: run the four phases at 5,000 ps, ``scan_clk0`` first and each next phase 1,250 ps later,
   for as many periods as the longest chain has flops. Drive ``scan_in`` and sample ``scan_out`` within
   the shift budgets of their phase.
#. Stop every shift clock low, set ``scan_enable`` to 0 and let it settle.
#. Capture: give one or more ``core_clk`` pulses, and ``fab_clk`` pulses if the pattern needs them.
   In capture mode every reset synchronizer follows its pin, so ``core_rst_n`` and ``fab_rst_n``
   act on the next edge of their clock.
#. Stop both functional clocks low, set ``scan_enable`` to 1 and unload while loading the next
   pattern.

A free-running shift clock is not enough for steps 2 and 4, because some shift phase is high at every
instant. The SRAMs are in no chain.

Power
-----

The supply enters through VDD and VSS bumps on a 50 um pitch over the whole block, VDD and VSS in a
checkerboard, on the top's M9 straps. The first VDD bump sits at (23.36, 13.265) um, and the bump
list of the hand-off views gives every position. The static drop inside the block stays within 2.4%
of the supply at the power of the sustained workload.
The functional workload draws 171.2 mW and the shift workload 68.1 mW, each slice copy included,
with a worst static drop of 1.85% and 0.76% (release runs of 62ae919, typical corner).

Hand-off views
--------------

``make handoff`` writes each level's views under ``build/handoff/LEVEL/`` from its final database and
its two sign-off runs: the database, GDS, netlists with and without supply pins, SPEF and Liberty at
each sign-off corner, LEF, the SDC of each mode, the chains as a scan DEF section and as a table,
timing, clock-tree and IR reports, and a manifest with each file's checksum and commit. The manifest
and short excerpts are kept in ``runs/``.

Open items
----------

Release 1.0 is commit 62ae919 (``doc/release.rst``): both levels pass sign-off with the release
bars in the func and shift workloads, and the project's own flat timing of the block passes every
mode. The slice's Liberty views, which the top's view and the hand-off views build on, leave the
slice's on-chip-variation derate and input slew out of their setup and hold arcs; inside the block
the top's flow adds a 32 ps setup margin at the slices' clock pins and flat timing covers the rest,
but a chip that times through the top's Liberty view reads the block's own timing as signed off
and nothing more. ``make signoff`` from a clean checkout rebuilt the release's databases byte for
byte and passed every step, sign-off and own checks (``runs/clean_signoff.rst``); it takes about 11
hours on this machine. The README lists each
open item with its figure.
