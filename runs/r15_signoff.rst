Sign-off of release 1.1
=======================

Run ``r15_signoff`` was ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit 017c034 with an empty ``build/``, its locked limits beside
it, at 8 threads. The make target rebuilt synthesis, every layout stage and
the views, ran the whole sign-off and then the own checks and ``make
power``. The rebuilt DEF equals the one of ``r14_power_recovery`` (SHA-256
b81dd8e6...). Verdict: SIGNOFF PASS, 30 checks passed, among them the lock
with the die area goal, ``rebuilt`` on the three committed views and
``faults`` on the thirteen faults of a plain run.

Excerpt of the report::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 586 s
   PASS  gatesim      22 of 22 items passed, 660 s
   PASS  power        4 of 4 items passed, 702 s
   PASS  slack        36 of 36 items passed, 794 s
   PASS  drc          3 of 3 items passed, 917 s
   PASS  clocks       16 of 16 items passed, 1167 s
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed, 77 s
   SIGNOFF PASS sed: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``r12_signoff`` (release 1.0)
     - ``r15_signoff`` (release 1.1)
   * - setup slack, func, SS / FF
     - +122.1 / +322.4 ps
     - +137.0 / +323.2 ps
   * - hold slack, both modes, SS / FF
     - +12.5 / +7.0 ps
     - +11.1 / +6.4 ps
   * - clock latency, skew, port skew (sign-off)
     - 389, 56.5, 32.9 ps
     - 390, 61.5, 30.3 ps
   * - synthesized cells, placed cells
     - 52,988, 59,130
     - 53,199, 60,573
   * - static IR drop
     - 2.14% (15.0 mV)
     - 2.14% (15.0 mV)
   * - sign-off power at TT, all / macros / standard cells / clock
     - 98.32 / 74.14 / 24.18 / 8.83 mW
     - 94.83 / 74.18 / 20.65 / 5.40 mW
   * - DRC beyond stock, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - mutants, control mutants, coverage
     - 27 of 30, 20 of 20, 100% / 100%
     - 28 of 30, 19 of 20, 100% / 100%
   * - bench throughput
     - 7.838 positions a cycle
     - 7.838 positions a cycle

The drawn mutants changed with the RTL. The control mutant that survives
ties the ``send`` term of lane 0's new request gate in the stager to 0. The
locked bench never sends while every other term of that enable is low, so it
cannot see the mutant. ``make formal`` fails on it (fault
``ahead_enable_narrow``), and the design and bench were left as they are.
The other two survivors are of release 1.0's kinds (a metric store's reset
constant and lane 3's request masked in the round robin), which ``make
port-rules-mutants`` catches.

The own checks after the run, all passed: SLVT 1.33% (806 of 60,573),
98.04% of flip-flops gated (16,974 of 17,313, 339 on a free clock) and none
on a root gate alone, 51.99% at the floorplan within the frozen outline,
scan shift through 16 chains of up to 1,175 flip-flops, four-state on RTL
and netlist, port-rules on seeds 1 to 5. ``make power`` gave 25.668 /
14.293 / 1.555 mW, 55.7% and 6.1%, the figures of r14 on the same DEF.

DRC
---

The deck reads 144 of the die's 720 windows a run. Besides the default draw
of this run, seeds 2 to 10 (``signoff run --only drc --seed N``, in runs
side by side on the same DEF) found no marker beyond the stock rules.

.. list-table::
   :header-rows: 1

   * - seeds
     - side by side
     - time each
     - result
   * - 2, 3
     - 2
     - 782 to 792 s
     - PASS, 0 beyond stock
   * - 4 to 7
     - 4
     - 1,679 to 1,712 s
     - PASS, 0 beyond stock
   * - 8 to 10
     - 3
     - 1,316 to 1,326 s
     - PASS, 0 beyond stock

Not run
-------

The glitch replay (``make power POWER_DELAYS=1``) stopped on this layout at
six setup-check violations on ``u_regs.response_rdata`` during reset, as the
integration notes describe, and gave no figure. ``make paths`` was not run
on this layout.
