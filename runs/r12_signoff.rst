Closing sign-off at the locked outline
======================================

Run ``r12_signoff`` was ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit c976129 with an empty ``build/``, its locked limits beside
it. The make target rebuilt synthesis, every layout stage and the views,
ran the whole sign-off and then the own checks and ``make power``. The
rebuilt DEF equals the one of ``r10_hold_clock_tree`` (SHA-256 7d6f7a88...).
Verdict: SIGNOFF PASS, 30 checks passed, among them the lock with the die
area goal, ``rebuilt`` on the three committed views and ``faults`` on the
eleven faults of a plain run.

Excerpt of the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  gatesim      22 of 22 items passed, 579 s
   PASS  power        4 of 4 items passed, 676 s
   PASS  slack        36 of 36 items passed, 697 s
   PASS  mutants      2 of 2 items passed, 713 s
   PASS  drc          3 of 3 items passed, 856 s
   PASS  clocks       16 of 16 items passed, 1039 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 47 s
   SIGNOFF PASS sed: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``r09_signoff``
     - ``r12_signoff``
   * - setup slack, func, SS / FF
     - +109.5 / +325.2 ps
     - +122.1 / +322.4 ps
   * - hold slack, both modes, SS / FF
     - +16.4 / +11.1 ps
     - +12.5 / +7.0 ps
   * - clock latency, skew, port skew (sign-off)
     - 381, 52.1, 32.2 ps
     - 389, 56.5, 32.9 ps
   * - placed cells, hold buffers
     - 65,254, 9,389
     - 59,130, 2,751
   * - static IR drop
     - 2.14%
     - 2.14% (15.0 mV)
   * - sign-off power at TT, all / macros / clock
     - 96.93 / 74.13 / 6.96 mW
     - 98.32 / 74.14 / 8.83 mW
   * - DRC beyond stock, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - mutants, coverage
     - 27 of 30, 100% / 100%
     - 27 of 30, 100% / 100%

The bounded tree has 414 more clock buffers than r09's, and sign-off's
clock power rose by 1.87 mW, more than the hold buffers saved. Sign-off's
standard cells came to 24.18 mW against 22.79 mW. The power targets still
pass (``r11_power.rst`` and below). The tree with the builder's own skew
(32.7 ps at the tree stage, ``r10_hold_clock_tree.rst``) was not routed, so
what the limit costs in clock power against it is not known. This is left
open.

The own checks after the run, all passed: SLVT 1.08% (638 of 59,130), 95.32%
of flip-flops gated and none on a root gate alone, 51.97% at the floorplan,
scan shift through 16 chains, four-state on RTL and netlist, port-rules on
seeds 1 to 5. ``make power`` in that run still used the report of r09
(steady windows, clocks ideal): 29.58 / 16.89 / 2.60 mW, 57.1% and 8.8%. The
reconciled report on the same layout is in the integration notes.

The DRC deck reads 144 of the die's 720 windows a run. Seeds 2 and 3
(``signoff run --only drc --seed N``) on the same DEF found no marker
beyond the stock rules either (101,575 and 101,256 stock markers, 732 s
each).

Worst paths by class
--------------------

From ``make paths`` on the same layout, with the layout tool's own
extraction, so the slacks differ from sign-off's by a few picoseconds.
Depth counts the cells after the launching register or port.

.. list-table:: Setup at SS, mode func, ps
   :header-rows: 1

   * - class
     - slack
     - from, to
     - depth
     - what limits it
   * - forward loop
     - +105.0
     - ``u_lane[1].u_forward.metric[72]`` to ``metric[115]``
     - 23
     - the twelve-way compare, after 90 ps of clock to output
   * - combiner
     - +98.7
     - ``u_lane[3].u_combiner.one_best[3]`` to ``difference[10]``
     - 24
     - the subtraction after the best-metric trees
   * - backward loop
     - +145.4
     - ``u_lane[6].upper`` to ``u_lane[6].u_backward.beta[103]``
     - 19
     - the select's fanout, 111 ps at the launching flop
   * - metric-store write
     - +625.1
     - ``u_lane[0].u_forward.odd_half[14]`` to the SRAM's ``wd_in[140]``
     - 1
     - the SRAM clock's lead of 182 ps at SS
   * - metric-store read
     - +893.1
     - the SRAM's ``rd_out[17]`` to ``read_word[17]``
     - 0
     - the SRAM's clock to output, 240 ps derated
   * - stager port
     - +607.7
     - ``u_stager.g_assembly[2].value[3]`` to the SRAM's ``wd_in[99]``
     - 1
     - the SRAM clock's lead of 223 ps at SS
   * - data ports
     - +145.8
     - ``llr_valid`` to ``u_stager.ready``
     - 12
     - the input delay of 445 ps
   * - crossings
     - +613.4
     - ``u_bridge.request_addr[9]`` to ``u_regs.response_rdata[0]``
     - 10
     - a maximum delay of one period

.. list-table:: Hold at FF, mode func (shift gives the same worst figures), ps
   :header-rows: 1

   * - class
     - slack
     - from, to
     - depth
     - what limits it
   * - forward loop
     - +35.8
     - ``u_lane[6].u_forward.metric[113]`` to ``metric[103]``
     - 2
     - uncertainty
   * - metric-store write
     - +62.0
     - ``u_lane[7].u_forward.odd_half[76]`` to the SRAM's ``wd_in[202]``
     - 1
     - the SRAM's hold of 55 ps
   * - metric-store read
     - +79.3
     - the SRAM's ``rd_out[118]`` to ``read_word[118]``
     - 0
     - the SRAM clock's lead over the capturing flops
   * - combiner
     - +9.1
     - ``u_lane[1].first_position`` to ``u_combiner.rebase_first``
     - 1
     - skew of 18 ps between branches
   * - stager port
     - +78.8
     - ``u_stager.g_assembly[4].value[41]`` to the SRAM's ``wd_in[233]``
     - 1
     - the SRAM's hold of 55 ps
   * - data ports
     - +9.9
     - ``llr_valid`` to ``u_stager.input_stall``, one hold buffer
     - 3
     - budget counted from the mean clock arrival
   * - crossings
     - +20.1
     - first to second stage of ``u_core_reset_seen``'s synchronizer
     - 1
     - uncertainty
   * - scan across clock gates
     - +8.2
     - ``u_lane[1].u_forward.odd_half[53]`` to ``metric[87]``, SI
     - 0
     - skew of 16 ps between branches
