Release 1.1
===========

Run ``r16_release`` judged commit 48d5c99 for release 1.1, in a fresh clone
with an empty ``build/`` and the locked limits beside it, at 8 threads. It
had two parts.

- ``make signoff`` rebuilt synthesis, every layout stage and the views,
  ran the whole sign-off and then the own checks and ``make power``. Every
  part passed. The sign-off gave SIGNOFF PASS, 31 checks, and its record
  check held 21 figures within 2% of ``runs/signoff.csv``. The rebuilt DEF
  equals that of r14 and r15 (SHA-256 b81dd8e6d1ad...), so every figure of
  r15 stands.
- ``signoff run signoff/sed.toml --release`` then ran the release bars,
  which allow nothing open, with the release-only fault (2,048 toggling
  flip-flops, which ``make power`` must fail).

Excerpt of the release run::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 1399 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sed: 31 passed; not applicable: frozen, antenna, levels

The own checks after the whole run::

   PASS check-slvt: 1.33% SLVT, 806 of 60573 standard cells in final.odb, limit 32%
   PASS check-gating: 98.04% of flip-flops behind a clock gate, 16974 of 17313 in final.odb, limit 85%; 339 on an ungated clock
   PASS check-utilization: 51.99% in 1_floorplan.odb; die 353.646 x 198.180 um, frozen outline 353.646 x 198.180 um
   PASS scan-shift: 16 chains of up to 1175 flops each passed 256 bits
   PASS four-state rtl: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS four-state netlist: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS port-rules: 5 seeds (1 2 3 4 5) passed
   PASS power: two passes 25.668 mW, one pass 14.293 mW (55.7%, limit 60%), idle 1.555 mW (6.1%, limit 15%)

The views of this run equal those of r15 except the GDS, whose headers
carry its write time. The integration notes list r16's hashes. The DRC
seeds 2 to 10 of r15 were run on the same DEF and were clean.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone of 48d5c99) passed
in about 9 minutes, ``make formal`` included.
