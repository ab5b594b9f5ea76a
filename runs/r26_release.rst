Release 1.5
===========

Run ``r26_release`` signs off release 1.5 from a fresh clone of commit
3e5ebbb, with an empty ``build/`` linked to a folder of its own, at 8
threads. Its two steps were ``make signoff`` and then ``signoff run
signoff/sed.toml --release``. A first run of the same steps on 2026-12-25
passed ``make signoff`` in 49 minutes, but its machine was shut down while
``--release`` ran and its verdict was lost; the figures here are those of
the second run, in a new clone, the same day.

``make signoff`` took 55 minutes (3,272 s); the two seeded DRC draws below
ran beside its last step, the power analysis. It synthesized, laid out and
wrote the views from scratch, and the routed DEF came out equal to run r25's
(SHA-256 eae04e764894f0e6...). Sign-off gave SIGNOFF PASS with 31 checks,
its record check comparing the figures with ``runs/signoff.csv``. ``make formal``,
``make checks`` and ``make power`` at both grades passed::

   PASS  faults       16 of 16 items passed, 88 s
   SIGNOFF PASS sed: 31 passed; not applicable: frozen, antenna, levels
   PASS power: two passes 28.800 mW (limit 29.8 mW), one pass 15.974 mW or 55.5% (limit 57.1%, specification 60%), idle 1.743 mW (limit 2.87 mW) or 6.1% (limit 15%, specification 15%); grade 1000 at 1.000 ns, zero-delay activity of the steady windows, standard cells at TT, parasitics extracted, 7_route.spef
   PASS power: two passes 25.935 mW (limit 26.8 mW), one pass 14.390 mW or 55.5% (limit 57.1%, specification 60%), idle 1.583 mW (limit 2.585 mW) or 6.1% (limit 15%, specification 15%); grade 900 at 1.111 ns, zero-delay activity of the steady windows, standard cells at TT, parasitics extracted, 7_route.spef

The rebuilt LEF and models equal the committed copies in ``views/``. Their
hashes are in the integration notes, section "Release 1.5".

``signoff run signoff/sed.toml --release`` then took 49 minutes (2,920 s)
and passed. No check failed, so no pending row came into use::

   PASS  drc          3 of 3 items passed, 1060 s
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
           note: nothing fails under the pending row sed:drc:windows in signoff 1.6d: remove the row if its fault is mended
   PASS  faults       17 of 17 items passed, 1287 s
           note: the project is over 3 GB, so its copies lack 54 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sed: 31 passed; not applicable: frozen, antenna, levels

Its figures equal run r25's: setup +74.3 ps and hold +6.2 ps (FF), 75,041
timed endpoints, 53,400 cells in sign-off's synthesis, 7.838 positions a
cycle. The views check noted, at SS on the views' own constraints (no
driving cell), a worst slack of 61.8 ps setup and -2.7 ps hold.

DRC windows
-----------

Sign-off 1.6d still draws 144 of the die's 720 windows for its DRC deck and
takes no list of windows, so the ``tool:`` row ``sed:drc:windows`` stays.
On the release layout (the release clone's routed DEF, GDS and netlist
copied into the working checkout's ``build/``), seeded draws ran with
``signoff run signoff/sed.toml --only drc --seed N -j 4`` and an ``--out``
each, seeds 3 and 5 beside the release's power analysis and seeds 9 and 12
beside its ``--release`` run. All four passed with no judged marker, in 38,
39, 25 and 26 minutes. ``make drc-windows`` read the clips of those four and
of the release's default draw::

   FAIL drc-windows: 294 of 720 windows covered

The target fails, as it must until every window is covered. On release
1.3's layout, 24 clean draws covered 459 of 720. The row's text gives the
new figure.

Not run
-------

The replay with routed delays at 1.0 GHz was not part of the release run. It
ran on the same layout in run r25. CI ran on the documentation's head, not on
3e5ebbb itself, which differs from it only in ``README.rst``, ``doc/`` and
``runs/``.
