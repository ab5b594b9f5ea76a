Sign-off of the release 1.5 layout
==================================

Run ``r25_signoff`` is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on
run r24e's layout (commit 4ab767f, ``final.def`` SHA-256
eae04e764894f0e6...), in the working checkout. ``make views`` had written
the views first (check 9 of 9), and ``views/`` holds its LEF and models. The
whole sign-off took about 26 minutes and ``make signoff`` 36 minutes. The
verdict was SIGNOFF PASS, and ``runs/signoff.csv`` was renewed from it.

Excerpt::

   PASS  bench        15 of 15 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  gatesim      22 of 22 items passed, 657 s
   PASS  power        4 of 4 items passed, 769 s
   PASS  slack        36 of 36 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  routing      6 of 6 items passed, 1219 s
   PASS  ir           2 of 2 items passed, 1474 s
   PASS  faults       16 of 16 items passed, 62 s
   SIGNOFF PASS sed: 30 passed; not applicable: frozen, antenna, levels, record

   slack setup/func/SS 0.074265 ns, u_lane[7].u_combiner.one_best[23]$_DFF_P_/QN to u_lane[7].u_combiner.difference[10]$_DFF_P_/D
   slack hold/func/SS 0.01388 ns, u_lane[6].u_metric.u_sram.u_macro/rd_out[29] to u_lane[6].u_metric.read_word[29]$_DFF_P_/D
   slack hold/func/FF 0.006194 ns, llr_tag[1] to u_stager.block_tag[1]$_DFFE_PP_/D
   slack setup/shift/SS 7.1099 ns; hold/shift/FF 0.006194 ns
   clocks port_skew/func/SS/core_clk 0.023803 ns (at most 0.05), 0 of 183 port registers over
   ir drop/VDD 2.2189 % (at most 3), 15.5 mV at u_stager.u_sram.u_macro
   coverage lines 100 %, 581 of 581; branches 100 %, 203 of 203
   mutants all 93.333 %, 28 of 30 caught; control 90 %, 18 of 20 caught
   goals bench_positions_per_cycle 7.838 (at least 7.8); die_area_um2 70086
   faults stall_counter_wraps: the command exited with 2 and printed 'FAIL counters: assertions failed'

The four surviving mutants each fail one of the project's own checks. Mutant
3 (the metric store's reset value of ``enable``) and mutant 29 (bit 3 of
``read_request`` in ``requests_after``) are the mutants ``reset-enable`` and
``lane-three-turn`` of ``make port-rules-mutants``. Control mutant 103 ties
a term of the ahead gate's enable, which ``make formal`` fails (fault
``ahead_enable_narrow``), and control mutant 112 inverts ``&high`` in
``OUTPUT_STALLS``' saturation, which ``make formal`` fails
(``counter_holds``). The bench reaches none of them, and it is locked.

After the sign-off, ``make formal`` passed 4 of 4 and ``make checks`` passed
(SLVT 2.75%, gated flip-flops 98.04%, utilization 52.04% at the floorplan
and 53.43% routed, 72 spare clusters with a worst reach of 21.37 um, scan
shift over 16 chains, four-state, port-rules and crossing-hold).

What failed
-----------

``make power`` then stopped with no verdict::

   FAIL power: the analysis ended with code 1 and no verdict; see build/checks/power-1000/power.log
   Error: power_report.tcl, 338 extra characters after close-quote

The power report in the working checkout was being edited while the run
read it, and the copy it read did not parse. The committed script (commit
9a35ea2) had passed both grades on r24e's layout the hour before, with the
same activity and parasitics:

.. list-table:: ``make power`` on r24e (zero delay, steady windows, standard cells at TT)
   :header-rows: 1

   * - grade
     - two passes
     - one pass
     - idle
   * - 1.0 GHz (limits 29.8 mW, 57.1%, 2.87 mW and 15%)
     - 28.800 mW
     - 15.974 mW, 55.5%
     - 1.743 mW, 6.1%
   * - 900 MHz (limits 26.8 mW, 57.1%, 2.585 mW and 15%)
     - 25.935 mW
     - 14.390 mW, 55.5%
     - 1.583 mW, 6.1%

``make power POWER_GRADE=1000 POWER_DELAYS=1`` ran to the end on the same
layout. Every output sample of the three replays with routed delays equals
the zero-delay run's (4,858, 5,480 and 7,118 samples compared), and the
figures with delays are 33.733 mW at two passes, 18.691 mW (55.4%) at one
pass and 1.743 mW (5.2%) idle. Its report first failed the two-pass figure
against the 29.8 mW limit, which the grade sets on zero-delay activity.
Commit 97cbefc holds the replay to the shares alone, and the report step
again on that run's folder passed both sets. The release's own ``make
signoff`` (run r26) runs both grades on the committed scripts.

Sign-off's own power check estimates 99.42 mW for the whole block at TT
with the SRAMs (annotated 100% of 256,707 pins), which is not a figure that
the plan's targets use.

900 MHz grade
-------------

The same layout was timed for the 900 MHz grade by sign-off's timing group
alone, ``signoff run signoff/sed.toml -D
func_sdc=constraints/sed_func_900.sdc --only timing --out
build/signoff-900``. Every slack, clock, electrical, parasitics, corner,
constraint and exception item passed. The one failed item is the design's
target, because ``design.json`` sets 1.0 ns and this run's shortest period
is 1.111 ns, as it must be for that grade::

   PASS  slack        36 of 36 items passed, 431 s
   PASS  clocks       16 of 16 items passed, 788 s
   FAIL  sdc          20 of 21 items passed, 788 s
           fail target/core_clk: 1.111 ns (at most 1), the shortest period of any mode, against the design's target_ns
   figures: period_ns=1.111 setup_slack_ns=0.18527 hold_slack_ns=0.006194

.. list-table:: Worst slack of each mode and corner at 1.111 ns (ns)
   :header-rows: 1

   * - mode and corner
     - setup
     - output setup
     - hold
     - output hold
   * - func, SS
     - 0.18527
     - 0.31443
     - 0.01388
     - 0.097927
   * - func, TT
     - 0.28548
     - 0.3683
     - 0.013477
     - 0.06465
   * - func, FF
     - 0.33184
     - 0.397
     - 0.006194
     - 0.045229
   * - shift, SS
     - 7.1099
     - 5.1604
     - 0.01388
     - 0.097927
   * - shift, FF
     - 7.4957
     - 5.523
     - 0.006194
     - 0.045229

Hold and mode ``shift`` do not depend on the core period and equal the
1.0 GHz run's.
