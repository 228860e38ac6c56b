Release notes
=============

Release 1.0
-----------

Release 1.0 is commit 62ae919: the top of the flow of that commit and the slice built at commit
1606c28, whose netlist, placement and flow the later commits leave unchanged. Both levels have
SIGNOFF PASS with the release bars in the func and the shift workload, every own check passes on
the databases of that commit, and ``signoff/pending`` holds no sign-off check (only the project's
own row for the time of ``make signoff``, with which all four runs with ``--release``, both levels in
both workloads, gave SIGNOFF PASS again on the tree of 011a9b0, every figure as before). Later commits change records and
documents, the sign-off script and how the Makefile runs its stages, with no stage's inputs
changed. ``make signoff`` from a clean checkout rebuilt the same databases and ended with every
step passed (see Rebuilding). What is still open is listed below; the main item is that a whole
``make signoff`` takes about 11 hours on this machine, longer than the five hours asked.

Signed off
~~~~~~~~~~

``cqi_slice`` has SIGNOFF PASS in the func and the shift workload, and again with ``--release``
(29 checks passed in each), on the RTL of commit 9a1ab1a and the slice built at 1606c28; its two
``--release`` runs were made again on the tree of 62ae919 (SIGNOFF PASS, 29 checks passed in each,
setup +5.7 ps, hold +6.8 ps, with only document edits uncommitted in the tree).
``cqi_top``, the top of the flow of 62ae919, has SIGNOFF PASS with ``--release`` in the func and the
shift workload on the tree of 62ae919 (30 checks passed in each, 76 minutes side by side at 6 jobs
each).

The project's own checks on the same databases: flat timing of the block passes every mode at SS
and FF (``scripts/flat_timing.tcl``, one mode a session, and again through ``make flat-timing``,
24 min 40 s); ``make check-chains``,
``make check-clock-tree`` and ``make check-targets`` (Vt share, hold buffers, outline) pass;
``make shift-sim`` passes 54 of 54 chains on the final netlists (21 min 9 s with the netlists
written); ``tests/slice_eco_rejects.sh`` shows the last ECO's guards reject broken inputs.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - setup at SS
     - +5.7 ps
     - +5.1 ps (func and capture)
   * - hold, worst corner
     - +6.8 ps
     - +4.3 ps (shift, FF)
   * - slew
     - pass
     - pass
   * - clock skew at SS
     - 28.2 ps
     - 80.0 ps, insertion 611 ps (the own check passes; ``scan_clk0`` at FF 88.2 ps)
   * - hold buffers
     - 2.52%
     - 9.97% (block 3.16%)
   * - static IR drop
     - 0.209% func, 0.046% shift
     - 1.85% func (171.2 mW), 0.76% shift (68.1 mW)
   * - routing
     - clean
     - 0 markers; DRC (391 of 1,955 windows), LVS and routing pass
   * - shift simulation
     - 54 of 54 chains through the whole block (netlists of the flow of 62ae919)
     -
   * - flat timing of the block
     -
     - pass: func and capture setup +5.1 ps at SS, hold +3.6 ps at FF; shift setup +165.1 ps, hold
       +4.3 ps at FF

Changes since the top of the flow of aea9aed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A last ECO on the routed top (``flow/cqi_top/slice_eco.tcl``, ``runs/top_slice_eco.rst``) times the
paths into the slices with a 32 ps setup margin at the slices' clock pins, which the slice's
Liberty views leave out, and swaps one repeater of the ``ce_data[78]`` broadcast to a faster
threshold voltage, with no wire changed. Flat timing, which had failed setup by 0.9 ps on two such
paths, passes (+6.7 ps on that path). Every other sign-off figure is as it was.

Open items
~~~~~~~~~~

* A whole ``make signoff`` takes about 11 hours on this machine, over the five hours asked (see
  Rebuilding).
* The slice's ``rtl`` check failed inside whole runs at one job beside the top's flow; with longer
  time-outs in the slice's configuration (commit 8b72c3e) it passed in every whole run since. A
  time-out is the likely cause, not a shown one.
* The slice's Liberty views carry no on-chip-variation derate and no input-slew dependence in their
  check arcs (OpenSTA's ``write_timing_model``), so the top's abstract timing of slice inputs is
  optimistic (27.1 ps on the path read, ``runs/top_polish.rst``). The flow's 32 ps margin and flat
  timing cover it in this block; a chip that times the block through these views inherits it.
* Hold margins are thin: +4.3 ps at FF in shift at sign-off, +3.6 ps at FF in flat timing.
* Setup, hold and flat-timing figures are estimates, because the SRAMs have a typical Liberty view
  only, which both corners read with a 10% derate on the SRAMs' cell delays.
* Hold buffers at the top are 9.97% of its cell area, 0.03 points under the limit.
* Four mutants survive that no legal stimulus at the ports can observe; the shift simulation is no
  ATPG run.
* The README lists the rest, each with its figure and run.

Hand-off views
~~~~~~~~~~~~~~

``make handoff HANDOFF_SIGNOFF=build/signoff_release`` ran on the final databases of both levels
(the slice of 1606c28 and the top of the flow of 62ae919), with a folder of links to the top's two
release runs and to the slice's two whole runs that those runs judged (all four SIGNOFF PASS; the
hand-off's own check refuses slice runs other than the ones the top's runs read), and wrote the views of each level under
``build/handoff/`` (6 min 50 s, at commit 02afa75, beside other runs). Its excerpts (timing summary for each mode and corner, clock
trees, IR for each workload, the chain table) and its manifests with each file's checksum are in
``runs/handoff_cqi_slice.txt``, ``runs/handoff_cqi_top.txt`` and the two ``*_manifest.tsv`` files
beside them, written by ``make handoff-excerpts``. The top's Liberty view inherits the slice views'
missing derate on slice-input checks (see Open items).

Rebuilding
~~~~~~~~~~

Every result is rebuilt from the committed files with the tools that the README names. ``make
signoff`` builds both levels to GDS, runs the sign-off command on each level in both workloads and
then every own check, and ends with a summary of each step. ``make handoff`` then writes the
hand-off views under ``build/handoff/``, and ``make handoff-excerpts`` the short excerpts under
``runs/``.

``make signoff`` from a clean checkout was run in a fresh clone with an empty build folder
(``runs/clean_signoff.rst``). It found two faults of its own, now fixed: on an empty build folder it
handed the placed slice's views and 8 threads to every step, so the top's floorplan read the placed
slice, and the flow's placement and routing results depend on the thread count, so the Makefile
now pins each such stage to the count that the release was built with. After those fixes, both
levels were rebuilt to GDS, and each database equals the release's byte for byte (the SPEF and GDS
apart from their dates). The slice's two whole sign-off runs, at one job each beside the top's
flow, failed the ``rtl`` check alone (118 of 4,801 registers differ), which every earlier slice run
read on the same databases had passed, and which passed alone on the clean build in under three
minutes. A whole shift run at one job beside the top's flow with four times the tools' time-outs
passed it, so the slice's configuration now sets ``patience = 4`` (commit 8b72c3e), as the top's
does. The last start, at commit 33a7f8b, kept every built stage and ran the sign-off runs and the
own checks (2 h 17 min): ``signoff: every step passed``, SIGNOFF PASS for both levels in both
workloads (28 checks passed for the slice and 29 for the top; the lock check N/A in the clone),
every figure equal to the release runs', and every own check passing. ``make handoff`` in the clone
then wrote every view of both levels (9 min 34 s), equal to the release's hand-off but for dates,
the sign-off folders named in the reports and the order of lines in the top's SDC files.

A whole run takes about 11 hours on this machine, the sum of the parts measured in the five
starts of the clean build (not one start timed from an empty folder). In the clean build the slice to GDS took 71
minutes at 8 threads and the top to GDS 8 hours 13 minutes (placement and tree 13 minutes, tree
repair 18, routing 81 at 7 threads, then at 12 threads the ECO 61, the four repair stages 52, 68,
75 and 106, the slice-input ECO 9 and the finish 8, the repair stages beside the slice's sign-off
runs). The top's two sign-off runs took 99 minutes side by side at 6 jobs each, beside the own
checks (76 to 85 minutes in the release build). The slice's
two sign-off runs go beside the top's flow at one job each, and the own checks beside the top's
runs. The five hours asked are not met; six full detailed routes of the top take about 4 hours
20 minutes of it.
