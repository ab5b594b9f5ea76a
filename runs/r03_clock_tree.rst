Clock tree and the SRAM clock lead
==================================

Runs ``r03`` built the clock tree, routed the block and read its timing, to
find a tree that gives each SRAM clock pin a lead of at least 45 ps at FF
over the flops that drive it (design review, R12) without delay chains.

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM clock pins
     - lead at FF
     - worst hold
     - what followed
   * - 1
     - sinks of the stock tree
     - none (latency 341 to 367 ps at SS on all sinks)
     - not read
     - take the SRAM pins off the tree
   * - 2
     - hung directly on tree taps
     - 12 to 46 ps
     - -257 ps; a 15 ps hold margin cost 11,700 buffers
     - give each SRAM its own buffer
   * - 3
     - own buffer each
     - 23 to 72 ps
     - -145 ps
     - the tree builder had moved the gates: hold them in place
   * - 4
     - own buffer, root gates beside the SRAMs and held
     - 64 to 116 ps
     - read-capture hold -55 to -65 ps at SS
     - bound the lead from above too
   * - 5
     - tap with the smallest lead of at least 55 ps
     - 51 to 67 ps (81 to 104 ps at SS)
     - +7.8 ps at FF after hold repair on extracted wires
     - kept

Trial 4 showed a second bound on the lead. The SRAM's view is typical only,
so its clock-to-output does not grow at SS while the lead does, and the
register that captures its read data loses hold. Each SRAM's buffer now hangs
on the tap whose lead at FF is the smallest at or above 55 ps.

Trial 5 also dropped the hold margin from 15 to 5 ps on estimated wires
(5,800 hold buffers instead of 11,400) and added a hold repair after
routing on extracted wires, because the first route read -0.8 ps after
extraction. Its timing sign-off showed 39 ports that met logic without a
buffer, so every such port now gets a buffer before the tree.

Kept result: core_clk latency 336 to 376 ps at SS with 40 ps of skew, clock
slew 25 ps at TT, port skew 22 ps against 55 ps allowed. About 8,400 hold
buffers remain, mostly on scan-in paths. Skew is bounded only by the tree
builder's default.
