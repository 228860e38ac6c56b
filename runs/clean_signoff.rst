make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of the repository with ``build/`` a link to an empty
folder, on this machine (15 cores, 47 GB). It was started three times. The first two starts each
found a fault in ``make signoff`` itself, which was fixed before the next start; every later start
kept the stages whose inputs had not changed, as ``flow/scripts/stage.sh`` does, and the stages
built so far are therefore those of one clean build. The run was stopped unfinished, in the
top's second repair stage after its ECO stage (``5_eco``). A later ``make signoff`` in the same
clone goes on from there.

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - ended
   * - 1
     - d066967
     - stopped in the top's routing, built on the placed slice's views (fault 1)
   * - 2
     - d8f7043
     - stopped in the top's routing, after a tree repair that differed from the release's (fault 2)
   * - 3
     - 8999ea4
     - stopped in the top's second repair stage (``5_mend``), after the ECO

Fault 1: the top took the placed slice's views
----------------------------------------------

The Makefile picks the slice views when it starts: those of the routed slice once the slice's
extracted SPEF exists, or when a top routing stage is the goal, else those of the placed slice.
``make signoff`` exports ``SLICE_VIEWS`` and ``FLOW_THREADS`` to ``scripts/run_signoff.sh``, and on
an empty build folder it read ``views_placed`` and the default 8 threads. Every make step of the
script inherited both, so the top's floorplan read the placed slice's LEF (the log's ``LEF file:
build/flow/cqi_slice/views_placed/cqi_slice.lef``), and its stamp differed from the release
build's. In the release build the routed slice existed long before, so this never showed there.

The script now unsets ``SLICE_VIEWS`` and sets ``FLOW_THREADS`` from ``SIGNOFF_THREADS`` (default
12), and ``cts-top`` stops when the top was placed with the placed slice's views. That guard was
seen to stop ``make -n cts-top SLICE_VIEWS=build/flow/cqi_slice/views_placed``, and to stop in the
same way with ``SLICE_VIEWS`` set in the environment.

Fault 2: results depend on the thread count
-------------------------------------------

On the second start the top's tree repair (``5_cts``) ran at 12 threads. Its stamp matched the
release build's, and its database did not. Apart from times, memory and thread counts, the two
logs differ in two lines, both from the detailed placement's mirroring step:

.. code-block:: text

   12 threads  [INFO DPL-0020] Mirrored 16545 instances   HPWL after 494767.8 u
    6 threads  [INFO DPL-0020] Mirrored 16543 instances   HPWL after 494767.5 u

The release's top was placed and its tree built at 6 threads, routed at 7, and taken through the
later stages at 12; the slice was built at 8. The Makefile now pins those counts on the stages
concerned, whatever ``FLOW_THREADS`` says (``private override`` target variables, which stay out of
the stage's hash, so the release build's stamps still hold). At 6 threads the tree repair's database
equals the release's byte for byte. Note that a change of one of those pins alone does not make a
stage run again; remove its stamp.

What the clean build gave
-------------------------

Each output below was compared with the release build's by SHA-256. The SPEF's header and the
GDS's library and structure records carry the date of writing; the GDS was compared record by
record with those dates left out, and the SPEF by ``diff``, which shows the ``*DATE`` line alone.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - output against the release build
   * - slice synthesis and cell count
     - 8
     - 2 min 36 s
     - netlist equal
   * - slice floorplan, grid, scan swap
     - 8
     - 52 s
     - equal
   * - slice placement
     - 8
     - 8 min 34 s
     - equal
   * - slice tree
     - 8
     - 3 min 19 s
     - equal
   * - slice routing
     - 8
     - 28 min 20 s
     - equal
   * - slice hold ECO
     - 8
     - 25 min 4 s
     - equal
   * - slice finish and GDS
     - 8
     - 2 min 22 s
     - database and DEF equal; SPEF and GDS equal apart from dates
   * - slice views (three corners, a session each)
     - 8
     - 1 min 48 s
     - LEF and the three Liberty files equal
   * - top synthesis and cell count
     - 8
     - 48 s
     - netlist equal
   * - top floorplan, grid, scan swap
     - 12
     - 2 min 5 s
     - equal
   * - top placement
     - 12
     - 4 min 24 s
     - equal (the release's ran at 6)
   * - top clock trunk and tree
     - 12
     - 8 min 54 s
     - equal (the release's ran at 6)
   * - top tree repair
     - 6
     - 17 min 59 s
     - equal (at 12 threads: differs, fault 2)
   * - top routing
     - 7
     - 80 min 41 s
     - equal (0 markers; 11,294 and 1,111 violations after the first two passes, as in the
       release's log)
   * - top ECO
     - 12
     - 61 min 4 s
     - database equal; extracted SPEF equal apart from its date

The slice to GDS took 71 min 8 s from the empty folder, and its views 1 min 48 s. The slice's two
sign-off runs started beside the top's flow at one job each and were stopped with it, unfinished,
after 3 hours. Every check that had ended passed (18 in func, 22 in shift) except ``rtl``, which
FAILED in both:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 9543 s
           fail registers: 118 of 4801 registers' next states differ from the RTL: u_gram.sum_imag[33],
           u_gram.sum_imag[34], u_gram_inverse.u_reciprocal.estimate_high_3[0], ... and 113 more
           note: 85 registers of the RTL have no partner: u_sinr.low_low_1[7], ... and 80 more
           note: 64 registers of the final netlist have no partner: u_gram_inverse.out_exponent_b[4], ...

The four earlier whole slice runs on the same databases whose logs were read passed that check: the
two release runs on the tree of 62ae919 and the two runs that the hand-off took (``PASS rtl 7 of 7
items``, 82 of 14,894 compare points on random cycles). The check's inputs (the design's RTL, the
synthesized netlist, the final database) are equal byte for byte. The runs differ in their job count
(1 here, 5 in the release runs), in running beside the top's flow, and in the folder. The check's
list of open points grew from 115 to 307 lines (52 to 118 unmatched registers, 33 to 149 entries
marked "only in" one design). The same check alone on the clean build (``signoff run signoff/cqi_slice.toml --only rtl -j 5``)
passed, exactly as the earlier runs (``PASS rtl 7 of 7 items passed, 174 s``, 82 of 14,894 points on
random cycles). Alone at one job (``-j 1``) it passed too (158 s). The databases and the job count
are therefore not the cause; the verdict changed inside the whole run, which ran the check for
2.6 hours beside the slice's other checks and the top's flow. Whether that repeats was not tried.

Time of a whole run
-------------------

The stages not reached take, from the release build's last runs at the same thread counts: the
second repair stage 55 minutes, the last repair's passes 57, 61 and 81 minutes, the slice-input ECO
6 and the finish and GDS 6. With the top's two sign-off runs (76 to 85 minutes side by side at 6
jobs each, beside the own checks), a whole run takes about 10 hours on this machine: 71 minutes for
the slice, about 7 hours 30 minutes for the top, about 85 minutes for the top's sign-off. The five
hours asked are not met. Six full detailed routes of the top (the routing stage and the five
repair stages after it) take about 4 hours 20 minutes of that.

Not run or not checked
----------------------

* The top's stages after the ECO, the top's two sign-off runs and the own checks were not run in
  the clone, so the clean build's sign-off verdict is not known.
* The slice's two sign-off runs in the clone were not finished (DRC, gate-level simulation and
  mutants among those not ended), and both fail ``rtl`` as above, with the cause
  not found. The lock check had nothing to compare in the clone's location and reported N/A.
* ``make handoff`` and the README's other commands were not tried in the clone. ``make test`` passed
  9 of 9 checks on the tree of 8999ea4 (``.ci/run`` in a fresh worktree, with an empty build folder
  and an empty HOME, 27 min 32 s, beside this run).
* Whether the flow's other thread-dependent steps (the routing stages at 12 threads) would give
  other results at other counts was not tried; the pins keep them at the release's counts.
