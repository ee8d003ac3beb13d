Release 1.1
===========

Release 1.1 is commit 5295931, which carries the local tag ``release-1.1``: release 1.0 with
``VECTOR_COUNT`` added by ECO 1 on its routed top. Its database is ECO run 7
(runs/eco1_stage.rst), signed off by the ECO's sign-off run 2 (runs/eco1_signoff.rst) in the
working tree and by a clean checkout's ``make signoff`` (runs/make_signoff.rst).

The tag first stood on 5a96e22. ``make signoff`` in a fresh clone of that commit built every
database from an empty ``build/``, each equal to the working tree's, and failed the ECO's
sign-off on the nine checks that its bench feeds, because the target never applied the bench
patch. 5295931 adds that step to ``Makefile`` and changes nothing else that a build reads
besides the ``[frozen]`` table's ``reason`` (e69eaf3); the tag was moved there, and ``make
signoff`` at 5295931 in the same clone ended with the tile, the 1.0 top and the ECO at SIGNOFF
PASS and every own check passing. The working tree's runs below were made before those two
commits, on the same databases.

The build's files, by sha256 (first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/flow/signal_array/final.odb`` (the ECO's start, release 1.0's)
     - 11a06833f4bd8dde, as recorded in ``eco/release_1_0.sha256``
   * - ``build/flow/signal_array_eco1/patch.txt``
     - e12af496c6bcef20
   * - ``build/flow/signal_array_eco1/1_eco.odb``
     - 010377df4c1bdcfe
   * - ``build/flow/signal_array_eco1/final.odb``
     - 25bb3086907bacc5
   * - ``build/flow/signal_array_eco1/final.def``
     - 67927163ef7778af
   * - ``build/flow/signal_array_eco1/final.gds``
     - 741c473d22726f2a (the file holds its write dates)

Hand-off
--------

``make eco-handoff`` on the same build passed and wrote 38 files, as release 1.0's hand-off does.
The array's LEF is 1.0's byte for byte (sha256 a313aec24f8ebbca), and so are the tile's LEF,
Liberty, netlists, parasitics and constraints. The array's GDS, Liberty, netlists, parasitics,
constraints and sign-off record are the ECO's. The manifest's lines for the array:

.. code-block:: text

   741c473d22726f2afecdce7b7c302349726731fd98dc05f7e87f1dbe9087545f    113355502 gds/signal_array.gds
   a313aec24f8ebbca3991781c7a5b8e8ae131918257048b2b65460bc09ed3b4ae        43701 lef/signal_array.lef
   1bf50116c8bca66a2860cdfd847cc1d0d297c7dcb4731492f079ffcc9a25b7bd       203705 lib/signal_array_fast.lib
   0229dd5ec734b3e097fa67e1b785b106e8a25b85fd915fe6b9c9c03eb6f97819       204255 lib/signal_array_slow.lib
   9d7dc5a0cf3a54784c3c9550955d413792da82c168a34e3f6414f4143bbf22d1       203834 lib/signal_array_typical.lib
   bcbf8dd53cd36c707ad263bb46242da1c1da3dd7e539b2c6458faf7ad3fae450        26187 pins/signal_array.pins
   2a15890a54eab6e720bed1a9e8da818011a9ae6250b0ecc681c9f69d300f1e5c      1922120 verilog/signal_array.v
   c7cbd55b7bc98713896951036a3b33f63d3d96ed5e81c9cefe6a7fdc2d46263f     44747057 verilog/signal_array.pg.v
   ab451eeb8da33a10a9fcb68661efddeacbf14622455aa7e9cc977b7dd2792311     44907412 spef/signal_array.SS.spef

The pin order file is 1.0's byte for byte (bcbf8dd53cd36c70).

``make eco-handoff-abstract-check`` ran the abstract check of 1.0 on the 1.1 views (SS and FF,
functional mode) and passed. For each of the 32 port groups and checks, the difference between
the views and flat timing is within 0.9 ps of the difference that release 1.0's views showed
(runs/handoff_abstract_check.rst), so the integration notes' advice stands: 15 ps (SS) and 10 ps
(FF) of extra uncertainty on the output groups.

Release run
-----------

``signoff run signoff/signal_array_eco1.toml --release`` on the same build, after sign-off run 2
had written the record rows:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 123 s
   PASS  drc          3 of 3 items passed, 1140 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS signal_array_eco1: 32 passed; not applicable: antenna, faults
     setup_slack_ns=0.004986 hold_slack_ns=5e-06 power_mw=74.964

The figures are run 2's: setup +5.0 ps at SS, hold +0.005 ps at FF, clock slew 49.7 ps at TT.
Release 1.0's sign-off was not run again; its RTL, bench and constraints are locked, its
database is the ECO's start by hash, and its views were rebuilt byte for byte.

CI
--

``.ci/run`` from a fresh clone of commit 13be7e6 (release 1.1's sign-off state, before this
record), with an empty HOME and at the lowest priority beside the ECO's release run: passed in
1,760 s. From a fresh clone of 3298a73, beside an ECO stage run, it had passed in 1,007 s. The
difference is the load of the runs beside it; the check list is the same.

From a fresh clone of 9c7b18d (the release's records with the traced paths, before the two
commits above; neither changes what ``make check`` runs), with an empty HOME and held to seven
cores beside the clean ``make signoff``: passed in 1,137 s.
