Standard-cell power recovery on the frozen outline
==================================================

Runs ``r14`` took release 1.0's standard-cell power apart by group and cell,
tried clock trees at the clock-tree stage and routed the ones that won, and
moved the stager's and gather's free-clock registers behind gates. Every
power figure here comes from ``make power`` by the method of release 1.0
(steady windows of the locked bench, zero delay, TT), on the tree stage's
netlist with parasitics estimated from its placement, or on the routed
netlist with the routed SPEF. The bench, its loads and windows and the power
scripts are unchanged. Flow variants were built with ``FLOW_SETTINGS`` set to
the files in ``runs/r14_trees`` (8 threads), each in a build folder of its
own.

Cause
-----

On release 1.0's layout the two-pass figure was 29.743 mW. By cell, the tree
held 1,187 BUFx12f and 419 BUFx24 branch buffers (6.871 and 1.975 mW) and
132 BUFx12f buffers on the free clock (1.371 mW, at every load). 388 of the
BUFx24 cells sat directly behind a clock gate, because the tree's root cell
is placed at the root of every gated net, and 937 BUFx12f cells drove other
BUFx12f cells, mostly to pad branches to the tree's latency of 431 to
450 ps. Internal power of the clock buffers alone was 5.86 mW. The 17,302
scan flip-flops drew 12.387 mW, of which about 1.2 fJ an edge is the clock
pin, and only 11 of them had been upsized by repair (nine SDFHx2, two
SDFHx3), so flip-flop sizes hold nothing to recover. Leakage was 0.095 mW at
TT, so a change of threshold voltage would gain nothing either.

Each clock gate's enable duty and each register group's share of clocked
edges without a change were measured at the three loads from release 1.0's
activity dumps, with scripts outside the repository that were not kept, so
those figures cannot be rebuilt from it.

At idle, 1.391 mW was the free clock's tree and 0.888 mW the 811 registers
on the free clock. Among those, the stager's block-read, request, credit and
buffer-count registers and the gather's link valid and counts change only on
conditions that are all false in an idle decoder (design review, P1). The
datapath words that hold on clocked edges (forward metrics and copies, read
words, rebased vectors) hold only on the bench's saturated blocks of LLRs of
31, and only a compare of the data could gate them. For the forward metrics
that compare would sit in the compare loop, so none was added.

Clock-tree trials
-----------------

All trials start from release 1.0's placed database (netlist of 3bffa3d).
The skew limit is the tree builder's ``-max_skew``.

.. list-table:: Trials at the clock-tree stage, parasitics from placement
   :header-rows: 1

   * - trial
     - buffers, root
     - skew limit
     - clock buffers
     - latency at SS
     - two passes, mW
     - one pass
   * - t0 (release 1.0)
     - BUFx12f, BUFx24
     - 20 ps
     - 1,731
     - 431 to 450 ps
     - 28.393
     - 56.8%
   * - t1
     - BUFx12f, BUFx24
     - none
     - 1,317
     - 409 to 441 ps
     - 26.283
     - 56.9%
   * - t2
     - BUFx4f to BUFx12f, BUFx12f
     - 20 ps
     - 1,817
     - 480 to 498 ps
     - 25.467
     - 56.8%
   * - t3
     - BUFx4f to BUFx12f, BUFx12f
     - none
     - 1,817
     - 374 to 412 ps
     - 24.659
     - 56.5%
   * - t4
     - as t2, clusters of 40 sinks within 60 um
     - 20 ps
     - 1,813
     - 429 to 445 ps
     - not measured
     -
   * - t5
     - BUFx2 to BUFx8, BUFx8
     - 20 ps
     - 2,037
     - 479 to 493 ps
     - 24.506
     - 56.5%
   * - t6
     - BUFx4f to BUFx12f, BUFx12f
     - 30 ps
     - 1,817
     - 404 to 423 ps
     - 25.479
     - 56.8%

Trial t4 left the leaf count at 1,269 against t2's 1,292, since most leaves
serve small gated groups, so its power was not measured. Trial t6 gained
nothing over t2. Trials t1, t2, t3, t5 and t7 (t5 without the limit) were
routed.

.. list-table:: Routed trials, release 1.0's netlist
   :header-rows: 1

   * - trial
     - two passes, mW
     - one pass, mW
     - idle, mW
     - hold buffers
     - setup at SS, flow's extraction
   * - t0 (release 1.0, r12)
     - 29.743
     - 16.986 (57.1%)
     - 2.585
     - 2,751
     - +122.1 ps (sign-off)
   * - t1
     - 27.521
     - 15.732 (57.2%)
     - 2.485
     - 3,019
     - +97.0 ps
   * - t2
     - 26.657
     - 15.230 (57.1%)
     - 2.381
     - 2,451
     - +141.2 ps
   * - t3
     - 25.825
     - 14.663 (56.8%)
     - 2.286
     - 1,947
     - +98.5 ps
   * - t5
     - 25.740
     - 14.600 (56.7%)
     - 2.245
     - 3,673
     - +129.2 ps
   * - t7
     - 25.178
     - 14.293 (56.8%)
     - 2.104
     - 3,157
     - +126.4 ps

Release 1.0's skew limit cost 2.222 mW at two passes (t0 against t1). With
small buffers it costs 0.562 mW (t5 against t7). Sign-off's slack, clocks and
electrical checks passed on both t5 and t7, with hold slack of +6.9 ps on t5
and +1.5 ps on t7 and setup of +143.0 and +143.6 ps. The limit keeps the
plan's hold derivation and about 5 ps of sign-off hold margin, so t5 was
taken. Its 922 more hold buffers than t0 draw about 0.06 mW (release 1.0's
2,751 drew 0.173 mW at two passes), far less than the 4 mW that the
smaller clock buffers save. t2 missed its SRAM clock lead at FF on lane 4
after routing (43.3 ps against 45 ps) and was not pursued.

Registers behind gates
----------------------

Commit 828bffe gives each stager lane two gates and each gather lane one,
472 flip-flops in all, with ``make formal`` proving that each enable covers
every change of its registers. On the new netlist, t0's tree (trial n0) and
t5's tree (the release 1.1 layout) give the figures below.

.. list-table:: Routed, netlist of 828bffe
   :header-rows: 1

   * - layout
     - two passes, mW
     - one pass, mW
     - idle, mW
     - clock, mW
     - sequential, mW
   * - n0, tree t0
     - 29.902
     - 16.653 (55.7%)
     - 1.820 (6.1%)
     - 11.024
     - 12.223
   * - release 1.1, tree t5
     - 25.668
     - 14.293 (55.7%)
     - 1.555 (6.1%)
     - 6.587
     - 12.230

The gates take the idle floor from 2.585 to 1.820 mW on 1.0's tree, and the
sequential group at idle from 0.951 to 0.418 mW. At two passes they change
little, as expected for registers that move in a running decoder.

Result
------

.. list-table:: Targets of the recovery, ``make power`` on the final layouts
   :header-rows: 1

   * - figure
     - release 1.0 (r12)
     - release 1.1 (r14, commit 017c034)
     - target
   * - two passes
     - 29.743 mW
     - 25.668 mW (-13.7%)
     - at most 26.8 mW
   * - one pass
     - 16.986 mW, 57.1%
     - 14.293 mW, 55.7%
     - at most 57.1%
   * - idle
     - 2.585 mW
     - 1.555 mW
     - at most 2.585 mW
   * - setup at SS, func
     - +122.1 ps (sign-off)
     - +130.7 ps (flow's extraction)
     - at least +56 ps

The layout of commit 017c034 is final.def SHA-256 b81dd8e6d1ad..., with
60,573 placed cells (3,864 hold buffers, 2,110 clock buffers and 460 clock
gates), gated share 98.04%, SLVT 1.33% and utilization 51.99% at the
floorplan. The own checks passed on it (``make checks``). Sign-off's figures
and the glitch replay are in r15.

Not done
--------

Gates placed at their registers, layers for trunk and leaves, and a skew
limit per branch were not tried: the tree builder takes one limit for the
whole tree, and the trials above met the targets. Glitches were not cut,
only measured (r15). The finer register gates of the datapath words and of
the lanes' period flags, counters and combiner valid chain, which an
analysis of the enables' duty put at about 0.6 mW at two passes, were left
for a later release.
