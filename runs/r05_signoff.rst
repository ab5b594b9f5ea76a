Whole sign-off after the shift and grid fixes
=============================================

Run ``r05_signoff`` was a whole ``signoff run signoff/sed.toml --record`` on
a clean checkout of commit 3bffa3d, with the database rebuilt from that
commit (``make gds``). Verdict: SIGNOFF PASS, 27 checks passed. The run's
checkout had no locked limits beside it, so its lock check printed N/A; the
lock is compared by CI's run of the same commit (``make ci``), where it
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (before)
     - r05 (after)
   * - setup slack, func, SS / FF
     - +123.6 / +323.5 ps
     - +109.5 / +325.2 ps
   * - hold slack, func, SS / FF
     - +14.5 / +7.8 ps
     - +16.4 / +11.1 ps
   * - hold slack, shift, SS / FF
     - -124.1 / -81.9 ps
     - +16.4 / +11.1 ps
   * - DRC markers beyond a stock block's
     - 995
     - 0
   * - static IR drop
     - 1.74%
     - 2.14%
   * - placed cells
     - 64,258
     - 65,254
   * - clock skew, latency at SS, port skew
     - 40, 360, 23 ps
     - 52, 381, 32 ps
   * - mutants caught, control mutants
     - 90%, 100%
     - 86.7%, 100%
   * - lines, branches covered
     - 100%, 99.5%
     - 99.3%, 99.0%

The changes between the runs:

- Shift constraints. ``core_rst_n`` launched on one clock into the other
  domain's registers now keeps a one-period bound with its hold cut, in the
  constraints that both the flow and sign-off read, so the flow repairs
  what sign-off times. Excepted endpoints rose from 292 to 3,666.
- Power grid. The M5 to M8 via stacks are limited to 8 rows of cuts, which
  keeps the M6 pads within 0.64 um and every V7 cut enclosed by M7. Fewer
  cuts raised the IR drop by 0.4 points, worst at the stager's SRAM.
- Hold margins of 10 ps on estimated wires and 8 ps on extracted ones.
- Scan insertion moves the 90 inferred clock gates onto ``scan_en``; the own
  scan shift check now passes on all 16 chains.
- The bench is the committed one. The back-to-back APB check that failed
  on both netlists in r04 was an addition to the bench that had not been
  committed, and is not in this run. Gatesim passed on both netlists from
  every start.
- Mutants: 26 of 30 caught (86.7%, the bar is 26), and all 20 control
  mutants. The survivors named by the run are an inverted reset value of a
  metric store's access enable (``rtl/metric_store.sv``), the gather's busy
  flag stuck at 0 (``rtl/gather.sv``) and one bit of the stager's read
  requests stuck at 0 in its round-robin order (``rtl/stager.sv``). They
  still need better tests.

The DRC deck samples 144 of the 720 windows of 10 um; the rest of the die
was not checked by it. The ``utilisation_pct`` figure (97.6%) divides by the
rows' area, as in r04.

The own checks ran on the same database: ``make checks`` (SLVT 0.89%, 95.3%
of flip-flops gated and none on a lane root gate alone, 51.97% at the
floorplan, scan shift through all 16 chains, four-state clean on the RTL and
the netlist) and ``make power``::

   PASS power: two passes 27.800 mW, one pass 15.850 mW (57.0%, limit 60%),
   idle 2.519 mW (9.1%, limit 15%); standard cells at TT, parasitics extracted

The power figures come from zero-delay netlist simulation, so glitches are
not counted, and the SRAMs' share is left out of the ratios. The one-pass
margin is thin: 57.0% against 60%.
