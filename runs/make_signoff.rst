make signoff from a clean checkout
==================================

``make signoff`` builds both levels to GDS, runs ``signoff run`` whole at each level and then
the project's own checks (``make own-checks``). It was run this session in a fresh clone of
the repository under ``/var/cache`` (its own ``build/`` folder, nothing copied in), on 8
threads, beside the working tree's own build of the same commits.

How the run went
----------------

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
-------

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
