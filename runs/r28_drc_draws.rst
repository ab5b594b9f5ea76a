Run r28: more seeded DRC draws on release 1.5's layout
======================================================

Run ``r28_drc_draws`` (2026-12-25) tried the ``tool:`` row
``sed:drc:windows`` again. The sign-off command is still version 1.6d,
whose DRC check draws 144 of the die's 720 windows of 10 um and takes no
list of windows, so the row stays.

The layout is release 1.5's, rebuilt in the working checkout at commit
a0aebc0: its routed DEF equals release 1.5's (eae04e764894f0e6..., run
r27), and ``make gds`` merged it afresh (the GDS records its write time,
so its hash is that build's own). Nine draws ran, three at a time, each
with ``signoff run signoff/sed.toml --only drc -j 4`` and an ``--out`` of
its own: the default draw and seeds 1 to 6, 9 and 12. Each took 22 to 27
minutes and passed with no judged marker (``drc_violations`` 0; the
markers of the rules that stock blocks break too, 96,096 to 102,677 a
draw, are not judged).

``make drc-windows`` on the five draws that run r26 read (default, 3, 5, 9
and 12) gave 294 of 720 windows again, as in r26. On all nine::

   draw       windows  new  union
   default        144  144    144
   1              144   60    204
   2              144   32    236
   3              144   27    263
   4              144   19    282
   5              144   17    299
   6              144   14    313
   9              144   10    323
   12             144   10    333

   union: 333 of 720 windows covered (46.2%)
   rows with no window covered: none
   columns with no window covered: none
   FAIL drc-windows: 333 of 720 windows covered

The target fails, as it must until every window is covered. The draws
favour the dense rows 9 to 19; most windows left out lie in rows 0 to 8,
over the SRAM row, and in rows 16 to 19 at the north edge. The last draws
added ten windows each, so full coverage stays out of reach of seeded
draws under this version.

The ECO configuration's row ``sed-stall_saturate:drc:windows`` (release
1.4) was not run again.
