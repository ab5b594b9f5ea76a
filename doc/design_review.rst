Design review of the sed block
==============================

The plan was reviewed against the requirements before design work began,
for faults in ordinary operation, at limits, on errors and mode changes, and
against its budgets. Each finding was shown by a failing case. Rows R1 to R15
come from the review of the architecture, and rows S1 and S2 from a second
review of the plan. Rows P1 to P3 come from the power recovery after
release 1.0 (runs r12 and r14), and row E1 from the reports of release 1.1
(run r17). Rows C1 to C5 come from a review of the plan's section "Spare
cells" for release 1.3, made before the spares' final layout. Rows G1 to G9
come from a review of the plan's section "Speed grades" for release 1.5,
made before the first 1.0 GHz layout. The plan ("Plan of the sed block") carries every
fix. The last column names the run, check or script that covers each
finding, and a test marked as planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - The combiner added raw 10-bit metric residues. At position 511, with
       equal backward metrics and an LLR of 0, a state 11 metric stored as
       1,000 against a state 0 metric stored as 6 (truly 1,030) gave a
       difference of -994, so the output was 0 instead of +30. About 2.6% of
       random outputs were wrong. With the LLR's share moved off the compare
       tree, the model and the RTL would also wrap in different places.
     - high
     - Each forward and backward vector is rebased on its own state 11
       before the 11-bit sums are formed, in the model and in the RTL.
     - ``make model`` (target planned, check exists), ``+test=directed``,
       ``+test=random +seed=3``
   * - R2
     - With both passes in lockstep, a single block after idle went to lane
       0 and its backward pass waited for a next block that never came, so it
       never left. At one pass each lane waited about 1,138 cycles for its
       next block and its clock gate never closed.
     - high
     - The backward pass starts at the first period boundary after its
       forward pass ends, whether or not another block follows.
     - ``+test=directed``, ``+test=drain``, ``+test=onepass``
   * - R3
     - A lane sent its last beat at T, its root gate closed at T+2, and the
       credit came back at T+3 or T+4 and was lost. Each idle spell lost
       credits until lane 0 could never send and ``llr_ready`` stayed low.
     - medium
     - A lane counts as busy until its credits have returned and both links
       are empty.
     - ``+test=drain``
   * - R4
     - 8 x 512 / 520 gives 7.877 positions a cycle with the output port
       98.5% loaded, so any arbitration stall of a lane cuts into the margin.
     - low
     - At most 8 cycles of turnaround, and two gather slots per lane so that
       arbitration alone never stalls a lane. The goal is at least 7.8.
     - ``+test=sustained`` (``FIGURE positions_per_cycle`` at least 7.8)
   * - R5
     - From a random start, a lane's valid and credit flip-flops sat behind a
       gate whose enable was 0 during reset and kept random values. A stale
       valid later sent a false beat, and zero credits deadlocked the
       decoder.
     - high
     - The synchronized reset is ORed into every clock gate's enable, and the
       minimum reset length counts the gate's latch.
     - ``+test=resets +seed=2`` in sign-off's gate simulation from random
       start states, four-state reset check (script planned)
   * - R6
     - ``core_rst_n`` fell just after an edge while ``llr_ready``, a
       register with synchronous reset, stayed high until the next edge. The
       detector counted a beat as sent that the slice then dropped.
       ``ext_valid`` and ``apb_ready`` behaved the same way.
     - medium
     - The three outputs are ANDed with their domain's inactive synchronized
       reset. Since S2 the reset asserts at a clock edge, so they fall at an
       edge, and the interface states which beats belong to the dropped
       block.
     - ``+test=resets +seed=2``
   * - R7
     - With ``scan_en`` held at 1 the clock gates' test enable is 1, the
       timer passes no edge through them, and the flow would neither time nor
       repair hold in shift. A chain hop between two gated subtrees at FF has
       about 4 ps less the skew.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free,
       sign-off's modes hold them by case analysis, and a chain stays inside
       one gated subtree where the balance allows.
     - sign-off timing, mode ``shift`` at FF, scan shift simulation (script
       planned)
   * - R8
     - The SRAM drives unknown read data after an edge with chip enable low.
       A read at edge R followed by a stall that gated the capture register
       at R+1 lost two positions' metrics and LLRs. The stager's port had the
       same hazard.
     - medium
     - The capture register loads on the edge after every read, outside the
       stall's clock gate, at the metric stores and at the stager.
     - ``+test=stalls +seed=1``
   * - R9
     - With 12 um channels the macro row took 359 um of a 362 um core sized at
       52%, and overflowed it when cell area was counted before scan. Nine
       lanes overflowed by 1 to 11 um.
     - medium
     - The width follows from the row with 10 um channels, and the height
       from 52% with cell area counted after scan. Nine lanes get their own
       outline of about 383 by 190 um.
     - floorplan check in CI (script planned), outline recorded at RTL freeze
   * - R10
     - A channel between two macros carries about 1,030 nets and has about
       590 vertical tracks at 10 um on M3, M5 and the block's share of M7.
     - medium
     - The escape also climbs over the macros on M5, M6 and the block's M7
       tracks, the grid keeps those layers sparse there, and the first global
       route is judged by the capacity over the macros.
     - first global route with no overflow, congestion map in its run record
       (planned)
   * - R11
     - One 10-bit compare-and-select level takes about 325 ps at SS in LVT
       and 270 ps in SLVT, so a four-level tree takes 1.1 to 1.3 ns against
       about 910 to 940 ps available. State registers that also drove the
       SRAM write data had 89 to 106 ps from clock to output.
     - high
     - Two comparator depths with one-hot selects (21 comparators, about 600
       to 700 ps), SLVT allowed on the forward engines, and a copy register
       that drives the write data.
     - sign-off timing, mode ``func`` at SS, SLVT share check (script
       planned)
   * - R12
     - A skew of 60 ps between an SRAM's clock and its driving registers,
       built at SS, shrinks to about 35 ps at FF, against 65 ps needed with
       the 10% derate and 10 ps of hold uncertainty.
     - low
     - The SRAM's clock leads the flip-flops that drive it by at least 45 ps
       at FF, built in the tree without delay cells.
     - sign-off timing, hold at FF on the SRAMs' input pins
   * - R13
     - With blocks dealt to lanes in turn, each lane is busy about 91% of the
       time at one pass, so its root gate saves little. With idle at its full
       15%, clock power on root gates alone would have to stay under 4% of
       two passes.
     - low
     - Each block goes to the lowest-numbered lane that can start it, no lane
       register hangs from the root gate alone, and the plan aims at 92% of
       flip-flops behind a gate.
     - power ratio check on the final netlist at TT with ``+test=workload``,
       ``+test=onepass`` and ``+test=idle``, gated share check (scripts
       planned)
   * - R14
     - About 50,000 synthesized cells, with about 4,400 hold buffers for scan
       and 1,000 clock buffers, give 55,000 to 57,000 placed cells, above the
       planned 50,000.
     - low
     - The first synthesis counts the cells and sets ``LANES`` to come
       nearest the planned size, and the plan's estimates are then corrected.
     - cell counts at the first synthesis and after placement, in the run
       records (planned)
   * - R15
     - The bridge's flag of the core reset was cleared asynchronously, and
       ASAP7's scan flop has no reset pin, so the flag could not be a scan
       flop, which the list of registers off the chains left out.
     - low
     - Settled by S2. The flag is now a plain two-flip-flop synchronizer of
       ``core_rst_n`` on ``apb_clk`` with no asynchronous reset, and every
       flip-flop is on a chain.
     - scan shift simulation through every chain (script planned)
   * - S1
     - A core reset in the middle of block A, while the detector went on
       sending the rest of A, made the decoder take that rest as the start
       of a new block. Every later block was then misaligned.
     - high
     - A block is valid only with ``llr_last`` on its 64th beat. Any other is
       discarded and counted in ``FRAME_ERRORS``, and an overlong one is
       skipped up to its ``llr_last``. The first beat after a reset starts a
       block, so the rest of A is dropped and the next block decodes. This
       also keeps the first block after a reset of both domains.
     - ``+test=framing``, ``+test=resets +seed=2``
   * - S2
     - Reset assertion reached running logic asynchronously. The bridge's
       core-reset flag cleared while a transfer waited for its acknowledge,
       and ``llr_ready`` and ``ext_valid`` fell within a cycle into a detector
       and an LDPC decoder that were not in reset.
     - high
     - Assertion is synchronized as well as release, in both domains and for
       the bridge's view of ``core_rst_n`` (two ``apb_clk`` flip-flops). The
       core-side read data register has no reset, so a finishing read stays
       stable. The minimum reset lengths of 40 ns include these cycles. With
       no asynchronous reset left, every flip-flop goes on a scan chain.
     - ``+test=resets +seed=2``, ``+test=apb``, sign-off's crossings check
   * - P1
     - Idle floor, registers on the free clock. On r12's layout 811 of 17,313
       flip-flops ran on the free clock (``make check-gating``) and took
       every edge of ``+test=idle``, whose standard-cell power was 2.585 mW,
       8.7% of two passes (``make power``). Among them were each stager
       lane's block-read, request, credit and buffer-count registers and each
       gather lane's link valid and counts, whose update conditions are all
       false in an idle decoder.
     - low
     - Each stager lane has a gate for its block reads and one for its
       requests, credits and buffer counts, and each gather lane one for its
       link valid and counts, 472 flip-flops in all. Each enable covers every
       update of its registers, so that no hold changes. The gather's link
       value, first flag and tag stay on the free clock, because the lane
       changes its tag and its value without a valid.
     - ``make formal`` (each enable, and a too narrow one seen to fail),
       ``make equivalence``, r14 (idle 2.585 to 1.820 mW on release 1.0's
       tree, ``make power``)
   * - P2
     - Outline computed from the netlist. The floorplan stage sized the core
       height from the netlist's cell area at 52% utilization, so the 472
       newly gated flip-flops of P1, or any other netlist change, would have
       moved the outline that was frozen with the RTL at release 1.0.
     - medium
     - The die (353.646 by 198.180 um) and the core are settings. The stage
       fails when the macro row is wider than the core or when the cells need
       more than the placer's density of the area above the macro row, and
       it reports utilization as a figure only.
     - fault ``netlist_oversized`` (the stage stops at 65.5%), fault
       ``outline_resized`` (``make check-utilization``), ``make
       check-floorplan``, r14
   * - P3
     - Skew limit not priced. Release 1.0 built its tree of BUFx12f and
       BUFx24 cells with a skew limit of 20 ps, which added 414 clock buffers
       and about 1.9 mW of clock power in sign-off's figure, and no tree
       without the limit was routed to compare.
     - medium
     - r14 routed 1.0's tree without the limit (27.521 mW against 29.743 mW
       of standard-cell power at two passes) and trees of small buffers with
       and without it. The tree is now built from BUFx2 to BUFx8 with the
       limit kept, since the tree without it saved a further 0.56 mW but left
       sign-off's hold slack at +1.5 ps against +6.9 ps.
     - r14 (``make power`` on each routed trial, sign-off's slack and clocks
       checks on the two small-buffer trees)
   * - E1
     - Handshake data unqualified in reset. On release 1.1's layout the
       replay with routed delays (``make power POWER_DELAYS=1``) stopped at
       six setup-check violations at about 13 ns, on four bits of
       ``u_regs.response_rdata``. The core reset held that register's gate
       open, so it sampled a decode of ``u_bridge.request_addr``, which the
       APB reset let load on every APB edge. ``make crossing-hold`` on
       release 1.1's RTL found, on every seed, request registers loading
       without a request (1,121 times on seed 1), changing inside an open
       handshake (18) and response registers changing outside a capture
       (345). With only the reset terms taken out, two cases remained. A core
       reset lowers the acknowledge while the synchronized request is still
       high, so the response registers reloaded in reset while the bridge
       could still complete from them, and reads returned a value of the
       reset without an error. A transfer that started while the bridge was
       in reset loaded the request registers with no request.
     - medium
     - The response gate opens for ``access && !rst`` and the request gate
       for ``start && !rst``, with no reset term. Neither register set has a
       reset, and neither loads in a reset of its own domain, so each changes
       only while the other domain does not sample it. A read after either
       reset still loads the response before its acknowledge. Release 1.2
       applies the change as an ECO on release 1.1's routed layout.
     - ``make crossing-hold`` (12 seeds, seen to fail on release 1.1's RTL
       and on the RTL with only the reset terms taken out), ``make power
       POWER_DELAYS=1`` and sign-off's crossings check (r17), ``make
       four-state``
   * - C1
     - Spare flip-flops on the free clock. With their clock pins on the
       ungated ``core_clk`` tree, the 146 spare flip-flops raised the sinks
       of the free tree from 339 to 485, and the tree builder added 34 clock
       buffers that drove spares alone. At TT the spares' clock pins drew
       0.160 mW and those buffers 0.127 mW, in every load and in idle, against
       the 1.4 uW of leakage that the plan gave as their cost. Idle would rise
       by about 18% and the one-pass share by about half a point.
     - medium
     - Each spare flip-flop takes the gated clock of the nearest leaf gate of
       ``core_clk``, so it is timed, needs no branch of its own and stops
       with that gate. The plan gives the measured power cost.
     - ``make check-spares`` (clocks), ``make check-gating``, ``make power``
       on the layout with spares (r20)
   * - C2
     - Spare clock gate in shift. The plan tied the spare gate's test enable
       low and said only that an ECO connects its clock to a leaf. An ECO
       that hangs scan flops behind it, such as the gather's link registers
       on the free clock, then breaks their chain in shift, and a gate fed
       from a balanced leaf adds about 25 ps at FF to it, against about 20 ps
       of hold on a direct scan hop.
     - medium
     - The plan's "Spare clock gate" paragraph: the ECO connects the test
       enable to the nearest ``scan_en`` net and takes the clock from the
       leaf buffer's input, and hold at FF is timed again in both modes.
     - release 1.4 took no spare clock gate or flip-flop, and its ECO
       layout passed ``make scan-shift`` and hold at FF in both modes (r22);
       the stage maps no spare gate of the clock yet
   * - C3
     - A used spare keeps its name. After a metal-only ECO wires in, for
       example, ``spare_c71_AND3x1_0``, the next ECO's patch script, told to
       leave ``spare_*`` out, would delete that driver, so the pin it drives
       would compare as changed and be patched again, and a used spare
       flip-flop would stop the script as a register in one netlist only.
       ``make check-spares`` fails on every such ECO layout, since a used
       spare is its own fault ``spare_output_joined``.
     - medium
     - ``scripts/eco_patch.py`` leaves out only the spares whose outputs are
       open and counts a spare that drives anything as logic. The plan and
       the ECO procedure say that ``make check-spares`` must be given the
       spares that an ECO took.
     - the empty-patch ECO on release 1.3 (r20); ``make check-spares`` with
       ``CHECK_SPARES_TAKEN`` on release 1.4's layout and fault
       ``spare_taken_unlisted`` (r22)
   * - C4
     - Kinds short of release 1.2's patch. The request gate's new enable is
       an AND of six terms (AND2 into AND3 into AND3), which one AND3 and two
       AND2 cannot build, and the next cluster was up to 43.5 um away. A
       register bit with a load mux takes both inverters, for the select and
       for the flip-flop's QN, leaving none for a second change.
     - low
     - A cluster holds two AND3 and three inverters (19 cells, 2.333 um2).
     - ``make check-spares`` (clusters)
   * - C5
     - Gaps in the section. It did not say how spare flip-flops count in
       the gated share, the scan section still said that every flip-flop is
       on a chain, the utilization cost was missing, and the spare
       flip-flops go without dont_touch through the placement's repair.
     - low
     - The plan states the counting (left out, and the limit held with them
       counted as clocked and as ungated), the scan section speaks of the
       function's flip-flops, the costs table gives 0.25 points of
       utilization, and the gap before the tree is explained.
     - ``make check-gating``, ``make check-utilization``
   * - G1
     - SLVT priced as leakage. The plan put the forward loops, about 5,000
       cells, on SLVT for 0.07 mW, their leakage alone. In the kit's TT
       Liberty SLVT cells take 12 to 45% more energy a transition and 4% more
       input capacitance, so the swap would take 0.25 to 1 mW of the 1.2 mW
       left under the 29.8 mW ceiling, and the backward loops and combiners
       were not counted.
     - medium
     - The plan states the switching cost, and the repair takes SLVT only
       where a path needs it. No loop was swapped as a whole.
     - r24d (1,127 SLVT cells, 1.79%), ``make power`` at both grades in the
       release's sign-off run
   * - G2
     - Direct-feed hold. The plan gave a scan hop about 20 ps of hold at FF
       from the rising-edge hold of the scan input (-3 ps). On the falling
       edge that hold is +6.8 ps, which leaves 12.6 ps, and about 8 ps where
       an SLVT flop launches, so the 20 ps skew limit alone does not keep
       hold buffers off direct feeds. The plan gave no hold repair after the
       SLVT swap.
     - medium
     - The plan gives about 12 ps. Hold is repaired after every setup
       repair, after the tree and on the global routes, and again on the
       extracted wires after detailed routing.
     - sign-off timing on r24d (hold +7.1 ps at FF, lane 7's copy register
       into ``odd_half``), flow +8.2 ps, 900 MHz grade on r24c +6.2 ps
   * - G3
     - The LLR slice is not a slice. ``llr_valid`` ran through 12 cells to
       the stager's ready register, which clocked 55.7 ps before the mean,
       leaving +51.0 ps at 1,000 ps against the 50 ps margin. A port into a
       clock gate's enable has 75 to 105 ps less than one into a register.
     - medium
     - The plan describes the ready logic behind ``llr_valid`` and counts
       gate enables as port endpoints. On r24b the path had 17 cells and
       +41.3 ps in sign-off. Commit 3aecb5e computes ``ready`` from register
       terms with the take applied last, proved equal to the old stager.
     - sign-off setup at SS on r24d, +72.1 ps on ``llr_valid`` to
       ``u_stager.ready`` (flow +62.9 ps)
   * - G4
     - No fallback for the forward loop. The all-pairs compare adds about
       7,200 cells, which at an activity of 0.4 draw about 1.5 mW at
       1.0 GHz against the 1.2 mW left, so two passes would reach 30.1 mW
       against 29.8 mW.
     - medium
     - The plan states that the loop has no fallback within the ceiling.
       None was needed, and the engine is unchanged.
     - r24d, forward loop +87.8 ps in the flow at 1,000 ps
   * - G5
     - Ceilings of the two grades. Leakage does not scale with the clock, so
       26.8 mW at 900 MHz allows at most about 29.77 mW at 1.0 GHz. A layout
       at 29.79 mW would pass the 1.0 GHz ceiling and fail the 900 MHz one.
     - low
     - Both grades are measured on the same layout, each at its own clock
       against its own ceilings.
     - ``make power POWER_GRADE=1000`` and ``POWER_GRADE=900`` in the
       release's sign-off run
   * - G6
     - IR bound. The plan scaled run r20's 2.15% by 1.0/0.9 to 2.39%, but
       the cells' power may rise to the 29.8 mW ceiling, 1.158 times r20's,
       which gives 2.49%.
     - low
     - The plan bounds the drop at 2.49%, still under 3%.
     - ``make ir`` on r24c's placement, 2.16% on VDD and 1.66% on VSS
   * - G7
     - SRAM clock lead. The plan gave 80 to 110 ps at SS, but r20's read
       and write slacks imply about 167 ps. The SRAM's view is the same at
       every corner, so a larger lead comes off the read capture's hold at
       SS.
     - low
     - The plan gives the lead that the flow builds, a tap chosen for 55 ps
       at FF with 45 ps as the least, 56.4 to 79.2 ps at FF and 95.3 to
       137.8 ps at SS on r24d.
     - the flow's clock report, sign-off hold at SS on r24d (+10.7 ps into
       lane 7's ``read_word``)
   * - G8
     - Which timer is judged. The plan said sign-off's setup is the one
       judged, so a layout at -5 ps in the flow and +12 ps in sign-off would
       pass the plan and fail the targets.
     - low
     - Both timers are judged, each at least 0, and the plan holds both to
       its 50 ps margin at SS.
     - r24d, flow +62.9 ps and sign-off +72.1 ps of setup at SS
   * - G9
     - Multi-pin delay. The plan gave 9.4 ps for the flow's joint-input
       delay on lane 3's path in one place and 14.8 ps in another.
     - low
     - The plan keeps one figure, 9.4 ps on the worst slack as the average
       of the two orders (8.9 and 4.2 ps on two gates before the derate).
     - run ``r22_correlation``
