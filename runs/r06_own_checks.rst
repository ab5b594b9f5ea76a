Own checks on bad inputs
========================

Each of the project's own checks was run once on a deliberately broken
input, to see it fail. The broken inputs were scratch copies under
``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``make model``
     - ``check_model.py --raw-sums``, a combiner that adds raw 10-bit residues
     - 10 of 12 blocks failed, for example "block 10 (sparse): position 2 gives 22, max-log gives 15"
   * - ``make check-floorplan``
     - a macro turned round and unfixed, ``llr_valid`` moved to the south edge, one scan input cut
     - "64 passed, 7 failed", naming the orientation, the fixed status, the order, the pin edge and the broken chain
   * - ``make check-slvt``
     - combinational cells swapped to SLVT
     - "FAIL check-slvt: 72.61% SLVT, 47291 of 65131"
   * - ``make check-gating``
     - lane flops moved onto the raw ``core_clk``; a forward engine on its lane's root gate
     - "FAIL ... 32.38% ... 11707 on an ungated clock"; "FAIL check-gating: 498 flip-flops on a lane's root gate alone"
   * - ``make check-utilization``
     - the routed database given as the floorplan
     - "FAIL check-utilization: 54.03%"
   * - ``make scan-shift``
     - one flop's scan enable tied low; one scan input cut
     - "FAIL scan-shift: 1 of 16 chains lost or changed bits"; "FAIL scan-trace: net net7703 leads to 0 scan inputs or ports"
   * - ``make four-state``
     - the D input of ``u_gather.out_valid`` cut
     - "FAIL four-state netlist: 5651 unknown control outputs"
   * - ``make power``
     - the idle activity replaced by the two-pass activity
     - "FAIL power: ... idle 27.750 mW (100.0%, limit 15%)"
   * - ``make views`` (its check)
     - a LEF with one M7 obstruction removed, one shifted by a track, one pin missing; an FF model copied from SS
     - each failed its item
   * - ``make equivalence``
     - a netlist with one gate changed
     - exit 2 after 10 minutes, no answer, with the changed register named; the target fails on any exit but 0

The scan shift check also failed on the real design before scan insertion
moved the inferred clock gates onto ``scan_en`` (10 of 16 chains), as
``r04_signoff.rst`` records.
