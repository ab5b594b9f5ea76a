Plan of the sed block
=====================

Trellis and arithmetic
----------------------

State r, from 0 to 11, is the zero-run budget left. A coded 1 leads from every
state to state 11, and a coded 0 leads from state r to state r-1 for r of 1
or more. A block starts in state 11 and has a free end. An LLR L is positive
when it favours a 1, so a branch for a 1 carries +L and a branch for a 0
carries nothing. Position k has LLR L(k), for k from 0 to 511.

Forward pass. The metrics alpha(k, r) hold the metric of state r before
position k. At the start alpha(0, 11) is 0 and every other state is -128,
which stands for a state that position 0 cannot reach. The LLR's share is
moved off the compare tree onto the zero-run transitions, which shifts every
state of one position by the same amount and so changes no output:

- alpha(k+1, 11) = max over r of alpha(k, r)
- alpha(k+1, r-1) = alpha(k, r) - L(k), for r from 1 to 11

Backward pass. The metrics beta(k, r) hold the best metric from state r at
position k to the end. Because the end is free, beta(512, r) is 0 for every r.

- beta(k, 0) = L(k) + beta(k+1, 11)
- beta(k, r) = max(L(k) + beta(k+1, 11), beta(k+1, r-1)), for r from 1 to 11

Both passes keep metrics as 10-bit wrap-around values. One metric is at least
another when their difference, taken in 10 bits, has its sign bit clear.

Output. For position k, the forward vector alpha(k) and the backward vector
beta(k+1) are each rebased on their own state 11: fa(r) is alpha(k, r) -
alpha(k, 11) and fb(r) is beta(k+1, r) - beta(k+1, 11), each taken in 10 bits
and sign-extended. Two raw 10-bit residues do not determine their sum, so raw
metrics are never added. The sums are formed in 11 bits:

- for a 1: s1(r) = fa(r) + L(k), for r from 0 to 11 (twelve sums)
- for a 0: s0(r) = fa(r) + fb(r-1), for r from 1 to 11 (eleven sums)

The a-posteriori difference is max s1 - max s0. The output is that difference
less L(k), saturated to -31 and +31.

Bounds. With every LLR within 31, the twelve forward metrics of one position
lie within 403 of each other once every state is reachable, and within 469
while the -128 start values are still present. The backward metrics of one
position lie within 31 of each other, and beta is largest in state 11. Every
rebased value therefore fits 10 bits and every sum fits 11 bits, so the
wrap-around arithmetic equals the same decoder in unbounded integers with
minus infinity for unreachable states. The start value -128 never wins a
maximum, because the all-zero path from state 11 has metric 0 and reaches
every state that a -128 start could reach. The model checks both bounds and
the equality on every block it decodes (``make model``).

Lane pipeline
-------------

A lane holds two blocks in flight. Its forward engine runs block n+1 while
its backward engine and combiner run block n, each at one position per step,
over a common period of 520 steps: 512 positions and 8 of turnaround. The
step count t runs from 0 to 519 and advances in every cycle that is not a
stall. A stall freezes both passes and the metric store's schedule. The lane
stalls when its forward pass needs an LLR that has not arrived, or when its
backward pass is about to start a beat (position 8i+7) and holds no credit
toward the gather.

Period boundaries. A forward pass starts only at a period boundary. An idle
lane (no pass running) is at a boundary in every cycle, so a block that is
assigned to it starts at once. The backward pass of a block starts at the
first boundary after its forward pass ends, whether or not another block
follows, so the last block of a stream always leaves. A block that is
assigned during a backward-only period waits for its end. After a period
with no pass to run, the lane is idle.

Schedule within a period, with positions k of the forward block and
positions j of the backward block:

.. list-table::
   :header-rows: 1

   * - step t
     - forward engine
     - metric store
     - backward engine
   * - 0 to 511
     - position t: reads L(t), updates alpha(t) to alpha(t+1)
     -
     -
   * - even t, 0 to 510
     -
     - reads the word of positions 511-t and 510-t of the backward block
     -
   * - odd t, 3 to 513
     -
     - writes positions t-3 and t-2 of the forward block into the word read at step t-3
     -
   * - 2 to 513
     -
     -
     - position j = 513-t: takes alpha(j) and L(j) from the word, updates beta(j+1) to beta(j), and passes alpha(j), beta(j+1) and L(j) to the combiner

Metric store. One 256x256 SRAM holds one block: word w holds two positions,
each as 120 bits of forward metrics (state r in bits 10r+9 to 10r) and the
6-bit LLR, 252 bits in all. The SRAM reads on even steps and writes on odd
steps. Block n+1 is written into the words in the order block n is read, so
the address direction alternates from block to block and a write never comes
ahead of the read of the same word. The SRAM drives unknown read data after an
edge with its chip enable low, so the register that captures a read loads on
the edge after every read, outside the stall's clock gate, and a stall that
follows a read loses nothing. The stager's SRAM port follows the same rule.

The forward engine's state registers drive only the loop and a copy register,
which drives the SRAM write data. The state 11 update compares the twelve
metrics with two comparator depths: all pairs within three groups of four,
then all pairs among the three winners, each followed by a one-hot select
(21 comparators). No register is added inside the loop, and gating or
isolation for power acts on the loop's registers through their clock gate.
The combiner is a feed-forward pipeline that is not frozen by a stall, and
takes a gather credit for a beat when the beat's first position enters it.

Units and links
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - APB bridge
     - ``apb_bridge``
     - APB3 slave on ``apb_clk``; four-phase request and acknowledge to the core domain
   * - registers
     - ``sed_regs``
     - control, status and counters on ``core_clk``
   * - input stager
     - ``stager``
     - input register slice, framing, dispatch, stager SRAM, per-lane LLR buffers and links
   * - lane, ``LANES`` copies
     - ``lane``
     - ``fwd_engine``, ``metric_store``, ``bwd_engine``, ``combiner``, lane control
   * - output gather
     - ``gather``
     - per-lane beat assembly, two beat slots per lane, round-robin arbiter, output register slice
   * - wrappers
     - ``sram_256x256``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - the only modules that name kit cells or macros

The top module ``sed`` only connects units. ``LANES`` is 8.

Stager to lane. Each link is registered at both ends. The stager assigns a
block to a lane with a one-cycle ``assign`` and the block's tag, then sends
the block's LLRs in position order, at most one a cycle, each with ``valid``.
The lane keeps them in a 16-entry buffer and returns a one-cycle ``credit``
for each entry that it frees, so the stager sends only against credits. The
lane returns a one-cycle ``started`` when the forward pass of the assigned
block starts. The stager assigns a block only to a lane that has no block
assigned and not yet started; that is the rule "can start it at its next
period boundary", because a forward pass always ends at a boundary.

Lane to gather. The lane sends its extrinsic values in the order positions
511 down to 0, at most one a cycle, each with ``valid``, and marks position
511 with ``first`` and the block's tag. The gather assembles eight values into
a beat (position 8i+7 first, as element 7), keeps up to two finished beats a
lane, and returns a one-cycle ``credit`` for each beat that leaves through the
output port. A lane starts with three credits: the assembly register and the
two slots.

Busy. A lane counts as busy from its assignment until its last pass has ended,
its combiner is empty, all its credits have returned and both links are
empty. Its root clock gate is open while it is busy, while anything arrives
on its links, and during reset.

Clock gates. Each gate is a ``clock_gate`` wrapper around the kit's
integrated clock gate, with its test enable on ``scan_en``. The synchronized
reset is ORed into every gate's enable, because synchronous resets need clock
edges; the minimum reset length counts the gate's latch cycle.

Resets. ``core_rst_n`` and ``apb_rst_n`` are each synchronized by two
flip-flops of their own domain, for assertion and release alike, and the
bridge follows ``core_rst_n`` through two ``apb_clk`` flip-flops of its own.
In test mode the pins drive the resets directly. Every register resets
synchronously where it needs a reset at all; data registers behind a valid
have none. ``llr_ready``, ``ext_valid`` and ``apb_ready`` are each ANDed with
their domain's inactive reset.
