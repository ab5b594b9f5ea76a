Release 1.4: metal-only ECO from spare cells
============================================

Run ``r22_eco`` builds release 1.4 as a metal-only ECO (``eco/stall_saturate``)
on release 1.3's routed layout, rebuilt from commit 41b1a3d's RTL and flow
(``final.def`` SHA-256 1169b2c1cbdc..., checked by ``make start``). The
change is the interface's revision 2 (interface, section "Registers"):
``INPUT_STALLS`` and ``OUTPUT_STALLS`` saturate at 0xFFFFFFFF, and ``ID``
reads 0x05ED0802. ``make eco ECO=stall_saturate`` took 25 s on 8 threads
after the copy's synthesis, and wrote ``9_eco.def`` with SHA-256
cc5685e8fc55... twice in a row.

The patch
---------

``rtl.patch`` changes ``sed_regs`` in a copy: the gate of each stall counter
opens on ``event_seen[i] && !saturated || clear``, where ``saturated`` is
``low_full && &high``. ``low_full`` is set exactly while the low half is all
ones, so this is the count at 0xFFFFFFFF, and ``make eco-formal`` proves it
with the counter property below. The same patch sets the bench's ID value.

The logic patch is written by hand on release 1.3's netlist
(``eco/stall_saturate/gates.txt``) rather than copied from the new
synthesis. Each counter's gate enable is ``NAND2(event_n, run)``, where
``run`` is low on a clear or reset. Its first input becomes
``event_n | saturated = OAI21(carry_n, high15_n, INV(event_n))``, with
``carry_n`` the incrementer's existing OR chain into ``high[15]`` (low when
``low_full`` and ``high[14:0]`` are all ones) and ``high15_n`` the register's
inverted output. For the ID, the existing net ``_056388_`` is low exactly at
address 0, where the read value's bit 0 is 1 and bit 1 is 0, so bit 0 takes
``AND2(old, _056388_)`` and bit 1 ``XNOR2(old, _056388_)``. The nets were
found by their signatures over biased random words and are not trusted on
that: equivalence proves the result.

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - spare
     - cluster
     - from its anchor
   * - ``input_stall_event``
     - INV of ``event_seen[3]``'s QN
     - ``spare_c69_INVx1_0``
     - c69
     - 2.2 um
   * - ``input_stall_open``
     - OAI21 into ``_063010_/A``
     - ``spare_c71_OAI21x1_0``
     - c71
     - 8.9 um
   * - ``output_stall_event``
     - INV of ``event_seen[4]``'s QN
     - ``spare_c70_INVx1_1``
     - c70
     - 2.4 um
   * - ``output_stall_open``
     - OAI21 into ``_063006_/A``
     - ``spare_c70_OAI21x1_0``
     - c70
     - 11.8 um
   * - ``id_bit0``
     - AND2 into ``response_rdata[0]/D``
     - ``spare_c71_AND2x2_1``
     - c71
     - 2.4 um
   * - ``id_bit1``
     - XNOR2 into ``response_rdata[1]/D``
     - ``spare_c71_XNOR2x1_0``
     - c71
     - 3.7 um

No gate was left without function, no kind needed a rewrite and no constant
was needed, so those three paths of stage ``8_map`` did not run in this ECO
and were not tried on another patch.

Routing
-------

Stage ``9_route`` read ``8_map.def`` into a scratch session, turned the
66,054 nets that keep their wiring into special nets with their shapes as
special wires, and routed the 18 changed nets on M2 to M6 in 6 s with no
violation (264 um of wire, 330 vias). ``9_eco`` spliced their entries into
the patched DEF; the via definitions of both files were equal.

.. list-table::
   :header-rows: 1

   * - nets rerouted
     - why
   * - ``stall_saturate_input_stall_event``, ``_open``, ``output_stall_event``, ``_open``, ``id_bit0``, ``id_bit1``
     - new outputs of the taken spares
   * - ``_016903_``, ``_016899_``, ``_056393_``, ``_056396_``
     - lost a pin to the patch and gained a spare's input
   * - ``_056947_``, ``_016068_``, ``_056585_``, ``_015940_``, ``_056388_``
     - gained a spare's input
   * - ``spare_c69_low``, ``spare_c70_low``, ``spare_c71_low``
     - tie nets whose spares were cut off

``signoff run eco/stall_saturate/signoff.toml --only frozen`` counted the
same 18 nets::

   PASS  frozen       24 of 24 items passed, 160 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 18
   note: layer/M2: frozen.except allows 18 changes ... (M1 to M6, V1 to V5)

The first try listed the route's layers under ``layers``, which the check
reads as layers held unchanged, and failed on the route itself. The table
now holds M1 to M9 and V1 to V8 with the 18 nets excepted, so every other
wire, via and fill shape is proved unchanged, and M7 to M9 have no change at
all.

Timing and checks
-----------------

Through the patch (stage ``9_eco``, every pin of a changed net): setup at SS
+328.9 ps, hold +14.4 ps at FF (``u_regs.event_seen[3]/SI``, a scan path
through a rerouted net). ``make paths`` on the ECO layout gives the
design's worst paths, unchanged from release 1.3: setup at SS +103.0 ps in
the forward loop, hold at FF in ``func`` +8.1 ps (gather), clock gate
enables +234.0 ps setup and +49.5 ps hold, registers and bridge +404.5 ps
and +16.6 ps.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of ``9_eco.v`` with the patched copy (``make equivalence``)
     - EQUIVALENT, exit 0
   * - ``make eco-formal``
     - 4 passed: three gate-enable proofs and ``PASS counters``; fault ``stall_counter_wraps`` gives ``FAIL counters: assertions failed: g_counter[4].counter_holds``
   * - ``make check-spares`` with ``CHECK_SPARES_TAKEN``
     - 12 PASS lines; ``6 taken (AND2x2 1, OAI21x1 2, XNOR2x1 1, INVx1 2) in c69, c70, c71, 1308 of 1314 spare gates free, used up: c70 OAI21x1, c71 OAI21x1, c71 XNOR2x1``
   * - ``make views`` from the ECO layout
     - 9 passed; LEF and Liberty committed in ``eco/stall_saturate/views``

The counter property checks the RTL with each counter's gate taken as the
enable of its registers: a clear leaves 0, a stall counter at all ones holds,
and otherwise the count goes up by its event, for all five counters.
Saturation cannot be reached in simulation (2^32 cycles), and the k-induction
proof does not reach it either: a wrapping copy fails in the induction step,
not by a trace from reset.

.. image:: r22_eco_zoom.png
   :alt: the register block with the six taken spares ringed red, the four cells whose pins moved in magenta and the 18 rerouted nets in yellow

Sign-off
--------

``signoff run eco/stall_saturate/signoff.toml`` (26 min 48 s, largest
process 14.8 GB) passed every check but ``record``, which failed because
``runs/signoff.csv`` had no rows for the ECO's name. The run again with
``--record`` (26 min 8 s) wrote them::

   PASS  equiv        6 of 6 items passed, 189 s
   PASS  rtl          6 of 6 items passed, 370 s
   PASS  frozen       24 of 24 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 516 s
   PASS  slack        36 of 36 items passed, 746 s
   PASS  drc          3 of 3 items passed, 1080 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       17 of 17 items passed, 84 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sed-stall_saturate: 31 passed; not applicable: antenna, levels, record

Setup at SS is +120.1 ps and at FF +324.1 ps, hold +11.0 ps at SS and
+6.4 ps at FF in both modes, IR drop 2.15% and sign-off power 94.90 mW, as
on release 1.3. Mutants caught 28 of 30 and 18 of 20 control; the new
control survivor inverts ``&high`` in ``OUTPUT_STALLS``' saturation, which
the bench cannot reach and ``make eco-formal`` fails (``counter_holds``).
DRC ran on the default draw alone.

The own checks on the ECO layout with the copy's RTL (``make checks`` with
the ECO's folders and ``CHECK_SPARES_TAKEN``) passed: SLVT 1.12%, gated
98.04%, scan-shift 16 chains, four-state on RTL and netlist, port-rules and
crossing-hold on 12 seeds. ``make power`` gave 25.740, 14.272 (55.4%) and
1.641 mW, and ``POWER_DELAYS=1`` 30.460, 16.848 (55.3%) and 1.641 mW, with
no output sample differing in the replay; all equal release 1.3's. The two power runs of this record took the bench's loads from
``tb/`` (ID 0x05ED0801) rather than from the copy; the power windows do not
read ``ID``. ``make signoff`` now passes the copy's bench.
