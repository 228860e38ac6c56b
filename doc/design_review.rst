Design review
=============

The plan was reviewed twice before design work, each time by working concrete cases through it.
The table keeps every finding that held, the fix now in the specification,
and the test or run that covers it. O, L and B findings come from the first review (ordinary
operation, limits and mode changes, budgets). R findings come from the second. F findings come from
the review of the top's floorplan change, when the spine grew from 24 to 40 um after the first
routed top. C findings come from the review of the top's clock trunk, the move of ``core_clk`` to
the south edge and the spread placement, worked through on trial trees and global routes of the
new floorplan before the first full run of it, and on that run's tree stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A link beat meets a whitening access at a single-port store, so the beat is lost or the slice
       falls out of lockstep. A two-word factor beat needs two store cycles.
     - serious
     - The datapath uses the stores only in reserved interval cycles, and ``ce_distribute`` releases a
       beat only into a free cycle (see R2 and R5).
     - bench runs ``workload`` (next job streamed to every slice during both phases, every word checked
       through ``SWEEP_TOTAL`` and ``SUBBAND_TOTAL``) and ``latency``, and the store-port assertions in
       the slice and in ``ce_distribute``
   * - O2
     - Slices 0 to 6 idle through the 18th RB pair and the job adds read-out, so cycles per result came
       to 25.4 and the product with the columns to 50.8.
     - serious
     - ``interval_cycles`` is the steady-state interval of slice 7 in the sweep, and ``job_cycles`` has
       its own budget.
     - bench run ``workload`` prints both, and the locked goal reads ``interval_cycles``
   * - O3
     - 16 factor terms at 16 bits need 4 words, and two halves of 18 RB pairs would need 144 of 128
       words.
     - minor
     - 12-bit terms in 3 words.
     - the reference model's SINR error record
   * - O4
     - ``cqi_select`` had no curve data on ``core_clk``.
     - minor
     - A ``core_clk`` register copy of the inverse curves, written through ``core_bridge``.
     - bench run ``curves``
   * - O5
     - The plan said the estimates arrive whitened.
     - minor
     - Raw estimates and factors arrive, and the slice whitens.
     - the specification's data flow
   * - L1
     - ``fab_rst_n`` during a captured write gives a half-cleared word, and ``core_rst_n`` after an
       unseen acknowledge repeats a write or hangs the bus.
     - serious
     - Each reset is synchronized into both domains, the bridge is held in reset while either is active,
       and core-side transfers get ERROR until the core side is out of reset.
     - bench run ``reset_min`` (each reset at its minimum length in every cycle of a bridge transfer)
   * - L2
     - The first AHB transfer after ``fab_rst_n`` met a slave still held by a synchronizer.
     - serious
     - ``fab_rst_n`` is the bus reset, timed as a ``fab_clk`` input, with no synchronizer in that domain.
     - bench run ``fab_reset`` (a transfer in the first cycle after the release)
   * - L3
     - After ``core_rst_n`` alone the estimator's credit count could not be restored.
     - serious
     - ``core_rst_n`` also clears the estimator's count, and the block returns six credits after the
       release.
     - bench run ``credits`` (credit-counting estimator at full rate after a reset in mid-traffic)
   * - L4
     - Some ports had no delay in some modes.
     - minor
     - Every port has a delay in every mode, each with its reason.
     - ``signoff run --early`` in all three modes at both levels, in CI
   * - L5
     - Flat shift timing would leave gated registers untimed.
     - minor
     - Case analysis on the mux selects, clock-gate ``SE`` pins left free.
     - ``make flat-timing``, shift mode (``scripts/flat_timing.tcl`` with ``free_scan_enable``), and the
       flow's shift view in ``flow/cqi_top/modes.tcl``
   * - L6
     - The top could not see ``MAC_COLUMNS``.
     - minor
     - ``MAC_COLUMNS`` is in ``cqi_pkg``, which both levels import.
     - bench run ``workload`` at the chosen value
   * - L7
     - The plain clock muxes switch on ``scan_enable`` with clocks running.
     - minor
     - The tester holds the clocks low while ``scan_enable`` changes (see R3).
     - ``make shift-sim``, whose sequence monitor fails the run when a clock is high within 10 ns of a
       ``scan_enable`` change (``make test-shift-sim``), and the integration notes
   * - B1
     - The locked IR split was too tight for the top (about 2.2% against 1.8%).
     - serious
     - Top 2.1%, slice 0.3%, and a second configuration for the shift workload.
     - ``signoff`` ir at both levels in both workloads: slice 0.209% and 0.046% (1606c28), top
       within 2.1% in both (aab2a80 and this session's runs)
   * - B2
     - The fakeram Liberty already charges about 3 mW a macro, to which ``macro_mw`` adds.
     - serious
     - Power runs read copies of the Liberty files without power, and ``macro_mw`` carries the
       required figures.
     - ``make power-libs`` and the sign-off power runs of both levels, which read those copies
   * - B3
     - About 2:1 and 53% utilization cannot both hold with an unrotated 84 um macro.
     - minor
     - Utilization governs, and the aspect is recorded.
     - the floorplan check
   * - B4
     - Same as O3.
     - minor
     - Same as O3.
     - Same as O3.
   * - R1
     - The block's first credit can reach an estimator whose reset synchronizer resolves a cycle later,
       so the link runs short of credits or, with a longer reset path, hangs.
     - serious
     - The first credit comes no earlier than the 14th edge after the release, and the estimator must
       count from the 12th.
     - bench run ``credits``, with the estimator released on the same edge and on the 12th
   * - R2
     - The store schedule covered only whitening reads, so a beat could meet a write-back or a subband
       read.
     - serious
     - One rule for both stores: interval cycles 0 to 3 are reserved while a job runs, in both phases
       and between them, and every datapath access falls into them.
     - bench run ``workload`` and the store-port assertions
   * - R3
     - Some shift phase is high at every instant, so a mux can switch with a scan clock high when
       ``scan_enable`` changes.
     - serious
     - The tester holds ``core_clk``, ``fab_clk`` and all four shift clocks low from before the change
       until it has settled.
     - ``make shift-sim`` on the final netlists: load, capture on the functional clocks, second load and
       unload, with the sequence monitor; ``make test-shift-sim`` shows it failing with a shift clock
       high while ``scan_enable`` changes
   * - R4
     - A curve write during a job collides with a curve read, or mixes two curves in one sum.
     - serious
     - Curve writes and ``START`` are refused with ERROR while a job runs, and a curve write completes
       only after it has reached all slices and ``cqi_select``.
     - bench run ``curves``
   * - R5
     - The second word of a two-word factor beat is written in cycle 6.
     - serious
     - A factor beat carries one 64-bit word, so an RB pair takes three factor beats.
     - bench run ``latency`` for both beat types, and the store-port assertions
   * - F1
     - With the die 16.2 um taller, the committed bump feed points still described four bump rows of the
       old die. The VDD bump at (23.36, 213.27) lay 60 um from the nearest listed VDD point, and the
       ``ir`` check would have accepted the old points because they still lie on straps of the right net.
     - serious
     - The feed points are written again from the grid of the new die, and ``make signoff`` checks them
       against the grid before the top's runs.
     - ``make check-bump-sources``
   * - F2
     - The M9 straps stood 1.7 um east and 8.3 um west of a VDD bump's centre, so a VDD bump covered a
       whole strap of its net plus a 0.5 um sliver, against 3.2 um for a VSS bump.
     - minor
     - The M9 offset puts VDD 2.5 um west and VSS 2.5 um east of each bump's centre.
     - feed points of the new grid (20.86 um for the bump at 23.36 um)
   * - F3
     - The specification's reason for the wider spine named more extra global-routing iterations than
       the router's cap allows.
     - minor
     - The specification gives the measured figures (30 of 30 extra iterations, 16,077 markers after the
       first detailed pass, 1,010 against 1,690 horizontal tracks).
     - top routing log
   * - C1
     - Gated registers sit one clock gate and one tree below their tap. In the spread placement the
       registers of ``u_mi_combine/u_capture_gate`` (265) lie across about 300 um, and their branch
       came 230 ps after the other gates of its tap. Padding every other branch to it took the mean
       insertion from about 500 ps to 749 ps, which adds on-chip variation to every path between
       taps.
     - serious
     - The tree stage gives each clock gate whose registers spread over more than 100 um a copy for
       each 100 um group of them, on the same enable, before the trunk is built
       (``clone_wide_gates``). The capture gate's 265 registers spread over 396 um and get four
       gates. Two earlier attempts on the tree stage did not fix it: gate taps hung two trunk levels
       higher left the latest tap at 712 ps, and late gates fed from higher up the trunk left it at
       738 ps. With the copies the placed top's register mean fell from 764 to 611 ps. The ECO
       then balances on the extracted wires, and on the rebuilt top of the flow of 8b27b34 (``make check-clock-tree`` on its final database) also
       splits the bus registers' shift gap between SS and FF and hangs the lockup latches by their
       falling edge: ``make check-clock-tree`` passes there (``core_clk`` 49.6 ps at SS, 38.6 ps at
       FF; ``scan_clk0`` 62.2 and 78.9 ps; every slice within 24.3 ps of the top's mean). Setup
       still missed by about 30 ps on paths whose capture clock is 70 to 85 ps early within that
       skew, which balance alone does not fix. The second repair stage (flow of 09e0056) delays
       the clock pins of 78 such capture registers by one buffer each; the check still passes
       (``core_clk`` 49.1 ps at SS), and setup misses by 11.4 ps on the accumulators that the
       stage's view had above its margin. The last repair's two passes (flow of 3b84612) add 75
       and 142 more; setup misses by 12.3 ps on the routed top, and the 295 clock-pin buffers
       widen the spread to 92.8 ps at SS and 98.0 ps at FF on ``scan_clk0``, where
       ``make check-clock-tree`` fails. The last repair stage (flow of aea9aed) takes useful-skew
       buffers off the latest registers and skews only inside an 82 ps window: setup passes at
       sign-off (+5.1 ps at SS), and the check passes again (``core_clk`` 80.0 ps at SS,
       ``scan_clk0`` 88.2 ps at FF).
     - tree stage logs (``runs/top_gate_copies.rst``), ``runs/top_stitch_eco.rst``,
       ``runs/top_mend.rst``, ``runs/top_touch.rst``, ``runs/top_polish.rst``
   * - C2
     - ``insert_buffer`` in a session whose detailed placer has not yet run stops with a
       floating-point exception, so the clock retrim on the global routes crashed.
     - serious
     - The routing and ECO stages legalize once before they insert any chain.
     - trial global route of the new floorplan
   * - C3
     - With ``u_core_clock_mux`` at the spine's centre, ``repair_design`` on the global routes stopped
       (RSZ-3006) where it would buffer ``scan_enable`` in front of the dont_touch mux select, and the
       bus mux's shift-input chain could not be inserted for the same reason.
     - minor
     - The muxes lose their dont_touch while ``repair_design`` runs and while the bus mux's chain is
       inserted.
     - routing stage of the routed run
   * - C4
     - ``core_clk`` now has its pin beside the shift clocks at a 0.096 um pitch, so the functional clock
       could couple into a shift clock.
     - minor
     - None needed. In func and capture the shift clocks are held low, and in shift ``core_clk`` is,
       so the neighbours never switch together.
     - tester sequence in the integration notes
   * - C5
     - The top's chains ended on registers that follow the placement, two of them on ``fab_clk``
       registers, so every layout needed a new crossing entry for ``scan_out``.
     - serious
     - Each chain ends on a fixed ``core_clk`` register, ``u_cqi_select/g_curve[k].entry[0]``, moved to
       the end after stitching. The crossing entry is gone.
     - ``signoff run --only crossings`` on the placed top, ``make check-chains``

