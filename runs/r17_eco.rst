Release 1.2 ECO on release 1.1's routed layout
==============================================

Runs ``r17`` made the RTL fix of design review row E1 and applied it as an
ECO on release 1.1's routed layout. Every layout step ran at 8 threads, the
own checks at 4, in the build folder of the working checkout.

Cause
-----

``make power POWER_DELAYS=1`` on release 1.1's layout (``CHECK_VIEW=final``,
the start database rebuilt below) replayed the two-pass load with the routed
delays and failed, which is the bad input on which the replay is seen to
fail::

   FAIL power: the replay of +test=workload with delays ended with code 1
   [tchk] timing checks (report-only, unit 1ps): 6 violation(s) on 4 instance(s)
   t      instance                                        check   t_ref  t_event  limit  short_by
   13037  power_replay.dut.u_regs.response_rdata[16]$_DFF_P_  $setup  13044  13037  9      2
   13037  power_replay.dut.u_regs.response_rdata[19]$_DFF_P_  $setup  13044  13037  9      2
   13038  power_replay.dut.u_regs.response_rdata[26]$_DFF_P_  $setup  13044  13038  9      3
   13038  power_replay.dut.u_regs.response_rdata[21]$_DFF_P_  $setup  13045  13038  9      2

The core reset opened the response registers' clock gate, so they sampled a
decode of ``u_bridge.request_addr`` while the APB reset let that address
load on every APB edge. The new check ``make crossing-hold`` (random resets
of each domain, in mid-transfer too) found three more faces of the same
cause on release 1.1's RTL, and two that remained once only the reset terms
were taken out (design review, E1). The fix is in the plan, section
"Clocks, resets and modes": the request gate opens for ``start && !rst`` and
the response gate for ``access && !rst``.

.. list-table:: make crossing-hold, 12 seeds
   :header-rows: 1

   * - RTL
     - verdict
   * - release 1.1 (48d5c99)
     - FAIL on every seed: on seed 1, 1,121 request loads without a request,
       18 changes inside an open handshake, 345 response changes outside a
       capture
   * - reset terms taken out only
     - FAIL: response changes in a core reset (38 on seed 1), and request
       loads in an APB reset with an early master (50 on seed 9)
   * - release 1.2
     - PASS, 3,500 to 4,000 captures a seed, 335 to 450 requests held off by
       a core reset

On the new RTL the locked bench passed 15 of 15 runs, coverage was 100% of
lines and branches, mutants 28 of 30 and 19 of 20 in control (the same three
survivors as release 1.1), and ``make formal``, port-rules, four-state and
the equivalence of synthesis with the RTL passed.

Start database
--------------

``eco/release_1.1.v`` is release 1.1's synthesized netlist, written by
``scripts/start_netlist.sh 48d5c99``. ``make start`` lays it out with the
committed flow and compares the DEF with release 1.1's::

   start: build/flow/final.def is release 1.1's layout (SHA-256 b81dd8e6d1ad45b37b82067701a8f00998d4a5b029c097ab37f475573345ec45)

With ``hold_margin`` raised from 10 to 11 ps the same target failed
(``FAIL start: ... has SHA-256 954ef3d6...``), which fault ``start_drifted``
repeats at sign-off.

Patch
-----

``scripts/eco_patch.py`` compared 20,266 pins of registers, clock gates,
macros and ports and found two changed, the enables of the two gates. It
copied four cells from the new synthesis and reused eight nets of the
start. Stage ``8_patch`` swept one inverter, which drove the response gate's
old enable and nothing else. The request gate's old enable cell stays,
because it drives other logic.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - placed at (um)
     - drives
   * - ``eco12_cell_0``
     - AND3x1
     - 114.048, 191.970
     - ``u_bridge.u_request_gate.u_icg/ENA``
   * - ``eco12_cell_1``
     - AND3x1
     - 120.366, 194.940
     - ``eco12_cell_0/A``
   * - ``eco12_cell_2``
     - AND2x2
     - 115.074, 192.510
     - ``eco12_cell_1/C``
   * - ``eco12_cell_3``
     - AND2x2
     - 112.050, 190.890
     - ``u_regs.u_response_gate.u_icg/ENA``
   * - ``_062907_`` (removed)
     - INVx1
     -
     -

The cells sit beside the register block at the north edge. 1,608 fill cells
within 4 um of them were taken out and the gaps refilled. 14 nets were
rerouted, and detailed routing left no violation. Through the patch the
worst setup slack was +546.7 ps at SS and the worst hold slack +15.3 ps at FF
(a scan input fed by a patched net), so no repair was needed. The layout
rebuilds identically (``9_eco.def`` SHA-256 16410b0bb3727b10...).
``runs/r17_eco_zoom.png`` shows the cells, the two gates and the rerouted
nets.

Timing
------

``make paths`` on ``9_eco``, SS setup and FF hold with extracted parasitics::

   setup paths of 9_eco, mode func, SS
   combiner                    2408       0    130.7    24   905.1    21.5  cell u_lane[4].u_combiner.one_best[13]$_DFF_P_/QN
   forward loop                 960       0    131.9    21   914.5     5.5  cell u_lane[7].u_forward.metric[101]$_DFF_P_/QN
   crossings                     73       0    619.3     9   468.9     0.0  cell u_bridge.request_addr[6]$_DFF_P_/QN
   clock gate enables           140       0    207.1    16   774.0    58.1  cell u_lane[5].advance$_DFF_P_/QN
   hold paths of 9_eco, mode func, FF
   stager, other               4045       0      13      8.1     1    50.6    28.3  skew 28.3
   scan across gates            932       0      14      8.1     0    34.4    10.2  skew 10.2
   clock gate enables           380       0       0     48.5     1    44.5    -3.8  uncertainty 10.0
   cells: logic from synthesis 52,501, clock tree buffers 2,119, hold buffers 3,864,
   port buffers 103, other repair cells 1,915, ECO cells 4, tie cells 70

Power
-----

``make power POWER_DELAYS=1`` on ``9_eco`` ran to the end with no
timing-check violation in any replay::

   workload with delays: 4946 of 5001 output samples compared, 0 differ, to 4546.767 ns
   PASS power: two passes 25.668 mW, one pass 14.293 mW (55.7%, limit 60%), idle 1.555 mW (6.1%, limit 15%); zero-delay activity
   PASS power: two passes 30.359 mW, one pass 16.880 mW (55.6%, limit 60%), idle 1.555 mW (5.1%, limit 15%); activity with delays

.. list-table:: Standard cells at TT, mW
   :header-rows: 1

   * - figure
     - release 1.2 (ECO)
     - release 1.1
     - change
     - release 1.0
   * - two passes, zero delay
     - 25.668
     - 25.668
     - 0.000
     - 29.743
   * - one pass, zero delay
     - 14.293 (55.7%)
     - 14.293 (55.7%)
     - 0.000
     - 16.986 (57.1%)
   * - idle, zero delay
     - 1.555
     - 1.555
     - 0.000
     - 2.585
   * - two passes, with delays
     - 30.359
     - no figure (six violations)
     -
     - 34.480
   * - one pass, with delays
     - 16.880 (55.6%)
     - no figure
     -
     - 19.547
   * - idle, with delays
     - 1.555
     - no figure
     -
     - 2.586

At zero delay the combinational group rose by 0.001 mW at two passes and the
totals did not move in the third decimal. Glitches add 18.3% at two passes,
against 16% on release 1.0's layout.

Not done
--------

The gate-level replay is of the locked bench's loads only, which assert both
resets together at the start. The crossings in resets of one domain alone
are covered at RTL by ``make crossing-hold`` and not with routed delays.
