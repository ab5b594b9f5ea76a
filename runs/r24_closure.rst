Closure of the 1.0 GHz grade
============================

Runs ``r24a`` to ``r24c`` lay out release 1.4's function (revision 2, folded
into ``rtl/`` by commit bef6be6) afresh at a core period of 1,000 ps, from
synthesis on, in the frozen outline. Each run is ``make synth`` and ``make
final`` at 8 threads, then ``make final-reports``, ``make paths`` and
``signoff run signoff/sed.toml --only timing`` with an ``--out`` of its own.
A whole flow took about 90 s after a synthesis of about 4 minutes.

Before any change, the path classes of release 1.3's layout (run r20, at
1,111 ps) were read against the shorter period. Every class loses the 111 ps
by which the period shrinks, so the forward loop (+103.0 ps) and the combiner
(+116.8 ps) were expected at about -8 and +6 ps. The plan asks for at least
5% of the period, 50 ps, at SS (plan, section "Speed grades").

r24a: synthesis at 1,000 ps
---------------------------

Commit 00462d1, with the flow as it was for release 1.3. Synthesis at the new
period already shortened the loop (53,392 cells, 1,254 of them SLVT, against
487 at 1,111 ps), and the routed layout met timing at the first try, though
not the 50 ps margin.

::

   forward loop                 960       0     40.1    20   894.8     5.6  cell u_lane[4].u_forward.metric[111]$_DFF_P_/QN 93.0
   combiner                    2408       0     36.4    23   887.8    22.6  cell u_lane[0].u_combiner.zero_best[12]$_DFF_P_/QN 72.3
   data ports                   157       0     47.5  6/2h   153.7   726.8  input delay and skew 726.8

Sign-off's worst setup path was ``ext_ready`` into the enable of
``u_gather.u_out_gate`` (+33.1 ps), whose clock gate sits 173 ps ahead of
the mean arrival that the port budget counts from. Two hold buffers of about
33 ps each stood on the port's net ahead of its fan-out of seven.

Cause and fix. The loop and combiner paths were 20 to 23 cells of logic with
under 23 ps of skew, so neither the tree nor placement could help them, and
the flow's repair stopped at 0 ps. ``setup_margin`` became 50 ps (commit
dc4fe5d), so that the repair sizes and swaps cells up to the plan's margin.

r24b: repair to 50 ps
---------------------

::

   forward loop                 960       0     59.0    17   875.4     6.1  cell u_lane[1].u_forward.metric[22]$_DFF_P_/QN 95.0
   combiner                    2408       0     70.6    23   854.7    20.9  cell u_lane[1].u_combiner.zero_best[12]$_DFF_P_/QN 75.7
   data ports                   157       0     53.3    17   385.1   509.6  input delay and skew 509.6

The flow now met the margin on every class, but sign-off gave +41.3 ps on
``llr_valid`` to ``u_stager.ready``. That path ran through 17 cells, eight of
them a chain of ``AND2x4`` cells of the lowest-free-slot search, which
``take_first`` gated before the OR over the next free slots.

Cause and fix. ``ready`` needs only whether a slot stays free, not which.
Commit 3aecb5e computes it from two register-only terms, any free slot and at
least two free slots, with ``take_first`` choosing between them last. The old
and new ``stager`` were proved equal by a sequential equivalence check in
Yosys (``equiv_make``, ``equiv_simple -seq 1``, ``equiv_induct``: 12,187 of
12,187 points proved). The same check on a copy that used any free slot in
both arms left one point unproven and exited 1.

r24c: the stager's ready path
-----------------------------

Commit dc4fe5d. ``final.def`` has SHA-256 fe43a9b47a8f472f...; 62,391 cells
without taps and fill, 1.8% of them SLVT; the router left no violation.

.. list-table:: Worst setup slack at SS by class, flow's final report (ps)
   :header-rows: 1

   * - class
     - r20 at 1,111 ps
     - r24a
     - r24b
     - r24c
   * - forward loop
     - +103.0
     - +40.1
     - +59.0
     - +79.7
   * - combiner
     - +116.8
     - +36.4
     - +70.6
     - +67.3
   * - backward loop
     - +156.7
     - +116.7
     - +148.4
     - +129.3
   * - data ports
     - +162.0
     - +47.5
     - +53.3
     - +78.9
   * - stager, other
     - +228.9
     - +104.8
     - +141.5
     - +160.3
   * - gather
     - +250.8
     - +136.5
     - +167.8
     - +188.4
   * - clock gate enables
     - +234.0
     - +157.3
     - +192.7
     - +171.8

.. list-table:: Sign-off's timing group (``--only timing``)
   :header-rows: 1

   * - run
     - setup at SS
     - worst setup path
     - hold
     - SLVT
   * - r24a
     - +33.1 ps
     - ``ext_ready`` to ``u_gather.u_out_gate``
     - +7.3 ps
     - 1.9%
   * - r24b
     - +41.3 ps
     - ``llr_valid`` to ``u_stager.ready``
     - +6.7 ps
     - 3.5%
   * - r24c
     - +78.4 ps
     - ``llr_valid`` to ``u_stager.ready``
     - +6.2 ps
     - 1.8%

On r24c the next setup paths in sign-off are lane 2's combiner (+79.3 ps)
and lane 7's forward loop (+86.3 ps). Hold at FF is +6.2 ps in sign-off
(lane 3's combiner to lane 1's link register) and +8.1 ps in the flow. All
8 timing checks passed in each run, and the SRAM clock leads of the flow's
clock report came out between 56.7 and 77.6 ps at FF. ``make ir`` on r24c's placement gave 2.16%
on VDD.

r24d: spare clusters after the improved placement
-------------------------------------------------

``make checks`` on r24c failed ``check-spares reach``: two registers were
beyond the 30 um reach, the worst ``u_regs.event_seen[4]`` at 33.13 um from
c47. Its place at global placement, where the clusters were planned, was
21.9 um from c47. It then moved 33 um in ``improve_placement``, within the
placement stage and before any later stage.

::

   FAIL check-spares reach: 2 beyond reach, worst 33.13 um from u_regs.event_seen\[4\]$_DFF_P_ to c47, limit 30 um, 17773 registers and clock gates

Cause and fix. The clusters were planned on positions that the placement
had not yet settled. Commit dab2220 plans and inserts them after
``improve_placement`` and legalizes them with one more detailed placement.
r24d gave 74 clusters (4 for reach) and a worst reach of 21.22 um, and every
own check passed. Sign-off's timing group gave +72.1 ps setup and +7.1 ps
hold.

r24e: release 1.4's pins
------------------------

The LEF of r24d had 199 of its 243 signal pins in other places than release
1.4's, and in another order along each edge, because the pin placer places
them from the netlist's connections. Release 1.3 had moved its pins the same
way against release 1.2. Commit 08cc235 places every pin where release 1.4's
LEF has it (``flow/pins_release_1_4.txt``), and the pins of 3_pins read back
equal to that list.

r24e is the release layout: ``final.def`` SHA-256 eae04e764894f0e6...,
62,574 cells without taps and fill, 2.75% SLVT, 72 spare clusters with a
worst reach of 21.37 um, router clean. ``make checks`` and ``make
check-floorplan`` (70 of 70) passed.

.. list-table:: r24e against r24d
   :header-rows: 1

   * - figure
     - r24d
     - r24e
   * - flow's final report, worst setup
     - +62.9 ps
     - +61.8 ps
   * - forward loop / combiner / data ports (flow)
     - +87.8 / +72.1 / +75.5 ps
     - +75.0 / +61.8 / +74.4 ps
   * - sign-off setup at SS / hold
     - +72.1 / +7.1 ps
     - +74.3 / +6.2 ps
   * - cells / SLVT
     - 62,851 / 1.79%
     - 62,574 / 2.75%

Not tried, and why
------------------

No RTL change went into the forward or backward engines. The all-pairs
compare of the loop was left out, since the loop met the margin without it
and its comparators would cost about 1.5 mW against 1.2 mW of headroom (design
review, row G4). No placement constraint or clock skew was spent on the
loops. Gates with one net on several inputs (run r22_correlation) were not kept
out of synthesis, since both timers met the margin with them.

These runs timed the layouts and ran the own checks. Power, the views and
the whole sign-off of r24e are run r25 (``runs/r25_signoff.rst``).
