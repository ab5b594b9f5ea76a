Plan of the sed block
=====================

The block ``sed`` is the soft decoder of the read channel's rate-511/512
enumerative run-length code. It takes blocks of 512 six-bit LLRs from the
detector, runs a max-log forward-backward pass over the code's twelve-state
counting trellis, and returns six-bit extrinsic values to the LDPC decoder.
Eight lanes each decode one block at one trellis position per cycle at
1.0 GHz, and the same layout serves a 900 MHz grade. The block is built flat
in ASAP7 as one level, with nine 256x256 SRAMs and about 50,000 cells. What
is seen at its ports and registers is specified in the document "Interface
of the sed block".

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
less L(k), saturated to -31 and +31. Because every rebased backward value
fb(r) is at most 0, max s0 never exceeds max s1 - L(k), so the output is
never negative and only the upper saturation is built.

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
(21 comparators). No register is added inside the loop, because a register
there changes the function. The one cut that such a loop allows takes logic
out of it, as moving the LLR's share onto the zero-run transitions does here
("Capstone: a pipelined CRC engine with a levels budget", section "The one cut
the loop allows"). Gating or isolation for power acts on the loop's registers
through their clock gate.
The combiner is a feed-forward pipeline that is not frozen by a stall, and
takes a gather credit for a beat when the beat's first position enters it.

The stall for the next step is decided a cycle ahead into a register, and
the SRAM's chip enable is high only in a cycle in which a step advances. A
stall falls only on an even step. The forward pass waits until two LLRs are
in its buffer, so the capture register never has to hold a word across the
read of the next one, at a cost of at most one extra stall cycle when LLRs
arrive one at a time. Positions t-3 and t-2 wait for their write in a copy
register and two write-data registers of 126 bits each. The combiner forms no
sums for a 1, because the LLR cancels: the output is max fa less max s0,
saturated, which is the same value. An idle lane starts its pass when the
assignment arrives and stalls until its first LLR, about 7 cycles later.

Units and links
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - APB bridge
     - ``apb_bridge``
     - APB3 slave on ``apb_clk``, with a four-phase request and acknowledge to the core domain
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
assigned and not yet started. This is the rule "can start it at its next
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

Clocks, resets and modes
------------------------

The block has two clocks, which enter on the north edge. ``apb_clk`` is
asynchronous to ``core_clk``. The core clock is the front end's sample rate
over four, so the 1.0 GHz grade follows from a front end at 4.0 GS/s and the
900 MHz grade from one at 3.6 GS/s. Both grades use one layout, closed at
1.000 ns, and their constraints differ only in the core period
(``constraints/sed_func.sdc`` and ``constraints/sed_func_900.sdc``). Sign-off
times the 900 MHz grade with ``-D func_sdc=constraints/sed_func_900.sdc``.
The specification's limit on the core period is 1.111 ns at most, which both
grades meet.

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``, 1.0 GHz grade
     - mode ``func``, 900 MHz grade
     - mode ``shift``
     - registers
   * - ``core_clk``
     - 1.000 ns (1.0 GHz)
     - 1.111 ns (900 MHz)
     - 10 ns
     - stager, lanes, gather, registers, core side of the bridge
   * - ``apb_clk``
     - 5.0 ns (200 MHz)
     - 5.0 ns (200 MHz)
     - 10 ns
     - APB side of the bridge

Uncertainty is 35 ps for setup and 10 ps for hold on both clocks in both
modes. Cells and nets are derated by 5% early and late for on-chip variation.
The SRAMs are derated by 10%, because their view is typical only (section
"Memories").

.. list-table::
   :header-rows: 1

   * - corner
     - supply and temperature
     - checked there
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - FF
     - 0.77 V, 0 C
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - power and static IR drop

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds
both at 1 and runs both clocks at 10 ns. Sign-off times each mode at SS and
FF. The flow's own constraints leave both pins free (section "Scan").

Every signal that passes between the two clocks either goes through a
two-flip-flop synchronizer (``sync_2ff``) or is held stable by the bridge's
four-phase handshake while the other side samples it. These paths are not
cut. Each is bounded by a maximum delay of one ``core_clk`` period, with hold
unchecked, because the data of the handshake must settle before its
synchronized request, two destination edges later, is acted on.

Resets. Each reset pin is synchronized by two flip-flops of its own domain
(``reset_sync``), for assertion and release alike, so each reset acts at
clock edges only. The bridge follows ``core_rst_n`` through two ``apb_clk``
flip-flops of its own, so that it sees the core's reset at its own edges and
no reset reaches running logic between them. In test mode (``test_mode``
high) the pins drive the resets directly, and in shift both pins are held
inactive. No flip-flop has an asynchronous reset, so every flip-flop can be a
scan flop.

Every register resets synchronously where it needs a reset at all. Data
registers behind a valid have none. The synchronized reset is ORed into every
clock gate's enable, because a synchronous reset needs clock edges. A
register behind a closed gate would otherwise keep a random value through
reset (design review, R5).

The two data registers of the handshake are the exception. The bridge's
request registers (address, direction, write data) and the core's response
registers (read data, error) have no reset, and their gates open only for a
request that starts (``start && !rst``) and for an access (``access &&
!rst``). Neither loads in a reset of its own domain, so each changes only
while the other domain does not sample it, resets included. A read that is
finishing when the core reset takes effect is handed over stable, and a
read after either reset loads the response before its acknowledge. A
response register reset to a constant was the other candidate. It was not
taken, because its gate would stay open in reset and its value would change
under a read that the bridge is still completing (design review, E1). What each reset does, as seen
at the ports and registers, is given in the interface document (section
"Resets").

Minimum lengths. A reset must stay asserted until its synchronizers have
passed it, every clock gate has opened, every register has reset and the
handshake between the domains has come to rest. Edges are counted from the
fall of the pin, so the first can come up to one period after it, and each
synchronizer is allowed one extra edge for a metastable first stage.

.. list-table::
   :header-rows: 1

   * - reset, where
     - what must settle
     - needed
     - specified
   * - ``core_rst_n``, core domain
     - The synchronizer takes 3 edges. The clock gates latch the forced
       enable in the low phase that follows, and every register resets at
       the next edge.
     - 4 ``core_clk`` edges, 4.0 ns at 1.0 GHz and 4.4 ns at 900 MHz
     - 40 ns, which is 40 ``core_clk`` cycles at 1.0 GHz and 36 at 900 MHz
   * - ``core_rst_n``, bridge
     - The bridge's synchronizer takes 3 edges. At the next edge a waiting
       transfer ends and the request to the core falls. The core's request
       synchronizer takes the low request within 3 ``core_clk`` edges, inside
       the next ``apb_clk`` period. The core's acknowledge, reset low by the
       fourth ``core_clk`` edge, crosses back through the bridge's
       synchronizer within the same time.
     - 5 ``apb_clk`` edges, 25 ns
     - 8 ``apb_clk`` cycles, 40 ns
   * - ``apb_rst_n``
     - The synchronizer takes 3 edges, and the bridge's registers reset at
       the next. A transfer that the core side is serving ends there on its
       own, and the bridge raises no new request until the acknowledge has
       fallen, so no handshake cycles are needed.
     - 4 ``apb_clk`` edges, 20 ns
     - 8 ``apb_clk`` cycles, 40 ns

Both pins are therefore specified at 40 ns, which leaves at least three
``apb_clk`` edges beyond the longest need. Each reset ends at the second edge
of its clock after its pin rises.

Port qualification. ``llr_ready``, ``ext_valid`` and ``apb_ready`` are each
ANDed with their domain's inactive synchronized reset, so no port takes a
transfer while the logic behind it is in reset (design review, R6). Because
assertion is synchronized too, these outputs fall just after a clock edge and
never within a cycle, so the detector and the LDPC decoder, which are not in
reset, see a clean handshake. The AND gate lies between the last register and
the pin and counts against the port's output budget (section "Speed
grades"). The interface document (section "Resets") states which beats
belong to the block that a core reset drops.

Memories
--------

Nine single-ported 256x256 SRAMs (``fakeram7_256x256``) hold the input blocks
and the forward metrics. Each stands behind the ``sram_256x256`` wrapper.

.. list-table::
   :header-rows: 1

   * - instance
     - organisation
     - pins in use
   * - ``u_stager.u_sram``
     - A word holds 40 LLRs (240 bits), which are five input beats. A block
       fills 12 words and four beats of a thirteenth. Each lane owns two block
       slots of 13 words, so 208 of the 256 words are used at 8 lanes and 234
       at 9.
     - 491 (240 read data, 240 write data, 8 address, chip enable, write
       enable, clock)
   * - ``u_lane[i].u_metric.u_sram``
     - A word holds two positions, each as 120 bits of forward metrics and
       the 6-bit LLR, so 252 bits are used. The 256 words hold one block.
     - 515 (252 read data, 252 write data, 8 address, chip enable, write
       enable, clock)

Macro. The macro is 33.25 um wide and 84 um tall (2,793 um2), and blocks M1
to M4 over all of its area. Every signal pin lies on one vertical edge on M4
(the left edge when the macro is not mirrored), with the clock pin at the top
of that edge, 83.7 um up. Its supplies run as horizontal M4 stripes across
its width. Unused data pins are tied or left open in the wrapper.

Timing view. The macro has a typical view only, with 218 ps from clock to
read data and 50 ps of setup and hold on every input. Sign-off derates it by
10%, to 240 ps and 55 ps, at every corner. Every figure that rests on this
view is an estimate.

Stager port load. The stager's port writes a word at most once in five
cycles, when input beats arrive in every cycle, which is 20% of cycles. A lane
uses at most one LLR a cycle, so it reads a word at most once in forty
cycles, which is 20% of cycles for eight lanes and 22.5% for nine. The port is
therefore busy in at most 40% of cycles at 8 lanes and 42.5% at 9, under 45%.
A read request waits at most for the reads of the seven other lanes and the
writes that come meanwhile. Writes come at element 4 of each word and with a
block's last beat, so they can fall 4 and then 5 cycles apart, and three of
them can meet a wait of seven reads. The longest wait is therefore ten
cycles, and the data reaches the lane's buffer four cycles after the grant.
Each lane's buffer in the stager must therefore ask for its next word while
it still holds at least fourteen cycles of LLRs, so that this wait never
stalls a lane.

Metric store port. The metric store's SRAM reads on every even step and
writes on every odd step while both passes run (section "Lane pipeline").

Read data after an idle edge. The macro drives unknown read data after every
edge at which its chip enable is low. A capture register that is gated by a
stall in the cycle after a read would load unknown data at its next edge and
lose two positions' metrics and LLRs (design review, R8). The register that
captures a read therefore loads on the edge after every read, through a clock
gate that opens on the read alone and not on the stall. This holds at the
metric stores and at the stager.

Scan shift. The wrapper holds the chip enable low while ``scan_en`` is high,
so shifting never writes a macro.

Dataflow, ordering and links
----------------------------

An input beat enters through the register slice at the west pins, is checked
for framing and is assembled into stager words. Once a valid block is
complete in its slot, the stager assigns it to a lane and sends its LLRs over
that lane's link. The lane's extrinsic values travel over its link to the
gather, which assembles beats and sends them through the register slice at
the east pins.

Dispatch. Each block goes to the lowest-numbered lane that can start it at
its next period boundary (section "Units and links" gives the rule in terms
of the link). At partial load the work then gathers on the fewest lanes, and
the others stay idle behind closed root gates. One pass needs 3.56 positions
a cycle and a lane gives 512/520 = 0.985, so about four lanes carry the load
and four stay gated. If blocks were dealt to lanes in turn, every lane would
be busy about 91% of the time at one pass and its root gate would save little
(design review, R13). At full load both rules give the same order. A complete
block that no lane can take waits in its slot, and when no slot is free
``llr_ready`` falls at the next block boundary.

Stager port. A write has priority at the SRAM port, and lane reads go round
robin from the lane after the last one granted. Each lane's read-ahead buffer
holds 60 LLRs and asks for its next word once 20 or fewer are left, six more
than the longest wait needs (port load, section "Memories"). A slot is taken,
lowest free first, with a block's first beat, and freed when the read of its
last word is granted. The queue of complete blocks holds ``LANES`` entries.

Start from idle. A running lane takes a second block before a higher lane
takes its first, so a stream that starts from idle fills the lanes in pairs.
Lane 7 gets its first block about 1,650 cycles after the first beat, and the
first 16 blocks leave at about 7.79 positions a cycle. Steady state is 7.87,
and the sustained figure is measured after eight blocks have left, over 40
blocks.

Output order. Within a block the beats leave from index 63 down to 0. Beats of
different blocks interleave in an order left to the gather's round-robin
arbiter, and the tag tells them apart. The interface leaves this order free,
so no lane ever waits for another.

Register slices. The data of both stream ports pass through a register at
the pins, so no combinational path runs from one port to another or from
``ext_ready`` into the arbiter. The handshake inputs do not end at one
register. ``llr_valid`` forms the stager's take, which sets the next
``ready``, the block boundary, the enable in force, the free slots and the
enable of the beat register's clock gate. ``ext_ready`` opens the output
register's clock gate and loads the slice's valid and skid flags and the
credits. Each port budget therefore covers this logic and these clock gate
enables as well as the wire to the pin (section "Speed grades").

Links. The links from the stager to the lanes and from the lanes to the
gather are registered at both ends and use credits, so a stall needs no
combinational path across the block. A credit from a lane's 16-entry LLR
buffer returns to the stager in about four cycles, two registers out and two
back, so the buffer covers the round trip several times over. Toward the
gather a lane holds three credits. A credit comes back at most about 20
cycles after the first value of its beat was sent (8 cycles to assemble the
beat, at most 7 behind the other lanes at the arbiter, about 4 to return),
while three credits last 24 cycles, so arbitration alone never stalls a lane
(design review, R4). The output port moves one beat of eight positions a
cycle, so with 9 lanes it caps throughput at 8 positions a cycle.

Floorplan
---------

The sizes in this section are estimates derived from the figures given here.
The flow's scripts compute the real ones from the netlist, and the run
records keep them.

Utilization is standard-cell and macro area over core area, as the floorplan
initialisation and sign-off count it, with cell area counted after the scan
flops are swapped in (design review, R9). The width follows from the macro
row and the height from 52% utilization.

The outline was frozen with the RTL at release 1.0 and is a committed figure
since: a die of 353.646 by 198.180 um and a core of 349.326 by 193.860 um
(2.16 um margins). The floorplan stage no longer sizes the core from the
netlist. It fails when the macro row is wider than the core, or when the
cells after the scan swap need more than the placer's density (62%) of the
37,622 um2 above the macro row, and it reports utilization only as a figure
(51.97% for the release 1.0 netlist, where the cells take 26.7% of that
area). A netlist with 40,000 unconnected flops added (fault
``netlist_oversized``) stops the stage at 65.5%.

Macro row. The nine macros stand unrotated in one row along the south edge,
in data-flow order from west to east: the stager, then lanes 0 to 7. They are
mirrored in pairs so that their pin edges face each other across a routing
channel of about 10 um: the stager and lane 0, lanes 1 and 2, lanes 3 and 4,
lanes 5 and 6, and lane 7 alone, facing the east edge. Between pairs the
macros abut back to back, where no pins need room. A halo of about 2 um keeps
cells off the other sides of each macro. The channels carry no standard-cell
rows, because rows under 14 um beside a macro get no well taps.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - estimate
   * - macro row
     - 9 x 33.25 um
     - 299.3 um
   * - channels
     - 5 x 10 um
     - 50 um
   * - core width
     - row and channels, with the macros' backs abutting
     - 349.3 um, about 350 um
   * - macro area
     - 9 x 2,793 um2
     - 25,137 um2
   * - cell area after scan
     - 16,000 scan flops of 0.36 um2 and 34,000 other cells of about
       0.09 um2, with hold and clock buffers
     - about 9,000 um2
   * - core height
     - (25,137 + 9,000) um2 / (0.52 x 350 um)
     - about 188 um
   * - aspect ratio
     - 350 / 188
     - 1.9:1
   * - band of rows
     - 188 um less the 84 um macros and the halo of about 2 um above them
     - about 100 um
   * - cell density in the band
     - 9,000 um2 / (350 x 100 um2)
     - about 26%

With nine lanes the row holds ten macros (332.5 um) and five channels, and
the cells grow by a lane's share to about 10,000 um2. The core is then about
383 by 190 um (2.0:1), and the IR budget counts ten SRAMs.

Band. Every standard cell sits in the band, since the channels have no
rows. The low density leaves room for the nets that escape from the channels
and for the hold and clock buffers. The stager's logic sits
in the west, above its macro and next to the LLR pins. Each lane's engines and
combiner sit directly above the channel that its macro faces, so each pair of
lanes shares the band above its channel. The gather sits in the east next to
the extrinsic pins, and the registers and the bridge sit in the north centre
next to the APB pins. A spine along the north side of the band carries the
links. A stager link has 18 wires and a gather link 17, so at most 144 link
wires cross any north-south cut of the spine, about 4 um of M4 and M6 tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north, centre
     - ``core_clk``, ``core_rst_n`` and the APB ports
     - 85
   * - west, along the band
     - ``llr_`` ports, ``scan_en``, ``test_mode``, ``scan_in``
     - 77
   * - east, along the band
     - ``ext_`` ports, ``scan_out``
     - 81
   * - south
     - none
     - 0

The pin placer placed the pins of releases 1.0 to 1.3 from the netlist's
connections, so each new layout moved them along their edges. From release
1.5 on, every pin keeps release 1.4's place, layer and size
(``flow/pins_release_1_4.txt``), so that a top level routed to an earlier
release meets the new one unchanged. The ports on each edge keep their
budgets, which count from the mean clock arrival wherever the pin sits.

Routing layers. Signals use M1 to M7. The top level takes one M7 track in
three over the whole block for the read path's buses, so the block routes on
the other two. M8 and M9 carry power only.

Pin escape. Every macro pin faces its channel on M4. A channel between two
lane macros carries 1,030 nets (two of 515), the stager's channel 1,006 and
lane 7's channel 515. A 10 um channel has the following vertical tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch
     - tracks in 10 um
   * - M3
     - 36 nm
     - 277
   * - M5
     - 48 nm
     - 208
   * - M7, the block's two tracks in three
     - 64 nm
     - 104
   * - total
     -
     - 589

About 440 nets of a shared channel must therefore climb over the macros
(design review, R10). They rise to M6 in the channel, cross sideways over the
macro on M6, and run north to the band on M5 or on the block's M7 tracks.
Over each macro there are about 690 M5 tracks and 346 of the block's M7
tracks, less the sparse power straps, so the two macros beside a channel
offer about 2,000 tracks to its 440 nets. The power grid keeps M5 and M6
sparse over the macros for this reason, and the first global route is judged
by the capacity over the macros.

Power grid. The grid uses the layers below.

.. list-table::
   :header-rows: 1

   * - layer
     - form
     - where
   * - M1, M2
     - rails along every row
     - band
   * - M5, M6
     - straps
     - band
   * - M5
     - sparse straps, down to the macros' M4 stripes
     - over the macros
   * - M7
     - via stacks only, on the block's own tracks
     - whole block
   * - M8, M9
     - straps, with the M9 straps as the block's supply pins
     - whole block

IR drop. Static IR drop is limited to 3% per rail at TT, which is 21 mV on
VDD and 21 mV on VSS, with each SRAM taken at 6 mW. The nine SRAMs then draw
54 mW, or 77 mA at 0.7 V, so each draws 8.6 mA through its M4 stripes. The
standard cells add the power of the workload on the final netlist. In a
hierarchy the drops of the levels add, so the limit is shared out between
them. When the block is placed in the chip, the drop of the top level's grid
down to the block's M9 pins comes on top of the block's own, and the chip's
budget must leave the block its 3%.

Clock tree and power
--------------------

Tree. ``core_clk`` enters at the north centre, and its trunk runs east and
west along the band. Each lane's subtree starts at the lane's root gate above
its channel. The ``apb_clk`` tree is small and stays in the north centre with
the bridge. The port registers take their clock from the tree like any other
register, and every port path is timed with its own register's arrival.

Skew. A scan flop that feeds another directly keeps about 12 ps of hold at
FF. On a falling output its clock to output is about 31 ps, 29.4 ps after
the early derate of 5%, and the scan input's hold on that edge is about
+7 ps, which leaves 12.6 ps after the hold uncertainty of 10 ps. A rising
output keeps about 23 ps, and an SLVT flop that launches keeps about 8 ps.
The tree's own skew is limited to 20 ps, which bounds the hold buffers that
skew costs but does not keep every direct feed free of them. Hold is
therefore repaired after every setup repair, after the tree and again on
the global routes, and once more on the extracted wires after detailed
routing, because a cell that the setup repair swaps or upsizes shortens the
paths through it. On run r24d sign-off's worst hold is +7.1 ps at FF, on
lane 7's forward copy register into ``odd_half``, a direct feed. Sign-off
allows the port registers 5% of the period around their mean arrival, and
on run r24d they stayed within 23.9 ps of it at SS. The clock-tree stage
reports latency and skew for every gated branch and the lead of every SRAM
clock pin, at SS and FF.

Buffers. The tree is built from BUFx2, BUFx3, BUFx4f, BUFx6f and BUFx8, with
BUFx8 at the root of each net, and the tree builder sizes each cell by its
load. Most leaves serve small gated groups and most upper cells pad branches
to the tree's latency, so a large cell there only adds internal power.
Against release 1.0's tree of BUFx12f and BUFx24 cells this took
standard-cell power at two passes from 29.743 to 25.740 mW on the same
netlist (run r14). Without the skew limit the same buffers saved a further
0.56 mW but left sign-off's hold slack at +1.5 ps against +6.9 ps, so the
limit stays. Release 1.0's own tree cost 2.2 mW more with the limit than
without it. Each SRAM's clock buffer stays a BUFx12f beside its clock pin.

SRAM clocks. Each SRAM's clock pin lies at the top of its pin edge, next to
the band. It is taken from the tree ahead of the flip-flops that drive the
macro's inputs, by at least 45 ps at FF (design review, R12). The macro's
hold of 50 ps, derated by 10%, and the hold uncertainty of 10 ps ask for
65 ps. The driving flip-flop's clock to output at FF is about 30 ps, so the
macro's clock must lead by at least 35 ps, and 45 ps leaves about 10 ps for
on-chip variation and the spread of arrivals. The clock-tree stage takes
each SRAM's clock from the nearby tap with the smallest lead at FF of at
least 55 ps, 10 ps more than the least, which routing and later repairs may
take, and its clock report counts every SRAM under 45 ps. On run r24d the
leads came out at 56.4 to 79.2 ps at FF. At SS the buffers take about twice
as long and the wires do not, so the same taps give 95.3 to 137.8 ps (the
flow's clock report, run r24d). The lead is built in the tree, with no delay cells on the
macros' inputs. The read path gains it, and the write path pays it from
ample slack (section "Speed grades"). The SRAM's view is the same at every
corner, so at SS the larger lead comes off the hold of the register that
captures the read data. That was sign-off's worst hold at SS on run r24d,
+10.7 ps into lane 7's ``read_word``, and the flow repairs it with the rest
of hold.

Clock gates. Each gate is a ``clock_gate`` wrapper around the kit's
integrated clock gate, with its test enable on ``scan_en``. Each lane has a
gate at the root of its subtree, which is open while the lane is busy
(section "Units and links"). Its register groups have their own gates below
the root, each opened by its group's enable, and no lane register hangs from
the root gate alone. The plan aims at 92% of flip-flops behind a gate,
against the specification's limit of at least 85%, so that the limit does not
rest on dispatch alone. The forward loop's registers are gated through their
clock gate only, never by logic in the compare tree.

Outside the lanes' subtrees, registers that would otherwise run on the free
clock have gates of their own where an enable from the control logic covers
every change. Each lane of the stager has one gate for its block reads
(``active``, ``queued``, ``slot``, ``word``, ``addr``), opened by an
assignment or a read grant, and one for its requests, credits and buffer
counts, opened by a send, a load, a valid, a returning credit, an active
lane without a request outstanding or a read grant. Each lane of the gather
has one gate for its link valid and counts, opened by a valid at the link or
in the link register, a complete beat or a beat waiting in a slot. These
enables preserve every hold, so a register never misses an edge at which it
would have changed, and reset opens every gate. ``make formal`` proves this
for each gate on the registers' logic with every gate passing the clock. The
gather's link value, first flag and tag stay on the free clock, because the
lane changes its tag at the end of a period and its value at the end of a
reset without a valid, and an enable for them would need a compare of the
link.

Registers and leakage. Repair leaves the flip-flops at their smallest size
(11 of 17,313 upsized at release 1.0), so their sizes hold no power to
recover. Leakage is about 0.1 mW at TT, so no recovery by threshold voltage
is planned. The datapath words hold on clocked edges only when the LLRs
saturate, and only a compare of their data could gate them, which for the
forward metrics would sit in the compare loop.

Threshold voltage. LVT is the main flavour, and the repair takes SLVT only
where a path needs it. An SLVT cell costs switching power as well as
leakage. It leaks about ten times as much as its LVT twin, and in the kit's
TT Liberty it takes 12 to 45% more energy a transition and has about 4% more
input capacitance. The SLVT share of release 1.5 is given in section "Speed
grades", against the specification's limit of 32% of cells.

Power. Power is standard-cell power at TT, from testbench activity on the
final netlist, for three loads.

.. list-table::
   :header-rows: 1

   * - load
     - testbench run
     - positions a cycle
     - limit, as a share of two passes
   * - two passes
     - ``+test=workload``
     - 7.11
     - reference
   * - one pass
     - ``+test=onepass``
     - 3.56
     - at most 60%
   * - idle, clocks running
     - ``+test=idle``
     - 0
     - at most 15%

Each load is set in positions a cycle, so it is the same work per cycle in
both grades (section "Speed grades" gives the stream rates). At one pass the
lanes do half the work, and with dispatch to the lowest-numbered lane about
half of them stop. If one pass costs the idle floor and half of the rest, it
comes to 57.5% of two passes with idle at its full 15%, and to less with a
lower floor. The margin is small, so clock power that runs on a root gate
alone must stay near zero, which is why no lane register hangs from one.

Since release 1.1 the block also holds release 1.0's figures as ceilings, by
the same method, and section "Speed grades" gives them for each grade. Setup
slack at SS in ``func`` stays at least 5% of the period (50 ps at 1.0 GHz and
56 ps at 900 MHz), because every path through an SRAM rests on its
typical-only view.

Scan
----

Every flip-flop of the function is a scan flop on one of 16 chains (the
spare flip-flops are on none, see "Spare cells"). Chains 0 to 14 hold the
core domain's flip-flops, balanced within 10% (about 1,060 each at 16,000
flip-flops), and chain 15 holds the APB domain's. ``scan_in`` enters on the
west edge and ``scan_out`` leaves on the east edge. ASAP7's scan flop has only
an inverted output, so a chain inverts at every stage, and the scan insertion
step lists each chain's length and inversion count. The flow swaps the
flip-flops for scan flops after the floorplan and stitches the chains by
placement after the first global placement. Once the tree is built, each
chain keeps its flip-flops and its last stage, but takes the flip-flops of
one leaf buffer in a row and steps from leaf to leaf in order of falling
clock latency. A shift path inside a leaf then needs no hold buffer, and at
a change of leaf the capturing flip-flop's clock comes no later than the
launching one's.

In shift both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are high,
every clock gate passes the clock through its test enable, both reset pins
are held inactive and no SRAM is enabled. A chain of about 1,070 flip-flops
loads in about 10.7 us. ``scan_en`` reaches every flip-flop and clock gate and
is buffered as a tree.

The flow's constraints leave ``scan_en`` and ``test_mode`` free. A clock gate
whose test enable is held at 1 passes no edge in the timer, so with the pins
held the flow would neither time nor repair hold in shift. Sign-off's modes
hold them by case analysis (design review, R7). A chain stays inside one
gated subtree where the balance allows, because a hop between subtrees has
little hold margin at FF.

Spare cells
-----------

The block carries spare cells so that a fix after tape-out can change metal
and vias only. They stand in clusters spread over the logic, each a small
set of gates, two flip-flops, a clock gate and a tie cell. A metal-only ECO
takes the spares it needs from the clusters nearest to the logic it
changes, cuts their inputs from the tie net and wires them in.

Kinds. A cluster holds the cells of any one of the changes below, and of
most pairs of them. The kinds and counts follow from those changes.

.. list-table::
   :header-rows: 1

   * - change
     - cells it takes
   * - terms added to a clock gate's enable, as in release 1.2's patch
       (``start && !rst`` into the bridge's request gate and
       ``access && !rst`` into the core's response gate)
     - the request gate's new enable is an AND of six terms (an AND2 into an
       AND3 into an AND3), and the response gate's an AND2, so the whole
       patch takes two AND3 and two AND2
   * - a register bit with its load mux or enable
     - a flip-flop, an AO22 as the mux with an inverter for its select, and
       a second inverter where a reader needs the true output, since the
       flip-flop has only QN; or the clock gate for the enable
   * - a compare or saturation on a counter
     - an XNOR or XOR for each compared bit, a NAND or NOR to combine them,
       and an AOI21 or OAI21 to hold the count at its limit
   * - an inverted or gated control signal
     - an inverter, a NAND2, a NOR2 or an AND2
   * - a clock gate
     - the block's own gate cell, ICGx1
   * - a new net of some length
     - a buffer

.. list-table:: Cells of one cluster (LVT, area from the LEF, leakage at TT
   in the state of the tied inputs, from ``make check-spares``)
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - leakage (nW)
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - 0.583
     - 4.29
   * - ``ICGx1_ASAP7_75t_L``
     - 1
     - 0.262
     - 2.08
   * - ``AND2x2_ASAP7_75t_L``
     - 2
     - 0.175
     - 2.32
   * - ``AND3x1_ASAP7_75t_L``
     - 2
     - 0.175
     - 1.21
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 0.131
     - 0.74
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 1 each
     - 0.175
     - 1.42
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - 0.233
     - 1.62
   * - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - 0.350
     - 4.21
   * - ``INVx1_ASAP7_75t_L``
     - 3
     - 0.131
     - 1.56
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 0.073
     - 1.32
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.044
     - 0.00
   * - cluster
     - 19
     - 2.333
     - 20.8

Spares are LVT, the flavour of most of the logic, because a metal-only ECO
cannot change a cell's threshold. Of the two flavours that the flow loads,
LVT and SLVT, LVT leaks less. The kit's RVT and SRAM flavours were not
compared, because the flow does not load them.

Ties. Each cluster has one tie-low cell, which drives every spare input of
the cluster except the flip-flops' clocks. Low inputs hold every spare at a
fixed state and the clock gate's output low. No tie-high is needed. One tie
cell a cluster keeps the tie net short, so an ECO that takes a spare cuts its
pins from a local net only.

Spare flip-flops. ``DFFHQNx1`` has no reset and no scan pins, and its data
input is tied low. A flip-flop with a tied clock is an unclocked register to
the timer and fails the constraints check, so its clock pin is on the gated
clock of the nearest leaf gate of ``core_clk`` (a gate that drives
flip-flops). There it is timed, needs no branch of the tree of its own, and
its clock stops whenever that gate is shut, idle included. The design's
resets are synchronous, so no spare needs a reset pin. The spares are on no
scan chain, because the chains hold scan flops only. A register that a
metal-only ECO adds therefore stays out of the chains, which costs the
stuck-at coverage of those few bits. A scan flop as the spare would need the
chain cut and stitched again by the ECO. A fix in the APB domain moves the
spare's clock to a leaf of ``apb_clk``, whose tree runs along the north edge.

Spare clock gate. Its clock, enable and test enable are tied low. An ECO
that uses it connects the test enable to the nearest net of the ``scan_en``
tree, since a gate with its test enable low passes no clock in shift and
would break the chains behind it. It takes the gate's clock from the input of
the leaf buffer that the new registers would otherwise hang on, so that the
gated leaf keeps the leaf's latency, and hold at FF is timed again in both
modes.

Placement. The clusters follow the registers. Once the placement has been
legalized and improved, every flip-flop and clock gate of the function
(17,773 at releases 1.3 and 1.5) is
grouped, one cluster for each 256, by k-medians in the Manhattan metric,
seeded with the placer's seed. The clusters are thus densest where the
registers are: in each lane's band above its SRAM, in the stager at the west
end, in the gather and along the north edge with the register block and the
bridge. Each centre then moves to the nearest register of its group, so that
it lies in the rows, never on a macro or in a channel. A register still
farther than 22 um from every centre gets a cluster of its own, by a greedy
cover. The cluster's cells are put in two rows about its centre, and the
legalizer settles them. Release 1.3 placed the clusters right after global
placement. On the first 1.0 GHz layouts the improvement pass that follows
moved a register of the register block by 33 um, and two registers ended
beyond 30 um (run r24c), so the clusters now come after it.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - figure
   * - reach
     - the specification's distance from every flip-flop and clock gate of
       the function to a full cluster, cell centre to cluster centre
     - 30 um, Manhattan
   * - reach at placement
     - 30 um less about 8 um for the registers' moves in legalization,
       repair and the tree, and for the spread of the cluster's own cells
     - 22 um
   * - registers per cluster
     - 512 left 183 registers beyond 22 um on release 1.2's layout (worst
       28 um), 256 left 2 (worst 23 um)
     - 256
   * - clusters
     - 70 by density (17,773 / 256, rounded up) and 4 for reach (run r24d)
     - 74
   * - spare cells
     - 74 x 18, and a tie cell in each cluster
     - 1,332 and 74 tie cells, 1,406 cells
   * - spare area
     - 74 x 2.333 um2, from ``make check-spares`` (run r24d)
     - 172.63 um2, 1.56% of the routed cell area of 11,062.85 um2 and 0.25
       points of utilization over the core
   * - leakage at TT
     - 74 x 20.8 nW, from ``make check-spares`` (run r24d)
     - 1.5375 uW
   * - worst reach on the routed layout
     - ``make check-spares`` (run r24d)
     - 21.22 um
   * - power at TT, two passes / idle
     - ``make power`` against release 1.2, with the spare flip-flops on
       leaf gates and the tree rebuilt (run r20)
     - clock group +0.108 / +0.082 mW, standard cells +0.072 / +0.086 mW

Release 1.3's layout had 73 clusters, 3 of them for reach, with 1,387 cells,
170.3 um2 and 1.52 uW, and a worst reach of 21.2 um (run r20). The power
row is release 1.3's.

Names and protection. A cluster is ``spare_cNN``, numbered by its centre
from south to north. Its cells are ``spare_cNN_<cell>_<i>`` (for example
``spare_c07_NAND2x1_0``), its tie cell is ``spare_cNN_tie`` and the tie
net ``spare_cNN_low``. An instance and a net of one name would trouble the
simulator. Gates, tie cells and tie nets carry dont_touch from insertion, so
that no repair, resize or sweep touches them. The flip-flops get it once the
clock tree is built, because the tree builder reconnects their clock pins
and stops at a dont_touch cell. Until then only the placement's repair and
legalization run, which do not resize or remove a flip-flop whose data is
tied and whose output is open. The ECO's sweep passes over dont_touch
cells. The ECO's patch script leaves out the spares whose outputs are open
and counts a spare that drives anything as logic, so a spare taken by one
ECO is seen as logic by the next.

Counting. The figure of flip-flops behind a clock gate leaves the spare
flip-flops out, as they take no part in the function, and must hold with
them counted as they are clocked and with them counted as ungated.

Check. ``make check-spares`` counts spares by kind and cluster, fails on any
spare pin joined to anything but its cluster's tie net (or, for a
flip-flop's clock, the core clock's tree), and gives the worst reach over
every flip-flop and clock gate of the function. Faults
``spare_cluster_deleted`` and ``spare_output_joined`` show it failing. It
treats a used spare as a fault, so on an ECO's layout it must be given the
spares that the ECO took.

Budgets
-------

Every figure below is a derived estimate. Synthesis and placement replace
them with measured figures, which the run records keep. The core clock's
timing budgets (forward loop, combiner, SRAM ports and stream ports) are
derived for both grades in section "Speed grades".

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - estimate
   * - throughput
     - 8 lanes x 512 positions / 520 cycles
     - 7.88 positions a cycle, against 7.11 needed for two passes and the
       goal of at least 7.8
   * - every port in shift
     - 20% of 10 ns
     - 2.0 ns of external delay each way
   * - lane latency
     - 64 cycles to take a block in, 520 for the forward pass and 520 for
       the backward pass, and a few cycles for slices, links, combiner and
       gather
     - about 1,110 cycles from the first input beat to the last output beat,
       against the 1,200 that the interface promises
   * - cells
     - about 53,000 synthesized, of which about 17,300 flip-flops, with
       about 1,700 clock buffers, 2,800 hold buffers, 100 port buffers and
       1,600 other repair cells and ties
     - about 59,000 placed standard cells, and 3,400 tap cells

The first synthesis gave 53,220 cells with 17,313 flip-flops and about
8,800 um2 of standard cells (run ``r01_synth``). The stager came out at
about 11,000 cells against 5,000 planned, mostly its read-ahead buffers. A
ninth lane would add about 5,000 cells and a tenth SRAM and move the count
further from the planned size, so ``LANES`` is 8. The routed block holds
64,258 cells (run ``r04_signoff``), of which about 8,400 were hold buffers,
mostly on scan-in paths. Ordering the chains by clock leaf after the tree
and repairing only the ends that miss the margin brought the hold buffers
to 2,751 and the block to 59,130 placed cells (run ``r12_signoff``), the
figure in the row above. The locked ``cells`` of 100,000 is the ceiling of
sign-off's size check, set at twice the planned size because synthesis
settings alone move the count by about half.

Speed grades
------------

The block is closed once, at 1.000 ns, and the same layout serves both grades
(section "Clocks, resets and modes"). Release 1.5 is a new layout from
synthesis on, in the frozen outline. Synthesis at 1,000 ps gave 53,409 cells,
the repair works to a setup margin of 50 ps, and the spare clusters go in
after the placement has been improved. Run r24d gave a routed layout of
62,851 cells without taps and fill, with no router violation, after runs
r24a to r24c. The release's layout, run r24e, differs from it only in that
every pin keeps release 1.4's place (section "Floorplan"), and its figures
are in the run records. The figures below are r24d's. Figures of run r20 were measured at
1,111 ps on release 1.3's layout, on which release 1.4 is a metal-only ECO,
and are kept where they explain a path. Figures of the kit's Liberty are
read at SS, and leakage at TT. A figure that names no run is a derived
estimate.

Setup budget. A path between two registers of the forward loop has the time
below for its logic at SS. The loop's registers of one lane all hang from the
lane's state gate, so the removal of common-path pessimism gives back almost
all of the on-chip variation of their clock paths.

.. list-table:: Setup budget of a forward-loop path at SS (ps)
   :header-rows: 1

   * - item
     - derivation
     - 1,111 ps
     - 1,000 ps
   * - period
     -
     - 1,111
     - 1,000
   * - setup uncertainty
     - the specification's
     - 35
     - 35
   * - setup of the capturing flip-flop
     - ``SDFHx1`` in the kit's LVT Liberty at SS, 23.4 ps at 20 ps data slew
       and 32 ps clock slew (23.9 ps on the loop's worst path, run r20)
     - 24
     - 24
   * - clock to output of the launching flip-flop
     - the same Liberty, 67.7 ps to QN at 32 ps clock slew and 1.7 fF, times
       the late derate of 1.05 (70.7 ps, run r20)
     - 71
     - 71
   * - clock skew after pessimism removal
     - launch timed late (1.05) and capture early (0.95) put the two clocks
       63.2 ps apart, and the removal of common-path pessimism gave back 56.9
       ps (run r20)
     - 6
     - 6
   * - left for logic and wire
     - late-derated by 1.05
     - 975
     - 864
   * - the same at the Liberty's delays
     - divided by 1.05
     - 929
     - 823
   * - left with the setup margin
     - less 5% of the period (section "Clock tree and power")
     - 919
     - 814

Registers on different branches get less back. The combiner's stages hang from
different gates and kept 26.2 ps of skew on their worst path in run r20, and
the backward loop kept 28.3 ps.

Path classes. The table gives the worst setup slack of each class at SS
from the flow's path report (``make paths``). On release 1.3's layout the
flow was about 17 ps more pessimistic than sign-off on the forward loop
(run ``r22_correlation``). Taken out in either order, 9.4 ps of that on
average is a delay that the flow's timer adds where one net drives several
inputs of a gate, as on two ``OA332x1`` gates of lane 3's loop (8.9 and
4.2 ps before the derate), and 7.7 ps comes from its larger extracted
capacitance. The port delays are absolute, so before synthesis and repair
at 1,000 ps every class lost exactly the 111 ps by which the period shrinks.

.. list-table:: Worst setup slack at SS by class, flow (ps)
   :header-rows: 1

   * - class
     - at 1,111 ps (run r20)
     - at 1,000 ps (run r24d)
   * - forward loop
     - +103.0
     - +87.8
   * - combiner
     - +116.8
     - +72.1
   * - backward loop
     - +156.7
     - +115.7
   * - data ports
     - +162.0
     - +75.5
   * - stager, other
     - +228.9
     - +137.4
   * - clock gate enables
     - +234.0
     - +184.8
   * - gather
     - +250.8
     - +194.5

The SRAM paths are given below. On run r24d the flow's final report gives
+62.9 ps as the worst setup slack of ``core_clk``, on ``llr_valid`` to the
stager's ``ready``, 12.6 ps less than the path report gives for the data
ports, a difference that has not been traced. Sign-off gives +72.1 ps on the
same path. Both timers are judged. Sign-off's setup and hold and the flow's final report
must each be at least 0, and the plan holds both to its own margin of 5% of
the period at SS. The 900 MHz grade, timed by sign-off on the release layout
(run r25), keeps +185.3 ps of setup and +6.2 ps of hold.

Hold and mode ``shift`` do not depend on the core period, but the cells
that the setup repair swaps or upsizes at 1,000 ps shorten hold paths, so
hold is repaired after every setup repair (section "Clock tree and power",
which gives sign-off's worst hold). The flow's worst hold on run r24d is
+8.2 ps.

Forward loop. State 11's new metric is the largest of the twelve. The LLR's
share already sits on the eleven zero-run transitions (section "Trellis and
arithmetic"), whose subtract is short, so the loop is the compare and select
alone. Its worst path in run r20, from ``metric[32]`` to ``metric[119]`` of
lane 3, passes the stages of ``fwd_engine`` below.

.. list-table:: Worst forward-loop path at SS in run r20 (ps, late-derated)
   :header-rows: 1

   * - stage
     - RTL
     - cells on the path
     - delay
   * - clock to output
     - ``metric``
     - ``SDFHx1``
     - 70.7
   * - fan-out of the metric bit
     -
     - ``INVx1`` with 10 loads
     - 45.7
   * - first comparator depth
     - ``at_least`` within a group of four
     - ``AO32``, three ``OA332``, ``AO221``, ``OA21``, ``FA``
     - 282.5
   * - one-hot pick
     - ``pick``
     - ``OR3``, ``INVx1`` with 10 loads
     - 49.9
   * - group select
     - ``group_best``
     - ``AO32``, ``AO221``
     - 95.8
   * - second comparator depth
     - ``win01``, ``win02``, ``win12``
     - ``AO32``, ``OA332``, ``OA331``, two ``OA332``, ``AO21``, ``XOR2``
     - 288.9
   * - one-hot pick
     - ``winner``
     - ``INVx1``, ``AND3x2`` with 10 loads
     - 63.4
   * - final select
     - ``best``, into ``metric[11]``
     - ``AO332``
     - 46.0
   * - total
     -
     - 22 cells after the register
     - 942.8

The two comparator depths take 571 ps of the 872 ps of logic and wire. At
1,000 ps that must come down to 864 ps to close, and to 814 ps, 58 ps or 7%
less, to keep the margin. Synthesis and repair at 1,000 ps did this with the
engine unchanged. The worst loop path of run r24d, lane 6's ``metric[32]``
to ``metric[118]``, takes 846.4 ps over 23 cells, the register's clock to
output included.

Combiner. Its worst path in run r20, from ``one_best`` to ``difference`` of
lane 1, runs from the group register through the largest of the three forward
group maxima, its clamp at zero and the 12-bit subtract. It has 25 cells and
takes 914.0 ps, of which 96.7 ps is the register's clock to output. It is
feed-forward, so a pipeline register can split it. None was needed. On run
r24d its worst path starts at lane 1's ``zero_best`` and has 22 cells.

SRAM paths. Each metric SRAM reads on one cycle and writes on the next, so
each access is a path of one period, wiring included. The macro's own minimum
period is 157 ps in its Liberty. Its 218 ps clock to output and 50 ps setup
are taken 10% higher, because its view is typical only (section "Memories").

.. list-table:: Worst setup slack of the SRAM paths at SS, flow (ps)
   :header-rows: 1

   * - path
     - at 1,111 ps (run r20)
     - at 1,000 ps (run r24d)
   * - metric store, read
     - +898.3
     - +790.4
   * - metric store, write
     - +575.7
     - +478.3
   * - stager's SRAM
     - +613.8
     - +494.1

Both directions keep many times the margin, so the lead stays as the
clock-tree stage builds it.

Ports. The specification's limits hold each port budget as a minimum of the
external delay in the constraints, so the budgets stay absolute and the
block's own share shrinks with the period.

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1

   * - interface
     - external delay
     - inside the block at 1,000 ps
     - at 1,111 ps
   * - LLR input, ``llr_ready`` too
     - 445 ps
     - 555 ps from the pin to the first register or clock gate, and from
       the last register to ``llr_ready``
     - 666 ps
   * - extrinsic output, ``ext_ready`` too
     - 555 ps
     - 445 ps from the last register to the pin, and from ``ext_ready`` to the
       first register or clock gate
     - 556 ps
   * - APB, on ``apb_clk`` at 5.0 ns
     - 2.0 ns
     - 3.0 ns on each side
     - 3.0 ns
   * - scan ports
     - 20% of the period
     - 800 ps
     - 889 ps

The worst port path runs from ``llr_valid`` through the stager's ready logic
(section "Dataflow, ordering and links") to its ``ready`` register, not
through a single register at the pin. In run r20 it had 12 cells and
395.4 ps of data, and its register clocked 55.7 ps before the mean arrival
that the budget counts from, which would have left +51.0 ps at 1,000 ps. On
run r24b it had 17 cells, eight of them the search for the lowest free
slot, and kept +41.3 ps in sign-off. Commit
3aecb5e computes the next ``ready`` from two terms of registers alone, any
free slot and at least two free slots, and lets the take choose between them
last. On run r24d the path has eight gates behind the port buffer and two
hold buffers, and it is the worst of ``core_clk`` in both timers (under
"Path classes" above). A port path that ends at a clock gate's enable has
less time than one that ends at a register, because the gate's clock comes
ahead of its registers and its enable setup is about twice a flip-flop's.
Such a path, ``ext_ready`` into the output register's gate, was sign-off's
worst on run r24a (+33.1 ps), and these paths are timed as port paths with
the rest.

Stream rate. Each load keeps its positions a cycle in both grades. Two passes
of a 3.2 Gb/s stream are 6.4 G positions a second, which at 900 MHz is 7.11
positions a cycle. At 1.0 GHz the same 7.11 a cycle are 7.11 G positions a
second, or two passes of a 3.56 Gb/s stream (3.2 Gb/s x 1.0/0.9, or 4.0 GS/s x
3.2/3.6). One pass is 3.56 positions a cycle in both grades. Eight lanes give
7.88 a cycle (section "Budgets"), 10.8% over two passes in both grades.

Power. The targets are standard-cell power at TT from the testbench runs, at
zero delay, which is the method by which release 1.1 set its ceilings (section
"Clock tree and power"). Dynamic power scales with the clock, so the ceilings
in milliwatts scale by 1.0/0.9 and the shares stay as they are.

.. list-table:: Power targets
   :header-rows: 1

   * - figure
     - 900 MHz grade
     - 1.0 GHz grade
     - derivation
   * - two passes
     - at most 26.8 mW
     - at most 29.8 mW
     - 10% below release 1.0's 29.743 mW (26.77 mW, rounded up), then
       26.8 mW x 1.0/0.9 = 29.78 mW
   * - one pass
     - at most 57.1% of two passes
     - at most 57.1% of two passes
     - the specification's bar is 60%
   * - idle, clocks running
     - at most 2.585 mW
     - at most 2.87 mW
     - 2.585 mW x 1.0/0.9 = 2.872 mW, which is 9.6% of 29.8 mW, against the
       specification's bar of 15%
   * - static IR drop
     - at most 3% per rail, each SRAM at 6 mW
     - the same
     - the specification's

Leakage does not scale with the clock, so a layout's power at 900 MHz is 0.9
of its dynamic power at 1.0 GHz plus its leakage. With run r20's leakage of
0.091 mW the 900 MHz ceilings allow at most about 29.77 mW and 2.86 mW at
1.0 GHz, so the 1.0 GHz ceilings never bind on their own. Both grades are
therefore measured on the one layout, each at its own clock and against its
own ceilings (``make power POWER_GRADE=1000`` and ``make power
POWER_GRADE=900``), and both are held to the specification's bars as well,
idle at most 15% and one pass at most 60% of two passes.

Release 1.3 measured 25.740 mW at two passes, 14.272 mW (55.4%) at one pass
and 1.641 mW idle at 900 MHz (run r20). Scaled by 1.0/0.9 these come to
about 28.6, 15.9 and 1.82 mW at 1.0 GHz, so the two-pass ceiling left about
1.2 mW for the closure below. Static IR drop was 2.15% on VDD in run r20.
The SRAMs stay at 6 mW each, and the cells' power may rise to the 29.8 mW
ceiling, 1.158 times run r20's, so the drop stays under 2.15% x 1.158 =
2.49%. ``make ir`` on run r24c's placement gave 2.16% on VDD and 1.66% on
VSS.

Closure. The measures below are allowed, cheapest first. Each keeps the
reference model bit-exact, and a change of latency at a port goes into the
interface document.

.. list-table::
   :header-rows: 1

   * - measure
     - what it gives
     - what it may not do
   * - synthesis and repair at 1,000 ps
     - The flow's constraints carry 1,000 ps, so synthesis builds faster
       comparators where run r20's netlist, made for 1,111 ps, did not need
       them, and the repair works to the 50 ps margin. Synthesis alone
       brought the forward loop to +40.1 ps (run r24a), and the repair took
       it over the margin (run r24d). Gates with one net on
       several pins, on which the flow's timer adds a delay (under "Path
       classes" above), were not kept out of synthesis.
     - change a register, a clock gate or the function
   * - placement
     - Each lane's forward engine, its 120 state registers and their compare
       logic, could be placed compactly above its channel. The loop's wires
       add only 4 ps, but their capacitance slows the cells. The flow's
       larger extraction alone cost 7 to 10 ps on lane 3's path, so
       compaction is worth at most about 10 ps. It was not needed.
     - move a macro, a pin or the outline, or exceed the placer's density
   * - SLVT on the loop's cells
     - At SS the SLVT cells of the loop path take 0.80 to 0.82 of the LVT
       delay, and an SLVT ``SDFHx1`` takes 52 to 54 ps to QN against 67 to 68
       ps (the kit's Liberty). That is about 150 to 180 ps on the forward loop
       and about 110 ps on the combiner's LVT cells. The cost is switching
       power as well as leakage (section "Clock tree and power"). On the
       forward loops alone, about 5,000 cells, the switching part comes to
       about 0.2 to 0.9 mW at 1.0 GHz beside 0.07 mW of leakage, which takes
       20 to 80% of the 1.2 mW left, and it grows with every cell swapped in
       the backward loops and the combiners. No loop was therefore swapped
       as a whole. The repair took SLVT where a path needed it, 1,127 cells
       or 1.79% (run r24d), against 1.1% in run r20.
     - exceed the specification's limit of 32% of cells, or change the spare
       cells, which stay LVT
   * - RTL
     - Feed-forward logic (combiner, gather, stager) may take a pipeline
       register or be restructured. The stager's ready logic was
       restructured (commit 3aecb5e, under "Ports" above). In the combiner, a
       register between the group maxima and the subtract would split the
       25-cell path and add one cycle to a lane's latency, which stays
       within the 1,200 cycles that the interface promises. The forward and
       backward engines stay at one trellis position a cycle, but their loop
       logic may be restructured. The forward engine could compare all
       twelve metrics in all 66 pairs at once and select with one twelve-way
       one-hot AND-OR, one comparator depth in place of two, in about 600 to
       650 ps in place of 943 ps. The forward spread bound of 469 (section
       "Trellis and arithmetic") keeps the wrap-around compare a total order,
       so any order of comparison gives the same maximum. That change costs
       45 comparators a lane, about 7,200 cells, which at an activity of 0.4
       with the lanes busy 90% of cycles draw about 1.5 mW at 1.0 GHz. That
       is more than the 1.2 mW left, so the forward loop has no fallback
       within the two-pass ceiling. Release 1.5 did not need one.
     - add a register, clock gating or data isolation inside a loop, or change
       a loop's function
   * - clock tree
     - nothing for the loop
     - spend skew on a loop whose registers all feed each other. State 11's
       register is one of the twelve that it compares, so a later capture
       clock delays its own launch by as much and its path to itself gains
       nothing. The tree's own skew stays within 20 ps.

Release 1.5 closed with synthesis and repair at 1,000 ps and the change to
the stager's ready logic (run r24d). Every class keeps the 50 ps margin in
both timers, and no placement constraint, clock skew, loop change or
pipeline register was spent.

Verification
------------

The reference model (``model/sed_model.py``) defines the decoding rule bit
for bit. Its check holds it to a max-log decoder in unbounded integers, with
minus infinity for unreachable states, on blocks of six kinds: random values,
all +31, all -31, long runs of both extremes so that the metrics wrap many
times, mostly -31 with random values between, and small values. It also
checks the spread bounds of section "Trellis and arithmetic" at every
position. ``make model`` runs it.

The self-checking testbench drives the ports and checks every output value
against the decoding rule, and every register and response against the
interface document. It has exactly these runs.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``+test=sustained``
     - input offered in every cycle and ``ext_ready`` high, for at least 32
       blocks after the first eight have left
     - prints ``FIGURE positions_per_cycle``, which must be at least 7.8
   * - ``+test=workload``
     - two passes (7.11 positions a cycle)
     - every value, and the activity for the two-pass power figure
   * - ``+test=onepass``
     - one pass (about 3.6 positions a cycle)
     - every value, and the activity for the one-pass power figure
   * - ``+test=idle``
     - two blocks, then 4,000 cycles with no input and both clocks running,
       then one more block
     - ``STATUS`` shows the block idle, the activity of the idle window gives
       the idle power figure, and the last block decodes
   * - ``+test=directed``
     - the directed blocks that the model writes to ``tests/cases`` (all +31,
       all -31, long runs of both, zero runs of eleven and twelve, the code
       -32, forward metrics across +512 and -512), each alone after idle,
       then back to back, then with the output stalling
     - every value, and the last beat within 1,200 cycles
   * - ``+test=stalls +seed=1``
     - random ``ext_ready``, so that stalls fall in every phase of the
       metric store's read and write pair, then three rounds of
       ``ext_ready`` held low while 40 blocks are offered, released at once,
       at random and only while input waits
     - every value; ``llr_ready`` falls only at a block boundary, after 24
       blocks, and every block leaves exactly once
   * - ``+test=framing``
     - blocks with ``llr_last`` early, late and missing, between valid blocks
     - ``FRAME_ERRORS`` and ``BLOCKS_IN``, and only valid blocks decoded
   * - ``+test=drain``
     - short bursts with idle gaps longer than a lane's gate takes to close,
       a stream that ends, and 40 blocks on lane 0 each completing one cycle
       later in its period than the last
     - every block leaves within the stated latency, and throughput recovers
       after each gap
   * - ``+test=apb``
     - every register, unused addresses, writes to read-only registers,
       ``CLEAR`` while counting, ``ENABLE`` within a block, ``STATUS`` while
       a block's last beats wait at the output, and bursts of transfers with
       no idle cycle between them, with the core idle and with blocks flowing
     - values and responses, and the cycle in which ``apb_ready`` rises,
       counted from each transfer's setup phase
   * - ``+test=resets +seed=2``
     - each reset alone and both together, at the minimum length, in
       mid-traffic and in each cycle of an APB transfer's crossing, with an
       access in the first cycle after each reset ends, then each again in
       test mode
     - no transfer after a reset takes effect, the first block after a core
       reset decoded, responses as specified
   * - ``+test=random +seed=3``
     - random blocks, gaps in ``llr_valid``, ``ext_ready`` and APB traffic
     - every value and every counter

The sign-off command runs these on the RTL and on the netlists, the latter
also from three random start states and from all ones. It also judges
coverage and mutants, equivalence, clock-domain crossings, timing in both
modes at SS and FF, the layout, the power grid and IR drop, DRC and LVS.

The project's own scripts cover the rest: a scan shift simulation through
every chain, a short four-state simulation in which no control output is
unknown after reset, and the targets that the sign-off command does not
measure (the SLVT share, the share of flip-flops behind a gate, the two power
ratios, and the utilization with the floorplan's other settings). Each of
these is shown to fail once on a bad input, and a check that cannot run
fails.

Two rules act only inside the block, so the testbench, which sees the ports
alone, cannot hold the design to them. A white-box check on the RTL holds
every grant at the stager's SRAM port to the round-robin order and every
read request to the ten-cycle wait of section "Memories", holds
the chip enable of all nine macros low from the fifth ``core_clk`` edge of
each core reset until it ends, and requires the gather's busy flag in the
cycle after every beat that it offers. That flag is part of ``STATUS.BUSY``
but never shows there, because a lane stays busy until its beats have left
the port. It runs about 100,000 cycles with sixteen
core resets in mid-traffic and fails unless every lane has won a contested
grant and some reset came after all nine memories were written. Its
companion target runs it on copies of the RTL with the round-robin turn of
one lane lost, with a metric store's enable set by reset and with the
gather's busy flag stuck low, and requires it to fail on each.

.. list-table::
   :header-rows: 1

   * - item
     - make target
   * - reference model and its check
     - ``make model``
   * - testbench, eleven runs on the RTL
     - ``scripts/sim.sh``, and sign-off's bench
   * - SLVT share, gated share, utilization
     - ``make check-slvt``, ``make check-gating``, ``make check-utilization``
   * - scan shift through every chain
     - ``make scan-shift``
   * - four-state reset check, RTL and netlist
     - ``make four-state``
   * - stager port order and wait, macros in a core reset, decoding
       through an APB reset, five seeds, RTL only
     - ``make port-rules``, and ``make port-rules-mutants`` on faulty copies
   * - the flow's constraint check, which stops the floorplan and placement
       stages on any finding of ``check_setup``, on constraints without the
       output delays of ``llr_ready``
     - ``make constraints-fault``
   * - hand-off timing models against the block's own timing
     - ``make views``
   * - standard-cell power of the three loads and their ratios
     - ``make power``
   * - enables of the stager's and gather's own clock gates, which must
       preserve every hold
     - ``make formal``

The runs and their figures are recorded in ``runs/``.
