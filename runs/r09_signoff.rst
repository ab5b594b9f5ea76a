Whole sign-off with full coverage
=================================

Run ``r09_signoff`` was a whole ``signoff run signoff/sed.toml --record`` on
commit 6da4ca7, in a clean working tree with its locked limits beside it, on
the layout that r08 judged (the RTL and the flow did not change between the
two). Verdict: SIGNOFF PASS, 28 checks passed, the lock among them.

The only change since r08 is the testbench, which now reaches the stager's
last unreached branch and the reset synchronizer's test-mode branch
(``r07_mutant_tests.rst``). Every layout figure equals r08's.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - lines, branches covered
     - 99.3%, 99.0%
     - 100%, 100%
   * - mutants caught, control mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - longest bench run
     - 28,822 cycles
     - 47,242 cycles (drain, with the lane-0 sweep)
   * - setup slack, func, SS / FF
     - +109.5 / +325.2 ps
     - +109.5 / +325.2 ps
   * - hold slack, both modes, SS / FF
     - +16.4 / +11.1 ps
     - +16.4 / +11.1 ps

Excerpt of the report::

   PASS  lock         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS sed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and the power figures of r08 stand for this layout, since
the netlist and the workload, one-pass and idle runs did not change.
