Release 1.0
===========

Run ``r13_release`` judged commit 1721f34 for release 1.0, in a fresh clone
with an empty ``build/`` and the locked limits beside it. It had two parts.

- ``make signoff`` rebuilt synthesis, every layout stage and the views,
  ran the whole sign-off and then the own checks and ``make power``. Every
  part passed. The sign-off gave SIGNOFF PASS, 31 checks, and its record
  check held 21 figures within 2% of ``runs/signoff.csv``. The rebuilt DEF
  equals r12's (SHA-256 7d6f7a883f30...), so every figure of r12 stands.
- ``signoff run signoff/sed.toml --release`` then ran the release bars,
  which allow nothing open, and the release-only fault (2,048 toggling
  flip-flops, which ``make power`` must fail).

Excerpt of the release run::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  ir           2 of 2 items passed, 1387 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       12 of 12 items passed, 1055 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sed: 31 passed; not applicable: frozen, antenna, levels

The own checks after the whole run::

   PASS check-slvt: 1.08% SLVT, 638 of 59130 standard cells in final.odb, limit 32%
   PASS check-gating: 95.32% of flip-flops behind a clock gate, 16502 of 17313 in final.odb, limit 85%
   PASS check-utilization: 51.97% in 1_floorplan.odb, target 52% within 0.5 points
   PASS scan-shift: 16 chains of up to 1169 flops each passed 256 bits
   PASS four-state rtl: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS four-state netlist: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS port-rules: 5 seeds (1 2 3 4 5) passed
   PASS power: two passes 29.743 mW, one pass 16.986 mW (57.1%, limit 60%), idle 2.585 mW (8.7%, limit 15%)

The DRC deck reads 144 of the die's 720 windows a run. On the same DEF the
runs drew these seeds, each with ``signoff run --only drc --seed N`` and an
output folder of its own unless it was part of a whole run.

.. list-table::
   :header-rows: 1

   * - seed
     - run
     - markers beyond the stock rules
     - stock markers, not judged
   * - default
     - r12 and r13, whole runs
     - 0
     - 98,675
   * - 2
     - ``--only drc``
     - 0
     - 101,575
   * - 3
     - ``--only drc``
     - 0
     - 101,256
   * - 4
     - ``--only drc``
     - 0
     - 100,711
   * - 5
     - ``--only drc``
     - 0
     - 94,985

Draws overlap, so five seeds read fewer than all 720 windows, and the rest
of the die is not checked by the deck. The views and their hashes are listed
in the integration notes, section "Release 1.0".
