# Figueres-CQI

Figueres-CQI is the effective-SINR CQI engine of a 5G handset modem. For each of the 137 RB pairs of
a 273-RB carrier it whitens the 4 x 4 channel estimate with an inverse Cholesky factor, evaluates 64
Type I precoder hypotheses with an MMSE-IRC SINR and a mutual-information mapping, and reports rank,
PMI, a wideband CQI and 18 subband CQIs. It is built in ASAP7 at 1.06 GHz as eight hardened slices
(`cqi_slice`) around a shared top (`cqi_top`) with 32 SRAMs.

![Routed cqi_slice, 195.7 x 92.1 um: SRAMs at the west, north and east edges, pins on the south edge](doc/images/cqi_slice_routed.png)

The picture is the routed slice of commit 1606c28, drawn by the slice's finishing stage and reduced by
`make readme-picture`.

**Status: release 1.0 is not signed off.** The slice has SIGNOFF PASS in both workloads, with and
without the release bars (`signoff run signoff/cqi_slice.toml`, func and `-D variant=shift`, each
also with `--release`, on commit 9a1ab1a's RTL and the slice built at 1606c28, whose netlist and
placement are unchanged since). The top was rebuilt from its placement on the flow of commit
8b27b34 (`runs/top_stitch_eco.rst`); after its ECO, three repair stages on extracted routes follow
(`runs/top_mend.rst`, `runs/top_touch.rst`): the second repair sends the scan nets that ran over a
slice along the die's edge through the spine, and the two passes of the last repair build their
timing view again after each step from the extracted wires, split a 434 um scan feed, delay the
clocks of early capture registers and add hold delay. Both whole sign-off runs of the top of the
flow of commit 3b84612 (on the tree of 0ec6a6b) read SIGNOFF OPEN with 28 checks passed each and
one open item, slack: setup -12.3 ps at SS in func and capture (11 endpoints, TNS -39.7 ps), all
accumulators of `u_mi_combine/g_subband[12]` launched from `u_mi_combine/word_address[0]`. Hold is
met in every mode and corner (worst +3.4 ps, func at FF), no pin is over the slew limit (worst
266.7 ps), and DRC (391 of 1,955 windows), LVS, routing, crossings, clocks, power, IR,
gate-level simulation and equivalence pass. Of the project's own checks on these databases, the
chain, hold-buffer, Vt-share and outline checks and the shift simulation pass; the clock-tree check
fails on `scan_clk0` at FF (98.0 ps of spread against 94 ps), because of the 295 clock-pin buffers
that delay capture registers for setup; flat timing fails on the same setup paths. The open items
are in `signoff/pending` and below. Each figure names the commit and run that produced it.
A further repair stage that keeps the wires of every net it does not change (`make polish-top`,
`flow/cqi_top/polish.tcl`, `runs/top_polish.rst`) was tried on this top and is not in the chain to
the GDS: its repairs read +15.1 ps of setup before routing, but its route over the kept wires
stopped twice on a pin without an access point (DRT-1231), and the full route that it fell back to
in the same session left 549 markers; its own extraction of that dirty layout read setup +4.9 ps
and hold met in every mode. `make test`, the command that CI runs, passed 9 of 9 checks on the tree
of commit e8a3630 (21 min 53 s, in an empty build folder with an empty HOME; later commits change
records only).

![Routed cqi_top, 846.7 x 226.5 um: eight slices in two rows about the spine](doc/images/cqi_top_routed.png)

The top's picture is the routed top of the flow of 3b84612, drawn by its finishing stage and
reduced with `convert`. The placement and congestion of the spine before and after the
spreading are in `doc/images/cqi_top_placement_*.png` and `doc/images/cqi_top_congestion_*.png`.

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
| top cells, own logic | planned 14,000, size bar 42,000 | 29,941 synthesized, 42,813 routed | flow of 3b84612, `make check-vt-share` |
| slice setup and hold, sign-off | 3 modes, SS with 5% OCV, hold also at FF | setup +5.7 ps, hold +6.8 ps; pass | slice sign-off runs on 9a1ab1a's RTL (slice of 1606c28) |
| top setup and hold | the same | setup -12.3 ps (func and capture, SS, 11 endpoints, TNS -39.7 ps, accumulators of `u_mi_combine/g_subband[12]`); hold met in every mode and corner (func +3.4 ps at FF, shift +6.9 ps at FF and +11.0 ps at TT); open (second repair stage, 09e0056: -11.4 ps and shift hold -20.2 ps) | top whole sign-off runs, func and shift, flow of 3b84612 |
| flat timing of the block | closed in 3 modes, slow and fast | func and capture fail setup at SS (-12.3 ps, TNS -77.1 ps: the sign-off's accumulator paths, and broadcast paths into `u_slice_3` and `u_slice_7` down to -8.4 ps, which the top's abstract view of the slice passes); hold passes (+25.2 ps SS, +0.5 ps FF); 474 s each; shift passes (setup +162.5 ps, hold +18.2 ps at SS and +6.9 ps at FF; 588 s) | `make flat-timing` (one mode a session, side by side), flow of 3b84612 |
| slice DRC, LVS, electrical, clocks | clean | pass (DRC on 40 of 200 windows) | slice sign-off runs, 1606c28 |
| top routing | clean | 0 markers: routing stage after seven iterations (1 h 11 min 53 s on 7 threads), each later stage's full reroute at 12 threads (ECO 41 min 11 s, second repair 31 min 48 s, last repair 35 min 52 s and 37 min 4 s); routing, LVS and DRC (391 of 1,955 windows) pass in both whole runs | `runs/top_stitch_eco.rst`, `runs/top_mend.rst`, `runs/top_touch.rst`, whole runs of 3b84612 |
| slice outline | 53% utilization, about 2:1 | 195.7 x 92.1 um (18,017.7 um2), 53.0%, aspect 2.13 | `scripts/check_outline.tcl`, 2_floorplan of 1606c28 |
| top outline | plan: 510 to 610 x 205 um | 846.7 x 226.5 um (191,807.5 um2), spine 40.2 um | 2_floorplan of aab2a80 |
| SLVT share | at most 35% of cells | slice 20.4%, top 16.1%, block 20.1% | `make check-vt-share`, routed slice of 1606c28 and top of 3b84612 |
| hold buffers | under 10% of cell area, each level and the block | slice 2.52%, top 9.99% (7,991 buffers, the flow's own hold chains and slice-input delays now counted), block 3.16%; pass | `make check-hold-buffers` (commit f24127c), same databases |
| scan chains | 6 a level, within 5%, lockups at clock changes | slice 809 to 810, top 1,014 to 1,018, 2 lockups, no synchronizer first stage before a lockup or at a chain end, each top chain ending on `u_cqi_select/g_curve[k].entry[0]`; pass; sign-off's crossings pass in both whole runs | `make check-chains`, same |
| shift simulation | all 54 chains, four phases, final netlists | 54 of 54 pass on the netlists of the flow of 3b84612 with the tester-sequence monitor (1,166 s); with fast-corner delays on the clock and scan paths 54 of 54 on aab2a80 | `make shift-sim`, same; `make shift-sim-sdf` |
| clock trees | skew at most 94 ps, slices within 47 / 250 ps of the top | slice 28.2 ps; top `core_clk` 92.8 ps at SS (589.1 to 681.9 ps, mean 615.3 ps) and 57.3 ps at FF, `fab_clk` 52.6 and 33.1 ps, `scan_clk0` 92.8 ps at SS and 98.0 ps at FF: fails, the spread coming from 295 clock-pin buffers that delay capture registers for setup; slices 4.4 to 23.2 ps after the top's mean in func at SS | `make check-clock-tree`, routed top of 3b84612 |
| static IR drop, slice | 0.3% at simulated power | func 0.209% (20.6 mW), shift 0.046% (8.5 mW) | slice sign-off runs, 1606c28 |
| static IR drop, top | 2.1% at simulated power | func 1.62% VDD, 1.85% VSS (171.2 mW); shift 0.66%, 0.76% (68.1 mW); pass | top whole sign-off runs of 3b84612 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (top); pass on the slice | `make test`, slice sign-off runs |
| coverage | 90% of lines and branches | 99.56% lines, 99.01% branches | top coverage in `make test` |
| four-state reset simulation | no unknown control output after reset | pass, and fails on a lost reset | `make reset-xcheck` |

Both levels are over the cell counts that the plan expected, the slice by about 2.5 times. One MAC
column is the allowed setting nearest the plan (`runs/mac_columns_sizing.rst`). The extra cells are in
the whitening, projection and Gram accumulators and the determinant and SINR products, at any column
count. The wider slice makes the top about 847 um wide instead of the planned 510 to 610 um.

## Open items

The open sign-off items are listed in `signoff/pending`, the project's own checks among them under
keys without a colon. In short:

* The top's setup, open in both whole runs of 3b84612 and read the same by the last repair
  stage's own extraction of its routes: -12.3 ps at SS in func and capture on 11 endpoints, the
  accumulators of `u_mi_combine/g_subband[12]` behind `u_mi_combine/word_address[0]`. Three
  repair stages on extracted routes have not closed it (`runs/top_mend.rst`,
  `runs/top_touch.rst`): each routes every signal net again, and a full reroute moved single
  paths by up to 34 ps (+13.9 ps before routing, -19.7 ps after, on
  `u_core_bridge/reg_addr[3]` to `u_job_control/reg_rdata[25]`); in the last pass the worst path
  after routing had not been under the 25 ps margin before it. A detailed route of only the
  changed nets over the kept wires was tried once and read 394,312 markers at a fifth of its first
  pass. The useful-skew step refuses nine `u_job_control/reg_rdata[*]` and `u_ce_link` registers
  for lack of hold slack at D. A stage that keeps the unchanged nets' wires was tried
  (`runs/top_polish.rst`): its clock window, slice-pin margin and repairs read +15.1 ps before
  routing; the route over the kept wires stopped twice on DRT-1231 at
  `u_cqi_select/g_curve[4].entry[*]`, where the router also reads about 545 spacing markers
  between the gated clock nets and the supply rails on the reloaded routes, and the full route that
  followed in the same session ended 64 passes with 549 markers (setup +4.9 ps and hold met on its
  own extraction). The next step is to route in a session of its own, from a saved unrouted
  database.
* Hold, open before the last repair on `scan_in[25]` into `u_slice_4` (-20.2 ps at SS), is met in
  every mode and corner of both whole runs. The last repair's view keeps every extracted wire
  but those of new cells' nets; the repair commands' own view, which estimates the nets that they
  try to change, read the shift hold up to 18 ps better than that (`runs/top_touch.rst`).
* The own clock-tree check fails on the top's `scan_clk0` at FF (98.0 ps of spread against 94 ps;
  `core_clk` 92.8 ps at SS): 295 buffers at register clock pins (78, 75 and 142 from the three
  repair stages) delay capture registers for setup, which the check's limit, set so that any
  register can serve as a port register, does not allow for. The spread ends on one register,
  `u_mi_combine/subband_value[0]` with three stacked buffers (430.8 ps, 8.5 ps after the next),
  and on the lockup latch `scan_lockup_2_1014` (332.8 ps, 19.1 ps before the next); the trial stage
  took one buffer off that register and bounded its useful skew to an 82 ps window, and read
  89.6 ps before its route.
* The own hold-buffer check counted only `hold<n>` and `cts_hold_delay_<n>` until commit f24127c,
  which left out the flow's own hold chains and slice-input delays (114 buffers, 8.3 um2, on the top
  of 3b84612): that top reads 9.99% with them, under the 10% limit with 0.01 points to spare.
* A threshold-voltage swap stage after the ECO was tried and dropped: ASAP7's flavors differ in their
  pin shapes, and the swapped cells left 247 nets open in sign-off's LVS.
* Flat timing of the block on the databases of 3b84612: func and capture fail setup at SS (-12.3 ps,
  TNS -77.1 ps), on the sign-off's accumulator paths and on broadcast paths from
  `u_ce_distribute/ce_data[*]` into `u_slice_3` and `u_slice_7` (down to -8.4 ps; -35.5 ps on the
  databases of 09e0056), which the top's abstract view of the slice passes; why the abstract view
  reads them better was not examined. Hold passes in both (+0.5 ps at FF). Shift passes (hold +6.9 ps at FF, +18.2 ps at SS).
  The func and capture sessions, which had not finished after 90 minutes, now end in 8 minutes:
  `scripts/flat_timing.tcl` sets the false paths after it counts the scan flops' clocks.
* `slice_control` still arms its check on one edge of reset, because the same change there altered
  its synthesized logic; its check holds in every state.
* Four mutants survive that no legal stimulus at the ports can observe, as argued in
  `doc/verification.rst`.
* The shift simulation sets the SRAM contents to zero before capture and is not an ATPG run.
* `make signoff` has not been timed from a clean checkout, and the top has no `--release` run. The
  top's stages now take about 6 hours from placement to GDS on this machine (two repair stages of
  about an hour each were added), so that `make signoff` from a clean checkout would not finish
  within five hours.
* The slices' clock pins are aligned to the slow view's clock-tree arcs (252.7 ps), which run
  19 ps short of the slice's own register mean with a driven clock pin (271.6 ps); the clock-tree
  check measures the latter, and its slice items pass (slices 4.4 to 23.2 ps after the top's mean
  in func at SS, top of the flow of 3b84612).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of continuous integration (`scripts/run_checks.sh`), ending with a line `N passed, N failed` |
| `make flow` | synthesis, floorplan, power grid, scan swap and placement of both levels, with timing reports and pictures |
| `make gds-slice` | clock tree, routing, hold ECO, fill and GDS of the slice |
| `make final-views-slice` | the slice's LEF and Liberty from the routed slice, one corner per session |
| `make gds-top` | the top's placement, clock trunk and tree, repair in the sign-off modes, routing, ECO, three repair stages on extracted routes (`mend-top`, `touch-top`, `retouch-top`), and GDS |
| `make polish-top` | trial: a further repair on the second pass's extracted routes that routes only the changed nets; not in the chain to the GDS, and it stops when its route leaves markers (`runs/top_polish.rst`) |
| `make handoff` | the hand-off views of both levels under `build/handoff/` from their final databases and sign-off runs |
| `make image-congestion-top` | the top's placement by unit and its global-routing congestion |
| `make check-targets`, `make check-chains`, `make check-clock-tree` | the project's own target checks on the latest databases |
| `make flat-timing`, `make shift-sim`, `make reset-xcheck` | flat timing of the block, the shift simulation through all 54 chains, and the four-state reset simulation |
| `make power-libs` | the SRAM Liberty copies without power that the sign-off runs read |
| `make signoff` | every level to GDS, the sign-off command on each level in both workloads, and every own check |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make cases` | writes the test cases again from the reference model and checks them |

Everything builds under `build/`, from the committed files and the installed tools. A stage reruns
only when the content of its inputs changes.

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
