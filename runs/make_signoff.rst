make signoff from a clean checkout
==================================

``make signoff`` builds both levels to GDS, writes the array's views, runs ``signoff run`` whole
at each level and then the project's own checks (``make own-checks``).

Release 1.1: a run at commit 5a96e22, then at commit 5295931 in the same checkout
---------------------------------------------------------------------------------

Since release 1.1, ``make signoff`` signs off release 1.0 at both levels with its own checks,
then builds the ECO on 1.0's final database and signs it off with its own checks.

First run, at 5a96e22 (tag ``release-1.1`` as first set)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone was made under ``/var/cache`` at commit 5a96e22, with its own empty ``build/``
folder and nothing copied in, and ``make signoff`` was started there at the start of a session,
at 2026-12-27 19:14:10 UTC, with nothing else running on the machine but single-thread timing
diagnostics, one CI run and two sign-off runs of the ``frozen`` check alone in the working tree. Its steps, from the files' dates and the log:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Outcome
   * - tile flow to GDS and views
     - 19:54
     - ``final.def`` 161cdb46..., as release 1.0's
   * - tile sign-off (beside the top's flow)
     - about 20:05
     - SIGNOFF PASS signal_tile: 27 passed
   * - top flow to GDS (routed 20:37; the top's own closing ECO stage and final stage 21:36)
     - 21:36
     - ``final.odb`` 11a06833..., the hash recorded for release 1.0; ``final.def`` cbc3d89f...
   * - 1.0 top sign-off, beside 1.0's scan shift, four-state and floorplan checks and the ECO's build
     - 22:15
     - SIGNOFF PASS signal_array: 30 passed (lock not applicable in the clone); SCAN SHIFT PASS,
       FOUR_STATE PASS, check_floorplan passed at both levels
   * - ECO build (start hash checked, patch derived, stage, final, GDS, views)
     - 22:29
     - ``patch.txt`` e12af496..., ``1_eco.odb`` 010377df..., ``final.odb`` 25bb3086...,
       ``final.def`` 67927163...: each equal to the working tree's build of release 1.1
   * - ECO sign-off, beside the ECO's own checks
     - 22:55
     - SIGNOFF FAIL signal_array_eco1: 22 passed; failed: design, bench, coverage, mutants,
       gatesim, power, ir, goals, record
   * - ECO's own checks
     - stopped at 23:07:37
     - scan shift on the ECO's database passed (17 chains); the four-state simulation of the
       patched RTL was running when the run was stopped

The ECO's sign-off failed because the patched bench was not there: ``the design's bench: there
is no file build/eco1/tb/signal_array_tb.sv``. ``make signoff`` built the ECO from the patched
RTL alone; the bench patch is applied by ``eco-sources``, which only ``make check``'s bench and
mutants targets and the ECO's four-state target asked for, and the four-state target ran beside
the sign-off, after its first checks had already read the missing file. Every check that the
bench feeds failed with it (bench, coverage, mutants, gatesim, the activity for power and IR,
the bench figures that goals and record read); every other check passed, with the working
tree's figures: setup +4.986 ps, hold +0.005 ps, frozen with 540 cells added and 0 moved,
removed or resized, 1,123 nets rerouted, DRC (1,462 s), LVS, clocks, rebuilt. In the working
tree, ``build/eco1/tb`` had been written by ``make check`` before the ECO's sign-off runs, so
they never met this.

The run was stopped (its process group, started here) once the ECO's sign-off had failed,
since the rest of it could no longer make it pass. Commit 5295931 makes the ECO's build step of
``make signoff`` apply both patches first; it changes nothing else.

Second run, at 5295931 in the same checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone was moved to commit 5295931 (only ``Makefile`` differs from 5a96e22) and ``make
signoff`` was started again at 2026-12-27 23:07:47 UTC, on the build that the first run had made
from the empty folder. No stage's inputs changed, so make rebuilt no database; every sign-off run
and own check ran again.

Its steps, from the log and the files' dates:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Outcome
   * - stages of both levels and of the ECO
     - at once
     - up to date by their content stamps; no database was written again
   * - views of the array for 1.0 and 1.1
     - 23:19
     - written again; sign-off's ``rebuilt`` compares them with the committed copies
   * - tile sign-off
     - 23:17
     - SIGNOFF PASS signal_tile: 27 passed
   * - 1.0 top sign-off, beside 1.0's scan shift, four-state and floorplan checks
     - 23:43
     - SIGNOFF PASS signal_array: 30 passed (setup +6.4 ps, hold +7.5 ps, DRC 1,593 s); SCAN
       SHIFT PASS, FOUR_STATE PASS, check_floorplan passed at both levels
   * - ECO sign-off, beside the ECO's own checks
     - 00:19
     - SIGNOFF PASS signal_array_eco1: 31 passed (setup +4.986 ps, hold +0.005 ps, clock slew
       49.7 ps at TT, frozen: 540 cells added, 0 moved, removed or resized, 1,123 nets rerouted,
       DRC 1,574 s); SCAN SHIFT PASS on the ECO's database (chain 6 151 flops), FOUR_STATE PASS
       on the patched RTL and the ECO's final netlist, check_floorplan passed (SLVT 1.6% of
       16,518 cells), VECTOR_COUNT_WRAP PASS on the patched RTL, its synthesized netlist and the
       final netlist (91 reads, 0 faults each), both SBY proofs and the counter's covers pass
   * - flat timing and IR sum of 1.0
     - about 00:50
     - FLAT TIMING PASS (func setup +5.2 ps at SS, hold +2.2 ps at FF across a tile edge; shift
       setup +1,010.9 ps at SS); IR SUM PASS (0.31% + 1.01% = 1.32%)
   * - flat timing and IR sum of the ECO
     - 01:01
     - FLAT TIMING PASS on the ECO's database (func setup +5.0 ps at SS, hold 0.0 ps at FF,
       +2.3 ps across a tile edge; shift setup +1,010.2 ps at SS); IR SUM PASS (0.31% + 1.02% =
       1.32%)

The run ended at 2026-12-28 01:01:04 UTC, 1 hour 53 minutes after its start, with exit code 0. Its verdict
lines:

.. code-block:: text

   SIGNOFF PASS signal_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS
   FOUR_STATE PASS
   check_floorplan signal_tile: passed
   check_floorplan signal_array: passed
   SIGNOFF PASS signal_array: 30 passed; not applicable: lock, frozen, antenna, faults
   SCAN SHIFT PASS
   FOUR_STATE PASS
   FOUR_STATE PASS
   check_floorplan signal_array: passed
   VECTOR_COUNT_WRAP PASS
   VECTOR_COUNT_WRAP PASS
   VECTOR_COUNT_WRAP PASS
   SBY [build/check/verif_formal/handoff_prove] DONE (PASS, rc=0)
   SBY [build/check/verif_formal_eco1/vector_count_prove] DONE (PASS, rc=0)
   SBY [build/check/verif_formal_eco1/vector_count_cover] DONE (PASS, rc=0)
   SIGNOFF PASS signal_array_eco1: 31 passed; not applicable: lock, antenna, faults
   FLAT TIMING PASS
   ir drop: signal_tile 0.31%, signal_array 1.01%, sum 1.32% (limit 3.0%)
   IR SUM PASS
   FLAT TIMING PASS
   ir drop: signal_tile 0.31%, signal_array_eco1 1.02%, sum 1.32% (limit 3.0%)
   IR SUM PASS
   make signoff: every step passed

``lock`` is not applicable in the clone, as in every clean run, because the locked limits are
compared from outside the repository; the working tree's runs pass it. In this second run the
bench patch stood already in ``build/eco1/tb``, written by the first run's four-state step seconds
before it was stopped, so it did not show the new order of the build step on an empty
``build/eco1``. That order was seen alone in another fresh clone of 5295931: ``make eco-sources``
on an empty ``build/`` writes ``build/eco1/tb/signal_array_tb.sv`` (sha256 4b469083...), the same
file as the clone's.

So release 1.1 rests on one clean checkout whose ``make signoff`` was started twice: the first
time at 5a96e22, from an empty ``build/``, which built every database (each equal to the working
tree's) and passed every check but the nine that the missing bench fed; the second time at
5295931, which differs from 5a96e22 only in ``Makefile``, on that build. A single ``make
signoff`` from a fresh clone of 5295931 has not been run.

Third pass: one run at commit 356c536
-------------------------------------

A fresh clone was made under ``/var/cache`` at commit 356c536 (the ECO stage's fifth run and the
array views rebuilt from it), with its own empty ``build/`` folder and nothing copied in, and
``make signoff`` was started there once, at 2026-12-27 05:13:28 UTC, on all cores of the machine
beside the working tree's sign-off runs of the same commit. From this commit on, ``make signoff``
runs the tile's sign-off beside the top's flow, and scan shift, the four-state simulation and
the floorplan check beside the top's sign-off, and a sign-off run that does not end in SIGNOFF
PASS fails the target.

An earlier clone at commit d4fcc56 was stopped a minute into the tile's synthesis, because that
commit's array views were still those of the fourth ECO run and the new build would not have
matched them.

The run ended at 2026-12-27 09:41:40 UTC, 4 hours 28 minutes after its start, with exit code 0. Its output (the
verdict lines):

.. code-block:: text

   SIGNOFF PASS signal_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS
   FOUR_STATE PASS
   check_floorplan signal_tile: passed
   check_floorplan signal_array: passed
   SIGNOFF PASS signal_array: 30 passed; not applicable: lock, frozen, antenna, faults
   FLAT TIMING PASS
   ir drop: signal_tile 0.31%, signal_array 1.01%, sum 1.32% (limit 3.0%)
   IR SUM PASS
   make signoff: every step passed

The clone rebuilt the working tree's databases byte for byte: the tile's ``final.def``
(161cdb46...), the top's ``8_route.odb`` (b4740e68...) and ``final.def`` (cbc3d89f...). The top's
``final.gds`` differs in 870 bytes, all in the write dates of its library and structure headers:
with the dates of its 145 BGNLIB and BGNSTR records blanked, the two files hash the same (a
one-off comparison for this record, not a project check). The synthesis netlists differ only in
the checkout's path inside their ``src`` attributes. The release runs of the working tree
(runs/release_1_0.rst) therefore stand on this build. ``lock`` is not applicable in the clone, as in the earlier clean run, because the
locked limits are compared from outside the repository; the working tree's release runs pass it.
This is the one clean ``make signoff`` that signs the design off at both levels.

``make handoff`` was run in the clone once its top's sign-off had ended, beside its last own
checks, and passed (38 files). Its manifest equals the working tree's (runs/release_1_0.rst) in
every file except the GDS (its write dates), the six SPEF files (their ``*DATE`` line) and the two
sign-off reports under ``records/`` (run times, output paths, the inputs' hashes above, ``lock``
not applicable and the release flag, since the clone's runs are not release runs), so the release commit builds every
hand-off view from a clean checkout.

Third pass: one run at commit 604c63d
-------------------------------------

A fresh clone of the repository was made under ``/var/cache`` at commit 604c63d, with its own
empty ``build/`` folder and nothing copied in, and ``make signoff`` was started there once, at
the start of a session (2026-12-26 20:23:11 UTC), on 8 threads held to eight cores. It was not
restarted or moved to another commit. The working tree's ECO stage changed during the run (the
port-register balance, commits 9771b6f and later), so this run is the design before that change:
its pending list still held the port skew row.

The clone reproduces the working tree's earlier build byte for byte where the two share their
inputs: the tile's ``final.def`` (sha256 161cdb46...), the top's ``8_route.odb`` (b4740e68...),
and the top's ECO stage printed the same figures as the working tree's second ECO run.

Results (excerpts of the run's output):

.. code-block:: text

   SIGNOFF PASS signal_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
     levels, faults
   OPEN  clocks       14 of 16 items passed (port skew of clk in func, under its pending row)
   PASS  drc          3 of 3 items passed, 3148 s
   SIGNOFF OPEN signal_array (not signed off): 29 passed; open: clocks; not applicable: lock,
     frozen, antenna, faults
   SCAN SHIFT PASS                  (4 tile chains, 17 top chains)
   FLAT TIMING PASS                 (func setup +3.8 ps SS, hold +1.5 ps FF across a tile edge)
   FOUR_STATE PASS
   check_floorplan signal_tile: passed
   check_floorplan signal_array: passed
   ir drop: signal_tile 0.31%, signal_array 1.05%, sum 1.36% (limit 3.0%)
   IR SUM PASS
   make signoff: every step passed

The run ended at 2026-12-27 01:40:01 UTC, 5 hours 17 minutes after its start, beside the working
tree's own ECO and sign-off runs on the machine's other cores.

``lock`` is not applicable in the clone, because the locked limits are compared from outside the
repository and the clone has nothing there; the working tree's runs pass it. ``make signoff``
printed "every step passed" because SIGNOFF OPEN exits 0, but OPEN is not sign-off: the top's port skew was still over its limit in this build (53.7 ps at SS
against 47.15 ps in the working tree's run 5 of the same databases). The run therefore does not
sign the design off. The port skew is met in the working tree's later builds (runs 6 and 7 of the
top's whole sign-off), and ``make signoff`` has to run again, once, at the commit that closes the
top's last miss.

Second pass: a rebuild with restarts
------------------------------------

It was run in an earlier session in a fresh clone of the repository under ``/var/cache`` (its own ``build/`` folder, nothing copied in), on 8
threads, beside the working tree's own build of the same commits.

How the run went
~~~~~~~~~~~~~~~~

The clone was made at commit 7c57721 and ``make signoff`` started there. The top's placement
and routing scripts changed several times while the clone was still building the tile, so the
clone was fast-forwarded (``git pull --ff-only``) to each new commit before the clone's make
reached the stages that the commit changed. ``make signoff`` was started seven times in the
same clone: four runs were stopped by hand at the top's global route or detailed route to take
up a fix that the working tree's build had shown to be needed, two stopped on faults that the
working tree met at the same stage (an empty scan share in the top's placement, DPL-0033 in
the first ECO run), and the seventh is the run below. Each start resumed from the first stage
whose inputs had changed. The tile's stages ran once, at
7c57721; the tile's scripts are the same in every later commit. The top's stages, from
placement on, ran at the commits that the working tree's build used (b1b2522 for placement to
detailed routing, bcdd1fe for the ECO stage and after).

This is therefore a rebuild from committed files in a clean clone, not one uninterrupted
``make signoff`` at a single commit.

Results
~~~~~~~

The tile's and the top's final DEF files of the clone are byte for byte those of the working
tree's build (sha256 161cdb46... for the tile, ed6f0cbe... for the top), so the two builds
agree at 8 threads.

.. code-block:: text

   SIGNOFF PASS signal_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
     levels, goals, faults

The top's sign-off and the own checks in the clone, at commit bcdd1fe (one ECO round):

.. code-block:: text

   SIGNOFF FAIL signal_array (not signed off): 22 passed; failed: equiv, rtl, ir, clocks;
     open: slack, electrical, record
   SCAN SHIFT PASS
   FLAT TIMING FAIL                 (func setup -103.8 ps SS, hold -12.9 ps FF; across the tiles'
                                     edges +41.1 ps and +2.1 ps)
   own check flat-timing-final FAILED
   FOUR_STATE PASS
   check_floorplan signal_tile: passed
   check_floorplan signal_array: passed
   IR SUM PASS
   make signoff: FAILED

The top's items are those of run 3 in the working tree (array_signoff_whole.rst): equiv, rtl,
clocks and ir fail only on pending rows of run 2 that no longer match a miss (removed since),
slack is open at -103.8 ps setup and -12.9 ps hold, electrical with 35 slew misses. The clone's
run has no ``--record``, so its record check compared with the figures of run 1 in that
commit's runs/signoff.csv and found the power figure missing (run 3 in the working tree wrote
it). DRC passed in 2,032 s. ``make signoff`` therefore fails on the top's sign-off and on flat
timing, as the working tree's runs do; every other own check passes.
