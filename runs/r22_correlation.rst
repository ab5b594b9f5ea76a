Setup correlation of release 1.3: final report against sign-off
================================================================

Release 1.3 (commit 41b1a3d, routed DEF 1169b2c1cbdc...) signs off with
+120.1 ps of setup slack on core_clk at SS in mode func, while the flow's
final report (``make final-reports``) gives +103.0 ps on the same layout.
Both worst paths run through the forward loop's metric recurrence, but in
different lanes. The 17.1 ps gap has two causes: the flow's timer adds a
delay where one signal drives several inputs of a gate, which the sign-off
timer does not, and the flow's extraction gives more wire capacitance than
the sign-off's. Together they account for the gap to 0.04 ps. The flow's
report is the more pessimistic of the two.

Setup of the two timings
------------------------

Both timings read ``constraints/sed_func.sdc`` with 35 ps of setup
uncertainty, the 5% derates on cells and nets and the 10% SRAM derates,
propagated clocks and clock reconvergence pessimism removal. The flow reads
the LVT and SLVT libraries and sign-off reads the RVT ones as well, but the
layout holds no RVT cell. Sign-off's copies of the sequential libraries lack
the ``when`` conditions of the clock gates' arcs. This changes nothing here,
because on the same parasitics the two timers give clock latencies within
0.1 ps of each other. The flow reads one SPEF into the slow and the fast
corner alike, and sign-off reads its SS file in a run of its own, before
and again after the constraints. None of these differences moves the
slack.

What differs is the following.

- The flow extracts with the router's own extractor and sign-off with
  OpenRCX. Both take the platform's ``rcx_patterns.rules``, and sign-off
  also sets the cut resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
  8.2 on V6 and V7). The flow's SPEF has 6.9% more capacitance in total,
  13% more on the median net and about 2% less resistance.
- The flow's timer counts inputs of a gate that carry one signal as
  switching together. It adds a delay to the arc when they do, while
  sign-off's timer (OpenSTA) takes the Liberty table alone, which was
  characterized with one input switching. Synthesis tied one net to several
  pins of some OA332x1 gates in the forward loop, so the term lands there.
  ``_085476_`` has ``_049682_`` on A1, B1 and C1, and ``_085288_`` has
  ``_049500_`` on B2 and B3. The timer adds 8.9 ps and 4.2 ps to their
  falling arcs before the 1.05 derate.

Shares
------

Each timer was run on both SPEF files, and the flow's timer also with the
joint-input term turned off. The table gives the worst core_clk setup
slack at SS.

.. list-table:: Worst setup slack, core_clk, SS, mode func (ps)
   :header-rows: 1

   * - timer
     - flow's SPEF
     - sign-off's SPEF
   * - flow's timer as the flow runs it
     - 102.95
     - 111.30
   * - flow's timer, joint-input term off
     - 112.93
     - 120.03
   * - sign-off's timer
     - 112.97
     - 120.07

Taken in either order, the joint-input term costs 9.98 ps or 8.73 ps
(9.4 ps on average, 55% of the gap) and the parasitics cost 7.10 ps or
8.35 ps (7.7 ps, 45%). The remaining 0.04 ps lies between the two timers'
own delay calculation. With the term on, the flow's worst path is lane 3's
(``metric[32]`` to ``metric[119]``), which passes both gates above. With it
off, sign-off's worst path (lane 5, ``metric[91]`` to ``metric[117]``)
comes within 0.02 ps of the worst on the flow's SPEF and is the worst on
the sign-off's.

Note that the joint-input term stands for a real effect, since pins tied
together switch at the same instant and the Liberty tables do not cover
that case. Its size was not checked against a circuit simulation of the
gate. Which extraction is closer to the silicon was not checked either,
since there is no reference extraction for ASAP7. Sign-off's figure is the
one that the limits are judged on.

Worst paths side by side
------------------------

The columns give each cell's delay and the wire delay from its output to
the next pin, in ps, with the flow's figures from its own report setup and
the sign-off's from its own. The last column is the part of the flow's
figure that comes from the joint-input term, which is the flow's report
less the same run with the term off. Clock latency is the arrival at the
register's clock pin, wires included. The setup time, uncertainty and
CRPR rows are as printed. The first row of each data path is the launch
register's clock-to-output arc.

Flow's worst path, ``u_lane[3].u_forward.metric[32]`` to
``u_lane[3].u_forward.metric[119]``, timed on the same route by both:

======================================== ========= ========= ========= ========= =========
stage                                    flow      flow      sign-off  sign-off  joint
                                         cell      wire      cell      wire      inputs
======================================== ========= ========= ========= ========= =========
launch clock latency                         464.8               464.1                 0.0
metric[32] SDFHx1_L                           70.7       0.1      69.4       0.1
_081749\_ INVx1_L                             45.6       0.8      44.0       0.7
_085287\_ AO32x1_L                            53.8       0.1      53.1       0.1
_085288\_ OA332x1_L                           48.7       0.1      44.0       0.1       4.4
_085289\_ OA332x1_L                           32.0       0.0      31.7       0.0       0.2
_085290\_ OA332x1_L                           31.3       0.0      31.1       0.0       0.1
_085291\_ AO221x1_L                           36.5       0.0      36.2       0.0       0.2
_085292\_ OA21x2_L                            25.0       0.4      24.9       0.4
_085293\_ FAx1_L                              53.8       0.1      53.5       0.1
_085307\_ OR3x1_L                             25.0       0.1      24.9       0.1
_085308\_ INVx1_SL                            24.8       0.7      24.3       0.7
_085338\_ AO32x1_L                            42.5       0.0      42.2       0.0
_085339\_ AO221x1_L                           52.5       0.7      51.6       0.7
_085468\_ AO32x1_L                            49.7       0.1      49.0       0.1
_085476\_ OA332x1_L                           57.9       0.0      48.3       0.0       9.4
_085477\_ OA331x1_L                           24.5       0.1      24.0       0.1       0.2
_085478\_ OA332x1_L                           48.3       0.0      47.9       0.0       0.1
_085479\_ OA332x1_L                           43.4       0.0      43.0       0.0       0.2
_085480\_ AO21x1_L                            31.7       0.1      31.6       0.1
_085481\_ XOR2x1_L                            32.4       0.1      32.1       0.1
_085482\_ INVx1_L                             13.2       0.1      13.0       0.1
_085497\_ AND3x2_L                            50.0       0.4      49.3       0.4
_085507\_ AO332x1_L                           45.6       0.0      45.1       0.0
data path, sums                              938.8       4.0     914.3       4.0      14.8
data arrival                                1407.7              1382.4                14.8
capture clock latency                        401.6               401.0                 0.0
clock uncertainty                            -35.0               -35.0                 0.0
CRPR                                          56.9                56.9                 0.0
setup time                                   -23.9               -23.7                -0.2
slack                                        103.0               127.8               -15.0
======================================== ========= ========= ========= ========= =========

Sign-off's worst path, ``u_lane[5].u_forward.metric[91]`` to
``u_lane[5].u_forward.metric[117]``, on sign-off's route:

======================================== ========= ========= ========= ========= =========
stage                                    flow      flow      sign-off  sign-off  joint
                                         cell      wire      cell      wire      inputs
======================================== ========= ========= ========= ========= =========
launch clock latency                         476.2               473.0                 0.0
metric[91] SDFHx1_L                           94.0       0.9      93.2       0.9
_081534\_ INVx1_L                             33.8       0.3      33.1       0.3
_083910\_ AO32x1_L                            43.8       0.0      43.4       0.0
_083912\_ OA222x2_L                           36.2       0.1      36.0       0.1
_083913\_ OA332x1_L                           43.1       0.1      42.9       0.1
_083914\_ OA332x1_L                           32.1       0.1      32.0       0.0
_083915\_ AO21x1_L                            27.0       0.0      26.8       0.0       0.1
_083916\_ MAJx2_L                             33.6       0.1      33.5       0.1
_083917\_ FAx1_L                              58.0       0.1      57.6       0.1
_083953\_ AND3x1_L                            49.6       0.6      49.0       0.6
_084006\_ AO32x1_L                            46.3       0.1      45.8       0.1
_084007\_ AO221x1_L                           47.5       0.4      46.9       0.4
_084147\_ OA211x2_L                           47.9       0.0      47.6       0.1
_084148\_ OA222x2_L                           37.0       0.0      36.9       0.0
_084149\_ AO221x1_L                           35.8       0.1      35.7       0.1
_084150\_ OA332x1_L                           29.8       0.0      29.7       0.0
_084151\_ AO32x1_L                            39.2       0.1      38.9       0.1       0.2
_084152\_ MAJx2_L                             35.7       0.1      35.6       0.1
_084154\_ XOR2x1_L                            30.8       0.1      30.7       0.1
_084156\_ OR3x1_L                             36.2       0.0      36.1       0.1
_084157\_ INVx1_L                             42.5       0.5      42.1       0.5
_084165\_ AO332x1_L                           49.4       0.1      48.8       0.1
data path, sums                              929.3       3.8     922.3       3.8       0.3
data arrival                                1409.2              1399.1                 0.3
capture clock latency                        409.5               406.9                 0.0
clock uncertainty                            -35.0               -35.0                 0.0
CRPR                                          60.9                60.7                 0.0
setup time                                   -24.6               -24.5                 0.0
slack                                        112.7               120.1                -0.3
======================================== ========= ========= ========= ========= =========

Between those two endpoints the flow's timer finds a slower route through
``_083929_``, ``_084010_`` and ``_084143_`` at +111.2 ps, of which the
joint-input term takes 9.5 ps. Sign-off times that route at +129.1 ps.

On lane 3's path the data path of the flow is 24.5 ps slower. The
joint-input term makes 14.8 ps of that, 13.8 ps on the two OA332x1 gates
and the rest from the slower edges that follow them, and the capacitance
makes the other 9.7 ps. On lane 5's path the data path is 6.9 ps slower,
nearly all of it from the capacitance. The wire delays agree within 0.1 ps
on both paths, so the extra capacitance acts through the cells' loads.
Latency, uncertainty, CRPR and setup time agree within 0.8 ps on lane 3's
path. On lane 5's path both clock latencies are about 3 ps later in the
flow, and the difference between them is 0.6 ps.

Report lines
------------

Flow, ``reports/final_func_summary.txt`` and ``report_func.log``::

   core_clk                              103.0
   [INFO RCX-0045] Extract 66099 nets, 835988 pieces of metal, 521509 ccs

Sign-off, ``timing/func/SS/setup.rpt`` and ``parasitics/SS.log``::

                                           0.1201   slack (MET)
   [INFO RCX-0045] Extract 66594 nets, 619479 rsegs, 619479 caps, 786494 ccs

The two SPEF files, summed over their nets::

   flow      66099 nets, total cap 109.933 pF, coupling 44.372 pF, resistance 23539.7 kohm
   sign-off  66066 nets, total cap 102.856 pF, coupling 59.321 pF, resistance 23914.0 kohm
   median per-net ratio flow/sign-off: capacitance 1.133, resistance 0.980
   nets of both paths and their clock trees: capacitance 0.1294 pF against 0.1235 pF (1.048)

The routed netlist, ``final.v``::

   OA332x1_ASAP7_75t_L _085476_ (.A1(_049682_), .A2(_049559_), .A3(_049685_), .B1(_049682_), .B2(_049553_), .B3(_049681_), .C1(_049682_), .C2(_049689_), .Y(_049690_));
   OA332x1_ASAP7_75t_L _085288_ (.A1(_010923_), .A2(_045464_), .A3(_045464_), .B1(_049499_), .B2(_049500_), .B3(_049500_), .C1(_010924_), .C2(_045465_), .Y(_049501_));

What was run
------------

Scratch output went to ``build/helper-corr/``. Nothing in ``build/flow``
or in the sign-off folders was written.

- The flow's report as it is, on a copy of ``final.odb``, from the
  repository at 41b1a3d's flow and constraints (equal to the current
  ones)::

     FLOW_SDC=constraints/sed_func.sdc LAYOUT=final FLOW_OUT=build/helper-corr/flow \
       $(LAYOUT_RUN) flow/report_final.tcl

  It wrote ``final_func_paths.rpt`` and ``final_final.spef`` equal byte for
  byte to those in ``build/flow``, with core_clk at 103.0 ps. The summary
  differs only in "router violations", because ``route_drc.rpt`` was not
  copied.
- Sign-off's timing script, copied from the release folder
  (``the release clone's sign-off folder, ``timing/func/SS/sta.tcl````)
  with only its output folder and constraint paths changed, run as the
  sign-off logs it: ``openroad -no_splash -no_init -threads 1 -exit
  sta.tcl``. Its ``setup.rpt`` equals the release's byte for byte, and the
  worst setup slack is 0.120073 ns (hold 0.011047 ns).
- The same script, cut after the constraints and the SPEF, with path
  reports in place of the figures (``signoff-sta/paths.tcl``), on each
  SPEF.
- The flow's report setup with path reports (``scripts/flow_paths.tcl``)
  on each SPEF, with the joint-input term on and off, and a delay
  calculation report of the gates on lane 3's path
  (``scripts/flow_dcalc.tcl``).
- ``scripts/spef_nets.py``, ``compare_nets.py``, ``stages.py`` and
  ``table.py`` read the SPEF files and the reports into the figures above.
  These scripts stayed in the scratch folder and are not committed, so the
  tables here cannot be rebuilt by make.

Not run or not checked: ``signoff run --only timing``, since the hand run
already gave the release's report byte for byte. The TT and FF corners,
hold (the flow gives 8.3 ps at SS where sign-off gives 11.0 ps) and mode
shift were not compared. No reference extraction was available to tell
which SPEF is closer.

