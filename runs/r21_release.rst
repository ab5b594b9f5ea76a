Release 1.3
===========

Run ``r21_release`` judged commit 41b1a3d for release 1.3, in a fresh clone
with an empty ``build/`` and the locked limits beside it, at 8 threads. It
had two parts.

- ``make signoff`` (38 minutes) synthesized the RTL, laid it out with the
  spare cells, wrote the GDS and the views, ran the whole sign-off and then
  the own checks and ``make power``. Every part passed. The routed DEF had
  r20's SHA-256 (1169b2c1cbdc...), so every figure of r20 stands, and the
  power figures came out equal to r20's. The sign-off gave SIGNOFF PASS,
  31 checks, with the record check (21 figures within 2% of
  ``runs/signoff.csv``). The rebuilt LEF and models equal the committed ones.
- ``signoff run signoff/sed.toml --release`` (48 minutes) then ran the
  release bars with all 16 fault entries, the release-only ``idle_toggle``
  among them. ``signoff/pending`` held the ``tool:`` row
  ``sed:drc:windows``; the run noted that nothing fails under it and gave
  SIGNOFF PASS.

Excerpt of the release run::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  slack        36 of 36 items passed, 748 s
   PASS  drc          3 of 3 items passed, 995 s
           note: nothing fails under the pending row sed:drc:windows in signoff 1.6d: remove the row if its fault is mended
   PASS  ir           2 of 2 items passed, 1357 s
   PASS  faults       16 of 16 items passed, 1390 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sed: 31 passed; not applicable: frozen, antenna, levels

The own checks after ``make signoff``::

   PASS check-slvt: 1.12% SLVT, 694 of 61965 standard cells in final.odb, limit 32%
   PASS check-gating: 98.04% of flip-flops behind a clock gate, 16974 of 17313 in final.odb, limit 85%; 339 on an ungated clock; with the 146 spare flip-flops, 146 of them gated, 98.06%, or 97.22% with all of them counted as ungated
   PASS check-utilization: 51.98% in 1_floorplan.odb; die 353.646 x 198.180 um, frozen outline 353.646 x 198.180 um
   PASS check-spares reach: worst 21.20 um from u_stager.block_in$_SDFF_PP0_ to c48, limit 30 um, 17773 registers and clock gates
   PASS scan-shift: 16 chains of up to 1170 flops each passed 256 bits
   PASS four-state rtl: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS four-state netlist: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS port-rules: 5 seeds (1 2 3 4 5) passed (6 s)
   PASS crossing-hold: 12 seeds (1 2 3 4 5 6 7 8 9 10 11 12) passed (11 s)
   PASS power: two passes 25.740 mW, one pass 14.272 mW (55.4%, limit 60%), idle 1.641 mW (6.4%, limit 15%)

The views and their hashes are in the integration notes, section "Release
1.3". Every view but the GDS, which records its write time, equals r20's.
CI passed on commit fbc2638 in a fresh clone with an empty ``HOME`` in 10
minutes.

The documents at 41b1a3d named the routed DEF by the hash of an earlier
layout of this release (ce2c384dd0c9..., before the review's fixes); the
record commit corrects it. Release 1.3 is commit 41b1a3d; the commits after
it change documents and records only.
