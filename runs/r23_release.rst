Release 1.4
===========

Run ``r23_release`` judged release 1.4, the metal-only ECO
``eco/stall_saturate`` on release 1.3's layout, in fresh clones with an
empty ``build/`` and the locked limits beside them, at 8 threads, in three
attempts, and ran five seeded DRC draws on the ECO layout in the checkout.

First attempt, commit 5d36ab3
-----------------------------

``make signoff`` rebuilt release 1.3's layout, checked its hash, built the
ECO and its views and ran ``signoff run eco/stall_saturate/signoff.toml``,
which gave SIGNOFF FAIL after 30 minutes on one item::

   ERROR faults       16 of 17 items passed, 67 s
           error model_underived: the command fails without the fault: VIEWS_COMPARE=model ... flow/views_compare.tcl > build/views/timing.log ...

The fault entry ``model_underived`` of the ECO's configuration was copied
from release 1.3's and wrote and compared its models in ``build/views``. In
the checkout that folder held release 1.3's views, so run r22 passed it; a
fresh clone builds views only in ``build/eco/stall_saturate/views``, and the
fault's clean command failed there. Commit 943325c points the entry at the
ECO's own views. With it, ``signoff run --only faults`` in that clone passed
17 of 17, ``model_underived`` printing ``FAIL model_timing`` as its fault
asks.

Second attempt, commit 943325c
------------------------------

- ``make signoff`` (37 minutes) passed every part. Release 1.3's rebuilt
  ``final.def`` had its released SHA-256 (1169b2c1cbdc...), and the ECO's
  ``9_eco.def`` had r22's (cc5685e8fc55...), so every figure of r22 stands.
  The sign-off gave SIGNOFF PASS, 32 checks, with frozen 24 of 24, faults 17
  of 17 and the record check (21 figures within 2% of
  ``runs/signoff.csv``). ``make eco-formal``, the own checks on the ECO
  layout and ``make power`` passed, the power figures equal to r22's. The
  rebuilt LEF and both models equal the committed copies in
  ``eco/stall_saturate/views``.
- ``signoff run eco/stall_saturate/signoff.toml --release`` (48 minutes)
  then gave SIGNOFF PASS, 32 checks, with all 18 fault entries, the
  release-only ``idle_toggle`` among them. ``signoff/pending`` then held no
  row for the configuration's name, ``sed-stall_saturate``; the row on DRC
  windows was named for ``sed`` alone.

Excerpt of the second attempt's release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  frozen       24 of 24 items passed, 354 s
   PASS  slack        36 of 36 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  drc          3 of 3 items passed, 969 s
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       18 of 18 items passed, 1509 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sed-stall_saturate: 32 passed; not applicable: antenna, levels

The own checks after ``make signoff``, on ``9_eco.odb``::

   PASS counters: a clear leaves 0, INPUT_STALLS and OUTPUT_STALLS hold at all ones, and every count otherwise follows its event (sed_regs, k-induction at depth 3)
   PASS check-slvt: 1.12% SLVT, 694 of 61965 standard cells in 9_eco.odb, limit 32%
   PASS check-gating: 98.04% of flip-flops behind a clock gate, 16974 of 17313 in 9_eco.odb, limit 85%
   PASS check-spares taken: 6 taken (AND2x2 1, OAI21x1 2, XNOR2x1 1, INVx1 2) in c69, c70, c71, 1308 of 1314 spare gates free
   PASS check-spares reach: worst 21.20 um from u_stager.block_in$_SDFF_PP0_ to c48, limit 30 um, 17773 registers and clock gates
   PASS scan-shift: 16 chains of up to 1170 flops each passed 256 bits
   PASS four-state netlist: no control output unknown from 40 ns to 1308 ns, after both resets of 40 ns
   PASS port-rules: 5 seeds (1 2 3 4 5) passed (6 s)
   PASS crossing-hold: 12 seeds (1 2 3 4 5 6 7 8 9 10 11 12) passed (14 s)
   PASS power: two passes 25.740 mW, one pass 14.272 mW (55.4%, limit 60%), idle 1.641 mW (6.4%, limit 15%)

Its four surviving mutants are those of r22: 3 and 28 of the draw of 30,
103 and 112 of the control draw (README, open items).

Third attempt, commit 653c109
-----------------------------

Commit 5489819 adds ``make eco-windows`` and the focus list of ``make
drc-windows`` (below), and 653c109 the ``tool:`` row
``sed-stall_saturate:drc:windows`` to ``signoff/pending``; the ECO's
configuration is named ``sed-stall_saturate``, and the row for ``sed`` had
not covered it. Nothing that make builds changed.

- ``make signoff`` (39 minutes) passed every part again, with both DEFs,
  the LEF and the models equal to the second attempt's. Sign-off gave
  SIGNOFF PASS, 32 checks, and noted at drc: ``nothing fails under the
  pending row sed-stall_saturate:drc:windows in signoff 1.6d: remove the row
  if its fault is mended``.
- ``signoff run eco/stall_saturate/signoff.toml --release`` first gave
  SIGNOFF FAIL after 47 minutes: 7 of the 18 fault entries could not run,
  since the disk filled while sign-off copied the project for them
  (``No space left on device`` in the copy and in the faults' database
  writes). Every other check passed. The five DRC draws of 1.7 GB each
  (below) had been written to the same disk since the second attempt.
  Older draw and scratch folders were removed, which freed 20 GB, and the
  same command ran again (50 minutes): SIGNOFF PASS, 32 checks, all 18
  fault entries, with the note ``nothing fails under the pending row
  sed-stall_saturate:drc:windows in signoff 1.6d``. Free space on the disk
  fell from 38 to 22 GB during that run.

Release 1.4 is commit 653c109. CI passed on it in a fresh clone with an
empty ``HOME`` in 11 minutes.

DRC draws over the ECO
----------------------

Sign-off's DRC checks 144 of the die's 720 windows of 10 um a draw, and r22
and the second attempt ran the default draw, which held one of the 13
windows that the ECO's 18 rerouted nets and 6 taken spares touch (``make
eco-windows``). Since the draw rests on the layout's density, which the ECO
barely changes, the seeds whose draws on release 1.3 held those windows
were run on the ECO layout in the checkout (``signoff run
eco/stall_saturate/signoff.toml --only drc --seed N -j 4``, seeds 3, 5, 9,
12 and 13). Each passed with no marker. ``make drc-windows`` with
``DRC_FOCUS`` set to the ECO's windows read their clips::

   draw       windows  new  union
   default        144  144    144
   3              144   73    217
   5              144   44    261
   9              144   20    281
   12             144   20    301
   13             144   14    315

   union: 315 of 720 windows covered (43.8%)
   focus: 9 of 13 windows of build/eco/stall_saturate/checks/eco_windows.txt covered
     14,15: draws 3; _016903_
     15,15: not covered; _016903_
     15,16: draws 12; _016899_ _016903_ spare_c69_INVx1_0 spare_c69_low stall_saturate_input_stall_event
     15,17: not covered; stall_saturate_input_stall_event
     15,18: not covered; stall_saturate_input_stall_event
     16,16: draws 9; _016899_
     16,18: draws 5 9 12; _016068_ _056388_ _056393_ _056396_ _056947_ spare_c71_OAI21x1_0 ...
     16,19: draws 3 5; _015940_ stall_saturate_id_bit0 stall_saturate_id_bit1
     17,16: draws 13; _016899_
     17,17: draws 5; _015940_ _016899_ _056585_ spare_c70_INVx1_1 spare_c70_OAI21x1_0 ...
     17,18: draws 5 9; _015940_ _016068_ _056388_ _056393_ _056585_ _056947_ spare_c71_AND2x2_1 ...
     17,19: draws default 9 12 13; _015940_
     18,17: not covered; spare_c70_low

Each seed drew on the ECO layout the windows that it drew on release 1.3 where
the ECO's windows are concerned. The four windows left out lie in no draw of
30 on either release, so no seed can be chosen for them. Outside the 18 nets,
the frozen check holds every shape to release 1.3's, whose 24 clean draws
covered 459 of 720 windows. The ``tool:`` row ``sed-stall_saturate:drc:windows``
in ``signoff/pending`` gives these figures.
