First whole sign-off
====================

Run ``r04_signoff`` was the first whole ``signoff run signoff/sed.toml`` on
the routed block (database of ``r03`` trial 5). Verdict: SIGNOFF FAIL, with
25 checks passed and these failing::

   gatesim  synth/test=apb, final/test=apb: a burst of 14 transfers had 1 idle cycles
   drc      rule/M6.W.2: 895 markers; rule/V7.M7.EN.1: 100 markers (sampled windows)
   slack    hold/shift/SS -0.124 ns, core_rst_n to u_lane[5].credits[0]; 453 of 37371 endpoints
            output_hold/shift/SS -0.033 ns, core_rst_n to ext_valid
   record   runs/signoff.csv has no row for sed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +123.6 / +268.3 / +323.5 ps
   * - hold slack, func, SS / TT / FF
     - +14.5 / +13.2 / +7.8 ps
   * - hold slack, shift, SS / TT / FF
     - -124.1 / -95.6 / -81.9 ps
   * - clock skew, latency, slew
     - 40 ps, 360 ps at SS, 25 ps at TT
   * - placed cells
     - 64,258 (52,904 logic cells synthesized)
   * - power at TT, workload
     - 97.0 mW, of which 74.1 mW in the SRAMs
   * - static IR drop
     - 1.74% (12.2 mV)
   * - mutants, coverage
     - 90% caught (control 100%), lines 100%, branches 99.5%
   * - router violations, LVS
     - 0, clean

Causes and fixes:

- Shift hold. The flow's constraints cut cross-clock paths through
  ``scan_en``, ``test_mode`` and ``core_rst_n``, but sign-off's shift mode
  timed ``core_rst_n`` against both clocks, so the flow never repaired the
  paths that sign-off then found. The shift constraints are being brought in
  line with the flow's.
- Grid DRC. The power grid's M5 to M8 via stacks drew M6 landing pads
  1.536 um tall (M6 allows 0.64 um) and left the last V7 cut without M7 end
  enclosure.
- The apb run failed on both netlists, from every start, on a check of
  back-to-back APB transfers that was an uncommitted addition to the bench
  at the time of the run. The bench check of the same run, on the RTL,
  passed.
- Scan shift (own check, not part of the command) failed on 10 of 16 chains,
  because the 90 clock gates that synthesis inferred had their test enable
  tied low. Scan insertion now moves them onto ``scan_en``.

The ``utilisation_pct`` figure of this run, 97.4%, divides by the rows'
area (349.3 x 107.5 um), because the rows stop above the macro row. The
plan's utilization counts the whole core (349.3 x 193.9 um) and reads 54.0%
on the routed block (``make check-utilization`` judges it at the
floorplan, 52.0%).
