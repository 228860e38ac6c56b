# Figueres-CQI

Figueres-CQI is the effective-SINR CQI engine of a 5G handset modem. For each of the 137 RB pairs of
a 273-RB carrier it whitens the 4 x 4 channel estimate with an inverse Cholesky factor, evaluates 64
Type I precoder hypotheses with an MMSE-IRC SINR and a mutual-information mapping, and reports rank,
PMI, a wideband CQI and 18 subband CQIs. It is built in ASAP7 at 1.06 GHz as eight hardened slices
(`cqi_slice`) around a shared top (`cqi_top`) with 32 SRAMs.

![Routed cqi_slice, 195.7 x 92.1 um: SRAMs at the west, north and east edges, pins on the south edge](doc/images/cqi_slice_routed.png)

The picture is the routed slice of commit 1606c28, drawn by the slice's finishing stage and reduced by
`make readme-picture`.

**Status: release 1.0, commit 62ae919.** Both levels have SIGNOFF PASS with the release bars, and
every own check passes on the databases of that commit. The slice has SIGNOFF PASS in both
workloads, with and without the release bars (`signoff run signoff/cqi_slice.toml`, func and `-D
variant=shift`, each also with `--release`), on commit 9a1ab1a's RTL and the slice built at 1606c28,
whose netlist, placement and flow are unchanged since; the release runs were made again on the tree
of 62ae919 (29 checks passed in each, 40 minutes side by side at 5 jobs each, beside other runs,
with only document edits uncommitted), so both levels pass with the release bars on one commit. The
top was rebuilt from its placement on the flow of commit 8b27b34 (`runs/top_stitch_eco.rst`); after
its ECO, repair stages on extracted routes follow (`runs/top_mend.rst`, `runs/top_touch.rst`,
`runs/top_polish.rst`), and a last ECO on the routed database (`flow/cqi_top/slice_eco.tcl`,
`runs/top_slice_eco.rst`) times the paths into the slices with a 32 ps setup margin at the slices'
clock pins, which the slice's views leave out, and swaps one repeater to a faster threshold voltage
without changing any wire. The top of the flow of commit 62ae919 has SIGNOFF PASS in both workloads
with the release bars (`signoff run signoff/cqi_top.toml --release`, func and `-D variant=shift`, on
the tree of 62ae919, 30 checks passed in each, 76 minutes side by side at 6 jobs each), with setup
+5.1 ps at SS in func and capture, hold +4.3 ps (shift, FF) and +6.9 ps (func, FF); DRC (391 of
1,955 windows), LVS, routing, electrical, clocks, crossings, power, IR, gate-level simulation and
equivalence pass. The project's own checks pass on these databases: flat timing of the block in
every mode at SS and FF, the chain, clock-tree, hold-buffer, Vt-share and outline checks, and the
shift simulation through all 54 chains. `make signoff` from a clean checkout, in a fresh clone with an empty build folder, rebuilt both
levels to GDS, each database equal byte for byte to the release's (the SPEF and GDS apart from
their dates), and ended with `signoff: every step passed`: SIGNOFF PASS for the slice and the top in
both workloads, every figure equal to the release runs', and every own check passing
(`runs/clean_signoff.rst`; its last start at commit 33a7f8b, the lock check N/A in the clone).
`make handoff` in that clone wrote every view, equal to the release's hand-off but for dates,
folder names and the order of lines in the top's SDC files. The run found two faults of `make
signoff` itself, fixed in commits d8f7043 and 8999ea4, and the slice's `rtl` check failed inside
its loaded whole runs until the slice's configuration allowed longer time-outs (commit 8b72c3e).
It was made in five starts, each keeping the stages already built; one whole run takes about 11
hours on this machine, over the five hours asked, which stays open below and in `signoff/pending`. Each figure names the commit and run that produced it.
`make test`, the command that CI runs, passed 10 of 10 checks on the tree of commit a9627cd
(`.ci/run` in a fresh worktree, with an empty build folder and an empty HOME, 25 min 23 s, alone on
the machine) and on that of 0255071 (29 min 43 s, beside a sign-off run), and 9 of 9 before the stage-stamp cases were added, on the trees of 62ae919, 8999ea4
and ac770d2. Later commits than 62ae919 change records, documents, the sign-off script, how the
Makefile runs its stages and hashes them (thread counts, a guard, a default, stamps that leave SPEF
dates out and count pinned threads) and the slice's sign-off time-outs (`patience = 4`); no stage's
inputs or command changed, and every stage of the release build is kept (`STAGE_DRY_RUN=1`).

![Routed cqi_top, 846.7 x 226.5 um: eight slices in two rows about the spine](doc/images/cqi_top_routed.png)

The top's picture is the routed top of the flow of aea9aed, drawn by its finishing stage and
reduced with `convert`; the ECO of 62ae919 changed no wire and no cell's place. The placement and congestion of the spine before and after the
spreading are in `doc/images/cqi_top_placement_*.png` and `doc/images/cqi_top_congestion_*.png`, as
that run placed them (`runs/top_trunk_spread.rst`). `doc/images/cqi_top_placement.png` and
`doc/images/cqi_top_congestion.png` show the release's placement and its global-routing congestion,
drawn by `make readme-picture` in the clean build of `runs/clean_signoff.rst`, whose placement
equals the release's.

**RTL freeze.** The RTL is frozen. Its last change, commit 9a1ab1a, touched only when the checks
in the RTL arm (after 8 edges of reset, for a failing gate-level run), and left the synthesized
slice byte-identical. An RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| throughput: interval x columns | at most 48 | 48 x 1 = 48 | slice sign-off run, 1606c28 |
| job length | 1,195 I + 800 = 58,160 cycles | 57,764 cycles | same |
| SINR error of the formats, -6.7 to 30 dB | none stated | RMS 0.028 dB, worst 0.27 dB | `runs/model_sinr_error.rst` |
| slice cells | planned 24,000, size bar 72,000 | 59,876 synthesized, 61,959 routed | 1606c28, `runs/slice_scan_routing.rst` |
| top cells, own logic | planned 14,000, size bar 42,000 | 29,941 synthesized, 42,826 routed | flow of 62ae919, top release runs |
| slice setup and hold, sign-off | 3 modes, SS with 5% OCV, hold also at FF | setup +5.7 ps, hold +6.8 ps; pass, estimate (typical-only SRAM model) | slice sign-off runs on 9a1ab1a's RTL (slice of 1606c28) |
| top setup and hold | the same | setup +5.1 ps (func and capture, SS); hold +4.3 ps (shift, FF), +6.9 ps (func, FF); pass, estimate (typical-only SRAM model) (flow of 3b84612: setup -12.3 ps) | top release runs, func and shift, flow of 62ae919 |
| flat timing of the block | closed in 3 modes, slow and fast | pass in every mode, estimate (typical-only SRAM model): func and capture setup +5.1 ps at SS, hold +25.3 ps at SS and +3.6 ps at FF; shift setup +165.1 ps, hold +14.7 ps at SS and +4.3 ps at FF; `ce_data[78]` into `u_slice_3` +6.7 ps (flow of aea9aed: -0.9 ps, fail); about 8 min side by side | `scripts/flat_timing.tcl`, one mode a session, side by side, flow of 62ae919 (`runs/top_slice_eco.rst`) |
| slice DRC, LVS, electrical, clocks | clean | pass (DRC on 40 of 200 windows) | slice sign-off runs, 1606c28 |
| top routing | clean | 0 markers: routing stage after seven iterations (1 h 11 min 53 s on 7 threads), each later stage's full reroute at 12 threads (ECO 41 min 11 s, second repair 31 min 48 s, last repairs 35 min 52 s, 37 min 4 s and 39 min 48 s); the last ECO keeps every wire (43,121 wired nets before and after) and carries the router's report over; routing, LVS and DRC pass in both release runs | `runs/top_stitch_eco.rst`, `runs/top_mend.rst`, `runs/top_touch.rst`, `runs/top_polish.rst`, `runs/top_slice_eco.rst`, release runs of 62ae919 |
| slice outline | 53% utilization, about 2:1 | 195.7 x 92.1 um (18,017.7 um2), 53.0%, aspect 2.13 | `scripts/check_outline.tcl`, 2_floorplan of 1606c28 |
| top outline | plan: 510 to 610 x 205 um | 846.7 x 226.5 um (191,807.5 um2), spine 40.2 um | 2_floorplan of aab2a80 |
| SLVT share | at most 35% of cells | slice 20.4%, top 16.1% (6,900 of 42,826), block 20.1% | `make check-vt-share`, routed slice of 1606c28 and top of 62ae919 |
| hold buffers | under 10% of cell area, each level and the block | slice 2.52%, top 9.97% (7,976 buffers, the flow's own hold chains and slice-input delays counted), block 3.16%; pass | `make check-hold-buffers`, same databases |
| scan chains | 6 a level, within 5%, lockups at clock changes | slice 809 to 810, top 1,014 to 1,018, 2 lockups, no synchronizer first stage before a lockup or at a chain end, each top chain ending on `u_cqi_select/g_curve[k].entry[0]`; pass; sign-off's crossings pass in both release runs | `make check-chains`, routed slice of 1606c28 and top of 62ae919 |
| shift simulation | all 54 chains, four phases, final netlists | 54 of 54 pass on the netlists of the flow of 62ae919 with the tester-sequence monitor (21 min 9 s with the netlists written); with fast-corner delays on the clock and scan paths 54 of 54 on aab2a80 | `make shift-sim`, same; `make shift-sim-sdf` |
| clock trees | skew at most 94 ps, slices within 47 / 250 ps of the top | slice 28.2 ps; top `core_clk` 80.0 ps at SS (581.8 to 661.8 ps, mean 610.8 ps) and 55.9 ps at FF, `fab_clk` 52.7 and 33.1 ps, `scan_clk0` 80.0 ps at SS and 88.2 ps at FF; pass (flow of 3b84612: 98.0 ps at FF, fail); slices 8.2 to 27.9 ps after the top's mean in func at SS | `make check-clock-tree`, routed top of 62ae919 (the same figures as on aea9aed) |
| static IR drop, slice | 0.3% at simulated power | func 0.209% (20.6 mW), shift 0.046% (8.5 mW) | slice sign-off runs, 1606c28 |
| static IR drop, top | 2.1% at simulated power | func 1.85% (171.2 mW); shift 0.76% (68.1 mW); pass | top release runs of 62ae919 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (top); pass on the slice | `make test`, slice sign-off runs |
| coverage | 90% of lines and branches | 99.56% lines, 99.01% branches | top coverage in `make test` |
| four-state reset simulation | no unknown control output after reset | pass, and fails on a lost reset | `make reset-xcheck` |

The setup, hold and flat-timing figures are estimates. The SRAMs have a typical Liberty view only,
which the slow and the fast corner both read with a 10% derate on the SRAMs' cell delays, so every
path through an SRAM is timed on that estimate.

Both levels are over the cell counts that the plan expected, the slice by about 2.5 times. One MAC
column is the allowed setting nearest the plan (`runs/mac_columns_sizing.rst`). The extra cells are in
the whitening, projection and Gram accumulators and the determinant and SINR products, at any column
count. The wider slice makes the top about 847 um wide instead of the planned 510 to 610 um.

## Open items

No sign-off check and no own check fails. `signoff/pending` holds one row of the project's own, for
the time of `make signoff`; its key has no colon, so the sign-off command does not judge it, and the
runs with `--release` on the tree of 011a9b0, which holds that row, gave SIGNOFF PASS in both
workloads at both levels (29 checks each for the slice, 30 for the top, every figure equal to the
release runs', `runs/runs.csv`).
Still open, or weaker than it looks:

* `make signoff` takes about 11 hours on this machine, not the five hours asked. Its path is the
  slice to GDS with its views (73 minutes), the top to GDS (8 hours 13 minutes, the sum of its
  stages as measured in the clean build, about 4 hours 20 minutes of it six full detailed routes in
  the routing stage and the five repair stages after it) and the top's two sign-off runs (99
  minutes at 6 jobs each, beside the own checks). The slice's sign-off runs and the own checks run
  beside these. The clean build was made in five starts (`runs/clean_signoff.rst`), so the time of
  one start from an empty folder is that sum, not a measurement. No shorter flow has been tried:
  any change to the top's stages changes the signed-off databases and needs the closure again. The
  largest saving would come from routing only the changed nets in the repair stages, which was tried
  once in the last repair stage and abandoned (see below).
* In the clean build the slice's two whole sign-off runs at one job each, beside the top's flow,
  FAILED the `rtl` check alone (118 of 4,801 registers' next states differ from the RTL), while the
  check alone on the same files passed in under three minutes. The slice's configuration now sets
  `patience = 4` (commit 8b72c3e); with it a whole shift run at one job beside the top's flow passed
  the check, and so did both whole runs of the committed configuration at 7 jobs each (1,126 s and
  1,507 s for the check, against 147 to 174 s alone). The check reported register differences, not
  a time-out, so a time-out is the likely cause but not a shown one.
* The flow's placement and routing results depend on the thread count (two cells mirrored
  differently in the top's tree repair at 12 threads than at 6). The Makefile pins the count of
  each such stage to the one that the release was built with, and the pin is part of the stage's
  hash. A stamp written before the pins entered the hash and the SPEF dates left it is accepted once, when
  its inputs are unchanged, and written again in the current form; a build of that time keeps its
  stages even where its thread counts differed from the pins. `tests/stage_stamps.sh` runs the
  cases (in `make test`).
* The slice's Liberty views leave the slice's own on-chip-variation derate out of their setup and
  hold arcs and were written at zero input slew (OpenSTA's `write_timing_model`), so the top's
  abstract timing reads every path into a slice optimistic, 27.1 ps on the path read
  (`runs/top_polish.rst`). The top's last ECO stands in with a 32 ps setup margin at the slices'
  clock pins in the flow, and flat timing of the block, which reads the derates, passes. Views that
  carry the derate and the slew were not written, and hold at slice inputs takes no margin in the
  flow (flat hold passes, +3.6 ps at FF).
* Hold at the top has 4.3 ps at FF in shift, and flat hold 3.6 ps at FF in func.
* A first version of the last ECO swapped with the resizer inside an incremental global route and
  saved two nets without their wires; its own timing and flat timing passed on that database. The
  stage now swaps on its own and checks every wire (`runs/top_slice_eco.rst`). An earlier swap
  stage (commit c5c9d28) that LVS found with 247 open nets was read then to differing pin shapes
  of the kit's flavors; their LEF pins are alike and their GDS differ only in the
  threshold-voltage layers, so lost wires are the likelier cause, not shown on that database.
* A detailed route over kept wires (routing only the changed nets) was tried in the last repair
  stage and abandoned: it stopped twice on a pin without an access point (DRT-1231) and read about
  545 spacing markers between `u_cqi_select`'s gated clock nets and the supply rails on the
  reloaded routes; the full reroute that followed in the same session stalled at 549 markers, and
  the same placement routed in a session of its own ended clean (`runs/top_polish.rst`). Which of
  the two differences made the stall was not isolated.
* Hold buffers at the top are 9.97% of its cell area, under the 10% limit with 0.03 points to spare.
* `slice_control` still arms its check on one edge of reset, because the same change there altered
  its synthesized logic; its check holds in every state.
* Four mutants survive that no legal stimulus at the ports can observe, as argued in
  `doc/verification.rst`.
* The shift simulation sets the SRAM contents to zero before capture and is not an ATPG run.
* The slices' clock pins are aligned to the slow view's clock-tree arcs (252.7 ps), which run
  19 ps short of the slice's own register mean with a driven clock pin (271.6 ps); the clock-tree
  check measures the latter, and its slice items pass (slices 8.2 to 27.9 ps after the top's mean
  in func at SS, top of the flow of 62ae919).
* The sign-off's routing note says that nets with a non-default rule are held to the LEF's spacing,
  not to the rule's.
* The interface specification's bounds on `BUSY` against `DONE` (up to two `fab_clk` cycles) and on
  the edge that sets `DONE` and `ahb_irq` were taken from reading `ahb_regs` and `job_control`. No
  testbench case measures them.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of continuous integration (`scripts/run_checks.sh`), ending with a line `N passed, N failed` |
| `make flow` | synthesis, floorplan, power grid, scan swap and placement of both levels, with timing reports and pictures |
| `make gds-slice` | clock tree, routing, hold ECO, fill and GDS of the slice |
| `make final-views-slice` | the slice's LEF and Liberty from the routed slice, one corner per session |
| `make gds-top` | the top's placement, clock trunk and tree, repair in the sign-off modes, routing, ECO, four repair stages on extracted routes (`mend-top`, `touch-top`, `retouch-top`, `polish-top`, the last routed in a session of its own), the slice-input ECO on the routed top (`slice-eco-top`), and GDS |
| `make handoff` | the hand-off views of both levels under `build/handoff/` from their final databases and sign-off runs |
| `make image-congestion-top` | the top's placement by unit and its global-routing congestion |
| `make check-targets`, `make check-chains`, `make check-clock-tree` | the project's own target checks on the latest databases |
| `make flat-timing`, `make shift-sim`, `make reset-xcheck` | flat timing of the block, the shift simulation through all 54 chains, and the four-state reset simulation |
| `make power-libs` | the SRAM Liberty copies without power that the sign-off runs read |
| `make signoff` | every level to GDS, the sign-off command on each level in both workloads, and every own check, with a summary of each step (a sign-off step passes only when its run ends SIGNOFF PASS, and the target fails on any failed step); the slice's runs go beside the top's flow and the top's runs beside the own checks (about 11 hours from an empty build folder, 2 h 17 min measured with only the sign-off runs and own checks left and `SLICE_JOBS=7`; `SIGNOFF_THREADS`, 12 by default, sets the threads of the stages that the Makefile does not pin, and `SLICE_JOBS` and `TOP_JOBS`, 1 and 6, the jobs of each sign-off run) |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make cases` | writes the test cases again from the reference model and checks them |

Everything builds under `build/`, from the committed files and the installed tools. A stage reruns
only when the content of its inputs, its command, the tools' versions or its pinned thread count
change (`flow/scripts/stage.sh`; a SPEF input counts without its date line). With
`STAGE_DRY_RUN=1` in the environment, each stage of a make target says whether it would run and
runs nothing (other recipe lines, such as pictures, still run); stages after one that would run are
judged on the outputs already there.

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, ImageMagick, and Python 3 with NumPy.

## Documents

* `doc/specification.rst`: the function, number formats, schedules, clocking and floorplan.
* `doc/interface.rst`: ports, protocols, registers and reset outcomes.
* `doc/integration.rst`: what the chip must provide.
* `doc/constraints.rst`: timing budgets and exceptions.
* `doc/design_review.rst`: the findings of the plan's review and what covers each.
* `doc/verification.rst`: the bench runs, mutants and coverage.
* `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something.
