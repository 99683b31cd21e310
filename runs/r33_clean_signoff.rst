==========================================
Run r33: Sign-off from a Clean Checkout
==========================================

``make signoff`` on a clean checkout failed for release 1.0, revision 1.1
and the derivative. The frozen check could not start, because the routed
database that it holds each mended database to had not been built, and
the goals on cells added, removed and moved then had no figure:

.. code-block:: text

   debander:frozen:run: frozen.start: there is no file build/flow/final/debander.def
   debander:goals:cells_added: this run measured no figure cells_added; ...

Each sign-off target asked only for its mended database, and the start
of the frozen check (``start`` in the ``[frozen]`` table) is the final DEF
of the database before the mend. The grade and revision 1.5 asked for the
grade's database through ``make grade165``, so theirs was built.

Fix
===

Commit 86f9479 makes each sign-off target (``base-signoff``,
``eco-signoff``, ``l2-signoff``, ``grade165-signoff`` and
``clamp-signoff``) depend on the file that its TOML file names as the
start of the frozen check. The Makefile reads the path from the TOML file,
so the two cannot differ.

Run r33
=======

r33 cloned commit 86f9479 into an empty folder beside the project's
checkout, with build/ a link to an empty folder under /var/cache and an
empty HOME, and ran ``make signoff`` on 8 threads, without --record or
--release. It built every database from the RTL to GDS, wrote and
checked the hand-off views, and ran the whole sign-off command and the
scan shift, four-state and worst-path runs on each of the five
configurations in turn. Nothing else ran on the machine. The log shows
that the command built ``build/flow/final/debander.def`` before the first
sign-off run.

The verdict lines of the first four configurations are the following.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 309 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS debander: 32 passed; not applicable: antenna, levels
   PASS  frozen       5 of 5 items passed, 342 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS debander_eco1: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       5 of 5 items passed, 170 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS debander_l2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS debander_165hz: 32 passed; not applicable: antenna, levels

The following table gives the figures of the frozen check and the worst
slacks that the sign-off command measured. They equal those of the record
runs r31, r32, r30 and r26.

==========  ============  ==========  ========  ======  ============  ==========
Database    Cells added   Removed,    Nets      Setup   Hold          Earlier
            (limit)       moved       routed    (ps)    (ps)          run
                                      again
==========  ============  ==========  ========  ======  ============  ==========
1.0         3 (3)         0, 0        7         +16.7   +11.9         r31
1.1         257 (467)     0, 0        555       +17.4   +10.0         r32
Derivative  3 (3)         0, 0        6         +42.8   +10.8         r30
Grade       0 (0)         0, 0        9         +25.0   +11.6         r26
==========  ============  ==========  ========  ======  ============  ==========

In each of them the rebuilt check passed 11 of 11 items, so the committed
hand-off views equal the ones that r33 wrote, and the record check passed
18 of 18 figures of ``runs/signoff.csv``. The scan shift, scan switch and
four-state runs passed on each, the worst-path reports of each ended
complete, and the floorplan checks of the derivative and the grade and the
grade's spare-cell check passed.

Revision 1.5 (``clamp-signoff``) ran last. Its frozen check passed 5 of 5
items and its goals 8 of 8 (0 cells added, removed, moved or resized; 202
nets routed again), and only its listed slack misses stay open, with the
figures of run r27:

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 502 s
           fail setup/func/SS: -0.001792 ns (at least 0), ... 2 of 51901 endpoints miss
           fail output_setup/func/SS: -0.040267 ns (at least 0), ... 9 of 65 endpoints miss
   SIGNOFF OPEN debander_165hz_eco1 (not signed off): 30 passed; open: slack; not applicable: antenna, levels, faults

Its hand-off SDC check failed on the listed func setup miss at SS
(-45.483 ps, as in run r27), and its floorplan, spare-cell, scan shift,
scan switch and four-state runs passed. The command ended at 08:20 UTC
with exit status 2, from revision 1.5's open items alone.
