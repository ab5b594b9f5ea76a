Sign-off of the ECO layout
==========================

Run ``r18_signoff`` was ``signoff run signoff/sed.toml --record`` on the
working checkout at commit f5577ea, after ``make gds views`` had brought
every result up to date: release 1.1's layout rebuilt from
``eco/release_1.1.v`` (SHA-256 b81dd8e6...), the ECO stages on it
(``9_eco.def`` SHA-256 16410b0bb372...) and the views rebuilt from
``9_eco``. The verdict was SIGNOFF PASS, and ``runs/signoff.csv`` was
renewed from it.

Excerpt::

   PASS  crossings    8 of 8 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  placement    4 of 4 items passed, 286 s
   PASS  frozen       6 of 6 items passed, 298 s
   PASS  rtl          6 of 6 items passed, 306 s
   PASS  slack        36 of 36 items passed, 522 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  routing      6 of 6 items passed, 1130 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  faults       15 of 15 items passed, 152 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sed: 31 passed; not applicable: antenna, levels, record

``equiv`` compared the ECO's netlist with the new synthesis, and ``rtl``
with the new RTL.

.. list-table:: Frozen against release 1.1's final.def
   :header-rows: 1

   * - item or figure
     - result
   * - pins, pin_order, outline, placement, clock_tree
     - 0 changes each
   * - listed under ``except``
     - ``_062907_``, the swept inverter, matched
   * - cells_added, cells_removed
     - 4, 1
   * - cells_resized, cells_moved
     - 0, 0
   * - nets_rerouted
     - 16

Sign-off counts 16 rerouted nets where the ECO stage destroyed the wires of
14. The two more are nets whose wires the router changed beside the touched
ones. Which two was not looked up.

.. list-table:: Figures, release 1.2 (r18) against release 1.1 (r15)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
     - change
   * - setup at SS / FF (``func``)
     - +137.0 / +323.2 ps
     - +137.0 / +323.2 ps
     - 0
   * - hold at SS / FF (both modes)
     - +11.1 / +6.4 ps
     - +11.1 / +6.4 ps
     - 0
   * - sign-off power at TT, all / standard cells / clock
     - 94.83 / 20.65 / 5.40 mW
     - 94.83 / 20.65 / 5.40 mW
     - -0.0005 mW
   * - IR drop
     - 2.14% (15.0 mV)
     - 2.14%
     - 0
   * - cells synthesized / placed
     - 53,179 / 60,576
     - 53,199 / 60,573
     - -20 / +3
   * - cell area, wire length
     - 10,841.2 um2, 627,665 um
     - 10,840.9 um2, 627,632 um
     - +0.3 um2, +33 um
   * - mutants, control mutants, coverage
     - 28 of 30, 19 of 20, 100% and 100%
     - the same
     -

The synthesized cell count fell by 20 because the new RTL drops the reset
terms from two enables. The layout keeps release 1.1's netlist apart from
the patch, so the placed count rose by three. DRC on the default draw was
clean in this run, and seeds 2 to 10 on the same DEF (``--only drc --seed
N``) were clean too. The hold paths of every class and the worst setup paths
are in ``runs/r17_eco.rst``.

The own checks on ``9_eco`` (``make checks``, ``make power
POWER_DELAYS=1``) passed before this run on the same layout::

   PASS check-slvt: 1.33% SLVT, 806 of 60576 standard cells in 9_eco.odb, limit 32%
   PASS check-gating: 98.04% of flip-flops behind a clock gate, 16974 of 17313 in 9_eco.odb, limit 85%; 339 on an ungated clock
   PASS check-utilization: 51.99% in 1_floorplan.odb; die 353.646 x 198.180 um, frozen outline 353.646 x 198.180 um
   PASS scan-shift: 16 chains of up to 1175 flops each passed 256 bits
   PASS four-state rtl: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS four-state netlist: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS port-rules: 5 seeds (1 2 3 4 5) passed
   PASS crossing-hold: 12 seeds (1 2 3 4 5 6 7 8 9 10 11 12) passed
   PASS power: two passes 25.668 mW, one pass 14.293 mW (55.7%, limit 60%), idle 1.555 mW (6.1%, limit 15%); zero-delay activity
   PASS power: two passes 30.359 mW, one pass 16.880 mW (55.6%, limit 60%), idle 1.555 mW (5.1%, limit 15%); activity with delays

The views check (``build/views/check.txt``) notes a hold slack of -5.6 ps at
SS on the views' netlist, parasitics and constraints, which carry no
driving cell. Release 1.1's views, rebuilt for comparison in a clone of
48d5c99, note -5.7 ps, so the ECO did not cause it. Sign-off's own hold
slack is the one above.
