Release 1.3 layout with spare cells
===================================

Run ``r20_signoff`` is the first layout of release 1.3: release 1.2's RTL
(commit 71a433e) synthesized and laid out afresh in the frozen outline, with
73 clusters of spare cells inserted after global placement (plan, section
"Spare cells"). The flow (``make gds``, about 100 s on 8 threads) gave
``final.def`` with SHA-256 1169b2c1cbdc..., on which ``make checks``,
``make power``, ``make power POWER_DELAYS=1``, ``make paths``, ``make views``
and then ``signoff run signoff/sed.toml --record`` ran. The verdict was
SIGNOFF PASS, and ``runs/signoff.csv`` was renewed from it.

Excerpt::

   PASS  equiv        6 of 6 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 366 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  slack        36 of 36 items passed, 604 s
   PASS  gatesim      22 of 22 items passed, 694 s
   PASS  power        4 of 4 items passed, 787 s
   PASS  drc          3 of 3 items passed, 963 s
   PASS  faults       15 of 15 items passed, 53 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sed: 30 passed; not applicable: frozen, antenna, levels, record

   slack pass setup/func/SS 0.12007 ns, u_lane[5].u_forward.metric[91]$_DFF_P_/QN to u_lane[5].u_forward.metric[117]$_DFF_P_/D
   slack pass hold/func/FF 0.006395 ns, u_lane[3].link_tag[2]$_DFF_P_/QN to u_lane[3].forward_tag[2]$_DFFE_PP_/D
   ir pass drop/VDD 2.1456 % (at most 3), 15 mV at u_stager.u_sram.u_macro (18.785, 44.064)
   faults pass spare_cluster_deleted the command exited with 2 and printed 'FAIL check-spares clusters'
   faults pass spare_output_joined the command exited with 2 and printed 'FAIL check-spares outputs'

The frozen check is not applicable, since release 1.3 is a new layout.

``make paths`` on this layout, excerpts::

   setup paths of final, mode func, SS, extracted parasitics, times in ps
   class                  endpoints failing    slack depth    data    skew  limit
   forward loop                 960       0    103.0    22   942.8     6.3  cell u_lane[3].u_forward.metric[32]$_DFF_P_/QN 70.7
   backward loop                960       0    156.7    17   871.6    28.3  cell _078406_/Y (XOR2x2_ASAP7_75t_SL) 96.4
   metric-store read           2016       0    898.3  2/2h   304.0  -148.1  cell u_lane[4].u_metric.u_sram.u_macro/rd_out[73] 239.8
   combiner                    2408       0    116.8    25   914.0    26.2  cell u_lane[1].u_combiner.one_best[2]$_DFF_P_/QN 96.7
   stager, other               3983       0    228.9    17   784.4    39.8  cell u_stager.beat_first$_DFF_P_/QN 88.0
   gather                      1788       0    250.8    17   769.6    38.6  cell u_gather.g_lane[0].filled[0]$_DFF_P_/QN 82.6
   data ports                   151       0    162.0    12   395.4   500.7  input delay and skew 500.7
   scan ports                    32       0    433.8     5   393.7    26.3  output delay 222.2

   hold paths of final, mode func, FF, extracted parasitics, times in ps
   class                  endpoints failing    < 10    slack depth    data    skew  limit
   forward engine, other       3056       0      71      8.2     1    41.4    18.0  skew 18.0
   combiner                    2512       0       2      9.7     1    43.5    17.1  skew 17.1
   gather                      1843       0      18      8.1     1    38.0    13.7  skew 13.7
   lane, other                 1491       0       8      8.3  3/2h    55.3    31.0  skew 31.0
   APB ports                     54       0       0     13.3  3/3h    37.6     9.2  uncertainty 10.0
   scan within a leaf         15899       0       0     10.6     0    29.0     1.4  uncertainty 10.0
   scan across gates            996       0      20      8.3     1    55.3    32.0  skew 32.0
   scan ports                    32       0       1      9.6     1    28.0     6.2  uncertainty 10.0

   hold paths of final, mode shift, FF, extracted parasitics, times in ps
   class                  endpoints failing    < 10    slack depth    data    skew  limit
   gather                      1842       0      18      8.1     1    38.0    13.7  skew 13.7
   scan across gates            996       0      20      8.3     1    55.3    32.0  skew 32.0
   scan ports                    32       0       1      9.6     1    28.0     6.2  uncertainty 10.0


Spare cells (``make check-spares``)::

   PASS check-spares clusters: 73 of 73 planned clusters full, each with 19 cells of the set kinds
   PASS check-spares inputs: 2701 input pins on their own cluster's tie net
   PASS check-spares clocks: 146 spare flops on the core_clk tree, 146 of them behind a clock gate
   PASS check-spares outputs: 1314 output pins open
   PASS check-spares reach: worst 21.20 um from u_stager.block_in$_SDFF_PP0_ to c48, limit 30 um, 17773 registers and clock gates
   PASS check-spares area: 170.29 um2 of spares, 1.550% of 10986.64 um2 of standard cells
   PASS check-spares leakage: 1.5164 uW at TT (report_power -instances on the typical Liberty), 20.77 nW per cluster on average

.. list-table:: Figures, release 1.3 (r20) against release 1.2 (r17, r18)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
     - change
   * - setup at SS / FF (``func``), sign-off
     - +120.1 / +323.8 ps
     - +137.0 / +323.2 ps
     - -16.9 / +0.6 ps
   * - hold at SS / FF, both modes, sign-off
     - +11.0 / +6.4 ps
     - +11.1 / +6.4 ps
     - -0.1 / 0.0 ps
   * - two passes / one pass / idle, zero delay (mW)
     - 25.740 / 14.272 (55.4%) / 1.641
     - 25.668 / 14.293 (55.7%) / 1.555
     - +0.072 / -0.021 / +0.086
   * - the same with routed delays (mW)
     - 30.460 / 16.848 (55.3%) / 1.641
     - 30.359 / 16.880 (55.6%) / 1.555
     - +0.101 / -0.032 / +0.086
   * - clock group, two passes / idle (mW)
     - 6.695 / 1.042
     - 6.587 / 0.960
     - +0.108 / +0.082
   * - sign-off power, all / standard cells / clock (mW)
     - 94.90 / 20.74 / 5.50
     - 94.83 / 20.65 / 5.40
     - +0.07 / +0.09 / +0.10
   * - IR drop, VDD
     - 2.15% (15.0 mV)
     - 2.14%
     - +0.01 points
   * - cells synthesized / placed / spare
     - 53,179 / 61,965 / 1,387
     - 53,179 / 60,576 / 0
     - 0 / +1,389 / +1,387
   * - hold buffers / clock tree buffers (``make paths``)
     - 3,652 / 2,159
     - 3,864 / 2,119
     - -212 / +40
   * - utilization, floorplan / routed / routed without spares
     - 51.98% / 53.34% / 53.09%
     - 51.99% / 53.1%
     - 0 / +0.2 points
   * - gated flip-flops, spares left out / as clocked / as ungated
     - 98.04% / 98.06% / 97.22%
     - 98.04%
     - 0
   * - SLVT share
     - 1.12%
     - 1.33%
     - -0.21 points

The replay with delays ran to the end of all three loads with 0
timing-check violations and every compared output sample equal. The
clock group rose by 0.108 mW at two passes and 0.082 mW at idle, with the
spare flip-flops on leaf gates and the tree rebuilt. Leakage stayed at
0.091 mW; the spares add 1.5 uW of it.

Steps that failed on the way:

- The first ``make power`` stopped: the simulator warned that
  ``spare_cNN_tie`` named an instance and a net, and the power script takes
  only a run whose last line is the bench's verdict. The tie nets are now
  ``spare_cNN_low``.
- The first placement stopped at the constraints check, with 146 unclocked
  register pins: spare flip-flops whose clock was tied. A test in a scratch
  session showed that a flip-flop behind a clock gate whose enable is tied
  low is unclocked too. The spare flip-flops were then put on the free
  clock, and after the plan's review (row C1) on the nearest leaf gate's.
- With the spare flip-flops on the free clock, the reviewer measured 34
  clock buffers for spares alone and 0.29 mW; on leaf gates they need none.

``make eco ECO=none`` with an empty patch and this layout's hash compared
20,266 pins, found none changed, left out the 1,241 spare cells of that
layout and wrote a ``9_eco.def`` equal to the start. Before its hash was
renewed, ``make start`` failed on the changed layout.

Release 1.2's frozen check counted 16 rerouted nets where the ECO stage
destroyed 14. A comparison of the start and ECO DEFs net by net (wiring
normalised for order and direction) found 11 nets in both whose wiring
differs, 1 net only in the start and 4 only in the ECO, 16 in all. The two
beyond the 14 are ``_024029_``, the swept inverter's output to
``u_regs.u_response_gate.u_icg/ENA``, which the ECO deleted, and
``apb_ready_inside``, which kept its 29 pins and gained one 27 x 18 nm M2
rectangle at pin B2 of ``_093589_``, whose other pins are on the rerouted
nets ``_016466_`` and ``_020081_``. Why the router added it was not found.

DRC windows. The sign-off DRC runs its deck on 144 of the die's 720
windows of 10 um a draw. ``make drc-windows`` reads from each draw's clips
which windows it checked; it locates a clip by the grid window, grown by
0.7 um, that leaves the fewest of the clip's shapes outside. It failed on a
draw with a clip deleted, with a clip duplicated, with a truncated clip and
with the report's window note removed. On release 1.2's ten draws (default
and seeds 2 to 10) it located all 1,440 clips, which together cover 351 of
the 720 windows. The draw is weighted toward the dense rows 9 to 14, where
a window was picked about 0.6 times a draw, against 0.02 to 0.08 in rows 0
to 7 over the SRAMs and 17 to 19 at the north edge. From those rates,
covering every window would take an estimated 140 (per-window rates) to
250 (rates pooled by row) more draws, an estimate that rests mostly on the
rate given to windows never picked. On release 1.3 the default draw and
seeds 2 and 3 were clean (0 violations; 98,383, 102,196 and 100,833 stock
markers) and covered 144, 214 and then 257 windows; a draw took about
9 minutes on all cores. After the release run, 20 more seeded draws (seeds
4 to 13, 16 to 21 and 26 to 30, three at a time on 4 cores each) were all
clean, and the 24 draws together cover 459 of the 720 windows (63.8%), each
draw adding 7 to 18 new ones by the end. The shortfall stands as a ``tool:`` row in
``signoff/pending``; a seeded draw with it noted that nothing fails under
it and gave its verdict as before.

Not done in this run: the fresh-clone rebuild, which is run
``r21_release``.
