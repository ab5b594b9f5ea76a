Integration of the sed block
============================

The block ``sed`` is hardened as one flat level in ASAP7 and is handed to chip
integration as a set of views of its routed layout. ``make views`` writes them
into ``build/views/`` from the released layout's database
(``build/flow/final``), which it brings up to date first, and reads each of them back before it finishes. Its sessions run
on ``VIEWS_THREADS`` threads (4 by default). What the block does at its ports and registers is
specified in the document "Interface of the sed block". The plan ("Plan of the
sed block") derives the floorplan, clocking and budgets that this document
restates for integration.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - file
     - contents
     - how it is made
   * - ``sed.gds``
     - layout of the block
     - a copy of ``build/flow/final.gds``, the routed DEF merged with the
       cells' GDS, in which the nine SRAMs are empty cells because the kit
       has no layout for ``fakeram7_256x256``
   * - ``sed.lef``
     - abstract with the outline, the signal and supply pins, and the
       obstructions of every routing layer
     - the router's abstract of the routed database, with the supply pins and
       obstructions rewritten as described below
   * - ``sed_ss.lib``, ``sed_ff.lib``
     - timing models of the functional mode, one cell ``sed`` in libraries
       ``sed_ss`` and ``sed_ff``, with the derates of the block's own timing
     - each in a session of its own with one corner's libraries, the
       extracted parasitics and the functional constraints without
       ``set_driving_cell``, then compared with the block's own timing and
       given a guard band (section "Timing models")
   * - ``sed.v``
     - netlist of the routed layout, without supply connections
     - written from the released database with the fill and tap cells left out
   * - ``sed.spef``
     - parasitics of every signal net
     - extracted from the routed wires with the kit's rules
       (``rcx_patterns.rules``), which are the only set the kit has, so the
       same file serves SS and FF
   * - ``sed.sdc``
     - constraints of the functional mode
     - written by the timer from the functional constraints on the routed
       layout, so the port budgets name their reference registers and no
       file outside the view is sourced
   * - ``sed_scan.txt``
     - the scan chains with their lengths, inversions, clock leaves and end
       flip-flops
     - a copy of the report of the chain order after the clock tree,
       ``build/flow/reports/scan_chains_ordered.txt``
   * - ``check.txt``
     - the hash of the routed DEF and the results of the checks below
     - ``make views``

The constraints for the views are copies of ``constraints/*.sdc`` in
``build/views/constraints/`` with every ``set_driving_cell`` removed. The
timing model counts a driving cell into every arc of the block, about 25 ps
on ASAP7, and the cell named there belongs to the slow library. ``sed.sdc``
is written from the same copies, because the chip's own drivers take that
place at the top level. It keeps the output load of 5 fF. The removed
driving cell is kept in ``build/views/constraints/port_drive.sdc`` for the
comparison of the models with the block.

The first line of ``sed.lef``, ``sed_ss.lib`` and ``sed_ff.lib`` is a comment
that names ``make views``. The three files hold no date or path. Two runs of
``make views`` on the database of sign-off run r09 gave equal files, and
the committed copies in ``views/`` equal those that run r12 rebuilt.

The netlist holds every logic cell, clock buffer and hold buffer of the
layout. Fill (``FILLER*``) and tap (``TAPCELL_ASAP7_75t_L``) cells are left
out. A netlist for LVS with supply connections is not among the views.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a new layout of release 1.4's function (revision 2) in the
same outline, closed with a core period of 1,000 ps for the 1.0 GHz grade.
The same layout serves the 900 MHz grade. Its functional constraints,
``constraints/sed_func_900.sdc``, differ from the 1.0 GHz ones only in the
core period. Every pin keeps release 1.4's position, layer and size
(``flow/pins_release_1_4.txt``), so a top level routed to release 1.4 meets
the new LEF's pins unchanged. The cells, the clock tree, the spare clusters
and the obstructions are new, so the LEF's obstructions, the netlist, the
parasitics and both timing models must be taken afresh. ``sed.sdc`` is
written from the 1.0 GHz constraints, and a chip at 900 MHz sets its own
clock period. The port budgets are absolute and equal in both grades.

Release 1.5 is commit 3e5ebbb. Its views were rebuilt by ``make signoff`` in
a fresh clone of that commit (run ``r26_release``), and their SHA-256 sums
are these. The routed DEF equals that of run r25, and the committed files in
``views/`` equal the rebuilt ones. The models compared with the block were
at most 0.00 ps more optimistic at 816 port checks of each corner.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``sed.lef``
     - 2fbe3ca0e46abd099f1d27a183ca395b8655f0fcd671de70cb4e205f483ce957
   * - ``sed_ss.lib``
     - 11d44ca5ec6bc30a09f5e673074f024be63a8f4d6071f6c4523691572bef4267
   * - ``sed_ff.lib``
     - 339ff5471bf8d8ee8dad95a59b18000ce765514093fc9dbf293229c27b8b701e
   * - ``sed.v``
     - 1a4f2996032be65f8c3cbbc0473597f7305202b2cdaa2d2a0dee36a9011484d6
   * - ``sed.spef``
     - 9d467bfc24ab8a1c477e1d17a7d1c354377ee17ccf26b25648befffb22a6cc42
   * - ``sed.sdc``
     - 111c159225718909b4071ff18c9c40415da19ec492fc0f118c25c9518484dc53
   * - routed DEF (not a view), ``final.def``
     - eae04e764894f0e680969c12aae1519b62a065f58fefebff16d6443e1386d7e3

Release 1.4
~~~~~~~~~~~

Release 1.4 is the metal-only ECO ``eco/stall_saturate`` on release 1.3's
layout (section "ECO procedure"; run ``r22_eco``). The stall counters
saturate and ``ID`` reads revision 2 (interface, section "Registers"). Six
spare cells of clusters c69 to c71 were wired in, and 18 nets were
rerouted on M2 to M6. Cells, places, fill, pins, ports, outline and clock
tree are release 1.3's, so the LEF's pins and outline, the pin order and the
floorplan hold. The views are written from the ECO layout, and LEF and
Liberty are committed in ``eco/stall_saturate/views``; ``views/`` keeps
release 1.3's. Release 1.4 is commit 653c109. Its views were rebuilt by
``make signoff`` in fresh clones of commits 943325c and 653c109 (run
``r23_release``), which first rebuilt release 1.3's DEF with its released
hash (1169b2c1cbdc...). The routed DEF, the LEF and both models below came
out equal to those of r22 and to the committed copies each time.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``sed.lef``
     - 481d3a373f50f61478c8273d8cb8256a1668bd1788dddeebc32ad9c8354eb40b
   * - ``sed_ss.lib``
     - 2f6808add0cda4be4ce4fa1f1fd5abe9566a2f26e8aebf651c9929c42e1d7924
   * - ``sed_ff.lib``
     - 4b12692efd7a430aac5a2d5ebd9daae68875e32c5adda06c363d998fb635f1a6
   * - routed DEF (not a view), ``9_eco.def``
     - cc5685e8fc55c35dd06be7a12e43f19eff1cb908de94f4e41b5547388240c2af

Release 1.3
~~~~~~~~~~~

Release 1.3 is a new layout of release 1.2's RTL in the same outline, with
the same ports on the same sides and layers, and 73 clusters of spare cells
among the logic. Its pin placer moved 199 of the 243 signal pins along their
edges and changed their order there, so a top level routed to release 1.2
had to route to release 1.3's LEF again (plan, "Spare cells"). The spares' outputs are open and their inputs
tied, so the views' ports and timing arcs are those of the function alone;
the netlist holds the spares, and the LEF's obstructions cover them. Its
views were rebuilt by ``make signoff`` in a fresh clone of commit 41b1a3d
(run ``r21_release``), and their SHA-256 sums are these. Every file but the
GDS equals that of run r20, and the committed files in ``views/`` equal the
rebuilt ones. The GDS records its write time, so each build gives it another
hash. The models compared with the block were at most 0.00 ps more
optimistic at 816 port checks of each corner.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``sed.gds``
     - 077cba21c14d7f3414d9f433cf964eff209b1fc570932310da8e69fb27081167
   * - ``sed.lef``
     - 2fbe3ca0e46abd099f1d27a183ca395b8655f0fcd671de70cb4e205f483ce957
   * - ``sed_ss.lib``
     - 8d2431148cdb43bd3db8f78b9d4c1160728cfd5b38b8e1ef295875359f3f9604
   * - ``sed_ff.lib``
     - 56a2a79f50936a36aa10113706abc7eed92c7e7d5907643dd702e07303c1a07a
   * - ``sed.v``
     - 7dc618425da3dd89b7962892d1f097a8dbec5189501782da57d391f8006e7baa
   * - ``sed.spef``
     - 19fbdc7cd32c25a440e86c4a572eff9be8300288b0f5157110e294c0de4fb937
   * - ``sed.sdc``
     - 2d98c024275b0a1149f6e38a4022a481b0366e0e9f5240ba83fbfb968abcb012
   * - ``sed_scan.txt``
     - 77e7af233c3376bec4e99f950325f752773604b403b3cb8b1bd0ecef0b448e2f
   * - routed DEF (not a view), ``final.def``
     - 1169b2c1cbdced59c1d5d3dd42b91c0c3c20ec98e87e7170d375c02a9091c70b

Release 1.2
~~~~~~~~~~~

Release 1.2 is an ECO on release 1.1's routed layout (section "ECO
procedure"), so its outline, pins, ports and clock tree are release 1.1's,
and its netlist differs by four cells added and one removed beside the
register block. Its views were rebuilt by ``make signoff`` in a fresh clone
of commit 1801e40 (run ``r19_release``), and their SHA-256 sums are these.
The LEF is release 1.1's. The timing models were written anew from the
ECO layout and differ from release 1.1's in table indices and values, and
the committed files in ``views/`` equal the rebuilt ones. The models compared with the block were at most
0.00 ps more optimistic at 816 port checks of each corner.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``sed.gds``
     - 0a052a6de3d209a4407e87f7a2ceda3ba0cd3fbd25f7a8980d17c9e3a68959d4
   * - ``sed.lef``
     - 8579508215d68c2d587ffc9f053844a9e505268bf473a4f6677fa8a66e2ef2f5
   * - ``sed_ss.lib``
     - 92d5fbb0e1dd8c1fd734950e7afd18254641038ad5d517992d7b78c331e4e856
   * - ``sed_ff.lib``
     - 1d777b663128b8a74e47f39a29e7acd05d919edb17a7c9d65490379ae3a1e670
   * - ``sed.v``
     - f197156fc2d7440006bbc7851e1b9b99fe8fb9824a7a2a94eb25326eb8631a1f
   * - ``sed.spef``
     - f4695a9d663303e1dabb2302f1ac50931ac59e941197888bee506bdb303c76b6
   * - ``sed.sdc``
     - 3fd0443a2d555f0750dd6b11e4e3edef955656edeef7fe6b2df0210de2796317
   * - ``sed_scan.txt``
     - e5bd4623d775e8a68bd415669758b7dbcf64365eaff7ae0c650a72d8a30efc99
   * - routed DEF (not a view), ``9_eco.def``
     - 16410b0bb3727b10643fb7b4329e784b35922f88a7017dc975575aa86a961fa0
   * - start DEF (not a view), release 1.1's ``final.def``
     - b81dd8e6d1ad45b37b82067701a8f00998d4a5b029c097ab37f475573345ec45

Release 1.1
~~~~~~~~~~~

Release 1.1 keeps release 1.0's outline, pins, ports and function, with a
clock tree of smaller buffers and clock gates for 472 more registers
(``runs/r14_power_recovery.rst``). Its views were rebuilt by ``make
signoff`` in fresh clones of commit 017c034 (run ``r15_signoff``) and of the
release commit 48d5c99 (run ``r16_release``), and their SHA-256 sums from
r16 are these. Every file but the GDS was equal in both runs. The GDS
records its write time in its library and structure headers, so each build
gives it another hash for the same layout (864 bytes of time stamps differ
between r15 and r16). The committed files in ``views/`` equal the rebuilt
ones. The guard bands of that run reach 7.8 ps of hold on
``llr_tag[6]`` at SS (6.8 ps at FF) and 0.7 ps elsewhere, and the models
compared with the block were at most 0.00 ps more optimistic at 816 port
checks of each corner. The tables of the sections below that name r12 are
release 1.0's.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``sed.gds``
     - 6ac288267698f9f5c98b913d9b1ae2490b5eaecef33b4ec4e89b7a59cd179936
   * - ``sed.lef``
     - 8579508215d68c2d587ffc9f053844a9e505268bf473a4f6677fa8a66e2ef2f5
   * - ``sed_ss.lib``
     - 9949f6ba167196757f8884850b53816806de8e37304478033f9e7591f3b64d8f
   * - ``sed_ff.lib``
     - 1d8df128705a0d97920d2572d6156b947cd02748ce3da2d778ee5892ef2d313d
   * - ``sed.v``
     - 895fd283d1a363d1a6aff0915b5181cf314f77000fed4fcefd52484736e6c6d7
   * - ``sed.spef``
     - 02be98687fde8794bef65c61281233fb94883f5925f91b140b83fbfcdbc9c76a
   * - ``sed.sdc``
     - 3fd0443a2d555f0750dd6b11e4e3edef955656edeef7fe6b2df0210de2796317
   * - ``sed_scan.txt``
     - e5bd4623d775e8a68bd415669758b7dbcf64365eaff7ae0c650a72d8a30efc99
   * - routed DEF (not a view)
     - b81dd8e6d1ad45b37b82067701a8f00998d4a5b029c097ab37f475573345ec45

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 1721f34. Its views were rebuilt by ``make signoff`` in
a fresh clone of that commit (run ``r13_release``), and their SHA-256 sums
are these. The GDS, netlist, parasitics and constraints are not committed,
so ``make views`` on that commit gives them again. The committed files in
``views/`` equal the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``sed.gds``
     - c5288d05d086dabd1a30187edc0e4424dc0354c2cccd955eaa6dfb312553242a
   * - ``sed.lef``
     - 5d6e1185afeb85653c4c11b64a078874b66601921660c84f9c46350117365de2
   * - ``sed_ss.lib``
     - fd779dd04ca98adee6c4d904c6a02d57d2639015381878704a0a112ae407ccc0
   * - ``sed_ff.lib``
     - 9f99edcc8389efd739f2af27e1010ef469b4ac42b674e86b4c24876eb7f2b409
   * - ``sed.v``
     - dc576a5d3874c59c86dd38c747c456cd4c502a3dc62ae165a5e09940ce6e4a09
   * - ``sed.spef``
     - d46965fd273f646d7cedead4c2c656a716dd3e0ce11c42ebc596c8a6b75abf0d
   * - ``sed.sdc``
     - 2d5e58b3b4864fbd3d2a43540298072f1d91247cca589ee1513f5dc41745c895
   * - ``sed_scan.txt``
     - 8134b9a703242b4a5f255008881ac0d37ced743b5dfe005b0f13530716f89c78
   * - routed DEF (not a view)
     - 7d6f7a883f30d6005bf47bcccc2328baca712a9bc0a1c2c0422af1ecca33e226

The models leave out the clock uncertainty, the port budgets, the ports'
driving cells and loads, and scan shift (section "Timing models"). Every
figure that involves an SRAM rests on the macro's typical-only view and is
an estimate: the timing of the paths into and out of the SRAMs in the
models and in sign-off, the static IR drop, which takes each SRAM at 6 mW,
and any power figure that includes the SRAMs.

Outline and pins
----------------

The block is 353.646 um wide and 198.18 um tall, as the abstract gives it,
with its origin at the lower left corner. It must be placed unrotated and
unmirrored (R0), with its origin at an x that is a multiple of 0.192 um and a
y that is a multiple of 0.048 um. The platform's M4 and M5 tracks then meet
the block's pins, and its M7 tracks meet the corridors that the block leaves
to the top level.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
     - span along the edge
   * - west
     - ``llr_*``, ``scan_en``, ``test_mode``, ``scan_in``
     - M4
     - 77
     - y from 88.4 to 197.4 um
   * - east
     - ``ext_*``, ``scan_out``
     - M4
     - 81
     - y from 135.2 to 152.8 um
   * - north
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n`` and the
       other ``apb_*`` ports
     - M5
     - 85
     - x from 88.5 to 265.2 um
   * - south
     - none
     -
     - 0
     -

Each pin is 24 nm wide and reaches 84 nm into the block. The obstructions
leave each pin free, with the layer's spacing around it, so a wire of the top
level can end on it from outside the block. Every other part of M1 to M6 is
obstructed over the whole outline.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the block's supply pins. Each consists of the block's
M9 straps, which run the full height and are the supply ports of the layout,
and its M8 straps, which run the full width. Every strap is 1.6 um wide, and
the straps of one net repeat every 10.8 um. As the abstract gives them, the
VSS straps start at 4.06 um and the VDD straps at 9.46 um from the origin, in
x on M9 and in y on M8. ``VDD`` has 32 straps on M9 and 18 on M8, and ``VSS``
has 33 and 18. The top level's grid joins them at the block's edges, on M9 at
the north and south edges and on M8 at the west and east edges. M8 and M9
carry no signals over the block.

The static IR drop of the block is limited to 3% per rail at TT (21 mV),
with each SRAM taken at 6 mW. That limit applies to this level alone. In the
chip the drop of the top level's grid down to the block's straps adds to the
block's own, so the chip's budget must leave the block its 3%. The closing
sign-off run r12 (check ``ir``) found 2.14% (15.0 mV), with the supplies fed
at the block's M9 straps. The SRAMs' power in that figure rests on an
assumed 6 mW each, so the figure is an estimate.

M7 track ownership
------------------

The top level owns one M7 track in three over the whole block for the read
path's buses. With the platform's M7 tracks at 0.016 um plus multiples of
0.064 um, the top level's tracks over the block lie at 0.016 um plus
multiples of 0.192 um from the block's origin, 1842 of them. The block
routes on the other two tracks of each three, and its power via stacks land
only on those. The layout itself carries an M7 blockage on each of the top
level's tracks.

In the abstract, M7 is obstructed everywhere except a corridor over each of
the top level's tracks, from the south edge to the north edge. A corridor is
96 nm wide, which is the track's 32 nm wire with the layer's 32 nm spacing
on either side. Each obstruction covers a pair of the block's tracks and is written
with ``DESIGNRULEWIDTH 0.032``. Without that statement a router takes the
96 nm obstruction for wide metal, asks for the wide spacing of 72 nm, and
finds no free track over the block. The obstructions of the other layers
carry their layer's minimum width in the same way, for the same reason at the
pins.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
   * - ``core_clk``
     - ``core_clk``, north
     - 1.000 ns (1.0 GHz), or 1.111 ns (900 MHz) in the 900 MHz grade
     - 10 ns
   * - ``apb_clk``
     - ``apb_clk``, north
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns

Both clocks have 35 ps of setup and 10 ps of hold uncertainty. Cells and
wires are derated by 5% early and late, and the SRAMs by 10%. Every port
budget below is an external delay that counts from the mean arrival of the
port's clock at the block's registers, not from the clock pin.
``sed.sdc`` names a register near that mean as each delay's reference pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, max
     - external delay, min
   * - ``llr_valid``, ``llr_data``, ``llr_tag``, ``llr_last`` in, ``llr_ready`` out
     - ``core_clk``
     - 445 ps
     - 0
   * - ``ext_valid``, ``ext_data``, ``ext_tag``, ``ext_index``, ``ext_last`` out, ``ext_ready`` in
     - ``core_clk``
     - 555 ps
     - 0
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata`` in, ``apb_rdata``, ``apb_ready``, ``apb_slverr`` out
     - ``apb_clk``
     - 2.0 ns
     - 0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 20% of the period
     - 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 20% of the period
     - 0
   * - ``scan_en``, ``test_mode``
     - both
     - 20% of each period
     - 0

The reset pins are asynchronous. Each is bounded by a maximum delay of one
``core_clk`` period from the pin to the first stage of its synchronizers,
with clock latency ignored and hold unchecked.

The top level's registers that face these ports must be clocked against the
block's insertion delay. The models give it as clock tree path arcs on
``core_clk`` and ``apb_clk``, and ``check.txt`` lists their range at both
corners (lines ``insertion_*``).

Timing models
-------------

The models describe the functional mode, with ``scan_en`` and ``test_mode``
held at 0. Scan shift has no model, and is timed at the top level on the
netlist with ``sed.spef`` and the block's shift constraints
(``constraints/sed_shift.sdc``).

Each model holds, at its corner, the setup and hold checks of every input
that reaches a register, an early and a late arc from the clock to every
output, the minimum period and pulse width of both clocks, and the
insertion delay from each clock pin to the registers as clock tree path
arcs. The early arcs are the timing groups with an ``sdf_cond``.

The checks and arcs include the derates of the block's constraints, which
are those of sign-off: 5% early and late on cells and wires, and 10% on the
SRAMs' delays and checks. The model writer applies them to the setup, hold
and clock checks but not to the arcs from a clock to an output. ``make
views`` therefore scales each of those arcs by the ratio of the block's
derated arrival at that output to its nominal one, for each edge and for
early and late apart. On the r12 layout that ratio is 1.05 late and 0.95
early at every output, because no path to an output passes an SRAM. The
clock tree path arcs stay nominal, because the chip balances its tree
against them.

The models leave out the clock uncertainty of the block's constraints
(35 ps for setup, 10 ps for hold). It stays with the chip's own constraints,
which must apply their uncertainty to the paths into and out of the block as
to any other path. The models also leave out the port budgets and the ports'
driving cell and load, which the chip's own drivers, wires and registers
replace. Because the block's derates are already in the models, the chip
should derate the block's instance by 1.0. Its own derates on top of the
models count the block's 5% twice, which is pessimistic.

Guard band
~~~~~~~~~~

An input pin of a model carries the whole capacitance of the block's wire
behind it, whereas in the block's own timing the wire's resistance shields
part of that capacitance from the driver. A driver at the top level
therefore sees a larger load on the model, and its signal arrives later than
in the block. That makes the model's hold check optimistic and its setup
check pessimistic. On the r12 layout, with the constraints' driving cell
(``BUFx2_ASAP7_75t_L``) at the port, the hold check of ``llr_tag[1]`` was
6.8 ps optimistic at SS before the guard band.

``make views`` therefore compares each model with the block before it hands
the model over, as described below, and moves every check and arc in which
the model is more optimistic than the block by that amount, rounded up to
0.1 ps. A check gets a larger setup or hold time, and an output a later late
arc or an earlier early arc. A guard band over 10 ps stops the views,
because the wires alone cannot account for it. The guard band is measured
with the constraints' driving cell. A weaker driver at the chip level, or a
long wire of its own ahead of the pin, gives a larger difference, and a
stronger driver a smaller one. The largest guard bands on the r12 layout
were these (``build/views/check/pads.txt`` lists every one).

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - SS
     - FF
   * - ``llr_tag``
     - hold
     - 6.8 ps
     - 6.1 ps
   * - ``scan_in[14:0]``
     - hold
     - 6.3 ps
     - 5.3 ps
   * - every other input
     - setup or hold
     - 1.0 ps at most
     - 0.5 ps at most
   * - every output
     - latest or earliest arrival
     - 0.7 ps at most
     - 0.4 ps at most

Comparison with the block
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` times every port at both corners twice. The block is timed on
the netlist ``sed.v`` with ``sed.spef`` and ``sed.sdc``, derates and
exceptions included, but without the port budgets and the clock uncertainty.
The model is timed in a wrapper that holds it as one cell, with the same
clocks and output loads. Every port gets an external delay of 0 against its
clock at the clock pin, so that an input's figures are its setup and hold
times at the pin and an output's figures are its latest and earliest arrival
after the clock edge. Both are timed once with ideal transitions at the
ports and once with the constraints' driving cell at every input, the clock
pins included. The reset pins, the clocks and the test controls have no
checks of their own and are not compared.

A model is more optimistic than the block at a port where its slack exceeds
the block's. ``make views`` fails when that exceeds 0.5 ps at any port,
check and corner, when the model lacks a check that the block has, or when
a port of the model belongs to no group of the comparison. It also fails
when the model has a check that the block lacks, because that points to a
fault of the comparison. The tolerance of 0.5 ps is the absolute difference
in a Liberty figure that the sign-off command accepts between a committed
view and the same view rebuilt, so a smaller difference cannot be told from a
rebuild. Its relative allowance of 1% is not used, because it would allow
7 ps on a 700 ps arc. The comparison writes its table to
``build/views/timing.txt`` and its result lines to ``check.txt``.

The table below gives the figures of ``make views`` on the routed database
of the closing sign-off run r12 (``final.def`` with SHA-256 7d6f7a883f30...), with the
constraints' driving cell at the ports. Each figure is that of the worst
port of its group. The last column is the largest amount by which the model
was more optimistic than the block at any port of the group, at either
corner and either transition, where a negative value means that it never
was.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS block
     - SS model
     - FF block
     - FF model
     - most optimistic
   * - ``llr_valid``, ``llr_data``, ``llr_tag``, ``llr_last``
     - setup
     - 59.2 ps
     - 59.3 ps
     - 8.4 ps
     - 8.5 ps
     - 0.0 ps
   * -
     - hold
     - 305.2 ps
     - 305.3 ps
     - 198.4 ps
     - 198.4 ps
     - 0.0 ps
   * - ``llr_ready``
     - latest
     - 774.2 ps
     - 774.3 ps
     - 480.8 ps
     - 480.8 ps
     - 0.0 ps
   * -
     - earliest
     - 521.0 ps
     - 520.9 ps
     - 310.4 ps
     - 310.3 ps
     - 0.0 ps
   * - ``ext_valid``, ``ext_data``, ``ext_tag``, ``ext_index``, ``ext_last``
     - latest
     - 669.1 ps
     - 669.4 ps
     - 409.0 ps
     - 409.3 ps
     - 0.0 ps
   * -
     - earliest
     - 514.1 ps
     - 514.1 ps
     - 301.2 ps
     - 301.1 ps
     - 0.0 ps
   * - ``ext_ready``
     - setup
     - -74.5 ps
     - -74.5 ps
     - -55.5 ps
     - -55.4 ps
     - -0.1 ps
   * -
     - hold
     - 299.4 ps
     - 299.4 ps
     - 190.8 ps
     - 190.9 ps
     - 0.0 ps
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``
     - setup
     - 225.2 ps
     - 225.3 ps
     - 116.9 ps
     - 116.9 ps
     - 0.0 ps
   * -
     - hold
     - 46.4 ps
     - 46.4 ps
     - 33.8 ps
     - 33.8 ps
     - 0.0 ps
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - latest
     - 432.3 ps
     - 432.4 ps
     - 234.1 ps
     - 234.2 ps
     - 0.0 ps
   * -
     - earliest
     - 200.0 ps
     - 199.9 ps
     - 110.3 ps
     - 110.2 ps
     - 0.0 ps
   * - ``scan_in[14:0]``
     - setup
     - -91.4 ps
     - -91.4 ps
     - -74.8 ps
     - -74.6 ps
     - 0.0 ps
   * -
     - hold
     - 329.9 ps
     - 330.0 ps
     - 201.5 ps
     - 201.6 ps
     - 0.0 ps
   * - ``scan_out[14:0]``
     - latest
     - 747.1 ps
     - 747.2 ps
     - 432.6 ps
     - 432.6 ps
     - 0.0 ps
   * -
     - earliest
     - 488.5 ps
     - 488.5 ps
     - 288.7 ps
     - 288.7 ps
     - 0.0 ps
   * - ``scan_in[15]``
     - setup
     - 14.3 ps
     - 14.3 ps
     - 7.9 ps
     - 8.0 ps
     - 0.0 ps
   * -
     - hold
     - 40.7 ps
     - 40.8 ps
     - 24.4 ps
     - 24.5 ps
     - -0.1 ps
   * - ``scan_out[15]``
     - latest
     - 353.9 ps
     - 353.9 ps
     - 206.8 ps
     - 206.9 ps
     - 0.0 ps
   * -
     - earliest
     - 302.0 ps
     - 301.9 ps
     - 175.5 ps
     - 175.4 ps
     - -0.1 ps

At each corner 408 port checks were compared, each with ideal transitions
and with the driving cell. The 33 inputs that no register reads have no check
in either, and no check of the block was missing in a model. With ideal
transitions a model is pessimistic by its guard band, up to 6.8 ps at the
hold checks of ``llr_tag`` at SS.

The comparison was seen to fail on models written without the derates and
without the guard band, on the same database. Those models were more
optimistic than the block by up to 38.9 ps at SS (setup of ``llr_valid``)
and 22.5 ps at FF, and every group of ports was optimistic at both corners.
The failure is reproduced by ``make views VIEWS_DERATES=0
VIEWS_OUT=build/views-underived``, which writes such models into a folder of
their own, or on views already built by ``make views-models VIEWS_DERATES=0``
followed by ``make views-compare``. The guard band's limit was seen to stop
the views when the guard band was computed for the same models, with 1,456
figures over 10 ps.

The model writer also leaves out exceptions with ``-through`` or ``-to``. The
reset pins therefore appear with setup and hold checks against their clocks
(``core_rst_n`` against both). They stand for the bound to the first
synchronizer stage and must not be timed as synchronous inputs. The top level
times them as ``sed.sdc`` does.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous. The block
synchronizes each of them with two flip-flops of its own domain, for
assertion and release, and ``core_rst_n`` also with two flip-flops of the APB
domain for the bridge. No synchronizer is needed outside. A reset that the
chip already releases in step with the block's clock passes the block's
synchronizer too and takes effect two cycles later. The chip's reset
source must be free of glitches, must hold each pin low for at least 40 ns,
and must keep both clocks running while a reset is asserted. A reset takes
effect at the second edge of its clock after the pin falls and ends at the
second edge after the pin rises. The interface document (section "Resets")
gives what each reset does and in which cycles the ports take transfers
again. In test mode (``test_mode`` high) the pins drive the resets directly,
so during scan shift both pins must be held high.

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains. Chains 0 to 14 hold
the core domain's flip-flops and shift on ``core_clk``. Chain 15 holds the APB
domain's flip-flops and shifts on ``apb_clk``. ``scan_in[n]`` enters on the
west edge and ``scan_out[n]`` leaves on the east edge. The kit's scan
flip-flop has an inverted output only, so every stage inverts. After as many
shift cycles as the chain is long, ``scan_out[n]`` gives the complement of
the bit shifted in where the length is odd, and the bit itself where it is
even. The stitching report of the layout (``build/flow/reports/scan_chains.txt``,
handed over as ``sed_scan.txt``) gives these lengths.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0, 8, 9, 12, 13, 14
     - ``core_clk``
     - 1142, 1150, 1164, 1154, 1154, 1154
     - same polarity
   * - 1, 2, 3, 4, 5, 6, 7, 10, 11
     - ``core_clk``
     - 1151, 1169, 1149, 1149, 1149, 1149, 1149, 1121, 1153
     - inverted
   * - 15
     - ``apb_clk``
     - 56
     - same polarity

In scan shift, ``test_mode`` and ``scan_en`` are high, both clocks run at
10 ns, every clock gate passes the clock, no SRAM is enabled and both reset
pins are held high.

What integration provides
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - ``core_clk``
     - 1.000 ns (1.0 GHz), or 1.111 ns (900 MHz) in the 900 MHz grade,
       balanced against the block's insertion delay at the registers
       that face the LLR and extrinsic ports
   * - ``apb_clk``
     - 200 MHz, asynchronous to ``core_clk`` and balanced against the block's
       insertion delay at the APB master
   * - ``core_rst_n``, ``apb_rst_n``
     - asynchronous, active low, free of glitches, at least 40 ns low with
       both clocks running
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional use, driven by the chip's test controller in
       test
   * - ``scan_in``, ``scan_out``
     - connected to the chip's test controller, with chain 15 on the APB clock
   * - ``llr_*``
     - the detector, on the west side, within the 445 ps budget
   * - ``ext_*``
     - the LDPC decoder, on the east side, within the 555 ps budget
   * - ``apb_*``
     - an APB3 master, on the north side, within the 2.0 ns budget
   * - ``VDD``, ``VSS``
     - the top level's grid joined to the M8 and M9 straps at the edges, with
       the drop to those straps counted in the chip's own share
   * - M7
     - the top level's buses on its own tracks only

Checks of the views
-------------------

``make views`` compares the models with the block (section "Timing models")
and then runs three checks, and stops on the first part that fails. Each
writes its own log beside the views, and ``check.txt`` collects their lines.

.. list-table::
   :header-rows: 1

   * - part
     - what is checked
   * - ``layout``
     - The abstract's size is the die's. Its signal pins equal the layout's
       ports in name and shape, and each lies on the edge that the floorplan
       gives its group. The supply pins hold exactly the layout's M8 and M9
       straps. No pin lies under an obstruction, and every obstruction carries
       its layer's minimum width as design rule width. On every routing layer
       the only free areas are pin openings, supply straps and, on M7,
       exactly one corridor per top level track over the full height. The
       layout's own M7 blockages stand on the same tracks, and none of the
       block's M7 metal reaches into a corridor.
   * - ``netlist``
     - The netlist's ports equal the abstract's signal pins in name and
       direction, and no fill or tap cell is left. ``sed.spef`` reads onto the
       netlist without a warning, and every driver without parasitics drives
       no load. ``sed.sdc`` holds ``scan_en`` and ``test_mode`` at 0, has no
       ``set_driving_cell`` and reads without a warning. Worst slack at SS is
       noted.
   * - ``models``
     - Each model's cell has exactly the abstract's signal pins. Every input
       that reaches a register has setup and hold checks, and every output
       has an arc from a clock. Both clocks have insertion arcs. In a wrapper
       that holds the block as one cell, every output arrives earlier at FF
       than at SS.

Each part was seen to fail once on altered views. The M7 checks failed on an
abstract with the obstruction over one pair of the block's tracks removed and
on one with every M7 obstruction shifted by one track, and the design rule
width check on an abstract written without it. The port check failed on an
abstract without the pin ``llr_last``, and the corner check on an FF model
that was a copy of the SS model. The comparison with the block failed on
models without the derates, as the section "Timing models" describes.

Power
-----

The specification's power figures are standard-cell power at TT, from the
testbench's three loads on the final netlist with the routed parasitics,
over the steady window that each run prints, with zero-delay activity. The
figures of release 1.3 come from ``make power`` on its layout (``final.def``
with SHA-256 1169b2c1cbdc..., run r20). Those of release 1.2 come from ``make power`` on the ECO layout
(``9_eco.def`` with SHA-256 16410b0bb372..., run r17), which gave release
1.1's figures to the third decimal. Those of release 1.1 come from the layout
of commit 017c034 (``final.def`` with SHA-256 b81dd8e6d1ad..., run r14), and
those of release 1.0 from the layout of the closing run r12 (commit c976129,
``final.def`` with SHA-256 7d6f7a883f30...).

.. list-table:: Standard cells at TT, mW, release 1.3 / releases 1.2 and 1.1 (release 1.0)
   :header-rows: 1

   * - group
     - two passes (``+test=workload``)
     - one pass (``+test=onepass``)
     - idle, clocks running (``+test=idle``)
   * - clock
     - 6.695 / 6.587 (10.641)
     - 4.039 / 3.935 (6.402)
     - 1.042 / 0.960 (1.449)
   * - sequential
     - 12.320 / 12.230 (12.435)
     - 6.639 / 6.586 (6.944)
     - 0.419 / 0.418 (0.951)
   * - combinational
     - 6.724 / 6.850 (6.667)
     - 3.593 / 3.773 (3.640)
     - 0.180 / 0.177 (0.185)
   * - standard cells
     - 25.740 / 25.668 (29.743)
     - 14.272 / 14.293 (16.986)
     - 1.641 / 1.555 (2.585)
   * - of which leakage
     - 0.091 / 0.091 (0.095)
     - 0.094 / 0.093 (0.098)
     - 0.101 / 0.101 (0.106)
   * - share of two passes
     -
     - 55.4% / 55.7% (57.1%), limit 60%
     - 6.4% / 6.1% (8.7%), limit 15%

The spare cells of release 1.3 add 1.5 uW of leakage. Their flip-flops hang
on leaf gates of the core clock, and the clock group rose by 0.108 mW at two
passes and 0.082 mW at idle with them and the rebuilt tree.

Release 1.1 also holds release 1.0's figures as ceilings: at most 26.8 mW at
two passes, one pass at most 57.1% of two passes and idle at most 2.585 mW.
The clock group fell with the tree's smaller buffers, and the sequential
group at idle with the gates of the stager's and gather's free-clock
registers (``runs/r14_power_recovery.rst``).

Leakage is counted within the three groups. The SRAMs are not part of these
figures. Their own analysis gives 23.0, 14.7 and 3.6 mW for the three loads
on release 1.1 (22.9, 14.6 and 3.6 mW on 1.0), and the IR drop check takes
each SRAM at an assumed 6 mW instead, so every figure that includes the
SRAMs is an estimate.

Glitches are not counted in the table. ``make power POWER_DELAYS=1`` replays
each load on the netlist with the routed delays at TT and counts them
(``runs/r11_power.rst``). On release 1.3's layout it ran to the end of all
three loads with no timing-check violation and gave 30.460, 16.848 and
1.641 mW, ratios of 55.3% and 5.4% (run r20). On release 1.2's layout it ran to the end with no
timing-check violation and gave 30.359, 16.880 and 1.555 mW, so glitches
add 18.3% at two passes and the ratios are 55.6% and 5.1% (run r17). On
r12's layout (release 1.0) it gave 34.480, 19.547 and 2.586 mW. On release
1.1's layout it stopped at six setup-check violations at about 13 ns, during
reset, on ``u_regs.response_rdata``, whose gate reset held open while it
sampled the APB domain's unqualified address. Release 1.2 removes that cause
(design review, E1).
Pulses shorter than a cell's delay, glitches inside the SRAMs, other corners
and crosstalk are not counted in any case.

Sign-off's own power check, on the whole two-pass run rather than its
steady window and with its own two-state activity, gave 94.9 mW in r20
(release 1.3), 74.2 mW of them the SRAMs and 20.7 mW the standard cells,
5.5 mW of those the clock group. It gave 94.8 mW in r15
(release 1.1), of which 74.2 mW are the SRAMs (their analysis and the
assumed 6 mW each) and 20.7 mW the standard cells, 5.4 mW of them the clock
group. In r12 (release 1.0) it gave 98.3 mW, 74.1 mW and 24.2 mW, with
8.8 mW of clock. ``runs/r11_power.rst`` reconciles the two methods.

ECO procedure
-------------

An ECO changes a released block without a new layout. It starts from the
released layout, which the committed RTL and scripts rebuild bit for bit, and
it leaves the RTL, the flow's scripts and ``signoff/sed.toml`` exactly as
released. Everything that belongs to the change stands in ``eco/NAME/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``rtl.patch``
     - the change to the design's files and the project's own tests, as a
       patch with paths from the project's root. ``make`` applies it to a copy
       in ``build/eco/NAME/src``, never to ``rtl/``.
   * - ``start.sha256``
     - the SHA-256 of the released ``build/flow/final.def``
   * - ``signoff.toml``
     - the ECO's own sign-off configuration. It includes
       ``signoff/sed.limits.toml``, so the limits are the block's. It names
       the copy's ``build/eco/NAME/design.json`` and synthesis, the ECO's
       layout ``build/eco/NAME/flow/9_eco.def`` and ``.gds``, a
       ``[frozen]`` table whose start is ``build/flow/final.def``, and the
       ECO's own targets.

Release 1.2 was made before this rule. It changed ``rtl/`` in place and
turned ``signoff/sed.toml`` into the ECO's configuration. Release 1.3 is a
new layout of that RTL, and its ``signoff/sed.toml`` judges the layout built
from ``rtl/`` again. Release 1.2's start netlist, start hash and ECO faults
are kept in its commit, 1801e40.

1. Make the change on a scratch copy of the checkout. Run the locked bench,
   coverage and mutants (``make ci-signoff``), ``make formal``, ``make
   port-rules``, ``make crossing-hold``, ``make four-state`` and ``make
   equivalence`` there, then write the difference of the design's files
   as ``eco/NAME/rtl.patch``.
2. ``make start ECO=NAME`` rebuilds the released layout and fails unless
   ``build/flow/final.def`` has the SHA-256 in ``eco/NAME/start.sha256``.
3. ``make eco ECO=NAME`` copies ``design.json`` and the design's files into
   ``build/eco/NAME/src``, applies the patch there, writes
   ``build/eco/NAME/design.json`` with the copy's paths and synthesizes the
   copy into ``build/eco/NAME/synth``. It then derives the patch
   (``scripts/eco_patch.py``, report
   ``build/eco/NAME/flow/8_patch.data.txt``). Every pin of a register, clock
   gate, macro or output port is matched by name, and a pin has changed where
   the signature of its net differs, that is its value over random words
   given to the register outputs and inputs with ``scan_en`` and
   ``test_mode`` at 0. The changed pins' fan-in cones are copied from the new
   netlist down to nets that the start already carries, and those nets are
   reused. The spare cells (``spare_*``) and their tie nets are left out of
   the compare and are never reused. The scan outputs are left out, because
   the layout stitches the chains. A register, macro or port that only one
   netlist has stops the script, since that needs a larger ECO than this.
   New cells and nets are named ``NAME_cell_N`` and ``NAME_net_N``.
4. Stage ``8_patch`` (``flow/eco_patch.tcl``, in ``build/eco/NAME/flow``)
   opens the released database and an incremental session of the global
   router, adds the new cells and nets, moves the changed pins onto them and
   sweeps every gate that then drives nothing. The sweep passes over
   dont_touch cells, so the spares stay. Each new cell starts at the centre
   of the start cells that it joins. Fill within 4 um of the new cells is
   removed, every start cell is set ``LOCKED`` around ``detailed_placement``
   and given its status back after it, and the gaps are filled again. The
   wires of every touched net are destroyed before the session closes.
5. Stage ``9_eco`` (``flow/eco_route.tcl``) routes the touched nets in
   detail and stops on any router violation or antenna fault. It extracts
   the parasitics, times each path through a pin of the patch at SS for setup
   and at SS and FF for hold, and stops when one has less slack than
   ``eco_slack_margin`` (0 ps).
6. Run ``make gds views paths checks``, ``make ci-equivalence`` and ``make
   power POWER_DELAYS=1`` with ``FLOW_OUT=build/eco/NAME/flow LAYOUT=9_eco``
   and ``VIEWS_OUT`` of the ECO's own, then DRC on the default draw and on
   further seeds.
7. Sign off with ``signoff run eco/NAME/signoff.toml --record``, then run the
   same in a fresh clone together with ``signoff run --release``.

The stages above copy new cells onto every layer. A metal-only ECO adds
``eco/NAME/gates.txt`` instead, and ``make eco`` then runs three other
stages. The file gives the change as gates of the spare kinds on the start
netlist's nets (``gate NAME KIND PIN=NET ...``) and the pins that move onto
their outputs (``move INSTANCE/PIN GATE``). It is written by hand, small,
and reuses nets that the netlist already carries. Equivalence with the
patched copy's synthesis proves it.

- ``8_map`` (``flow/eco_map.tcl``) finds the free spares by query
  (dont_touch, every input on the cluster's tie net, output open) and puts
  each gate on the nearest free spare of its kind. The distance is measured
  from the mean of the cells that the gate joins. A kind that no spare
  serves (OR2, NAND3) becomes the spare kind of its complement with an
  inverter behind it. A constant 0 is the cluster's tie net and a constant
  1 a spare inverter of the same cluster. The stage cuts the taken spares'
  inputs from the tie net, wires them, lifts their dont_touch and moves the
  pins. A gate that is then left driving nothing stays in place with its
  inputs on the nearest tie net and its output open, and is listed. The
  stage writes the taken spares (``spares_taken.txt``) and the nets to
  reroute (``8_map.nets``), and destroys those nets' wires.
- ``9_route`` (``flow/eco_reroute.tcl``) reads ``8_map.def`` into a scratch
  session, since the router moves the wires of nets that it was not asked
  to route, fixed ones too. Every other net there becomes a special net with
  its shapes as special wires, and the changed nets are routed alone on M2
  to M6, so M7 stays the top level's. The stage stops on any router
  violation, on a net routed that is not a changed net, and on a changed
  net left unrouted.
- ``9_eco`` (``flow/eco_finish.tcl``) splices the changed nets' entries into
  the patched DEF (``scripts/def_splice.py``, which fails unless both files
  define the same vias and each net joins the same pins), reads it, gives
  back dont_touch, lists each rerouted net with its layers
  (``reports/eco_nets.txt``), checks antennas, extracts and times every path
  through a changed net.

``make check-spares CHECK_SPARES_TAKEN=build/eco/NAME/flow/spares_taken.txt``
then checks the ECO layout: every listed spare must be in use, every other
spare still tied, and a used spare left off the list fails (fault
``spare_taken_unlisted``). The ECO's ``[frozen]`` table lists every routing
layer and excepts the nets of ``8_map.nets``, because the check reads
``layers`` as layers held unchanged.

``make eco ECO=none`` with an empty patch on the first layout of release 1.3
compared 20,266 pins, found none changed and wrote a ``9_eco.def`` equal to
the start. On the released layout, a trial patch that gives the response
gate back its release 1.1 enable (``access``, with ``rst`` as the gate's
reset), kept in a scratch folder and not committed, gave 1 changed pin, 2
cells added from the new synthesis, 1 swept, 7 nets rerouted and +446 ps of
setup and +13.2 ps of hold through the patch. All 1,387 spare cells,
their tie cells included, were left out of the compare, and ``make
check-spares`` passed on the ECO's layout with every cluster full. The ECO
target copies the start's ``spare_clusters.txt`` into the ECO's folder for
that check.

Sign-off state
--------------

Release 1.3 is a new layout of release 1.2's RTL with spare cells
(``runs/r20_signoff.rst``), signed off by run r20, ``signoff run --record``
on commit ecce280, which gave SIGNOFF PASS with 30 checks, and released by
run r21 (``runs/r21_release.rst``), ``make signoff`` and ``signoff run
--release`` in a fresh clone of commit 41b1a3d. Release 1.2 is the ECO of commit 1801e40
(``runs/r17_eco.rst``), signed off by run r18 and released by run r19 in a
fresh clone of that commit. Release 1.1 was signed off by run r15
(``runs/r15_signoff.rst``), ``make signoff`` in a fresh clone of commit
017c034, and release 1.0's closing run was r12 (``runs/r12_signoff.rst``).
Each report names the DEF it judged by hash, the same that ``check.txt``
gives for the views. The paths through the SRAMs rest on the macro's
typical view and are estimates.
