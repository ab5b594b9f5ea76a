Better tests for the surviving mutants
======================================

Run ``r05`` caught 26 of 30 drawn mutants, the bar. The four survivors were
read one by one. One of them changes what the ports show and needed a new
testbench case. The other three change nothing at the ports, so the
testbench, which may not look inside the design, cannot catch them. For
those a white-box check of the project's own now holds the RTL to the
plan's rules.

.. list-table::
   :header-rows: 1

   * - survivor
     - effect
     - test that now catches it
   * - ``rtl/stager.sv``, the queue's entry select stuck at 1
     - a block that waits for a lane is overwritten by the next one to
       complete, so one block is lost and another decoded twice
     - backpressure rounds in ``+test=stalls +seed=1`` ("tag 148: beat index
       63 where 62 was due")
   * - ``rtl/gather.sv``, ``busy`` stuck at 0
     - none at the ports, because a lane stays busy until its beats have
       left the port and ``STATUS.BUSY`` is the OR of both
     - ``make port-rules``: the gather's flag in the cycle after every
       offered beat
   * - ``rtl/metric_store.sv``, the reset value of ``enable`` inverted
     - the macro is enabled, and may be written, throughout a core reset;
       every word is written again before it is read
     - ``make port-rules``: chip enables low from the fifth edge of each
       core reset
   * - ``rtl/stager.sv``, lane 3's request lost from the round-robin order
     - lane 3 waits longer at the stager's SRAM port, but never long enough
       to drain its read-ahead buffer
     - ``make port-rules``: every grant in round-robin order

Sign-off's mutant check, run on the working tree of each step (output
folders under ``build/``, not kept):

.. list-table::
   :header-rows: 1

   * - bench
     - mutants caught
     - control mutants
     - lines, branches covered
   * - before (commit 873a4e5)
     - 26 of 30
     - 20 of 20
     - 99.3%, 99.0%
   * - with the STATUS and back-to-back APB cases (0a63d07)
     - 26 of 30
     - 20 of 20
     - 99.3%, 99.0%
   * - with the backpressure rounds (392ce7a)
     - 27 of 30
     - 20 of 20
     - 99.3%, 99.0%

``make port-rules-mutants`` applies the three port-invisible faults to
copies of the RTL and requires the check to fail on each, and to pass on an
unchanged copy. Its output on commit 25fa97a::

   PASS port-rules mutant original: the check gave PASS as it must
   PASS port-rules mutant reset-enable: the check gave FAIL as it must
   PASS port-rules mutant lane-three-turn: the check gave FAIL as it must
   PASS port-rules mutant gather-busy: the check gave FAIL as it must

The check on the real RTL (one run, default seed, about 113,000 cycles)::

   PASS port-rules: 15923 grants checked, 6714 contested, at most 8 requests
   at once, fewest contests won by a lane 25, longest wait 8 cycles (limit
   10), gather busy after 86180 offered beats, 17 resets checked over 788
   held edges, 14 after all 9 memories were written

Findings
--------

The plan gave the longest wait for the stager's SRAM port as eight cycles:
seven other lanes and one write. With the check's wait limit at eight, two
of 70 seeds failed, with waits of 9 and 10 cycles. A block's last beat
writes four cycles after the word before it, and the next block's first
word five cycles later, so three writes can fall within a wait of seven
reads. Sixty seeds with the limit at ten all passed, the longest wait 10
cycles. The request threshold of 20 LLRs still covers the ten cycles and
the four from grant to buffer, so nothing in the design changed. The plan's
port-load paragraph and the stager's comment now give ten cycles.

The interface allowed ``llr_ready`` to go low for "a few cycles" within a
block without a number. The stager only lowers it at a block boundary, so
the interface now says it stays high within a block, and every run checks
that.

Back-to-back APB transfers (no idle cycle between them, 20 in a burst, with
the core idle and with blocks flowing) gave the right response to each, on
the RTL and on both netlists. An earlier, uncommitted attempt at this case
had reported an idle cycle on the netlists. That came from its own master
model, and the case was written again.

Coverage holes
--------------

Coverage stood at 99.3% of lines and 99.0% of branches, short of two
branches: the stager's for a block assigned to a lane in the cycle in which
the read of that lane's previous block's last word is granted, and the
test-mode branch of the reset synchronizer. ``+test=drain`` now sends 40
blocks to lane 0, each completing 521 cycles after the one before against
the lane's 520-cycle period, so the assignment sweeps one cycle at a time
across the last read; the branch fires at blocks 21 and 22. ``+test=resets
+seed=2`` now repeats each reset in test mode and checks that the ports a
reset holds low follow the pin at once. Sign-off's coverage check then read
100% of 581 lines and 203 branches, with gatesim passing on both netlists
and mutants at 27 of 30. On scratch copies of the RTL, the resets run failed
with ``test_mode`` ignored in the synchronizer, and the drain run failed
with a wrong address loaded in the stager's branch. The interface now states
what test mode does to the resets, which it had left open.

The bench's coverage build sits close to a limit of the C++ compiler: the
testbench's main process compiles into one function with about 32,100
generated helpers, and one version with 34,300 stopped with a duplicate
symbol. The limit seems to lie near 32,768, so the next larger addition to
the bench may break the coverage build unless the tests are split into
processes of their own.

Left open: the port-rules check runs on the RTL only, with one seed, and
covers only core resets (the APB side idle). The backpressure rounds start
from an idle decoder.
