First synthesis and the lane count
==================================

Run ``r01_synth`` synthesized the whole RTL at SS (0.63 V, 100 C) for
1,111 ps with LVT first and SLVT allowed (``make synth``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 53,220, of which 17,313 flip-flops, 436 clock gates (346 from the RTL, 90 inferred) and 9 SRAMs
   * - area
     - 33,579 um2, of which 24,767 um2 of SRAMs
   * - SLVT share
     - 1.2% of cells
   * - flip-flops behind a gate
     - 95.3%
   * - setup slack, synthesis wire estimate
     - +2.1 ps, from ``u_stager.beat_count[0]`` to a lane's read address

The plan expected about 50,000 synthesized cells with eight lanes. The
stager came out at about 11,000 cells against 5,000 planned, mostly its
per-lane read-ahead buffers of 60 LLRs (2,880 flip-flops), which keep a
running forward pass fed across the wait for the single SRAM port. A ninth
lane would add about 5,000 cells and a tenth SRAM, moving the count further
from the planned size, so ``LANES`` stays at 8.

The estimate in the plan is corrected to about 53,000 synthesized cells and
17,300 flip-flops.
