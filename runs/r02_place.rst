First placement and global route
================================

Run ``r02_place`` took the netlist of ``r01_synth`` through floorplan,
power grid, pins, scan swap, global placement, scan stitching, detailed
placement and a first global route (``make groute``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 349.3 x 193.9 um (die 353.6 x 198.2 um)
   * - utilization
     - 52.0% at the floorplan, 52.3% placed
   * - cells placed
     - 54,487 (taps not counted)
   * - worst setup slack at SS
     - -118.6 ps (TNS -132.8 ps)
   * - global-route overflow
     - 0 edges, 0 over the macros
   * - use over the macros
     - M5 21.9%, M6 7.3%, M7 16.9%

All three failing paths started at ``test_mode``::

   test_mode -> reset bypass mux -> ext_valid      -118.6 ps
   test_mode -> stager register                     -11.2 ps
   test_mode -> llr_ready                            -3.0 ps

The flow's constraints leave ``test_mode`` free so that shift paths get hold
repair, so its path through the reset bypass was timed as a functional
path. ``test_mode`` is a static control that changes only when the tester
sets up a mode, so the flow's constraints now cut it with a written reason.
Between registers the worst slack was +58.6 ps, and from registers and data
ports +5.4 ps. The congestion map showed the escape climbing over each
macro's pin edge, as the plan expects, with no overflow.

Not checked in this run: hold, detailed routability, and IR drop beyond the
flow's own estimate (VDD 1.85%, VSS 1.40% without an activity file).

The congestion map of this global route is ``r02_congestion.png`` (routing
use by tile, drawn by ``flow/groute.tcl`` from the router's usage figures).
