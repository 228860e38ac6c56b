Release notes
=============

Release 1.0
-----------

Release 1.0 has not been made. The slice is signed off. The top has SIGNOFF PASS in both
workloads, and the project's own flat timing of the block still misses setup by 0.9 ps on two
paths into the slices, as listed below. The figures in these notes come from the top of the flow of
commit aea9aed, whose whole sign-off runs ran on its tree and again on the tree of commit 8f2b915
(which changed records only), and the slice built at commit 1606c28, whose netlist and placement
the later commits leave unchanged.

Signed off
~~~~~~~~~~

``cqi_slice`` has SIGNOFF PASS in the func and the shift workload, and again with ``--release``
(29 checks passed in each), on the RTL of commit 9a1ab1a. ``cqi_top``, the top of the flow of aea9aed, has SIGNOFF PASS in the func
and the shift workload on the tree of 8f2b915 (29 checks passed in each); it has no ``--release``
run. The release waits for flat timing, an own check, below.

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
     - 1.85% func, 0.76% shift
   * - routing
     - clean
     - 0 markers; DRC (391 of 1,955 windows), LVS and routing pass
   * - shift simulation
     - 54 of 54 chains through the whole block (netlists of the flow of aea9aed)
     -
   * - flat timing of the block
     -
     - func and capture: setup -0.9 ps at SS on two paths into the slices, hold +3.6 ps at FF; shift passes

Open items
~~~~~~~~~~

The open items, each with its figure and its run, are in ``signoff/pending`` and in the README.
The one that stops the release is flat timing: the slice's Liberty views leave out the on-chip
variation derate and the input slew on the slice's side of every slice-input check, which the
top's sign-off reads through them (``runs/top_polish.rst``).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` ran on the final databases of both levels (the slice of 1606c28 and the top of the
flow of aea9aed) and their whole sign-off runs (all four SIGNOFF PASS), on commit 71a098a, and
wrote the views of each level under ``build/handoff/`` (6 min 15 s). Its excerpts (timing summary
for each mode and corner, clock trees, IR for each workload, the chain table) and its manifests with
each file's checksum are in ``runs/handoff_cqi_slice.txt``, ``runs/handoff_cqi_top.txt`` and the
two ``*_manifest.tsv`` files beside them, written by ``make handoff-excerpts``. The top's views
inherit the slice views' missing derate on slice-input checks (see Open items).

Rebuilding
~~~~~~~~~~

Every result is rebuilt from the committed files with the tools that the README names. ``make
signoff`` builds both levels to GDS, runs the sign-off command on each level in both workloads and
then every own check, and ends with a summary of each step. ``make handoff`` then writes the
hand-off views under ``build/handoff/``, and ``make handoff-excerpts`` the short excerpts under
``runs/``.

``make signoff`` has not yet been run end to end from a clean checkout. On this machine the top's
stages of the flow of aea9aed take about 7 hours 25 minutes from placement to GDS, summed from
each stage's last run (placement 10 minutes, tree 6 and repair 22 at 6 threads, routing 86 at 7,
ECO 60, second repair stage 55, the last repair's passes 57, 61 and 81, and finish 7 at 12), and
the two whole sign-off runs of the top about 85 minutes side by side at 6 cores each, so a clean
build would not finish within five hours.
