# Figueres-CQI

Figueres-CQI is the effective-SINR CQI engine of a 5G handset modem. For each of the 137 RB pairs of
a 273-RB carrier it whitens the 4 x 4 channel estimate with an inverse Cholesky factor, evaluates 64
Type I precoder hypotheses with an MMSE-IRC SINR and a mutual-information mapping, and reports rank,
PMI, a wideband CQI and 18 subband CQIs. It is built in ASAP7 at 1.06 GHz as eight hardened slices
(`cqi_slice`) around a shared top (`cqi_top`) with 32 SRAMs.

![Routed cqi_slice, 195.7 x 92.1 um: SRAMs at the west, north and east edges, pins on the south edge](doc/images/cqi_slice_routed.png)

The picture is the routed slice of commit 1606c28, drawn by the slice's finishing stage and reduced by
`make readme-picture`.

**Status: not signed off.** The slice has SIGNOFF PASS in both workloads (`signoff run
signoff/cqi_slice.toml`, func and `-D variant=shift`, on the slice built at commit 1606c28). The top
is routed to GDS at commit c2260ae, but its routing and timing are open, so the block is not signed
off. The open items are in `signoff/pending` and below. Each figure names the commit and run that
produced it. `make test`, the command that CI runs, passed 9 of 9 checks (coverage included) at commit 8df68f5.

**RTL freeze.** The RTL is frozen at commit e79ab89, the last commit that changed `rtl/`. From
there on, an RTL change needs a reason from a report, a review finding or a failing test, named in
its commit message.

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| throughput: interval x columns | at most 48 | 48 x 1 = 48 | slice sign-off run, 1606c28 |
| job length | 1,195 I + 800 = 58,160 cycles | 57,764 cycles | same |
| SINR error of the formats, -6.7 to 30 dB | none stated | RMS 0.028 dB, worst 0.27 dB | `runs/model_sinr_error.rst` |
| slice cells | planned 24,000, size bar 72,000 | 59,876 synthesized, 61,959 routed | 1606c28, `runs/slice_scan_routing.rst` |
| top cells, own logic | planned 14,000, size bar 42,000 | 30,058 synthesized, 41,293 routed | c2260ae, `runs/top_routed.rst` |
| slice setup and hold, sign-off | 3 modes, SS with 5% OCV, hold also at FF | setup +5.7 ps, hold +6.8 ps; pass | slice sign-off runs, 1606c28 |
| top setup and hold, sign-off | the same | setup -870 ps (func, SS), hold -313 ps (shift, FF); open | top sign-off run, c2260ae |
| flat timing of the block | closed in 3 modes, slow and fast | func setup -176.5 ps, hold -101.5 ps slow, -74.1 ps fast; shift hold -108.6 ps | `make flat-timing`, c2260ae |
| slice DRC, LVS, electrical, clocks | clean | pass (DRC on 40 of 200 windows) | slice sign-off runs, 1606c28 |
| top routing | clean | 2,483 markers after two router passes | `runs/top_routed.rst` |
| slice outline | 53% utilization, about 2:1 | 195.7 x 92.1 um (18,017.7 um2), 53.0%, aspect 2.13 | `scripts/check_outline.tcl`, 2_floorplan of 1606c28 |
| top outline | plan: 510 to 610 x 205 um | 846.7 x 210.3 um (178,090.6 um2) | 13ab708, unchanged since |
| SLVT share | at most 35% of cells | slice 20.4%, top 9.9%, block 19.6% | `make check-vt-share` on the routed levels |
| hold buffers | under 10% of cell area | slice 2.52%, top 9.50% | `make check-hold-buffers` on the routed levels |
| scan chains | 6 a level, within 5%, lockups at clock changes | slice 809 to 810, top 1,016 to 1,017, 1 lockup; pass | `make check-chains` on the routed levels |
| shift simulation | all 54 chains, four phases, final netlists | 54 of 54 pass, capture and second load clean | `make shift-sim`, routed levels of 1606c28 and c2260ae |
| clock trees | skew at most 94 ps, slices within 47 / 250 ps of the top | slice 28.2 ps; top 207.2 ps and `u_slice_7` +391.9 ps in shift: open | `make check-clock-tree`, c2260ae |
| static IR drop, slice | 0.3% at simulated power | func 0.209% (20.6 mW), shift 0.046% (8.5 mW) | slice sign-off runs, 1606c28 |
| static IR drop, top | 2.1% at simulated power | see `signoff/pending` | top sign-off run, c2260ae |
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

* The top's routing is not clean. Detailed routing ran two passes (2,483 markers, 91 shorts that
  sign-off reads) because a full route was estimated at several hours, and no repair ran after global
  routing. Setup and hold of the top miss in every mode, slew misses on 110 pins, and the top's own
  clock tree spreads 207 ps (`runs/top_routed.rst`). The top's placement predates commit 31776ab and
  was made on the views of the slice routed at afd0022, so `make gds-top` rebuilds it from placement.
* The scan inputs of slices 1 to 6 have no top register on their shift phase to reference their
  budget, and `u_slice_7`'s shift clock pin lands about 390 ps after the top's registers.
* Top chain 2 ends on a `fab_clk` register, so its `scan_out` is listed as a crossing that stands
  still outside shift. Ordering the `fab_clk` group first would end it on `core_clk`.
* Four mutants survive that no legal stimulus at the ports can observe, as argued in
  `doc/verification.rst`.
* The slice's margins are thin: +5.7 ps of setup and +6.8 ps of hold, while hold inside the top reads
  a few ps worse in flat timing than in the slice alone.
* The shift simulation has zero delay and sets the SRAM contents to zero before capture. It is not an
  ATPG run.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks of continuous integration (`scripts/run_checks.sh`), ending with a line `N passed, N failed` |
| `make flow` | synthesis, floorplan, power grid, scan swap and placement of both levels, with timing reports and pictures |
| `make gds-slice` | clock tree, routing, hold ECO, fill and GDS of the slice |
| `make final-views-slice` | the slice's LEF and Liberty from the routed slice, one corner per session |
| `make gds-top` | the top's placement, clock tree, routing and GDS (its routing is not clean yet) |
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
