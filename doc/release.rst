Release notes
=============

Release 1.0
-----------

Release 1.0 has not been made. The slice is signed off, and the top is not: its setup and its
hold on one scan input are still open, as listed below. The figures in these notes come from the
top of the flow of commit 09e0056, whose whole sign-off runs ran on that commit's tree, and the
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
     - -11.4 ps (57 endpoints)
   * - hold, worst corner
     - +6.8 ps
     - -20.2 ps (shift, SS, one endpoint; met at FF)
   * - slew
     - pass
     - pass, worst 281.4 ps against 320 ps
   * - clock skew at SS
     - 28.2 ps
     - 49.1 ps, insertion 615 ps
   * - hold buffers
     - 2.52%
     - 9.29%
   * - static IR drop
     - 0.209% func, 0.046% shift
     - 1.85% func, 0.76% shift
   * - routing
     - clean
     - 0 markers; DRC (391 of 1,955 windows), LVS and routing pass
   * - shift simulation
     - 54 of 54 chains through the whole block (1,077 s, netlists of the flow of 09e0056)
     -

Open items
~~~~~~~~~~

The open items, each with its figure and its run, are in ``signoff/pending`` and in the README.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` ran on commit 62d9d2b on the final databases of both levels (the slice of
1606c28 and the top of the flow of 09e0056) and their whole sign-off runs, and wrote the views of
each level under ``build/handoff/``. Its excerpts (timing summary for each mode and corner, clock
trees, IR for each workload, the chain table) and its manifests with each file's checksum are in
``runs/handoff_cqi_slice.txt``, ``runs/handoff_cqi_top.txt`` and the two ``*_manifest.tsv`` files
beside them, written by ``make handoff-excerpts``. The views carry the top's open slack.

Rebuilding
~~~~~~~~~~

Every result is rebuilt from the committed files with the tools that the README names. ``make
signoff`` builds both levels to GDS, runs the sign-off command on each level in both workloads and
then every own check, and ends with a summary of each step. ``make handoff`` then writes the
hand-off views under ``build/handoff/``, and ``make handoff-excerpts`` the short excerpts under
``runs/``.

``make signoff`` has not yet been run end to end from a clean checkout. On this machine the top's
stages of the flow of 09e0056 took about 4 hours 5 minutes from placement to GDS (placement 10
minutes, tree 6 and repair 22 at 6 threads, routing 86 at 7, ECO 60, second repair stage 55 and
finish 8 at 12), and the two whole sign-off runs of the top 73 minutes side by side at 6 cores
each.
