Whole sign-off with the new tests
=================================

Run ``r08_signoff`` was a whole ``signoff run signoff/sed.toml --record`` on
commit 05dd8ce, in a clean working tree with its locked limits beside it.
The layout was rebuilt from that commit (``make gds views``). Its netlist
and layout came out the same as r05's: the RTL changed only in one comment,
and synthesis gave the same netlist, so no layout stage ran again.
Verdict: SIGNOFF PASS, 28 checks passed, the lock among them.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
   * - setup slack, func, SS / FF
     - +109.5 / +325.2 ps
     - +109.5 / +325.2 ps
   * - hold slack, both modes, SS / FF
     - +16.4 / +11.1 ps
     - +16.4 / +11.1 ps
   * - static IR drop
     - 2.14%
     - 2.14%
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - placed cells, synthesized logic cells
     - 65,254, 52,904
     - 65,254, 52,904
   * - clock skew, latency at SS, port skew
     - 52, 381, 32 ps
     - 52, 381, 32 ps
   * - mutants caught, control mutants
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - lines, branches covered
     - 99.3%, 99.0%
     - 99.3%, 99.0%
   * - longest bench run
     - 5,642 cycles
     - 28,822 cycles (stalls, with the backpressure rounds)

Excerpt of the report::

   PASS  lock         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS sed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants left are the three that change nothing at the ports
(``r07_mutant_tests.rst``); ``make port-rules`` catches each of them.

The own checks ran on the same database: ``make checks`` (SLVT 0.89%, 95.3%
of flip-flops gated and none on a lane root gate alone, 51.97% at the
floorplan, scan shift through all 16 chains, four-state clean on the RTL and
the netlist, port rules passing) and ``make power``::

   PASS power: two passes 27.780 mW, one pass 15.840 mW (57.0%, limit 60%),
   idle 2.519 mW (9.1%, limit 15%); standard cells at TT, parasitics
   extracted, 7_route.spef

As in r05, the DRC deck samples 144 of the 720 windows of 10 um, and
``utilisation_pct`` (97.6%) divides by the rows' area. Two more draws of the
deck on the same GDS, ``signoff run signoff/sed.toml --only drc --seed 2``
and ``--seed 3``, each passed with no marker beyond a stock block's (13
rules that stock blocks break too, about 101,000 markers each). The draws
may overlap, and the report does not say which windows each one took, so
some of the die may still be unchecked.
