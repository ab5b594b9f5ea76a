Power figures against sign-off, with glitches
=============================================

Run ``r11_power`` read the routed database of ``r09_signoff`` (commit 6da4ca7)
with ``make power``, once over the steady windows that the testbench prints
and once over the whole runs (``POWER_SPAN=run``). Each load was also
replayed on the netlist with the routed delays at TT (``POWER_DELAYS=1``).
The parasitics were extracted from that database's final stage with the
flow's rules, outside the flow, because the routing stage's own SPEF lacks
the last hold buffers (see below). Every figure below is standard-cell power at TT from this run
and database, unless the table names the sign-off run ``r09_signoff``.

Why the two figures differ
--------------------------

For the two-pass workload the project reported 27.78 mW and the sign-off's
power check 96.93 mW in all, of which 22.79 mW are standard cells. The
sign-off's figure adds 6 mW for each SRAM (``macro_mw``, 54 mW) to the
20.13 mW that its analysis gives the nine macros, and its 1.26 mW of leakage
holds 1.16 mW of SRAM leakage. Its standard cells leak 0.10 mW.

Most of the difference is the span. The project averages the window from
1,320 to 4,547 ns, in which seven lanes are busy. The sign-off averages the
whole run of 6,269 ns, which includes reset, the filling of the lanes and
the drain. The per-instance table of the sign-off run and the one that the
report now writes were compared instance by instance. The comparison also
found that 1,095 hold buffers on the SRAMs' read data had no power in the
project's analysis.

.. list-table:: two passes, standard cells, zero-delay activity
   :header-rows: 1

   * - step
     - mW
     - change
   * - the report as of ``r09_signoff`` (27.78 mW as printed), steady window
     - 27.747
     -
   * - clocks propagated instead of ideal
     - 27.595
     - -0.152
   * - parasitics of the final database instead of ``7_route.spef``
     - 27.603
     - +0.008
   * - SRAM read arc taken as combinational
     - 28.073
     - +0.470
   * - whole run instead of the steady window
     - 22.566
     - -5.507
   * - sign-off's own activity (``r09_signoff``)
     - 22.793
     - +0.227

The kit's SRAM model gives the read data a clocked arc. The analysis then
drops the recorded activity of every pin on the read-data nets, although it
still counts those pins as annotated. The report now reads a copy of the
model in which that arc starts at ``ce_in`` and is combinational, with the
same tables. It also counts pins by the origin of the activity in use
(99.5% recorded) and clears all activity before each load. Before that
change a file with the wrong scope kept the previous load's activity and
still passed.

``7_route.spef`` is written before the last hold repair of the routing
stage. Its 69,324 nets lack the 1,371 nets of the hold buffers that this
repair inserted, against 70,695 in the database. For power this is worth
0.008 mW.

The remaining 1.0% is the activity source. The sign-off simulates in two
states and turns every unknown value into a random one. The project's
simulation keeps four states, and a transition through an unknown value does
not count. Nets that stay unknown for long, such as SRAM read data between
reads, therefore toggle only in the sign-off's run. For example, the output of
cell ``_075880_`` in lane 1's combiner changes 622 times in the sign-off's run
and 99 times in the project's.

.. list-table:: two passes, whole run, mW
   :header-rows: 1

   * - group
     - ``r11_power``
     - ``r09_signoff``
   * - clock
     - 7.047
     - 6.961
   * - sequential
     - 9.881
     - 9.999
   * - combinational
     - 5.638
     - 5.833
   * - internal
     - 14.887
     - 15.158
   * - switching
     - 7.581
     - 7.534
   * - leakage
     - 0.098
     - 0.101
   * - standard cells
     - 22.566
     - 22.793

Glitches
--------

The testbench cannot run with delays, because it drives inputs on the clock
edge and requires outputs to change exactly on it. The zero-delay run
therefore records every pin of the block, and a second top replays them on
the netlist with the delays that the layout tool writes at TT from the
netlist and its parasitics. Inputs change one mean clock arrival after the
edge (292 ps for ``core_clk`` and 80 ps for ``apb_clk``), which is the
reference of the constraints' input delays. Every output is compared with
the recording at every rising edge while both resets are high. All samples
matched (4,946, 5,581 and 7,245 in the windows), and no timing check fired.
The comparison failed as it should with the inputs on the edge (668 samples
differed and 120 timing checks fired) and with one recorded bit flipped (one
sample).

.. list-table:: standard cells, mW
   :header-rows: 1

   * - span, activity
     - two passes
     - one pass
     - idle
   * - window, zero delay
     - 28.073
     - 16.039 (57.1%)
     - 2.499 (8.9%)
   * - window, with delays
     - 32.646
     - 18.528 (56.8%)
     - 2.499 (7.7%)
   * - whole run, zero delay
     - 22.566
     - 13.289 (58.9%)
     - 3.499 (15.5%)
   * - whole run, with delays
     - 26.220
     - 15.262 (58.2%)
     - 3.656 (13.9%)

Glitches add 16.3% at two passes and 15.5% at one pass, so both ratios fall.
In the two-pass window they add 2.40 mW in the combiners, 0.95 mW in the backward
engines and 0.90 mW in the forward engines. The idle window has no glitches,
because only the clock, the registers on the ungated clock and the buffers
behind the input pins switch there, and it gains less than 0.001 mW. The
whole runs are not judged against the limits, because the idle run's whole
span includes three decoded blocks.

Still not counted: pulses shorter than a cell's delay, which the simulator
filters, the SRAMs' own glitches (the macros are timed at their pins only),
corners other than typical, crosstalk, and inputs that in the chip arrive up
to 445 ps after the mean clock arrival rather than at it.

What scales with the load
-------------------------

.. list-table:: steady windows, zero delay, mW
   :header-rows: 1

   * - unit
     - two passes
     - one pass
     - idle
     - (one pass - idle) / (two passes - idle)
   * - lanes, clock gates and branches
     - 6.155
     - 3.337
     - 0.017
     - 0.541
   * - lanes, forward engines
     - 5.344
     - 2.770
     - 0.016
     - 0.517
   * - lanes, combiners
     - 5.207
     - 2.697
     - 0.016
     - 0.516
   * - lanes, metric stores
     - 2.258
     - 1.218
     - 0.007
     - 0.538
   * - lanes, backward engines
     - 1.714
     - 0.910
     - 0.006
     - 0.530
   * - lanes, control
     - 1.085
     - 0.550
     - 0.007
     - 0.504
   * - stager
     - 1.225
     - 0.665
     - 0.035
     - 0.530
   * - gather
     - 0.792
     - 0.445
     - 0.007
     - 0.558
   * - other clock gates and branches
     - 0.952
     - 0.529
     - 0.038
     - 0.537
   * - clock root
     - 1.302
     - 1.302
     - 1.302
     -
   * - registers on the ungated clock (811)
     - 1.023
     - 0.956
     - 0.888
     - 0.503
   * - hold buffers behind input pins (455)
     - 0.098
     - 0.141
     - 0.141
     -
   * - other hold buffers (3,995)
     - 0.449
     - 0.264
     - 0.006
     - 0.581
   * - scan-in path buffers (4,976)
     - 0.405
     - 0.213
     - 0.007
     - 0.517
   * - port buffers, output logic, APB registers, resets
     - 0.063
     - 0.042
     - 0.006
     -
   * - standard cells
     - 28.073
     - 16.039
     - 2.499
     - 0.529

The stager and gather rows hold only their registers behind gates and their
logic. Their ungated registers are in the row of their own.

Above idle, one pass costs 0.529 of two passes. The bench's one-pass load is
3.598 positions a cycle in its window against 7.110, or 0.506, not 0.500.
The windows also cut through blocks differently. Output beats in the windows
stand at 0.525, and the lanes' clock branches, whose power is flat while a
lane is busy, at 0.542. For each busy lane cycle the lanes' logic spends 4%
less at one pass than at two passes. Dispatch works as planned: at one pass lanes 0 to 2 are busy all the
window, lane 3 for about 60% of it, and lanes 4 to 7 draw 0.002 mW of clock
each, so no clock branch stays open.

What does not scale is the idle floor of 2.50 mW, which both loads carry.
The clock root (84 ``BUFx12f`` leaves, 30 branch buffers and the root) takes
1.302 mW. The 811 registers on the ungated clock take 0.888 mW, almost all
of it on their clock pins: the stager's per-lane positions, addresses,
pointers, occupancies and credits, the gather's per-lane arrival tags,
values and counts, and the status register. The 455 hold buffers behind
the input pins take 0.141 mW and more when the load is low, because the
testbench drives random data on ``llr_data`` while ``llr_valid`` is low. The
scan-in path buffers toggle with the register that drives them and scale
with the load.

Proposals
---------

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - effect in the steady windows, zero delay
     - owner
   * - write ``7_route.spef`` after the last hold repair and detailed route
     - 1,371 nets missing from the SPEF that ``make power`` reads by default
     - +0.008 mW, and any timing read on the file misses those nets
     - flow
   * - hold at the input pins by the input registers' clock tap instead of buffers
     - 455 buffers switch with the random idle data
     - -0.141 mW at one pass and idle: 56.8% and 8.4%
     - flow
   * - order the scan chains so that a hop needs no hold buffer
     - 4,976 scan-in path buffers switch with their register
     - -0.405 mW at two passes and -0.213 mW at one pass, ratios unchanged
     - flow
   * - smaller leaf buffers on the ungated clock tree, to be tried
     - 1.302 mW at every load, 0.946 mW of it in the 84 leaves
     - each 0.1 mW saved lowers one pass by about 0.15 points
     - flow
   * - gate the stager's and gather's per-lane bookkeeping registers
     - 0.888 mW at idle on 811 ungated registers
     - up to -0.85 mW: one pass 55.8%, idle 6.1%
     - RTL, which is frozen, and no limit requires it

On the closing layout
---------------------

On the layout of ``r12_signoff`` (``r10_hold_clock_tree.rst``) the same
report gave these figures, standard cells at TT over the steady windows.

.. list-table:: mW
   :header-rows: 1

   * - activity
     - two passes
     - one pass
     - idle
   * - zero delay
     - 29.743
     - 16.986 (57.1%)
     - 2.585 (8.7%)
   * - with delays
     - 34.480
     - 19.547 (56.7%)
     - 2.586 (7.5%)

Every replay matched the recorded outputs (4,946, 5,581 and 7,245 samples)
with no timing check fired.

Of the proposals, the SPEF and the scan order were taken up in the flow
(``r10_hold_clock_tree.rst``). The others are left open.

Not done
--------

The sign-off's activity file was not read into the project's analysis. The
two sources were compared through the two per-instance tables only. The glitch
replay runs only with ``make power POWER_DELAYS=1`` (about 25 minutes), so
``make power`` and ``make signoff`` give the zero-delay figures.
