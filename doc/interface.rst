Interface of the sed block
==========================

The block ``sed`` decodes the read channel's rate-511/512 enumerative
run-length code. It takes blocks of 512 six-bit LLRs from the detector on the
LLR input stream, and returns 512 six-bit extrinsic values for each block to
the LDPC decoder on the extrinsic output stream. Software reaches a few
control, status and counter registers over APB. This document gives all that
is seen at the ports and registers. The decoding rule itself is given in the
plan (section "Trellis and arithmetic"), and the reference model in
``model/sed_model.py`` is bit-exact with the RTL.

Ports
-----

Every port is timed to its own clock. ``core_rst_n`` and ``apb_rst_n`` are
asynchronous inputs, synchronized inside.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.0 GHz, or 900 MHz in the 900 MHz grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core domain reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - north
     - APB clock, 200 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - north
     - APB domain reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``apb_clk``
     - north
     - APB3 select, access phase and direction
   * - ``apb_addr``
     - in
     - 12
     - ``apb_clk``
     - north
     - byte address, bits 1 and 0 ignored
   * - ``apb_wdata``
     - in
     - 32
     - ``apb_clk``
     - north
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``apb_clk``
     - north
     - read data, valid while ``apb_ready`` is high on a read
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - ``apb_clk``
     - north
     - transfer done, and its error response
   * - ``llr_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - an LLR beat is offered
   * - ``llr_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - the beat is taken at this edge if ``llr_valid`` is high
   * - ``llr_data``
     - in
     - 48
     - ``core_clk``
     - west
     - eight LLRs, element e in bits 6e+5 to 6e
   * - ``llr_tag``
     - in
     - 8
     - ``core_clk``
     - west
     - block tag, read on the first beat of a block
   * - ``llr_last``
     - in
     - 1
     - ``core_clk``
     - west
     - last beat of a block
   * - ``ext_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - an extrinsic beat is offered
   * - ``ext_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - the LDPC decoder takes the beat at this edge
   * - ``ext_data``
     - out
     - 48
     - ``core_clk``
     - east
     - eight extrinsic values, element e in bits 6e+5 to 6e
   * - ``ext_tag``
     - out
     - 8
     - ``core_clk``
     - east
     - tag of the block that the beat belongs to
   * - ``ext_index``
     - out
     - 6
     - ``core_clk``
     - east
     - word index of the beat within its block, 63 down to 0
   * - ``ext_last``
     - out
     - 1
     - ``core_clk``
     - east
     - last beat of a block (index 0)
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - west
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``core_clk``, ``apb_clk`` (chain 15)
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``core_clk``, ``apb_clk`` (chain 15)
     - east
     - scan chain outputs; tied low in the RTL, connected by scan insertion

Both streams follow the usual valid and ready rule: a beat moves at a rising
edge of ``core_clk`` at which valid and ready are both high. Once the block
raises ``ext_valid`` it holds ``ext_valid``, ``ext_data``, ``ext_tag``,
``ext_index`` and ``ext_last`` until the beat moves. The detector is expected
to do the same on the input, but the block does not depend on it. Neither
ready depends on the valid of the same cycle, and in functional mode no
combinational path runs between any two ports.

LLR values
----------

Values are two's complement. A positive LLR favours a coded 1, and the
extrinsic output uses the same sign. The specified input range is -31 to +31.
The code -32 is taken as -31. Every output lies in 0 to +31. A 1 may follow
any state, so turning a 0 of the best path into a 1 always leaves a valid
path, and the a-posteriori difference is never below the input LLR.

LLR input
---------

A block is 64 beats. Beat b carries positions 8b to 8b+7, position 8b+e in
element e. ``llr_tag`` is read from the first beat of a block and ignored on
the others.

Framing is checked on ``llr_last`` alone:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``llr_last`` on beat 63 and on no earlier beat
     - the block is valid, is decoded, and counts in ``BLOCKS_IN``
   * - ``llr_last`` on beat j, j below 63
     - the j+1 beats are discarded and count once in ``FRAME_ERRORS``; the next beat starts a block
   * - beat 63 without ``llr_last``
     - the block is discarded, and every later beat up to and including the next one with ``llr_last`` is discarded too; this counts once in ``FRAME_ERRORS``, as beat 63 is taken, and the beat after that starts a block

After a core reset the first beat taken starts a block. A detector that keeps
running through a core reset of the decoder therefore loses the blocks held
and the block that it is in when the reset takes effect: the remainder of
that block ends early with its ``llr_last`` and is discarded, and the next
block is decoded.

``llr_ready`` is low while the core domain is in reset and in the cycle
after it, and at a block boundary while the control register's ``ENABLE`` is 0 or no block store is
free in the input stager. Within a block it stays high outside reset. A valid
block is decoded once all of its beats are in. Each block goes to the
lowest-numbered lane that can start it at its next period boundary (the plan,
section "Lane pipeline").

Extrinsic output
----------------

Each valid input block gives 64 output beats with its tag. Within a block the
beats come in the order ``ext_index`` 63, 62, ... 0, and ``ext_last`` is high
on index 0 only. Element e of the beat with index i is the extrinsic value of
position 8i+e. Beats of different blocks can interleave, and the order in
which blocks start and end at the output is free: the tag tells them apart.
A block is held from its first input beat until its last output beat moves,
and at most 32 blocks (four a lane) are held at once.
The block holds a beat while ``ext_ready`` is low, and keeps decoding until
its output stores are full.

When ``ext_ready`` is held high and no lane is busy, the last beat of a block
leaves at most 1,200 cycles after its first input beat was taken, if its 64
beats are taken in consecutive cycles. With the
input offered at every cycle and ``ext_ready`` held high, the block sustains
at least 7.8 positions per cycle (eight lanes of 512 positions in 520
cycles give 7.88).

Registers
---------

Registers are 32 bits wide and word aligned at the byte addresses below.
All of them live in the core domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x05ED0802
     - bits 31 to 16 0x05ED, bits 15 to 8 the lane count (8), bits 7 to 0 the revision (2; 1 in releases 1.0 to 1.3)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``ENABLE``; bit 1 ``CLEAR``, which clears every counter when written as 1 and reads as 0; other bits read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 ``ENABLED``, the enable in force; bit 1 ``BUSY``, a block, whole or in part, or an input beat is held anywhere in the block; bits 16+n ``LANE_BUSY`` of lane n
   * - 0x010
     - ``BLOCKS_IN``
     - RO
     - 0
     - valid blocks taken in
   * - 0x014
     - ``BLOCKS_OUT``
     - RO
     - 0
     - blocks whose last beat (``ext_last``) has moved
   * - 0x018
     - ``FRAME_ERRORS``
     - RO
     - 0
     - blocks discarded by framing
   * - 0x01C
     - ``INPUT_STALLS``
     - RO
     - 0
     - cycles with ``llr_valid`` high and ``llr_ready`` low
   * - 0x020
     - ``OUTPUT_STALLS``
     - RO
     - 0
     - cycles with ``ext_valid`` high and ``ext_ready`` low

Counters count up by one in each cycle or event. ``BLOCKS_IN``,
``BLOCKS_OUT`` and ``FRAME_ERRORS`` wrap from 0xFFFFFFFF to 0, since
software takes differences between reads, and at the full rate
``BLOCKS_IN`` wraps only after about 280 s at 1.0 GHz (310 s at 900 MHz). ``INPUT_STALLS`` and
``OUTPUT_STALLS`` saturate at 0xFFFFFFFF and hold there until a clear. They
count ``core_clk`` cycles and would wrap every 4.29 s at 1.0 GHz (4.77 s
at 900 MHz), so
software that reads them less often would lose whole multiples of 2^32
without any sign of it. Revision 1 (releases 1.0 to 1.3) wraps these two
counters as well; revision 2 (releases 1.4 and 1.5) saturates them. A clear and a
count in the same cycle leave the counter at 0 in both revisions. A read returns
the value at the core-side access, which lies between the start and the end
of the APB transfer.

``ENABLE`` takes effect at the next input block boundary: a block that has
started is taken whole, and no block starts while the enable in force is 0.
``ENABLED`` shows the enable in force.

A write to a read-only register has no effect and ends without error. A
transfer to any other address returns ``apb_slverr`` high, reads as 0 and has
no effect.

APB transfers
-------------

The bridge is an APB3 slave. Each transfer begins with its setup phase, one
cycle with ``apb_sel`` high and ``apb_enable`` low, and ends in the first
access-phase cycle with ``apb_ready`` high. In back-to-back transfers
``apb_sel`` stays high, and the setup phase of a transfer is the cycle after
the last cycle of the transfer before it. The bridge serves one transfer at a
time in the order the master issues them. ``apb_rdata`` is 0 outside a read's
last cycle.

The table counts ``apb_clk`` cycles from a transfer's setup phase, which is
cycle 0. Section "Resets" gives the cycles in which the bridge sees the core
in reset.

.. list-table::
   :header-rows: 1

   * - transfer
     - ``apb_ready``
   * - every transfer
     - low in cycle 0
   * - the bridge sees the core out of reset from cycle 0 to the end of the
       transfer
     - low in cycles 1 to 3, and high in one cycle from 4 to 12, so the access
       phase takes 4 to 12 cycles
   * - the bridge sees the core in reset in some cycle from cycle 0 on
     - can rise from cycle 1 on, and the transfer ends with ``apb_slverr``

A transfer that the core serves crosses into the core domain and back by a
four-phase handshake. The bridge starts the handshake in cycle 0 at the
earliest, and only after the acknowledge of the transfer before it has
fallen, so a back-to-back transfer can end later than a lone one but not
before cycle 4. The bridge does not read ``apb_enable`` and relies on the
master to keep to APB3, in which every cycle of a transfer after its setup
phase belongs to its access phase.

Resets
------

Each reset pin is synchronized by two flip-flops of its own domain, for both
assertion and release, so the reset acts at clock edges only. The clocks must
run while a reset is asserted; ``apb_clk`` may stop between transfers while
both reset pins are high. In test mode (``test_mode`` high) the pins
drive the resets directly: a reset takes effect as its pin falls and ends as
it rises, and the ports that a reset holds low (``llr_ready``, ``ext_valid``,
``apb_ready``) follow the pin without a clock edge. ``test_mode`` may change
only while both reset pins have been high for at least two cycles of each
clock. Apart from the resets, the block decodes in test mode with
``scan_en`` low as it does in functional mode.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - takes effect
     - what it does
   * - ``core_rst_n``
     - 40 ns (40 ``core_clk`` cycles at 1.0 GHz, 36 at 900 MHz, and 8 ``apb_clk`` cycles)
     - at the second ``core_clk`` edge after the pin falls, and at the second ``apb_clk`` edge in the bridge
     - drops every block held in the core domain, returns the registers and counters to their reset values, and holds ``llr_ready`` and ``ext_valid`` low
   * - ``apb_rst_n``
     - 40 ns (8 ``apb_clk`` cycles)
     - at the second ``apb_clk`` edge after the pin falls
     - returns the bridge to idle and holds ``apb_ready`` low; decoding goes on undisturbed

Beats taken in the two cycles between the fall of ``core_rst_n`` and the reset
taking effect belong to the block that is dropped. Each reset ends at the
second edge of its clock after its pin rises. ``ext_valid`` can rise from
the next cycle on, and ``llr_ready`` from the one after, and an APB transfer that started during the
reset goes ahead once ``apb_ready`` may rise.

A core reset alone, as seen over APB:

- While the bridge sees the core in reset, every transfer ends with
  ``apb_slverr`` and has no effect.
- A transfer that is waiting for the core when the bridge sees the reset ends
  with ``apb_slverr``. A write may have taken effect before the reset, which
  then clears it; either way no effect survives.
- The bridge sees the reset released two ``apb_clk`` edges after the pin
  rises, and from then on transfers behave normally.

An APB reset alone: a write in flight when the reset takes effect may or may
not reach its register, and the response is lost. The core domain goes on
decoding. After the reset the bridge starts a new transfer only once the core
side has finished the old one. A transfer that the master still holds when
the reset ends is then served as a new one.

Test mode
---------

In scan shift (``test_mode`` and ``scan_en`` high) both clocks run at 100 MHz,
every clock gate passes the clock, and no SRAM is written. Chains 0 to 14 hold
the core domain's flip-flops and chain 15 the APB domain's. ASAP7's scan flop
has an inverting output, so a chain inverts at each stage; the chain lengths
and inversion counts are listed by the scan insertion step.
