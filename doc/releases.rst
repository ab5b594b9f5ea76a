Releases of the sed block
=========================

Releases 1.0 to 1.4 of ``sed`` run the core clock at 900 MHz (1.111 ns) at
SS, 0.63 V and 100 C with 5% OCV. All of them sit in the outline that was
frozen with the RTL at commit 3bffa3d (``LANES`` = 8). A release is a commit
from which a fresh clone rebuilds the block to GDS and signs it off, and
every figure below names the run that measured it. Release 1.5, the 1.0 GHz
grade on a new layout, is described in the README.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - what it is
     - runs
   * - 1.5
     - 3e5ebbb
     - the 1.0 GHz grade: a new layout of release 1.4's function, which also serves 900 MHz; its figures are in the README
     - ``r24_closure``, ``r25_signoff``, ``r26_release``
   * - 1.4
     - 653c109
     - the metal-only ECO ``eco/stall_saturate`` on release 1.3's layout
     - ``r22_eco``, ``r23_release``
   * - 1.3
     - 41b1a3d
     - a new layout of release 1.2's RTL with spare cells
     - ``r20_signoff``, ``r21_release``, ``r22_correlation``
   * - 1.2
     - 1801e40
     - an ECO on release 1.1's routed layout
     - ``r17_eco``, ``r18_signoff``, ``r19_release``
   * - 1.1
     - 48d5c99
     - power recovery by a smaller clock tree and more clock gates
     - ``r14_power_recovery``, ``r15_signoff``, ``r16_release``
   * - 1.0
     - 1721f34
     - the first release, from the closing sign-off
     - ``r11_power``, ``r12_signoff``, ``r13_release``

Every run has a record in ``runs/`` under its name and a row in
``runs/runs.csv``, except ``r22_correlation``, which has the record alone.

.. list-table:: Runs behind the figures
   :header-rows: 1

   * - run
     - commit
     - what was run
   * - ``r11_power``
     - 6da4ca7, with the figures on release 1.0's layout added in 3bf9fee
     - ``make power`` reconciled with sign-off's power, and the replay with routed delays
   * - ``r12_signoff``
     - c976129
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, SIGNOFF PASS with 30 checks
   * - ``r13_release``
     - 1721f34
     - ``make signoff`` and ``signoff run signoff/sed.toml --release`` in a fresh clone, SIGNOFF PASS with 31 checks and 12 fault entries
   * - ``r14_power_recovery``
     - 017c034
     - clock-tree trials and register gates, routed and measured with ``make power``
   * - ``r15_signoff``
     - 017c034
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, SIGNOFF PASS with 30 checks and 13 faults
   * - ``r16_release``
     - 48d5c99
     - ``make signoff`` and ``signoff run signoff/sed.toml --release`` in a fresh clone, SIGNOFF PASS with 31 checks and 14 fault entries
   * - ``r17_eco``
     - e36d187
     - release 1.2's ECO on release 1.1's rebuilt layout, with timing and power through the patch
   * - ``r18_signoff``
     - f5577ea
     - ``signoff run signoff/sed.toml --record`` on the ECO layout, SIGNOFF PASS with 31 checks and 15 faults
   * - ``r19_release``
     - 1801e40
     - ``make signoff`` and ``signoff run signoff/sed.toml --release`` in a fresh clone, SIGNOFF PASS with 32 checks and 16 fault entries
   * - ``r20_signoff``
     - ecce280
     - ``signoff run signoff/sed.toml --record`` on the layout with spare cells, SIGNOFF PASS with 30 checks and 15 faults
   * - ``r21_release``
     - 41b1a3d
     - ``make signoff`` and ``signoff run signoff/sed.toml --release`` in a fresh clone, SIGNOFF PASS with 31 checks and 16 fault entries
   * - ``r22_correlation``
     - release 1.3's layout and flow (41b1a3d), recorded in ad95b78
     - the setup gap between the flow's final report and sign-off, traced
   * - ``r22_eco``
     - 4d58285
     - the ECO ``stall_saturate`` and ``signoff run eco/stall_saturate/signoff.toml --record``, SIGNOFF PASS with 31 checks, 17 faults and 8 goals
   * - ``r23_release``
     - 5d36ab3 (failed), 943325c and 653c109
     - ``make signoff`` and ``signoff run eco/stall_saturate/signoff.toml --release`` in fresh clones, SIGNOFF PASS with 32 checks and 18 fault entries

Rebuilding a release
--------------------

Each release from 1.0 to 1.4 is rebuilt from its own commit, never from a
later checkout. In a fresh clone with an empty ``build/`` and the locked
limits in place::

   git checkout COMMIT
   make signoff
   signoff run CONFIGURATION --release

``CONFIGURATION`` is ``signoff/sed.toml`` for releases 1.0 to 1.3 and
``eco/stall_saturate/signoff.toml`` for release 1.4. ``make signoff`` makes
every stage and view and runs the whole sign-off, then the own checks and
``make power``. Releases 1.0, 1.1 and 1.3 lay out their own RTL. Release 1.2
lays out release 1.1's committed netlist (``eco/release_1.1.v``), checks its
hash and patches it by ECO. Release 1.4 rebuilds release 1.3's layout, checks
its hash against ``eco/stall_saturate/start.sha256``, builds the ECO and its
views and signs it off with its own configuration. At commit 653c109, ``make
signoff RELEASE_ECO=`` also signs off release 1.3's layout. The release run's
fault entries copy the project, so 20 GB of disk must be free for it.

The testbench under ``tb/`` and ``tests/cases/`` was locked at release 1.0
and stayed equal to it up to release 1.4's commit. It is now revision 2, in
which ``tb/sed_tb.sv`` expects ``ID`` to read 0x05ED0802. Under that bench
the lock check of each release from 1.0 to 1.4 fails on exactly one line, the
ID value. Releases 1.0 to 1.3 read 0x05ED0801. At release 1.4's commit the
bench in ``tb/`` still expected 0x05ED0801, as ``rtl/`` and ``tb/`` stayed
release 1.3's, while the ECO's patched copy read 0x05ED0802 and its bench
expected it (``eco/stall_saturate/rtl.patch``).

Outline
-------

The outline was frozen with the RTL at commit 3bffa3d. Since release 1.1
(commit 66ec779) it is a committed figure of the floorplan stage, which fails
when a netlist does not fit in it.

.. list-table::
   :header-rows: 1

   * - outline
     - width
     - height
     - area
   * - die
     - 353.646 um
     - 198.180 um
     - 70,085.6 um2
   * - core
     - 349.326 um
     - 193.860 um
     - 67,720.3 um2

Sign-off's own ``core_*`` and ``utilisation_pct`` figures count only the
rows' area (349.3 x 107.5 um), because the rows stop above the SRAM row. It
therefore reads 96.5% where the plan's utilization reads 53.3% routed.

Figures
-------

Each cell names its run. The power rows are ``make power`` on the release's
final layout (standard cells at TT, routed parasitics, zero delay, steady
windows), and the rows with delays are ``make power POWER_DELAYS=1``. Every
figure that involves an SRAM rests on the macro's typical-only view and is an
estimate.

.. list-table:: Timing and power
   :header-rows: 1

   * - figure
     - limit
     - release 1.4
     - release 1.3
     - release 1.2
     - release 1.1
     - release 1.0
   * - setup at SS / FF, ``func``, sign-off
     - at least 0, and at least +56 ps at SS since 1.1
     - +120.1 / +324.1 ps (r22)
     - +120.1 / +323.8 ps (r20)
     - +137.0 / +323.2 ps (r18)
     - +137.0 / +323.2 ps (r15)
     - +122.1 / +322.4 ps (r12)
   * - hold at SS / FF, both modes, sign-off
     - at least 0
     - +11.0 / +6.4 ps (r22)
     - +11.0 / +6.4 ps (r20)
     - +11.1 / +6.4 ps (r18)
     - +11.1 / +6.4 ps (r15)
     - +12.5 / +7.0 ps (r12)
   * - through the ECO's patch, setup at SS / hold at FF
     - at least 0
     - +328.9 / +14.4 ps (r22)
     -
     - +546.7 / +15.3 ps (r17)
     -
     -
   * - sustained throughput, positions a cycle
     - at least 7.8
     - 7.838 (r22)
     - 7.838 (r20)
     - 7.838 (r18)
     - 7.838 (r15)
     - 7.838 (r12)
   * - two passes, zero delay
     - at most 26.8 mW since 1.1
     - 25.740 mW (r22)
     - 25.740 mW (r20)
     - 25.668 mW (r17)
     - 25.668 mW (r14, r15)
     - 29.743 mW (r13)
   * - one pass, zero delay
     - at most 60% of two passes, 57.1% since 1.1
     - 14.272 mW, 55.4% (r22)
     - 14.272 mW, 55.4% (r20)
     - 14.293 mW, 55.7% (r17)
     - 14.293 mW, 55.7% (r15)
     - 16.986 mW, 57.1% (r13)
   * - idle, zero delay
     - at most 15% of two passes, 2.585 mW since 1.1
     - 1.641 mW, 6.4% (r22, r23)
     - 1.641 mW, 6.4% (r20)
     - 1.555 mW, 6.1% (r17)
     - 1.555 mW, 6.1% (r15)
     - 2.585 mW, 8.7% (r13)
   * - two passes / one pass / idle, with delays
     - the replay runs to the end
     - 30.460 / 16.848 (55.3%) / 1.641 mW (r22)
     - 30.460 / 16.848 (55.3%) / 1.641 mW (r20)
     - 30.359 / 16.880 (55.6%) / 1.555 mW (r17)
     - no figure, six timing-check violations in reset (r15)
     - 34.480 / 19.547 (56.7%) / 2.586 mW (r11)
   * - sign-off power at TT, all / standard cells / clock
     - reported
     - 94.90 / 20.74 / 5.50 mW (r22)
     - 94.90 / 20.74 / 5.50 mW (r20)
     - 94.83 / 20.65 / 5.40 mW (r18)
     - 94.83 / 20.65 / 5.40 mW (r15)
     - 98.32 / 24.18 / 8.83 mW (r12)
   * - static IR drop, SRAMs at 6 mW
     - at most 3% per rail
     - 2.15% (r22)
     - 2.15%, 15.0 mV (r20)
     - 2.14% (r18)
     - 2.14%, 15.0 mV (r15)
     - 2.14%, 15.0 mV (r12)

.. list-table:: Layout and verification
   :header-rows: 1

   * - figure
     - limit
     - release 1.4
     - release 1.3
     - release 1.2
     - release 1.1
     - release 1.0
   * - SLVT share
     - at most 32% of cells
     - 1.12%, 694 of 61,965 (r23)
     - 1.12%, 694 of 61,965 (r20, r21)
     - 1.33%, 806 of 60,576 (r18)
     - 1.33%, 806 of 60,573 (r15, r16)
     - 1.08%, 638 of 59,130 (r12, r13)
   * - flip-flops behind clock gates
     - at least 85%
     - 98.04% (r22, r23)
     - 98.04%, 16,974 of 17,313, spares left out, and 98.06% with them as clocked or 97.22% as ungated (r20, r21)
     - 98.04% (r18)
     - 98.04% (r15, r16)
     - 95.32%, 16,502 of 17,313 (r13)
   * - utilization, floorplan / routed
     - 52% at RTL freeze, then the frozen outline
     - unchanged from release 1.3 (r22)
     - 51.98% / 53.34%, 53.09% without spares (r20)
     - 51.99% / 53.1% (r18, r20)
     - 51.99% (r16)
     - 51.97% (r13)
   * - cells synthesized / placed
     - reported
     - 53,262 from the patched copy / 61,965 (r22)
     - 53,179 / 61,965, of which 1,387 spare (r20)
     - 53,179 / 60,576 (r18)
     - 53,199 / 60,573 (r15)
     - 52,988 / 59,130 (r12, r15)
   * - spare cells
     - a full cluster within 30 um of every flip-flop and clock gate
     - 6 taken in c69 to c71, 1,308 of 1,314 free, worst reach 21.2 um (r22, r23)
     - 73 clusters, 1,314 spares and 73 tie cells, worst reach 21.2 um, 170.3 um2, 1.52 uW at TT (r20)
     - none
     - none
     - none
   * - DRC beyond stock, LVS, router violations
     - none, clean, none
     - 0, clean, 0 (r22)
     - 0, clean, 0 (r20)
     - 0, clean, 0 (r18)
     - 0, clean, 0 (r15)
     - 0, clean, 0 (r12)
   * - DRC draws, all clean
     - the whole die
     - default and seeds 3, 5, 9, 12 and 13, 315 of 720 windows (r22, r23)
     - default and 23 seeds, 459 of 720 windows (r20)
     - default and seeds 2 to 10 (r17, r18)
     - default and seeds 2 to 10 (r15)
     - default and seeds 2 to 5 (r12, r13)
   * - coverage, lines and branches
     - at least 90%
     - 100% and 100% (r22)
     - 100% and 100% (r20)
     - 100% and 100% (r18)
     - 100% and 100% (r15)
     - 100% and 100% (r12)
   * - mutants, control mutants
     - at least 26 of 30, 14 of 20
     - 28 of 30, 18 of 20 (r22)
     - 28 of 30, 19 of 20 (r20)
     - 28 of 30, 19 of 20 (r17, r18)
     - 28 of 30, 19 of 20 (r15)
     - 27 of 30, 20 of 20 (r12, r15)
   * - own checks
     - pass
     - ``make eco-formal`` with the counter property, port-rules, crossing-hold, four-state, scan-shift, check-spares with the taken list and equivalence (r22, r23)
     - ``make formal``, port-rules, crossing-hold, four-state on RTL and netlist, scan-shift, check-spares and equivalence (r20, r21)
     - the same without check-spares (r17, r18, r19)
     - pass (r15, r16)
     - pass (r12, r13)
   * - release run
     - SIGNOFF PASS
     - 32 checks, 18 fault entries (r23)
     - 31 checks, 16 fault entries (r21)
     - 32 checks, 16 fault entries (r19)
     - 31 checks, 14 fault entries (r16)
     - 31 checks, 12 fault entries (r13)

Release 1.4
-----------

Release 1.4 is commit 653c109, the metal-only ECO ``eco/stall_saturate`` on
release 1.3's routed layout. It is the interface's revision 2 (interface,
section "Registers"). ``INPUT_STALLS`` and ``OUTPUT_STALLS`` saturate at
0xFFFFFFFF instead of wrapping, and ``ID`` reads 0x05ED0802. The logic patch
is six gates on nets that release 1.3's netlist already carries, written by
hand in ``eco/stall_saturate/gates.txt``. Each gate was put on the nearest
free spare of its kind in clusters c69 to c71, and only the 18 changed nets
were routed, on M2 to M6, with every other net held as it was. No cell was
added, removed, moved or resized. ``rtl/``, the flow and ``signoff/sed.toml``
stayed as released for 1.3. The change is a patch that make applies to a copy
(integration notes, section "ECO procedure"). ``eco/stall_saturate/`` stays
in the repository as the record of this release, with its patch, start hash,
gates, sign-off configuration and views.

Run ``r22_eco`` on commit 4d58285 built the ECO (``9_eco.def`` SHA-256
cc5685e8fc55...) and signed it off with ``signoff run
eco/stall_saturate/signoff.toml --record``: SIGNOFF PASS with 31 checks, 17 of
17 fault entries and 8 of 8 goals. The run before it passed the same checks
and failed only ``record``, for want of the ECO's rows in
``runs/signoff.csv``. The frozen check held the start's cells, fill, places,
pins, ports, outline and clock tree and every wire outside the 18 changed
nets. Timing, IR drop and sign-off power equal release 1.3's to the reported
digit, and so does ``make power`` with and without routed delays, with no
output sample differing in the replay. Equivalence of the ECO's netlist with the patched copy, ``make
eco-formal`` and ``make check-spares`` with the taken spares passed. The two
power runs of r22 took the bench's loads from ``tb/`` (ID 0x05ED0801) rather
than from the copy, which changes nothing because the power windows do not
read ``ID``. CI passed on commit 7b9c84b in a fresh clone with an empty
``HOME`` in 10 minutes, with the ECO copy's formal checks.

Run ``r23_release`` made three attempts in fresh clones. The first, on commit
5d36ab3, failed sign-off's fault entry ``model_underived``, whose clean
command read ``build/views``, a folder that only the working checkout had.
Commit 943325c points it at the ECO's own views, and the second attempt
passed both steps on that commit. ``make signoff`` took 37 minutes at 8
threads there and rebuilt release 1.3's DEF with its released hash and the
ECO's DEF with r22's. The third attempt, on 653c109, adds the ``tool:`` row
on DRC windows for the ECO's configuration (``sed-stall_saturate``). Its
``make signoff`` took 39 minutes. Its release run first stopped with 7 fault
entries unrun when the disk filled while sign-off copied the project, and
passed once 20 GB were freed (free space fell from 38 to 22 GB during the
run, which took 50 minutes). CI passed on 653c109 in a fresh clone with an
empty ``HOME`` in 11 minutes. The ECO's sign-off alone took about 27 minutes,
its largest process peaking at 14.8 GB (r22).

Open items of release 1.4's ECO:

- DRC windows over the ECO. The default draw and seeds 3, 5, 9, 12 and 13,
  chosen as the seeds whose draws on release 1.3 held windows of the ECO's
  nets, were clean on the ECO layout and checked 9 of the 13 windows that
  the 18 rerouted nets and 6 taken spares touch (``make eco-windows``,
  ``make drc-windows DRC_FOCUS=...``), and 315 of 720 in all. The other four
  (15,15, 15,17, 15,18 and 18,17) lie in no draw of 30 on either release,
  so no seed can be chosen for them. Outside those nets the frozen check
  holds every shape to release 1.3's. Tried again under signoff 1.6d, the
  check still draws its windows and takes no list, so the shortfall stands
  as the ``tool:`` row ``sed-stall_saturate:drc:windows`` in
  ``signoff/pending``.
- The mapping stage's rewrite of a kind that no spare serves, its constant 1
  from a spare inverter and its handling of a gate left without function did
  not run in this ECO, which needed none of them, and were not tried on
  another patch. The stage maps no spare flip-flop or clock gate, because
  their clock pins are not on a tie net.
- ``make views`` on the ECO's folder builds the layout of ``rtl/`` up to the
  clock tree there again, for the scan chain list. It is the same layout as
  release 1.3's, but it costs about a minute and 200 MB.
- Two of 20 control mutants survive (18 caught, the bar is 14). One is
  release 1.3's (section "Release 1.3"). The other inverts ``&high`` in
  ``OUTPUT_STALLS``' saturation, which the bench cannot reach (65,535 stall
  cycles) and which ``make eco-formal`` fails (``counter_holds``).
- Saturation itself is out of reach of simulation (2^32 cycles), and the
  k-induction proof does not reach it from reset either. A wrapping copy
  fails in the induction step, not by a trace.

Release 1.3
-----------

Release 1.3 is commit 41b1a3d, a base-layer revision. It is a new layout of
release 1.2's RTL (commit 71a433e), from synthesis on, in the frozen outline,
with spare cells designed in so that a later fix can change metal and vias
only. 73 clusters of 18 spares and a tie cell (1,387 cells, 170.3 um2)
follow the registers' density, and every flip-flop and clock gate of the
function lies within 21.2 um of a full cluster, against the 30 um asked for
(plan, section "Spare cells", and ``make check-spares``). A review of that
section found five faults, each fixed before the final layout (design
review, rows C1 to C5). ``signoff/sed.toml`` again judges the layout built
from ``rtl/``, with no ``[frozen]`` table, and an ECO follows the rule of
the integration notes, section "ECO procedure". ``make eco`` ran on this
layout with a trial patch that was not committed: 2 cells added, 1 swept,
7 nets rerouted, timing met through the patch and every spare kept.

Run ``r20_signoff`` on commit ecce280 gave SIGNOFF PASS with 30 checks and
all 15 fault entries, and the own checks, ``make power`` with and without
delays, ``make paths`` and ``make views`` ran on the same layout (``final.def``
SHA-256 1169b2c1cbdc...). Run ``r21_release`` on 41b1a3d, in a fresh clone,
passed ``make signoff`` (38 minutes at 8 threads) and ``signoff run
signoff/sed.toml --release`` with 31 checks and all 16 fault entries. The
rebuilt DEF equals r20's, and the integration notes list the views and their
hashes. CI passed on commits fbc2638 and d970c12 in a fresh clone with an
empty ``HOME`` in 10 minutes.

Sign-off's setup figure of release 1.3 (+120.1 ps) is 17.1 ps above the
flow's final report (+103.0 ps, also in the forward loop). Run
``r22_correlation`` traced the gap. The flow's timer adds a delay where one
net drives several inputs of a gate (9.4 ps), and the flow's extraction gives
6.9% more capacitance (7.7 ps), so the flow's report is the more pessimistic.

Open items of release 1.3, which release 1.4 shares:

- DRC windows. The sign-off DRC runs its deck on 144 of the die's 720
  windows a draw, drawn with a weight toward the dense rows, and takes no
  list of windows. ``make drc-windows`` reads which windows each draw
  checked from its clips. The default draw and 23 seeded draws (seeds 2 to
  13, 16 to 21 and 26 to 30) were clean and together covered 459 of the 720
  windows (63.8%), so the union does not cover the die. Covering it would
  take an estimated 140 to 250 more draws of about 9 minutes on all cores
  each, from the rates of release 1.2's ten draws (``runs/r20_signoff.rst``).
  This stands in ``signoff/pending`` as the ``tool:`` row
  ``sed:drc:windows``, under which sign-off notes that nothing fails.
- The two spare flip-flops of each cluster hang on the gated clock of the
  nearest leaf gate of ``core_clk``, because a flip-flop with a tied clock is
  an unclocked register to the timer. A fix in the APB domain moves the
  clock.
- Two mutants survive sign-off's draw of 30 (28 caught, the bar is 26) and
  one of 20 control mutants (19 caught, the bar is 14). The control
  survivor ties a term of a new clock gate's enable, which the locked bench
  cannot see and ``make formal`` catches (fault ``ahead_enable_narrow``).
  The other two are of release 1.0's kinds, which ``make
  port-rules-mutants`` catches (``runs/r15_signoff.rst``).
- The views check notes 3.7 ps of hold at SS on the views' own constraints,
  which leave out the driving cell (-5.6 ps on release 1.2, r18).

Release 1.2
-----------

Release 1.2 is commit 1801e40, an ECO on release 1.1's routed layout. Its
RTL change, commit 71a433e, keeps the handshake's request and response
gates shut through resets (design review, row E1), which ``make
crossing-hold`` checks. The cause showed in the replay with routed delays on
release 1.1's layout, which stopped at six setup-check violations on
``u_regs.response_rdata`` during reset. ``eco/release_1.1.v`` is release
1.1's synthesized netlist, and ``make start`` lays it out and checks its
hash. The patch added 4 cells, swept 1 and rerouted 14 nets, with no repair
needed. Release 1.2 was made before the ECO rule of the integration notes.
It changed ``rtl/`` in place and turned ``signoff/sed.toml`` into the ECO's
configuration with a ``[frozen]`` table.

Run ``r17_eco`` on commit e36d187 built the ECO (``9_eco.def`` SHA-256
16410b0bb372...) and measured its timing and power, and ``r18_signoff`` on
f5577ea gave SIGNOFF PASS with 31 checks and 15 faults. Run ``r19_release``
on 1801e40, in a fresh clone, passed ``make signoff`` (33 minutes) and
``signoff run signoff/sed.toml --release`` with 32 checks and all 16 fault
entries. CI passed on commit f5577ea (``runs/runs.csv``, row r18).

Release 1.2's frozen check counted 16 rerouted nets where its ECO stage
destroyed the wires of 14. Compared from the start and ECO DEFs (r20), the
two more are ``_024029_``, the swept inverter's output to the response
gate's enable, which the ECO deleted, and ``apb_ready_inside``, which kept
its pins and gained one M2 rectangle at a pin of ``_093589_`` beside two of
the rerouted nets. Why the router added it was not found.

The gate-level replay with routed delays covers the locked bench's loads,
which assert both resets together only at the start. The crossings in
resets of one domain alone are checked at RTL (``make crossing-hold``), not
with delays. This holds for every later release.

Release 1.1
-----------

Release 1.1 is commit 48d5c99. It keeps release 1.0's outline, pins, ports
and function and lowers the standard-cell power. Commit 828bffe adds clock
gates for the stager's and gather's free-clock registers (472 registers),
with ``make formal`` proving that each enable covers every change of its
registers. Commit 1b6f21f builds the clock tree of small buffers (BUFx2 to
BUFx8, root BUFx8) with the skew limit kept at 20 ps. From this release on
the block holds release 1.0's figures as ceilings: at most 26.8 mW at two
passes, one pass at most 57.1% of two passes, idle at most 2.585 mW, and
setup at SS in ``func`` at least +56 ps (plan, section "Clock tree and
power").

Run ``r14_power_recovery`` on commit 017c034 measured the trials and the
routed layout (``final.def`` SHA-256 b81dd8e6d1ad...). Run ``r15_signoff``,
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 017c034, gave
SIGNOFF PASS with 30 checks. Run ``r16_release`` on 48d5c99 passed ``make
signoff`` and ``signoff run signoff/sed.toml --release`` with 31 checks and
all 14 fault entries, and CI passed in about 9 minutes. The replay with
routed delays gave no figure on this layout (section "Release 1.2").

Gates placed at their registers, clock layers for trunk and leaves, a skew
limit per branch and finer gating of the lanes' control registers were not
tried (``runs/r14_power_recovery.rst``).

Release 1.0
-----------

Release 1.0 is commit 1721f34. Run ``r12_signoff``, ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit c976129, was the closing
sign-off at the locked outline and gave SIGNOFF PASS with 30 checks. Run
``r13_release`` on 1721f34 passed ``make signoff``, whose DEF equals r12's
(SHA-256 7d6f7a883f30...), and ``signoff run signoff/sed.toml --release``
with 31 checks and 12 fault entries. The replay with routed delays on r12's
layout is recorded in ``r11_power`` (commit 3bf9fee). The tree with the
builder's own skew was not routed, so what the 20 ps skew limit costs in
clock power is not known (``runs/r12_signoff.rst``).

The RTL changed after release 1.0 in two commits, 828bffe (release 1.1) and
71a433e (release 1.2). Release 1.3 did not change it, and release 1.4
changed ``sed_regs`` only through ``eco/stall_saturate/rtl.patch``.
