Release notes
=============

Release 1.0
-----------

Release 1.0 has not been made. The slice is signed off, and the top is not: its setup is still
open, as listed below. The figures in these notes come from the top of the flow of commit 3b84612,
whose whole sign-off runs ran on the tree of commit 0ec6a6b (which changed records only), and the
slice built at commit 1606c28, whose netlist and placement the later commits leave unchanged.

Signed off
~~~~~~~~~~

``cqi_slice`` has SIGNOFF PASS in the func and the shift workload, and again with ``--release``
(29 checks passed in each), on the RTL of commit 9a1ab1a.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - setup at SS
     - +5.7 ps
     - -12.3 ps (11 endpoints, TNS -39.7 ps)
   * - hold, worst corner
     - +6.8 ps
     - +3.4 ps (func, FF)
   * - slew
     - pass
     - pass, worst 266.7 ps against 320 ps
   * - clock skew at SS
     - 28.2 ps
     - 92.8 ps, insertion 615 ps (the own check fails on ``scan_clk0`` at FF, 98.0 ps)
   * - hold buffers
     - 2.52%
     - 9.99% (the flow's own hold chains counted since commit f24127c; block 3.16%)
   * - static IR drop
     - 0.209% func, 0.046% shift
     - 1.85% func, 0.76% shift
   * - routing
     - clean
     - 0 markers; DRC (391 of 1,955 windows), LVS and routing pass
   * - shift simulation
     - 54 of 54 chains through the whole block (1,166 s, netlists of the flow of 3b84612)
     -
   * - flat timing of the block
     -
     - func and capture: setup -12.3 ps at SS, hold +0.5 ps at FF; shift passes

Open items
~~~~~~~~~~

The open items, each with its figure and its run, are in ``signoff/pending`` and in the README. A
further repair stage that routes only the changed nets (``make polish-top``) was tried on the top
of 3b84612 and is not part of this release's flow: its route did not finish clean
(``runs/top_polish.rst``).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` ran on the final databases of both levels (the slice of 1606c28 and the top of the
flow of 3b84612) and their whole sign-off runs, on commit 12d7209, which changed
records only, and wrote the views of each level under ``build/handoff/``. Its excerpts (timing
summary for each mode and corner, clock trees, IR for each workload, the chain table) and its
manifests with each file's checksum are in ``runs/handoff_cqi_slice.txt``,
``runs/handoff_cqi_top.txt`` and the two ``*_manifest.tsv`` files beside them, written by ``make
handoff-excerpts``. The views carry the top's open slack.

Rebuilding
~~~~~~~~~~

Every result is rebuilt from the committed files with the tools that the README names. ``make
signoff`` builds both levels to GDS, runs the sign-off command on each level in both workloads and
then every own check, and ends with a summary of each step. ``make handoff`` then writes the
hand-off views under ``build/handoff/``, and ``make handoff-excerpts`` the short excerpts under
``runs/``.

``make signoff`` has not yet been run end to end from a clean checkout. On this machine the top's
stages of the flow of 3b84612 take about 6 hours from placement to GDS (placement 10 minutes, tree
6 and repair 22 at 6 threads, routing 86 at 7, ECO 60, second repair stage 55, the last repair's
two passes 57 and 61, and finish 8 at 12), and the two whole sign-off runs of the top 73 minutes
side by side at 6 cores each, so a clean build would not finish within five hours.
