Hold repair at its causes and a bounded clock tree
=================================================

Runs ``r10`` read the hold paths of r09's layout by class, changed the
clock-tree stage where the classes showed a cause, and rebuilt the layout
from synthesis (same netlist) on commit 57e9f24. Each trial restarted from
r09's placed database and was judged at the clock-tree stage before the
routed build. The paths and buffers by class come from ``make paths``
(``flow/report_paths.tcl``), which times one mode and corner a session on
the layout tool's own extraction.

Cause
-----

r09 held 9,389 hold buffers in 65,254 placed cells. Classed by the worst
hold path through each, 4,979 sat on scan shift paths and 1,471 on the
metric stores' read data; the rest lay on short register paths between
gated branches and on the ports. Three causes stood out.

- The chains were stitched by location before the tree existed. Two
  neighbours on a chain sat on different leaf buffers at 6,433 of the
  17,313 hops, often under different clock gates, where 5% of the divergent
  clock path on each side takes the 20 ps that a direct QN-to-SI connection
  keeps at FF.
- The hold repair pads ends that already meet its margin. At global route
  156 ends missed the 10 ps margin and drew 1,585 buffers, and the read
  data of ``u_lane[2]``'s metric store got two buffers on a path with 84 ps
  of hold slack at FF and 13.5 ps at SS.
- The tree's skew was bounded only by the tree builder's default, which
  spends skew on setup.

Fixes
-----

- ``flow/scan_order.tcl`` orders each chain again after the tree. A chain
  keeps its flip-flops and its last stage, takes one leaf's flip-flops in a
  row by distance, and steps between leaves in order of falling latency at
  FF, so that at a change of leaf the capturing clock comes no later than
  the launching one. Leaf changes fell from 6,433 to 1,133, of which 369
  still rise in latency by a few picoseconds between two leaves of about
  equal mean.
- Hold repair runs with ``-hold_missed_only`` in every stage, so that it
  repairs the ends under the margin and pads no other.
- The tree is built with a skew limit of 20 ps, derived in the plan
  (section "Clock tree and power") from the hold of a direct flop-to-flop
  connection.
- The route stage writes the routed SPEF again after its last hold repair.
  Before, 390 nets of the final netlist had no parasitics in it, so
  ``make power`` read an incomplete SPEF.

.. list-table:: Trials at the clock-tree stage, from r09's placed database
   :header-rows: 1

   * - trial
     - tree skew, latency at SS
     - setup after repair
     - hold buffers at the stage
   * - r09
     - 40 ps, 336 to 376 ps
     - not read
     - 5,651
   * - chains ordered, stock skew
     - 32.7 ps, 408.6 to 441.3 ps
     - +97.8 ps
     - 2,478
   * - chains ordered, skew limit 15 or 25 ps
     - 19.0 ps, 431.1 to 450.1 ps (same tree for both)
     - +68.4 ps
     - 2,484
   * - the same, missed ends only
     - 19.0 ps, 431.1 to 450.1 ps
     - +68.4 ps
     - 2,115

The bounded tree costs 414 more clock buffers and about 20 ps of latency,
and saves no hold buffers by itself. It is kept because it bounds the skew
by design rather than by the tree builder's choice, and because routed setup
came out better than r09's all the same.

Margins
-------

``flow/report_hold_estimates.tcl`` compares the hold slack at FF of the
19,653 ends within 60 ps of the limit on estimated and on extracted wires,
on the routed layout.

.. list-table:: Extracted less estimated hold slack, ps
   :header-rows: 1

   * - estimate
     - worst
     - 1%
     - 5%
     - median
   * - placement
     - -27.4
     - -3.0
     - -1.1
     - +0.1
   * - global route
     - -19.2
     - -2.1
     - -0.9
     - +0.1

Extraction takes more than 3 ps from 1% of the ends, so a margin of 10 ps on
estimated wires covers all but a few, and the routed repair on extracted
wires catches those. Two trials with a smaller margin on estimated wires
gave more buffers, not fewer, because the ends then came to the repair on
extracted wires, which buffers less efficiently: 5,107 buffers with margins
of 5 and 8 ps and 4,992 with 5 and 5 ps, against 4,785 with 10 and 8 ps
(all before the missed-ends-only repair). The 8 ps margin on extracted wires
stays for the difference between the flow's extraction and sign-off's
(about 3 ps in r09) and for the 4 to 6 ps that hold inside a block loses
in flat timing at the top. Both margins stay as they were.

Result
------

.. list-table:: Hold buffers by class, at FF, flow constraints
   :header-rows: 1

   * - class
     - r09
     - after
   * - scan across clock gates
     - 3,903
     - 503
   * - scan across leaves under one gate
     - 1,075
     - 10
   * - scan ports
     - 35
     - 20
   * - metric-store read (SS hold)
     - 1,471
     - 294
   * - forward engine, besides its loop
     - 1,022
     - 456
   * - gather (links from the lanes)
     - 976
     - 593
   * - other lane registers (links, tags)
     - 379
     - 286
   * - stager port and other stager registers
     - 22
     - 229
   * - data ports
     - 409
     - 306
   * - APB ports
     - 52
     - 45
   * - combiner, registers, scan within a leaf
     - 45
     - 9
   * - total
     - 9,389
     - 2,751

The stager's ends moved between its port and its other registers because
the class of each buffer follows its worst path, which changed with the tree.

.. list-table:: Placed cells
   :header-rows: 1

   * - part
     - r09
     - after
   * - logic from synthesis
     - 52,940
     - 52,954
   * - clock tree buffers
     - 1,326
     - 1,740
   * - hold buffers
     - 9,389
     - 2,751
   * - port buffers
     - 104
     - 104
   * - other repair cells and ties
     - 1,495
     - 1,581
   * - placed standard cells
     - 65,254
     - 59,130
   * - tap cells
     - 3,396
     - 3,396

What is left has a cause that buffers are the usual repair for. The lanes'
links into the gather and the stager, and the other lane registers, run
between gated branches whose clock paths part near the root, where the 5%
derates on about 270 ps of divergent latency at FF take 13 ps from each
side. The data ports count their hold from the mean clock arrival, which
leaves no delay on an input that goes straight to a register. The metric
stores' read data lose hold at SS only, because the SRAM's view is typical
only, so its clock to output does not grow at SS while its clock lead does
(design review, R12, and ``r03_clock_tree.rst``, trial 4).

Timing on extracted parasitics, from sign-off's timing checks
(``signoff run --only slack,clocks,electrical,parasitics,corners``) on the
new layout, before the whole run: setup +122.1 ps at SS (r09: +109.5), hold
+7.0 ps at FF in both modes (r09: +11.1) and +12.5 ps at SS, port skew
32.9 ps, clock skew by sign-off's measure 56.5 ps (r09: 52.1). The project's
own clock report reads 32.7 ps of skew at FF and 52.4 ps at SS over the
core flip-flops, against 36.1 and 47.6 in r09; the tree stage itself
reports 19.0 ps. The rest comes from gates, routing and the repairs. The
whole sign-off ``r12_signoff`` on the same layout gave the same slacks.

.. list-table:: Power at TT, standard cells, ``make power`` with the reconciled report (``r11_power.rst``), zero delay, mW
   :header-rows: 1

   * - load
     - r09's layout
     - this layout
   * - two passes
     - 28.065 (clock 8.408)
     - 29.743 (clock 10.641)
   * - one pass
     - 16.034, 57.1%
     - 16.986, 57.1%
   * - idle
     - 2.499, 8.9%
     - 2.585, 8.7%

The hold buffers that went took about 0.6 mW of combinational power, but
the bounded tree's 414 more buffers and its longer branches added 2.2 mW
of clock power, so the block spends 1.7 mW more at two passes and the
ratios hardly move. The limit was kept for the skew it guarantees. A
routed tree without it was not tried, so its saving is not known.
