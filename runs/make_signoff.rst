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

The top's sign-off in the clone printed the same items as run 3 in the working tree
(array_signoff_whole.rst): equiv, rtl, clocks and ir failing only on pending rows of run 2
that no longer match a miss (removed since), slack open at -103.8 ps setup and -12.9 ps hold,
electrical open with 35 slew misses. The clone's run has no ``--record``, so its record check
needs the working tree's run 3 figures.
