Release 1.2
===========

Run ``r19_release`` judged commit 1801e40 for release 1.2, in a fresh clone
with an empty ``build/`` and the locked limits beside it, at 8 threads. It
had two parts.

- ``make signoff`` (33 minutes) rebuilt synthesis of the new RTL, release
  1.1's layout from ``eco/release_1.1.v``, the ECO stages, the GDS and the
  views, ran the whole sign-off and then the own checks and ``make power``.
  Every part passed. The start DEF had release 1.1's SHA-256
  (b81dd8e6d1ad...) and the ECO's DEF that of r17 and r18
  (16410b0bb372...), so every figure of those runs stands. The sign-off gave
  SIGNOFF PASS, 32 checks, with the frozen table and the record check (21
  figures within 2% of ``runs/signoff.csv``). The rebuilt LEF and models
  equal the committed ones.
- ``signoff run signoff/sed.toml --release`` then ran the release bars,
  which allow nothing open, with all 16 fault entries, the release-only
  ``idle_toggle`` among them.

Excerpt of the release run::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  frozen       6 of 6 items passed, 291 s
   PASS  ir           2 of 2 items passed, 1194 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       16 of 16 items passed, 1281 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sed: 32 passed; not applicable: antenna, levels

The own checks after ``make signoff``::

   PASS check-slvt: 1.33% SLVT, 806 of 60576 standard cells in 9_eco.odb, limit 32%
   PASS check-gating: 98.04% of flip-flops behind a clock gate, 16974 of 17313 in 9_eco.odb, limit 85%; 339 on an ungated clock
   PASS check-utilization: 51.99% in 1_floorplan.odb; die 353.646 x 198.180 um, frozen outline 353.646 x 198.180 um
   PASS scan-shift: 16 chains of up to 1175 flops each passed 256 bits
   PASS four-state rtl: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS four-state netlist: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS port-rules: 5 seeds (1 2 3 4 5) passed
   PASS crossing-hold: 12 seeds (1 2 3 4 5 6 7 8 9 10 11 12) passed
   PASS power: two passes 25.668 mW, one pass 14.293 mW (55.7%, limit 60%), idle 1.555 mW (6.1%, limit 15%)

The replay with delays was not repeated in this run; its figures are r17's
on the same DEF. The DRC seeds 2 to 10 of r17 and r18 were run on the same
DEF and were clean. The integration notes list the views' hashes.
