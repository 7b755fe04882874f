Matlock-LMM integration
=======================

``lmm`` is a hard block of 2,740 um by 2,740 um with the northeast quarter cut away
for the converter-model engine. It has one supply pair (VDD and VSS) on met5, 442
signal pins on met2 and met3 along four edges of the L, two clocks and two
asynchronous resets. The base of release 1.0 is the routed database of variant
``final`` made by run ``release-1.0``: ``make flow-routes`` from an empty build folder
at 303bff1, then ``make signoff`` at 62f9b72, which kept those flow stages and signed
the base off with 30 checks passed (``signoff-release``) and both respin variants with
31 each (``runs/release.rst``). Its sign-off figures equal those of run ``clean-10``,
the earlier base built from nothing at 8429bdd. The spare cells' share of cell area
and their coverage are still open
(see Spare cells). Unless a figure names another run, it was read from the base of
release 1.0 (run ``release-1.0``), which is also the database of the hand-off views
below. SRAM timing and power rest on the macros' typical-only models, so every figure
that involves them is an estimate.

The RTL changed after release 1.0 in the ring client's FIFO restart and reset answer and
in the ``REFACTOR_CYCLES`` timers; its ports and register map are unchanged. Its base, run ``clean-16`` (``runs/clean16.rst``), gave
SIGNOFF OPEN with only the factor delivery goal open, a listed miss. ``make handoff`` built its views in that
run's checkout, and their check passed all 32 items.
The figures below remain those of release 1.0.

Outline
-------

The die is a six-vertex polygon with the vertices (0, 0), (0, 2740), (1370, 2740),
(1370, 1370), (2740, 1370) and (2740, 0) in um. The notch is the square from
(1370, 1370) to (2740, 2740). The core is the same L inset by 10.12 um in x and
10.88 um in y, with the vertices (10.12, 10.88), (10.12, 2728.16), (1359.76, 2728.16),
(1359.76, 1357.28), (2729.64, 1357.28) and (2729.64, 10.88). Its area is
5,511,756 um2, and its bounding box (10.12, 10.88) to (2729.64, 2728.16) is the
7.3897e6 um2 that ``signoff-clean10`` reports as core area.

Inside the block, signal wires use met1 to met4 and met5 carries only the grid. In
the routed DEF, met5 occurs in no signal net, and li1 only at the L1M1 vias on cell
pins. The database holds system obstructions over the notch on every layer from the
wells to met5, so no block shape lies there. The seven SRAM macros sit on the south
row and in the northwest quarter, as the specification's Floorplan section gives.

The abstract LEF obstructs li1 and met1 to met5 over the core of the L. The notch is
free of obstructions on every layer, and on met5 the strips between the core and the
die edges are free too, so the chip's grid can reach the strap ends. The hand-off
check measured 98.1 to 98.4% of the L area obstructed on met1 to met5, so no
top-level wire can cross the block outside the notch.

Pins
----

Pins on the south edge and on the notch's south edge are met2 rectangles of 0.28 by
1.2 um. Pins on the west edge and on the notch's west edge are met3 rectangles of
1.2 by 0.3 um. The figures below are pin centres read from the database. Each bus
starts with bit 0 at the low coordinate.

=========================================================  =====  ===========  =====  ==========================
ports                                                      pins   edge         layer  span (um)
=========================================================  =====  ===========  =====  ==========================
``clk``, ``rst_n``                                         2      notch south  met2   x = 1389.89, 1394.49
``cnv_volt_valid``, ``cnv_volt_ready``, ``cnv_volt_data``  98     notch south  met2   x = 1410.13 to 2720.21
``cnv_curr_valid``, ``cnv_curr_ready``, ``cnv_curr_data``  146    notch west   met3   y = 1390.26 to 2720.34
``mech_state_valid``, ``_ready``, ``_pos``, ``_vel``       58     west         met3   y = 60.18 to 959.82
``mech_thrust_valid``, ``_ready``, ``_data``               26     west         met3   y = 975.46 to 1369.86
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      42     south        met2   x = 1153.45 to 1266.61
``ring_in_valid``, ``_ready``, ``_data``                   34     south        met2   x = 1277.65 to 1368.73
``ring_out_valid``, ``_ready``, ``_data``                  34     south        met2   x = 1371.49 to 1462.57
``ring_clk``, ``ring_rst_n``                               2      south        met2   x = 1473.61, 1476.37
=========================================================  =====  ===========  =====  ==========================

The south edge is y = 0, the west edge x = 0, the notch's south edge y = 1370 and
its west edge x = 1370. Within a row the pins follow the order of the ports named,
so ``cnv_volt_data`` starts at x = 1436.81, ``cnv_curr_data`` at y = 1408.62,
``scan_in`` at x = 1158.97 and ``scan_out`` at x = 1214.17.

``clk`` and ``rst_n`` enter at the inner corner of the L, 19.9 and 24.5 um east of
it, beside the converter buses. ``ring_clk`` and ``ring_rst_n`` sit just east of the
ring ports on the south edge. The ring and test pins are 2.76 um apart. In the LEF,
``clk`` and ``ring_clk`` carry USE SIGNAL, as in the database.

Power
-----

The grid has met1 rails, met4 straps (100 a net, 1.6 um wide, 27.14 um apart) and
horizontal met5 straps, none in the notch. The met5 straps are the block's VDD and
VSS pins. Each net has a strap every 27.2 um, 1.6 um wide, and VSS lies 13.6 um
below VDD. VDD has 99 straps (centres y = 38.08 to 2703.68) and VSS 100 (y = 24.48
to 2717.28). In the lower arm (y up to 1357.28) 49 VDD and 50 VSS straps run the full
width from x = 10.12 to 2729.64. In the upper arm 50 of each run from x = 10.12 to
1368.4.

The chip's grid joins the block at the strap ends on the L's outer edges, with met5
in the free strip between core and die edge. That gives 298 ends, 148 on VDD and 150
on VSS. Of these, 199 are on the west edge (x = 10.12) and 99 on the east edge below
the notch (x = 2729.64). The 100 upper-arm ends at x = 1368.4 face the converter-model
engine and are not feed points.

The block's own static drop, fed at these 298 ends with ideal supplies, is 5.58 mV
(0.31%) on VDD and 5.48 mV (0.30%) on VSS, both worst at ``u_table_exit/u_macro``,
with 127.4 mW on the workload test in ``func`` mode at tt_025C_1v80. These figures
come from the base's sign-off in run ``release-1.0``. They are estimates, because the
SRAM power rests on typical-only models. The top-level drop to the strap ends adds to
the block's own, and the target is 3% of the supply on each rail.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - clocks
     - insertion delay at ss, tt, ff (ns)
   * - ``clk``
     - 12.0 ns
     - 40.0 ns
     - every unit, both ports of every SRAM, the ring client's ``clk`` half
     - 3.03 to 4.20, 1.71 to 2.36, 1.15 to 1.54
   * - ``ring_clk``
     - 50.0 ns
     - 40.0 ns
     - the ring client's parser, forwarding stage, responder and outstanding list
     - 1.82 to 2.02, 1.03 to 1.15, 0.69 to 0.77

The insertion delays are the rising-edge minimum and maximum clock-tree paths of the
hand-off models, which take an ideal edge at the pin. The clocks are asynchronous to
each other. Sign-off assumes a ``sky130_fd_sc_hd__buf_2`` driving every input, clocks
included, and 10 fF on every output. With that driver and max RC parasitics at
ss_100C_1v60, ``clk`` (0.0715 pF) sees a rising transition of 0.549 ns at the pin and
``ring_clk`` (0.0127 pF) 0.115 ns, in a session on the base with ``lmm_max.spef`` and
the ``func`` constraints. The top's clock should reach ``clk`` with a transition no
slower than that (see the limits of the views below).

Every port budget is taken from the block's mean clock arrival at its registers, so
the top's clock tree must be balanced to that arrival. Inputs must arrive within the
budget after the edge, and the top has the output budget for its path from the pin to
its capturing register. The minimum delay is 0.0 ns on every port, so an input must
stay stable until the edge.

=============================================  ============  ============  =============
ports                                          clock         input (ns)    output (ns)
=============================================  ============  ============  =============
mechanical model (``mech_*``)                  ``clk``       6.0           6.0
converter model (``cnv_*``)                    ``clk``       4.2           4.2
register ring (``ring_in_*``, ``ring_out_*``)  ``ring_clk``  22.5          22.5
``scan_in``, ``scan_out`` 0 to 17              ``clk``       4.0           4.0
``scan_in``, ``scan_out`` 18 and 19            ``ring_clk``  4.0           4.0
``ring_rst_n``                                 ``ring_clk``  1.0
``rst_n``, ``scan_en``, ``test_mode``          none
=============================================  ============  ============  =============

``ring_rst_n`` holds ``ring_in_ready`` and ``ring_out_valid`` at 0 through one gate
each, so the constraints take the pin to change within 1.0 ns of the ``ring_clk``
edge and time those two arcs as ring paths. A top that drives ``ring_rst_n`` later
must time the two arcs itself (they are in the models). ``rst_n`` has no budget. Its
spread to the registers is bounded at 12.0 ns inside the block.

Each reset pin enters its domains through two-flop synchronizers. ``u_rst_sync``
takes ``rst_n`` into ``clk`` and resets the engine and the register file at once,
releasing them at the second ``clk`` edge after the pin rises, with the SRAMs
deselected until then. In the ring client, ``u_ring/u_clk_reset_sync`` (``rst_n`` on
``clk``) and ``u_ring/u_ring_reset_sync`` (``ring_rst_n`` on ``ring_clk``) reset the
two halves at the second or third edge of their clock after each change of the pin.
A reset is counted in edges of its own clock, so that clock must run while the pin
is low. The minimum lengths are those of the interface description (Resets):

=====================  ==============================  ===========
reset                  functional mode                 scan shift
=====================  ==============================  ===========
``rst_n`` alone        24 ns (2 ``clk`` cycles)        80 ns
``ring_rst_n`` alone   150 ns (3 ``ring_clk`` cycles)  80 ns
both at once           150 ns                          80 ns
=====================  ==============================  ===========

The two resets may be applied and released in either order, and overlapping pulses
need only their own minimum. Each domain's reset leaves the other domain running.
``ring_rst_n`` is the reset of the whole ring and must reach every node on the ring
at the same time, and no sender may continue a message across it. After the later
release both FIFOs run within 800 ns (16 ``ring_clk`` cycles), so the first ring
request should follow after that. A request that meets the ``clk`` domain in reset
gets an error response.

Scan and test
-------------

Scan is full. In scan shift ``scan_en`` and ``test_mode`` are held at 1 and both
clocks run at 25 MHz (40.0 ns). In functional mode both are held at 0. ``scan_en`` is
the scan enable of every flip-flop and the test enable of the six
``sky130_fd_sc_hd__sdlclkp_4`` clock gates (each lane, the refactorization unit, the
interpolator, the assembler and the register file), so every gate is open while it
shifts. ``test_mode`` does not act on the gates. It bypasses the three reset
synchronizers above, so that ``rst_n`` and ``ring_rst_n`` drive their resets
directly. The reset pins must be held high while shifting, as in the scan shift
check. Sign-off times two modes, ``func`` and ``shift``. No capture mode is
constrained.

The chains are stitched by location after placement. Chain :math:`n` runs from
``scan_in[n]`` to ``scan_out[n]``, and each chain is clocked by one clock only, so
the chains hold no lockup latches. ``make scan-shift`` on the routed netlist (run
``release-1.0``) traced every chain and shifted it, with 0 of 20 chains missing, at
these lengths:

==========  ============  ==========================
chains      clock         flip-flops a chain
==========  ============  ==========================
0 to 17     ``clk``       551 or 552 (9,924 in all)
18, 19      ``ring_clk``  310
==========  ============  ==========================

The 10,544 scan flip-flops include the 1,010 spare flip-flops. A full load takes 552
shift cycles, 22.08 us at 40.0 ns.

Hand-off views
--------------

``make handoff`` builds the views of variant ``final`` into ``build/handoff/final/``,
and those of a respin with ``HANDOFF_VARIANT``. The present views were built by ``make handoff``
from the base of release 1.0 in the checkout of run ``release-1.0`` at 62f9b72, after
its ``make signoff`` (13 min, ``handoff-check: 31 passed, 1 failed``).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``lmm.gds``
     - byte copy of the routed GDS
   * - ``lmm.lef``
     - abstract, CLASS BLOCK, SIZE 2740 BY 2740, 442 signal pins, VDD and VSS on met5,
       OBS on li1 and met1 to met5
   * - ``lmm_ss_100C_1v60.lib``, ``lmm_ff_n40C_1v95.lib``, ``lmm_tt_025C_1v80.lib``
     - timing models of ``func`` mode with max, min and nominal RC parasitics (tt is not
       a sign-off corner, but the only one at which the SRAM views match the cells)
   * - ``lmm.v``
     - netlist of the logic cells, without fill, tap and diode cells (86,562 instances)
   * - ``lmm_lvs.v``
     - every placed cell with VDD and VSS ports (529,799 instances)
   * - ``lmm_max.spef``, ``lmm_min.spef``, ``lmm_nom.spef``
     - parasitics from the kit's extraction rules, 83,500 nets, 890.2, 724.0 and 812.3 pF
   * - ``lmm_func.sdc``
     - the block constraints of ``func`` (``clk`` 12.0 ns, ``ring_clk`` 50.0 ns,
       ``scan_en`` and ``test_mode`` at 0), with the routed clock tree propagated
   * - ``lmm_shift.sdc``
     - the block constraints of ``shift`` (both clocks 40.0 ns, ``scan_en`` and
       ``test_mode`` at 1), with the routed clock tree propagated
   * - ``model/lmm_func.sdc``
     - the constraints that the models were characterized from, with no driving cell on
       the clock ports
   * - ``check/``
     - port reference, port figures and the check report

Each Liberty model is written in a session with its own corner only. With the slow
and fast corners loaded together, the fast model of run ``eco-6`` took clock-to-output
delays 1.92 to 6.05 ns above the one-corner ff model and the slow corner's header. The
three finished models read together without error or warning (check ``lib-read``).
The check of the hand-off views passed 31 checks and failed one,
``lib-ss_100C_1v60-routed`` (the first limit below). Its scaled form, which allows a
quarter of the model's insertion delay, passes at every corner. The written SDCs name
pins inside the block (the port delays use register clock pins as reference) and the
SRAM library names, so they need the block netlist.

The views have these known limits:

* Sign-off's hold figures exceed the models' by more than 0.6 ns at all 174 inputs
  timed on ``clk`` at ss_100C_1v60, by 0.843 to 0.948 ns (worst ``mech_state_valid``,
  2.538 against 1.591 ns). The gap is always positive. On ``clk`` inputs it is 20 to
  23% of the clock's insertion delay at ss and 18 to 20% at ff (0.280 to 0.311 ns),
  and on the 36 ``ring_clk`` inputs 0.250 to 0.317 ns at ss. It is the clock port's
  driver and the derates, which the models leave out. At ``cnv_volt_valid`` (hold
  2.903 ns with the sign-off constraints, 1.973 ns in the model) the buf_2 on ``clk``
  accounts for 0.660 ns and the derates for 0.269 ns. Without both, the routed block
  gives the model's figure to the picosecond. These figures come from four sessions on
  the base of run ``clean-9`` with ``lmm_max.spef`` at ss_100C_1v60: the sign-off
  constraints, then ``model/lmm_func.sdc``, then that file without derates, then
  without clock uncertainty as well, which changed nothing. The check tables of the
  present views give ``cnv_volt_valid`` 2.9025 and 1.9733 ns. The top applies its
  own derates and its own driver at ``clk``.
* Each output has one clock-to-output delay, the latest. A top-level hold check
  against an output is therefore optimistic. Among the outputs driven by a register,
  the largest gap is ``cnv_volt_ready``, earliest 6.155 ns against 8.582 ns in the
  model at ss and 2.159 against 2.890 ns at ff. For hold, the top should rely on the
  0.0 ns minimum budget.
* The LEF is a 2,740 um square with the notch free of obstructions, because the tech
  LEF has no OVERLAP layer. A placer sees the converter-model engine in the notch as
  an overlap. The outline is the polygon given above.
* The models cover ``func`` only. ``scan_en`` and ``test_mode`` have no arcs, and
  ``rst_n`` and ``ring_rst_n`` have no setup or hold arcs. No shift-mode model exists,
  so shift is timed with the netlist, the SPEF and ``lmm_shift.sdc``.
* The models take an ideal edge at ``clk`` and ``ring_clk``, and the block's internal
  paths are not in them. In a session on the base with ``model/lmm_func.sdc``, which
  takes that edge, and ``lmm_max.spef`` at ss_100C_1v60, the worst setup slack inside
  the block is +0.370 ns, as with the sign-off constraints, and the half-cycle read
  paths of ``u_bank_thr0`` keep +3.296 ns. If the top's transition at ``clk`` is
  slower than the buf_2 figure above, the block must be timed again with its netlist.
  The read paths' SRAM arcs are estimates.

Not checked: ``lmm_lvs.v`` through LVS, the LEF in a top-level placer or router, and
the written SDCs read back.

SRAM estimates
--------------

The SRAM macros have a typical Liberty view only. Sign-off uses it at every corner
with a cell derate of 0.90 and 1.10 on the SRAM arcs in place of 0.95 and 1.05. Every
figure that contains an SRAM arc (the half-cycle read paths, the SRAM clock pins in
the insertion delay and the port figures behind them) is an estimate at ss and ff,
as are the power and the IR drop above.

Spare cells
-----------

A spare group holds eight cells: two ``sdfrtp_1`` scan flip-flops, two ``inv_1``, a
``nand2_1``, a ``nor2_1``, a ``mux2_1`` and a ``conb_1`` tie. Every logic input is
tied low to the group's tie cell (net ``spare_gNNN_lo``). The flip-flops have their D
input tied low, take the ungated ``clk`` from a leaf of the tree and the engine's
synchronized reset, and sit in the scan chains. A flip-flop taken into a change
keeps its place in its chain, so the chain keeps its length and the patterns change.
The base of release 1.0 holds 505 groups (4,040 cells).

The groups' share and coverage are open. In run ``release-1.0`` the spare check gave
MISS, with the same figures as in ``clean-10``: the groups take 5.75% of cell area
(47,055 of 817,697 um2) against 3% planned and at most 3.5%, and 61 of 82,486 logic
cells lie beyond 60 um of a group centre, the farthest 208.2 um (``rsttree_0_88``).

The pivot clamp of the next stepping needs about 25 gates beside the pivot register.
The flow places three clusters there for it (``spare_r0`` to ``spare_r2``, within
40 um of the register), which hold two ``and4_1``, two ``nor4_1``, two ``and2_1``, a
``mux2_1``, a ``buf_8``, an ``inv_2``, an ``or2_4``, eight ``nor2_4`` and eight
``and2_4`` between them, with a tie cell in each. In the base of release 1.0 the
clusters hold 11, 9 and 9 cells between (916.8, 1123.4) and (954.5, 1147.8) um, each
within 22 um of the mean position of the 24 pivot flip-flops, whose lower left
corners lie between (880.4, 1079.8) and (954.0, 1183.2) um. The flow keeps 2.5 ns of
setup slack from the pivot register into the reciprocal for the clamp's gates, and
sign-off times that path at the full period.

Two maps list the spare cells, a header line and then one line a cell with the
instance, the group, the master and the lower left corner in um. The flow's
detailed-placement hook (``flow/spare_map.tcl``) writes
``build/flow/reports/sky130hd/lmm/<variant>/spare_map.txt`` after legalization. It
lists the ``spare_g`` groups only, and for variant ``base`` of run ``release-1.0`` it
holds the 505 groups and 4,040 cells. ``make respin`` (``flow/respin_map.tcl``) writes
a map of the routed base (``spare_map_base.txt`` in the reports folder of
``respin_flag``) and one of each respin variant (``spare_map.txt`` in the variant's
folder). These are read from the routed database, list the clusters as groups as
well, and add a sixth column with the change that uses the cell, or ``free``. In run
``release-1.0`` the map of the routed base holds 508 groups and 4,069 cells, all
free.

Later stages move and resize some spares. Against the routed base, 658 cells of the
placement map lie up to 27.0 um from their map position and 9 flip-flops have
another master, so that 16 of the 1,010 are ``sdfrtp_2`` or ``sdfrtp_4``. A change
therefore finds the free cells of the groups and clusters near its logic in either
map, and takes each cell's place and master from the routed database (or the map of
the routed base, which agrees with it).

The respin of release 1.0 was built this way (run ``release-1.0``; first in run
``respin-10``). The flag takes nine
cells in the groups ``spare_g057``, ``g070``, ``g072``, ``g099`` and ``g360``. The
clamp takes 27 cells, 24 of them in the clusters. In place of ``spare_r0_nor4b``, which
was barred after the first routing attempt left violations at it, the clamp builds its
four-input test from a ``nor2_1`` and two ``nand2_1`` in ``spare_g043`` and
``spare_g131``. The used lines of the map of ``respin_both`` are the same in both runs.

Respin
------

A respin is metal-only and takes free spare cells only. Its layer XOR against the
base (``make layer-xor``) lets mcon, met1 to met4 and via to via3 differ and holds
every other layer, li1, met5 and the grid included. The outline, the pins, the supply
pins and the cell placement therefore stay, and the respin's views come from ``make
handoff HANDOFF_VARIANT=<name>`` with the same file set as the base's.

Release 1.0 has two respin variants on its base. ``respin_both``, the respin of
record, adds the pivot clamp and the ``handoff_overrun`` flag (``STATUS`` bit 3), and
``respin_flag`` adds the flag alone. ``make respin`` builds both from the routed base,
and ``make signoff`` signs each off as level ``lmm_eco``.

The views of ``respin_both`` were built by ``make handoff HANDOFF_VARIANT=respin_both``
in the same checkout of run ``release-1.0`` (13 min, ``handoff-check: 31 passed, 1
failed``). Against the views of the base of release 1.0 they differ as follows (the
Liberty comparison is from the views of run ``respin-10``, whose SPEF and netlists
have the same counts and totals):

.. list-table::
   :header-rows: 1

   * - view
     - ``respin_both`` against the base
   * - ``lmm.lef``
     - the same bytes (``diff`` finds no line that differs), so the outline, the 442
       signal pins and the supply pins stay
   * - ``lmm.gds``
     - only mcon, met1 to met4 and via to via3 differ, li1 and every other layer are
       the same (``make layer-xor``, run ``release-1.0``)
   * - ``lmm.v``, ``lmm_lvs.v``
     - the same 86,562 and 529,799 instances, with spare cells connected into the
       changes (0 cells added, removed, resized or moved and 88 nets rerouted in
       ``signoff-release-both``)
   * - ``lmm_max.spef``, ``lmm_min.spef``, ``lmm_nom.spef``
     - 83,549 nets, 890.9, 724.5 and 812.9 pF
   * - Liberty models
     - every port figure within 4.2 ps of the base's (largest at ``cnv_volt_ready``
       at ss), insertion delays within 1 ps
   * - ``lmm_func.sdc``, ``lmm_shift.sdc``, ``model/lmm_func.sdc``
     - the same bytes
   * - ``check/report.txt``
     - 31 passed and 1 failed, the same ``lib-ss_100C_1v60-routed`` as the base

The clock arrival at every register and SRAM clock pin of ``respin_both`` is within
4.17 ps of the base's at ss_100C_1v60 and 1.03 ps at ff_n40C_1v95, and of
``respin_flag`` within 3.12 ps and 0.88 ps (``make clock-arrivals`` after ``make
extract`` of each variant, in the checkout of run ``release-1.0`` after its ``make
signoff``; tolerance 5 ps). The sign-off of ``respin_both`` in that run,
``signoff-release-both``, gave SIGNOFF PASS as ``lmm_eco`` with 31 checks passed, setup
+0.095 ns (``func``, the clamp's path) and +0.136 ns (``shift``) at ss_100C_1v60, hold
+0.052 ns at ff_n40C_1v95 and 127.4 mW (estimate); that of ``respin_flag``,
``signoff-release-flag``, gave SIGNOFF PASS with 31 passed, +0.369 ns and +0.136 ns,
hold +0.052 ns. A top that takes the respin keeps
its floorplan and routing and replaces the GDS, the netlists, the parasitics and the
models.

``ID`` reads 0x4C4D4D01 in the base and in both respin variants of release 1.0, and
``STATUS`` bit 3 reads 0 on the base and on a respin without an overrun. Software can
therefore not tell the base from a respin by its registers (design review, E11).
