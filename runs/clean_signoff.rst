make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of the repository with ``build/`` a link to an empty
folder, on this machine (15 cores, 47 GB). It was started five times. The first two starts each
found a fault in ``make signoff`` itself, which was fixed before the next start; every later start
kept the stages whose inputs had not changed, as ``flow/scripts/stage.sh`` does, and the stages
built are therefore those of one clean build. The fourth start took the top to GDS, and every
database equals the release build's. The slice's sign-off runs in that build failed the ``rtl``
check, which a longer time-out cured (commit 8b72c3e). The fifth start, at commit 33a7f8b, kept every
built stage and ran the sign-off runs of both levels and every own check: **every step passed**,
with SIGNOFF PASS for the slice and the top in the func and the shift workload, and every figure
of the four runs equal to the release runs' (the time of the RTL simulation aside). ``make handoff``
then wrote every view in the clone.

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
   * - 4
     - 09d92f3
     - top to GDS; both slice sign-off runs FAIL on ``rtl`` alone; stopped before the top's
       sign-off runs
   * - 5
     - 33a7f8b
     - every stage kept; slice and top sign-off runs and every own check: ``signoff: every step
       passed`` (8,211 s)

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
   * - top second repair stage (``5_mend``)
     - 12
     - 52 min 23 s
     - database equal; SPEF equal apart from dates
   * - top third repair stage (``5_touch``)
     - 12
     - 67 min 42 s
     - database and list of changed nets equal; SPEF equal apart from dates
   * - top fourth repair stage (``5_retouch``)
     - 12
     - 74 min 51 s
     - database and list of changed nets equal; SPEF equal apart from dates
   * - top last repair stage, placement (``5_polish_placed``)
     - 12
     - 45 min 27 s
     - database equal
   * - top last repair stage, routing (``5_polish``)
     - 12
     - 60 min 50 s
     - database equal; SPEF equal apart from its date
   * - top slice-input ECO (``5_slice_eco``)
     - 12
     - 8 min 32 s
     - database equal; SPEF equal apart from its date
   * - top finish and GDS
     - 12
     - 7 min 32 s
     - database, DEF and netlist equal; SPEF equal apart from its date; GDS's 23,596,412 records
       equal apart from dates

The stage stamps from ``5_polish_placed`` on differ from the release build's, although every
database is equal: the stamps hash the stages' SPEF inputs, whose ``*DATE`` line holds the time of
writing. A stage whose SPEF input was written again therefore ran again, and gave the same result.
Since the commit that added ``tests/stage_stamps.sh``, ``flow/scripts/stage.sh`` hashes a SPEF input without that line and adds
the pinned thread count to the hash (``tests/stage_stamps.sh``, which fails 7 of its 15 checks on the
earlier script); stamps of the earlier form are accepted once, when their inputs are unchanged, and
written again. With it, ``STAGE_DRY_RUN=1 make gds-top final-views-slice`` reported every stage kept, on the
release build and on the clean one. ``make gds-top final-views-slice`` then wrote every stamp of
both builds again in the current form, running no stage, and of the 32 stamps that both hold, all
are equal but the top's ``6_gds``, whose input, the slice's GDS, carries its date.

The slice to GDS took 71 min 8 s from the empty folder, and its views 1 min 48 s. The top's stages
from the second repair stage on ran beside the slice's two sign-off runs.

The rtl check in whole slice runs
---------------------------------

The slice's two sign-off runs go beside the top's flow at one job each. In the third start they
were stopped unfinished, and in the fourth they ran to their end (func 4 h 13 min, shift 3 h 53 min).
All four failed the ``rtl`` check alone, with the same figures:

.. code-block:: text

   SIGNOFF FAIL cqi_slice-func (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  rtl          5 of 6 items passed, 8027 s
           fail registers: 118 of 4801 registers' next states differ from the RTL: u_gram.sum_imag[33],
           u_gram.sum_imag[34], u_gram_inverse.u_reciprocal.estimate_high_3[0], ... and 113 more
           note: 85 registers of the RTL have no partner: u_sinr.low_low_1[7], ... and 80 more
           note: 64 registers of the final netlist have no partner: u_gram_inverse.out_exponent_b[4], ...

Every other figure of the two runs equals the release runs' (setup +5.7 ps, hold +6.8 ps, power
20.61 mW in func and 8.47 mW in shift, IR drop 0.209% and 0.046%). The four earlier whole slice runs
on the same databases whose logs were read passed the check: the two release runs at 5 jobs and the
two runs that the hand-off took (``PASS rtl 7 of 7 items``, 4,860 registers, 82 of 14,894 compare
points on random cycles). The check's inputs are equal byte for byte. In the failing runs it compares
4,801 registers, its list of open points grows from 115 to 307 lines, and 56 bits of the four
reciprocal seed registers that ``[[retimed]]`` names appear as only in the final netlist, so the
check matched the registers in another way.

The same check passed every time that it ran on its own on the clean build:

.. list-table::
   :header-rows: 1

   * - run
     - load beside it
     - rtl
   * - ``--only rtl -j 5``, func
     - none
     - PASS, 7 of 7 items, 174 s
   * - ``--only rtl -j 1``, func
     - none
     - PASS, 158 s
   * - ``--only rtl -j 1``, shift, with the environment that ``make signoff`` gives the runs
     - the top's flow (12 threads) and both slice runs
     - PASS, 147 s
   * - ``--only equiv,rtl -j 1``, shift
     - the same
     - PASS, 152 s (equiv 33 s)
   * - whole shift run at one job, with ``patience = 4``
     - the top's flow (12 threads)
     - PASS, 7 of 7 items, 6,372 s, 82 of 14,894 points on random cycles

Inside a whole run at one job the check took 85 to 134 minutes, against under three minutes alone. With four times the tools' time-outs
(``patience = 4``, as the top's configuration has) the whole run at one job passed it, so a
time-out inside the check is the likely cause, although the check reports register differences and
no time-out. The slice's configuration now sets ``patience = 4`` (commit 8b72c3e). That whole run
with the longer time-outs was made from a copy of the configuration with the same keys, in a folder
of its own, and every one of its checks that had ended when it was stopped passed (25, ``rtl``, ``drc`` and
``gatesim`` among them); ``mutants``, ``goals`` and ``record`` had not ended.
Whole slice runs of the committed configuration were made in the fifth start, at 7 jobs each with
no top stage beside them, and passed the check (below).

The fifth start: sign-off runs and own checks
--------------------------------------------

At commit 33a7f8b (the slice's configuration with ``patience = 4``), ``SLICE_JOBS=7 make signoff``
in the clone kept every stage (``inputs unchanged, kept`` for each, 12 s in all) and ran the
sign-off command on both levels in both workloads and every own check. Its summary (8,211 s, 2 h
17 min):

.. code-block:: text

   pass  signoff-slice          2250 s      pass  check-targets            36 s
   pass  signoff-slice-shift    1953 s      pass  check-chains             23 s
   pass  check-bump-sources        3 s      pass  check-clock-tree        826 s
   pass  signoff-top            5941 s      pass  flat-timing            2108 s
   pass  signoff-top-shift      5953 s      pass  reset-xcheck              2 s
                                            pass  shift-sim              1997 s
   signoff-slice: SIGNOFF PASS cqi_slice-func: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-slice-shift: SIGNOFF PASS cqi_slice-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-top: SIGNOFF PASS cqi_top-func: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff-top-shift: SIGNOFF PASS cqi_top-shift: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: every step passed

The summary of that time judged a sign-off step by the exit status of ``signoff run``, which is 0
on SIGNOFF OPEN and SIGNOFF PARTIAL too. ``scripts/run_signoff.sh`` now passes such a step only
when its run ends SIGNOFF PASS. All four runs here ended so, and the result stands under either rule.

The two slice runs went side by side at 7 jobs each, alone on the machine; the two top runs at 6
jobs each, beside the own checks, which ran one after the other. Every figure in the four runs'
reports equals that of the matching release run (the top's ``--release`` runs of 62ae919 and the
slice's whole runs that they judged), the time of the RTL simulation aside: slice setup +5.7 ps and
hold +6.8 ps, power 20.61 mW (func) and 8.47 mW (shift), IR drop 0.209% and 0.046%; top setup +5.1
ps at SS, hold +4.3 ps, power 171.2 mW and 68.1 mW, IR drop 1.85% and 0.76%. The check verdicts are
the same but for ``lock``, N/A in the clone (see below), where the release runs passed it.

The slice's ``rtl`` check passed in both runs (7 of 7 items, 82 of 14,894 compare points on random
cycles, as alone). Inside these whole runs it took 1,126 s (func) and 1,507 s (shift), against 147
to 174 s alone; this was the first whole slice run of the committed configuration, not under the
top's flow but at 7 jobs each.

``make handoff`` then ran in the clone, on these four runs, and wrote every view of both levels
(122 files each under ``build/handoff/``, 9 min 34 s, on the tree of 33a7f8b with nothing
uncommitted; a first try, with the clone's pictures redrawn and so a tree marked as changed, took 9
min 7 s). Its manifests were compared file by file, by SHA-256, with those of the release build's
hand-off (``runs/handoff_cqi_slice_manifest.tsv`` and ``runs/handoff_cqi_top_manifest.tsv``, written
at 02afa75 from the release runs): of 123 rows, 114 of the slice's and 105 of the top's are equal,
among them every database, netlist, LEF, Liberty file, scan DEF and chain table. The others differ
as follows, and in nothing else:

* the GDS, by the dates in its records (the GDS of the flow was compared record by record, above);
* each SPEF, by its ``*DATE`` line;
* the timing summary, clock-tree report and the two IR reports of each level, by the one line that
  names the sign-off folder that they were read from (``build/signoff`` here,
  ``build/signoff_release`` there), and the notes by the commit and those folders;
* the top's nine SDC files, which hold the same lines in another order (equal once sorted: the
  sign-off command writes the derates of the memories' cells in a different order); the slice's SDC
  files are equal.

The excerpts that ``make handoff-excerpts`` wrote from the clone's hand-off equal the committed ones
but for their header (commit and sign-off folders); the committed ones, from the release runs, were
kept.

Time of a whole run
-------------------

Measured in this build, the slice to GDS took 71 min 8 s at 8 threads and its views 1 min 48 s,
the top to GDS 8 h 13 min (the sum of its stages; the part from the second repair stage on, 5 h 17
min, ran beside the slice's two sign-off runs at one job each, and its repair stages took 5 to 14
minutes longer than in the release build), and the top's two sign-off runs 99 minutes side by side
at 6 jobs each, beside the own checks. The slice's sign-off runs and the own checks run beside
these and lengthen none of them. An uninterrupted ``make signoff`` therefore takes about 11 hours
on this machine (1 h 13 min + 8 h 13 min + 1 h 39 min), and the five hours asked are not met. Six
full detailed routes of the top (the routing stage and the five repair stages after it) take
about 4 hours 20 minutes of that. The build was not made in one start: the five starts ran 13 h 9 min in
all, some of it in stages that were built again after a fault was fixed.

Not run or not checked
----------------------

* ``make signoff`` was not run from an empty folder in one start, so its time in one start is the
  sum of measured parts given above, not a measurement.
* The slice's sign-off runs of the committed configuration ran at 7 jobs each with no top stage
  beside them. Under the top's flow at one job, only the shift run from a copy with the same keys
  was made (``rtl`` passed, and 24 other checks; stopped before ``mutants``, ``goals`` and
  ``record`` ended).
* The lock check had nothing to compare in the clone's location and reported N/A in all four runs;
  in the release runs it passed.
* ``make cases`` (4 cases, 0 failures, the files unchanged), ``make check-floorplan`` (every item
  met), ``make image-congestion-top`` (43 s), ``make readme-picture`` (57 s) and ``make handoff``
  (9 min 34 s) were run in the clone as the README gives them. ``make readme-picture`` redrew both
  routed pictures equal in pixels to the committed ones, but it also wrote the release's placement
  over the two pictures that ``runs/top_trunk_spread.rst`` shows of its own placement; it now writes
  ``doc/images/cqi_top_placement.png`` and ``doc/images/cqi_top_congestion.png`` instead, and the
  run's pictures are kept as committed. ``make test`` passed 9 of 9 checks on the tree of 8999ea4
  (``.ci/run`` in a fresh worktree, with an empty build folder and an empty HOME, 27 min 32 s), and
  again on the tree of ac770d2 (28 min 44 s); with the stage-stamp cases added, 10 of 10 on the
  tree of 0255071 (29 min 43 s).
* The top's ``6_gds`` stage still hashes the slice's GDS with the dates in its records, so it runs
  again when the slice's GDS is written again.
* Whether the flow's other thread-dependent steps (the routing stages at 12 threads) would give
  other results at other counts was not tried; the pins keep them at the release's counts.
