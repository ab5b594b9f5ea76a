Run r27: the flow's constraint check without exemptions
======================================================

Run ``r27_constraint_check`` (2026-12-25, commit a0aebc0, 8 threads for
the flow, 4 for the probes) covers the change to ``check_constraints`` in
``flow/common.tcl``, which the floorplan and placement stages call. The
layout does not change.

The old check on a bad input
----------------------------

The old check dropped from ``check_setup``'s findings every endpoint in the
fanout of ``core_rst_n`` and ``apb_rst_n``. Under ``sed_flow.sdc``
``test_mode`` is free, so through the test-mode arm of each reset
synchronizer that fanout held 1,713 endpoints, among them the ports
``llr_ready``, ``ext_valid``, ``apb_ready``, ``apb_slverr`` and
``apb_rdata``. The floorplan stage of commit b0471f0 (the old script), run
on a copy of the flow's constraints without the two ``set_output_delay``
lines of ``llr_ready``, ended with exit 0, though its report held::

   Warning: There is 1 output port missing set_output_delay.
     llr_ready

What the timer finds on the real constraints
--------------------------------------------

``check_setup -verbose`` was run raw, with nothing excused, on this netlist
and ``sed_flow.sdc``:

- on ``1_floorplan.odb`` with the floorplan stage's flags (``-no_input_delay
  -no_output_delay -multiple_clock -no_clock -loops -generated_clocks``): no
  finding;
- on ``4_place.odb`` with every check: no finding.

Nothing needs excusing, so the new check excuses nothing: every ``Warning:``
line is a finding, with or without items, and stops the stage. The timer's
own bracketed messages go to the log; any other line stops the stage as
unparsed. The floorplan stage's report still holds twelve ``STA-3294``
messages: the scan swap replaces the reset synchronizers' first stages and
the register handshake's registers within that session, so their
``set_max_delay`` and hold exceptions are dropped there. The floorplan
stage times no path, and each later stage reads the constraints afresh,
where any warning stops it (``read_timing_setup``).

The new check on the bad input
------------------------------

``make constraints-fault`` runs the floorplan stage on the same bad copy
and requires it to stop on a finding that names the port. It passed::

   Error: floorplan.tcl, 140 check_setup: 1 faults, first: There is 1 output port missing set_output_delay. llr_ready (see build/constraints-fault/flow/reports/floorplan_check_setup.rpt)
   PASS constraints-fault: the floorplan stage stopped on the missing output delay of llr_ready

``make ci`` runs it on every landing.

The layout is unchanged
-----------------------

Each stage was run with the old scripts and then again with the new ones,
from the same synthesized netlist; the DEFs are equal (SHA-256):

.. list-table::
   :header-rows: 1

   * - stage
     - SHA-256 of the DEF, old and new scripts
   * - ``1_floorplan``
     - c9c45d53aafedb4a...
   * - ``2_grid``
     - 8214e0e99462f738...
   * - ``3_pins``
     - 85e355e89561fc12...
   * - ``4_place``
     - 2fa9913dcdffe57c...

The flow then ran on to the routed layout with the new scripts, and
``final.def`` equals release 1.5's (eae04e764894f0e6..., runs r25 and
r26). Sign-off was not run again: the constraints, the netlist and the
layout are those of release 1.5.

CI
--

``.ci/run`` passed on commit a0aebc0 in a fresh clone with an empty
``HOME`` (12 minutes, 8 threads); its ``make constraints-fault`` step
printed the two lines above.
