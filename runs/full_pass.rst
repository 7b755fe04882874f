First full pass
===============

The base variant was built from synthesis at commit c083c07 (``make place``, eight
threads) and taken through the tree, global routing, detailed routing and GDS with
``make cts grt``, ``make grt``, ``make route`` and ``make finish``. The stages after
placement were run again as the hooks changed; each row of ``runs/runs.csv`` names
the commit of its hooks.

RTL change
----------

One RTL change came before this pass (c083c07). Of thirty Verilator random starts of
the ``workload`` run, seed 20 failed: the clock gates of the interpolator, the lanes,
the assembler and the refactorization unit were closed while the reset was low, so a
reset that starts low and never falls left their reset registers at their start
values in simulation. Each gate now also opens while ``rst_n`` is low. The
``workload``, ``handoff``, ``closed_loop`` and ``reset_engine`` runs then passed from
seeds 1 to 30, and the sign-off command's gate-level runs from three random starts
and all ones pass on both netlists. The RTL is frozen at that commit.

Placement
---------

Placement took 22 min 34 s. The floorplan check passes with two items open, the same
as in CI::

  OK   scan_chains            10780 of 10780 scan flops on chains (0:564:clk ... 19:310:ring_clk)
  OPEN spare_coverage         3 of 78674 logic cells beyond 60 um of a group, farthest within reach 85.7 um
  OPEN spare_share            7.61% of cell area (57700 of 757720 um2), planned 3

A placement density of 0.62 in place of 0.50 (variant ``dense``, same netlist) was
tried to see whether denser logic needs fewer spare groups. It needed 574 groups
against 623, which does not bring the share near 3%, so the density stays at 0.50
for routability. The logic spreads between the seven macros over most of the free
core, and coverage of it within 60 um takes about 600 groups of 92.6 um2.

Clock and reset trees
---------------------

The first tree run (``cts-base-1``) balanced the gated branches but left the flow's
repair at -0.53 ns. Two nets with chains of buffers were found in its paths:

::

  26    0.282    0.726    0.567    5.905 ^ u_rst_sync/_7_/Y (sky130_fd_sc_hd__nand2_8)
  29    0.309    0.479    0.693    6.599 ^ load_slew14910/X (sky130_fd_sc_hd__buf_16)
  ...                                     (fifteen buf_16 in series)
  33    0.362    0.557    0.701   16.141 ^ max_cap14892/X (sky130_fd_sc_hd__buf_16)
                   0.566    0.058   16.199 ^ spare_g166_flop0/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                                    -0.443   slack (VIOLATED)

The engine reset reaches 2,074 pins, 1,246 of them on the spare flip-flops spread
over the core, and ``scan_en`` reaches 10,786. Repair during placement had buffered
both as chains up to fifteen deep. ``flow/reset_tree.tcl`` now takes each chain out
after the tree and rebuilds the net as a tree of three buffer levels below its driver
(groups of 24 pins, then eights), placed at the groups' centres and legalized with
the repair. The recovery slack of the reset went from -0.44 ns to +6.46 ns at
ss_100C_1v60, and ``scan_en`` reaches its pins in 4.5 ns.

The hook also gives each SRAM clock pin a buffer of its own beside the macro, fed
from the input of the leaf buffer that clocks its capture registers, and delays each
clock gate's branch with ``clkbuf_2`` cells until the mean arrival of its registers
is within 0.15 ns of the free registers'. Before, the refactorization unit's branch
was 0.34 ns early and the two lanes' up to 0.63 ns.

Clock arrivals on ``4_cts.odb`` from ``make clock-report`` (placement parasitics),
late arrival at the clock pins in ns:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - ss_100C_1v60 mean
     - ss_100C_1v60 min to max
   * - free (``clk_regs``)
     - 5,809
     - 4.358
     - 3.860 to 5.265
   * - ``u_refactor/gclk``
     - 2,034
     - 4.464
     - 4.298 to 4.602
   * - ``u_assembler/gclk``
     - 1,048
     - 4.275
     - 3.856 to 4.413
   * - ``u_interp/gclk``
     - 682
     - 4.311
     - 4.174 to 4.398
   * - ``u_lanes/lane[0].u_lane/gclk``
     - 289
     - 4.460
     - 4.389 to 4.502
   * - ``u_lanes/lane[1].u_lane/gclk``
     - 227
     - 4.453
     - 4.432 to 4.476
   * - ``u_ring/u_regs/config_clk``
     - 71
     - 4.413
     - 4.399 to 4.423

Over all ``clk`` registers the late arrival spreads from 3.856 to 5.339 ns at
ss_100C_1v60 (1.48 ns, the fourteen SRAM pins included) and from 1.506 to 2.157 ns at
ff_n40C_1v95. ``ring_clk`` spreads 0.43 ns and 0.16 ns. The late end of ``clk`` is one
level net of the free tree near the thrust-harmonic bank ``u_bank_thr0``, which drives 22 buffers over
0.83 pF with a 0.82 ns slew, so its leaves come 0.9 ns after the mean::

  22    0.831    0.821    0.916    9.950 v clkbuf_6_38_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
   1    0.017    0.073    0.740   10.689 v clkbuf_sram_u_bank_thr0_u_macro_clk0/X (sky130_fd_sc_hd__clkbuf_8)

That net is left as the tree builder made it, and is the next change to the tree.

After the tree, the SDC is read again and both corners are repaired: 598 hold
buffers, and the flow mode (``scan_en`` free) ends at +0.25 ns setup and +0.05 ns hold
with placement parasitics.

Global routing
--------------

A met1 layer adjustment of 0.6 in place of 0.45 was tried to move wire off met1,
which had carried 22,259 of the 52,755 violations of the earlier first detailed-route
pass. It overflowed 94 edges after 30 rounds, in the channel between the table SRAMs
and the south core edge (x 700 to 1,300 um, y 0 to 100 um), and the adjustment went
back to 0.45. With 0.45, global routing ended without overflow::

  met1            590726        177074           29.98%             0 /  0 /  0
  met2            647425        229966           35.52%             0 /  0 /  0
  met3            688133        162172           23.57%             0 /  0 /  0
  met4            439895         95020           21.60%             0 /  0 /  0
  Total          2366179        664232           28.07%             0 /  0 /  0

Repair with global-route parasitics ended at +0.021 ns setup and +0.041 ns hold in
the flow mode (both corners loaded), short of the 0.05 ns hold margin on a few
endpoints (RSZ-0064). Antenna repair inserted diodes and jumpers in five rounds and
left 84 violations at global route.

Detailed routing and GDS
------------------------

Detailed routing took 130 min 43 s at eight threads. The first pass left 50,945
violations, 21,479 of them met1 shorts. Their places were not read. The densest 50 um
bins of the global-route database hold 70 to 81% cell area, diodes and repair buffers
included (x 750 to 1,000 um, y 500 to 700 um and 1,150 to 1,550 um). The count fell to 24,657 and 21,781 in the next two passes, and to 0 after
eleven. Two rounds of antenna repair and rerouting after that left no antenna
violation::

  [INFO DRT-0199]   Number of violations = 50945.
  [INFO DRT-0199]   Number of violations = 24657.
  [INFO DRT-0199]   Number of violations = 21781.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The stock final report then stopped before the DEF::

  [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The six-vertex die leaves system obstructions over the notch, and the report deletes
every obstruction before writing the DEF. ``flow/final.tcl`` keeps the system ones,
after which the report, the extraction and the GDS went through (8 min 23 s).

A ``make signoff`` from a clean clone of 049424d, started beside this run, repeated
its figures stage by stage (the same 50,945 violations after the first detailed-route
pass) and stopped at the same ODB-1111, before the fix. It was not run again, because
its physical stages take about three hours.

Sign-off
--------

``signoff run signoff/lmm.toml`` ran on the routed database of the base variant
(``signoff-full1``, 65 min 34 s, excerpt in ``runs/signoff_full1.txt``). It ended in
SIGNOFF FAIL with 24 checks passed, ``mutants`` and ``goals`` open, and ``slack``,
``clocks``, ``electrical`` and ``record`` failed. DRC, LVS, routing, antennas, the
grid, equivalence, the RTL match, the gate-level runs from random starts, crossings,
structure and the constraint checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``slack`` setup, func, ss_100C_1v60
     - -0.443 ns, 42 endpoints, -8.42 ns in all
     - the enable of the lanes' record registers, from ``mech_thrust_valid``, runs through five placement repair buffers in series
   * - ``slack`` setup, shift, ss_100C_1v60
     - -2.270 ns, 175 endpoints
     - ``ring_rst_n`` through the test bypass to the request FIFO's enables, against the 12.0 ns reset bound
   * - ``slack`` hold
     - -0.017 ns at ff_n40C_1v95 (4 endpoints), -0.001 ns at tt_025C_1v80 (1, an SRAM data pin)
     - small misses left below the flow's 0.05 ns margin (RSZ-0064)
   * - ``electrical``
     - 1,660 pins over the 1.5 ns slew limit (worst 3.11 ns) and 108 over capacitance at ss_100C_1v60; SRAM read-data pins over their 27.56 fF limit at ff_n40C_1v95; five scan ports without a buffer
     - the flow repaired on global-route estimates, and the misses appear with the extracted parasitics, diodes counted as load; the stitched scan ports have no port buffer
   * - ``clocks``
     - two port registers 0.507 ns before the mean (limit 0.5); 241 ps slew at two spare flip-flops at tt_025C_1v80 (limit 150)
     - one leaf of the tree; a leaf that reaches two spare flip-flops far from the rest
   * - ``record``
     - no row for ``lmm`` in ``runs/signoff.csv``
     - the figures are recorded with ``--record`` once the repair round is judged

Static drop at the workload's power (130.4 mW at tt_025C_1v80, 56.1 mW of it the
SRAMs' 4 mW each, an estimate), fed at the 298 met5 strap ends on the L's outer
edges:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - at
   * - VDD
     - 5.63 mV (0.31%)
     - ``u_table_exit``
   * - VSS
     - 5.53 mV (0.31%)
     - ``u_table_exit``

The project's own checks on the same database: ``make scan-shift`` (all 20 chains
traced and shifted at their lengths of 564, 565 and 310), ``make xcheck`` (0 unknown
control outputs at 3,120 edges) and ``make utilization`` (47.8%) pass.
``make spare-check`` misses, with 49 of 82,928 logic cells beyond 60 um of a group
(farthest 145.8 um, clock-tree and reset-tree buffers and dummy loads) and a share of
6.97%.

Repair round on the routed database
-----------------------------------

``make eco`` (``flow/eco.tcl``, 48 min 38 s at eight threads) read the routed base
database with its own extraction (``make extract``, the kit's OpenRCX rules, max for
ss_100C_1v60 and min for ff_n40C_1v95), which gave the same worst slacks as sign-off
(-0.44 ns setup, -0.02 ns hold). It put a buffer on the six ports that the chain
stitching had joined straight to a flip-flop, repaired slew and capacitance (117 slew,
39 capacitance and 3 fanout misses, 79 cells resized, 28 buffers), setup and hold in
the flow mode (6 cells resized, 95 hold buffers) and setup in shift mode (24 cells
resized), legalized, rebuilt the wires of the 736 nets on new, moved or resized cells,
and routed them again to 0 violations with two rounds of antenna repair. The stock
final report and GDS followed as the variant ``eco``. A first attempt took every port
whose net reached a cell other than a plain buffer as unbuffered, so it also buffered
ports behind the delay cells that hold repair had put there (367 ports); it was stopped
and the test now counts the delay and diode cells as well.

Sign-off of the repaired database (``signoff-eco1``):

.. list-table::
   :header-rows: 1

   * - check
     - before (``signoff-full1``)
     - after (``signoff-eco1``)
   * - setup, func, ss_100C_1v60
     - -0.443 ns, 42 endpoints
     - met
   * - setup, shift, ss_100C_1v60
     - -2.270 ns, 175 endpoints
     - -0.867 ns, 48 endpoints (``ring_rst_n`` to the request FIFO's enables)
   * - hold, every corner
     - -0.017 ns, 4 endpoints
     - met
   * - slew over 1.5 ns at ss_100C_1v60
     - 1,660 pins
     - 191 pins, worst 4.52 ns
   * - capacitance at ss_100C_1v60
     - 108 pins
     - 32 pins
   * - port buffers
     - five scan ports without one
     - met

``signoff-eco1`` (68 min 11 s, excerpt in ``runs/signoff_eco1.txt``) ended in SIGNOFF
FAIL with 24 checks passed, DRC and LVS among them, hold at +0.050 ns, and
``slack``, ``clocks`` and ``electrical`` failed on the misses in the table above. It
wrote the main figures to ``runs/signoff.csv`` (``--record``). Those three misses
were then entered in ``signoff/pending`` with their figures, and a run of the three
checks alone (``signoff-eco1b``) gave each of them OPEN.

Repair round, second form
-------------------------

The first round left misses that came from the round itself: after each repair it read
the extracted parasitics again, so that every net that the repair had made or changed was
timed with no wire at all, and the shift-mode repair ran on those figures. The round was
rewritten (``flow/eco.tcl``, with ``flow/eco_setup.tcl`` and ``flow/port_clocks.tcl``):

- Parasitics: the extracted ones for every net that no repair touches, and placement
  estimates for the nets that the repairs make or change. The SDC of each mode is read on
  top of the last one, so that no net loses its extracted parasitics between the modes.
  Two other sources were tried first and dropped: global-route estimates on the routed
  database read the port registers' clock arrivals 0.24 ns from the mean where the
  extracted parasitics read 0.53 ns (probe ``eco-probe`` on the database of ``eco-1``),
  and reading the SPEF after ``estimate_parasitics`` stopped the first repair with
  EST-0104 while cells were still being added after the estimate.
- Clock edits ahead of the repairs: a clkbuf_16 beside the ``ring_clk`` pin, whose net ran
  563 um to the root buffer behind a buf_2 driver; registers that the tree builder hung
  on a level net more than 100 um from its buffer, and spare flip-flops more than 150 um
  from their leaf, moved to the nearest leaf of the same tree; and a delay buffer for
  each group of port registers that a scan with the extracted parasitics
  (``flow/port_clocks.tcl``) finds more than 0.45 ns before their clock's mean arrival.
- Repairs: two slew and capacitance passes, setup and hold in the flow mode, setup in
  shift mode, then setup and hold again in the flow mode. Timing repair removes no
  buffer, since the incremental global router stopped at a removed buffer's net
  (GRT-0703) on a database without global routes.
- A buf_8 beside the driver of each net that the repairs leave over the slew or
  capacitance limit, which takes all of the net's loads: drivers already at their
  largest size (a nor2_8 on 319 fF) and SRAM read-data pins.
- Legalization moves only new and changed cells and the tie cells, whose padding a new
  neighbour could take (the first attempt, with the tie cells held, failed
  ``check_placement`` on one tie cell).

A run of this form before its last three changes (``eco-2``: without the second slew
pass, the drive buffers and the level-net moves, and with a flow-mode setup margin of
0.05 ns) repaired from the base database's extracted figures (-0.44 ns func, -2.37 ns
shift, -0.02 ns hold) to +0.06, +0.20 and +0.05 ns by its own estimates, rebuilt the
wires of 528 nets, and routed them to 0 violations with two antenna rounds (48 min 27 s
with the final report and GDS). The sign-off checks ``slack``, ``electrical`` and
``clocks`` on it (``signoff-eco2a``):

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-eco1``
     - ``signoff-eco2a``
   * - setup, shift, ss_100C_1v60
     - -0.867 ns, 48 endpoints
     - met
   * - setup, func, ss_100C_1v60
     - met
     - -0.108 ns, 8 endpoints (``mech_thrust_valid`` to the record enables): the
       placement estimates of the repaired nets read 0.17 ns better than sign-off
   * - hold
     - +0.050 ns
     - +0.041 ns
   * - port skew
     - 0.505 ns
     - met
   * - clock-pin slew at tt_025C_1v80
     - 241 ps at two spare flip-flops
     - 168 ps at 8 pins: ``ring_out_data[2]`` on a level net of the ``ring_clk`` tree,
       and seven port registers behind one clkbuf_2 delay buffer
   * - slew over 1.5 ns, ss_100C_1v60
     - 191 pins
     - 191 pins, 147 of them antenna diodes, worst 1.88 ns; a second slew pass on the
       same database (probe) left 104
   * - capacitance, ss_100C_1v60
     - 32 pins
     - 25 pins, among them SRAM read-data pins (80.7 fF against 27.56 fF)

The flow-mode setup margin went to 0.25 ns, the delay buffers to clkbuf_4, and the
second slew pass, the drive buffers and the level-net moves were added (e6b59f8). On
the database of ``eco-2`` with sign-off's parasitics, the drive buffers took 34 nets,
after which placement estimates showed one pin over a limit (probe).

Whole run from a clean checkout
-------------------------------

A clone of e95aaa8 in an empty folder, with an empty ``HOME``, ran ``make signoff``.
Synthesis took 2 min, placement 12 min, the tree 4 min, global routing 17 min,
detailed routing with antenna repair 116 min and the final report and GDS 6 min. Its
routed database equals the working build's one of ``route-base``: the DEF files differ
only in the names of three nets that carry the path of the checkout (Yosys names them
after a function's source line). That run was stopped at the start of its repair round
to take the reworked round.

The same folder then ran ``make signoff`` again at each later commit, and the content
stamps kept the stages whose inputs had not changed:

.. list-table::
   :header-rows: 1

   * - commit
     - stages run
     - result
   * - e6b59f8
     - repair round (``eco-3``), then sign-off
     - stopped after 19 checks (``runs/signoff_eco3.txt``): ``slack`` passed in every
       mode and corner and ``electrical`` was open at 102 slew and 3 capacitance pins at
       ss_100C_1v60, but ``parasitics`` failed on six clock nets of the round's clock
       edits that had no wire (the ``ring_clk`` root buffer's and five delay-buffer
       nets), so the slack pass did not stand
   * - 0c8291d
     - repair round (``eco-4``), with the incremental global router started before the
       clock edits
     - stopped after the round, to add the routing completion stage
   * - ece3a34
     - routing completion (``make routes``, variant ``final``), which found no net
       without a wire, then the whole sign-off and the own checks (``signoff-clean``)
     - below

``signoff-clean`` (``runs/signoff_clean.txt``; 69 min for the sign-off command, in
which DRC ran 68 min alongside the other checks) ended in SIGNOFF FAIL with 26 checks passed,
``electrical``, ``mutants`` and ``goals`` open through their pending rows, and
``record`` failed: its setup figure had moved from the recorded -0.867 ns to +0.109 ns.
The own checks followed: ``scan-shift`` (20 chains traced and shifted), ``xcheck`` and
``utilization`` (47.8%) pass, and ``spare-check`` is open through its row.

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-eco1`` (first round)
     - ``signoff-clean``
   * - setup, func / shift, ss_100C_1v60
     - +0.093 / -0.867 ns
     - +0.109 / +1.218 ns
   * - hold, ff_n40C_1v95
     - +0.050 ns
     - +0.050 ns
   * - port skew, clock-pin slew at tt_025C_1v80
     - 0.505 ns, 241 ps
     - 0.421 ns, 108.7 ps
   * - slew over 1.5 ns at ss_100C_1v60
     - 191 pins, worst 4.52 ns
     - 205 pins, worst 1.63 ns; 189 are antenna-diode pins on 11 nets that carry up
       to 55 diodes each, mostly repair-buffer nets beside ``u_bank_thr0`` and
       ``u_bank_thr1``
   * - capacitance
     - 32 pins at ss_100C_1v60
     - 4 pins at ss_100C_1v60 and one SRAM read-data pin at tt_025C_1v80 (28.0 fF
       against 27.56)
   * - DRC, LVS, routing, antenna, parasitics, IR
     - pass
     - pass; IR 5.63 mV (0.31%) on VDD and 5.53 mV on VSS at 130.5 mW (estimate)

What remained after this run: the antenna repair puts dozens of diodes on a few long
repair-buffer nets beside the bank SRAMs, and their load breaks the slew limit at the
diodes. Mutants and the step goal are unchanged.

One uninterrupted run from a clean checkout
-------------------------------------------

Since ``signoff-clean`` was put together from one folder's runs at three commits, the
whole of ``make signoff`` ran once more, uninterrupted, in an empty clone of 4125cb5
with an empty ``HOME`` (run ``clean-2``, sign-off ``signoff-clean2``,
``runs/signoff_clean2.txt``). It took 269 min 27 s at eight threads:

.. list-table::
   :header-rows: 1

   * - part
     - minutes
   * - synthesis, placement
     - 3, 15
   * - tree, global route, detailed route with antenna repair, finish
     - 4, 20, 103, 6
   * - extraction, repair round, its final report and GDS
     - 2, 45, 6
   * - routing completion with its final report and GDS
     - 5
   * - sign-off command (DRC 56 min alongside the other checks), own checks
     - 56, 4

The command's verdict was SIGNOFF OPEN with 27 checks passed, ``record`` among them;
``mutants``, ``electrical`` and ``goals`` are open through their pending rows. Every
figure equals the one of ``signoff-clean`` (setup +0.109 ns func and +1.218 ns shift at
ss_100C_1v60, hold +0.050 ns, 205 slew and 4 + 1 capacitance pins, IR 0.31% at
130.5 mW, an estimate), so the stages that the content stamps kept there gave the same
block as this run. The own checks: ``scan-shift`` (20 chains), ``xcheck`` and
``utilization`` (47.8%) pass, and ``spare-check`` is open through its row (6.95% of
cell area, 49 cells beyond 60 um). The log shows no error from make; its exit status
was not captured.

Slew and capacitance after the round
------------------------------------

The round repairs slew and capacitance on the extracted parasitics, but judges each net
that a repair makes by placement estimates, and its antenna repair adds diodes after
the repairs. Two changes followed (f3c1dc7):

- The round's ``repair_design`` runs with slew and capacitance margins of 20%. A run of
  the round in this form at six threads (``eco-5``, working build) and the sign-off
  checks ``parasitics``, ``electrical`` and ``slack`` on it (``signoff-eco5``) read
  29 slew pins over the limit on three nets, against 205 on 11 nets, and capacitance at
  one pin at ss_100C_1v60 and one SRAM read-data pin at tt_025C_1v80. Setup was
  +0.140 ns and hold +0.041 ns.
- The routes stage (``make routes``, ``flow/eco_routes.tcl``) starts with an electrical
  pass: the round's database is extracted again, repaired by ``repair_design`` at a
  margin of 10%, and each net still within 5% of a limit gets a buf_8 beside its driver;
  only the new and changed cells are legalized and their nets rerouted. The round's
  shared procedures moved to ``flow/eco_lib.tcl``.

On the database of ``eco-5`` the pass's own extraction (OpenRCX with the kit's rules)
read 1.73 ns at the same diode pins as sign-off, so the misses come from the round's
estimates and not from a difference of extraction. That probe (``routes-probe``) was
stopped by hand during its antenna rounds.

A first run in the working build at aa3e3be found the repair round's output of e6b59f8
kept: a dry run (``make -n``) had executed the stage lines, which name ``$(MAKE)``, and
stamped that old output as made from the new inputs. It was stopped, the stamp removed,
and ``scripts/stage.sh`` now neither runs nor stamps a stage under ``make -n``.

``make signoff`` at aa3e3be in the working build (``eco-6``, ``signoff-eco6``,
``runs/signoff_eco6.txt``, 152 min) kept placement and routing by their stamps, and ran
the round (52 min: 120 buffers in 246 nets by the first slew pass, 1,463 nets rerouted,
119 diodes in two antenna rounds), the electrical pass (27 min: 4 buffers in 20 nets by
``repair_design``, 14 drive buffers, 40 nets rerouted, 11 diodes), the sign-off (53
min) and the own checks. The verdict was SIGNOFF OPEN with 27 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-clean2`` (4125cb5)
     - ``signoff-eco6`` (aa3e3be)
   * - setup, func, ss_100C_1v60
     - +0.109 ns
     - +0.103 ns
   * - hold, ff_n40C_1v95
     - +0.050 ns
     - +0.045 ns
   * - slew over 1.5 ns at ss_100C_1v60
     - 205 pins on 11 nets, worst 1.629 ns
     - 20 pins on one net, worst 1.637 ns: the 1.55 mm write-data net from
       ``wire16096`` to ``u_bank_thr0`` and ``u_bank_ind0``, with 36 diodes; the buf_8
       beside its driver took it from 1.73 ns only to 1.64 ns
   * - capacitance
     - 4 pins at ss_100C_1v60, one SRAM read-data pin at tt_025C_1v80
     - one pin at ss_100C_1v60: ``u_refactor/_23908_/Y``, 11.35 fF against 10.08; the
       pass gave this small driver a buf_8 as within 5% of its limit, and the buffer's
       input broke the limit. This miss comes from the pass itself
   * - port skew, clock-pin slew at tt_025C_1v80
     - 0.421 ns, 108.7 ps
     - 0.422 ns, 109.4 ps
   * - IR at 130.5 mW (estimate)
     - 5.63 / 5.53 mV (0.31%)
     - 5.64 / 5.54 mV (0.31%)
   * - cell area, utilization
     - 864,820 um2, 47.8%
     - 867,150 um2, 47.9%
   * - spare-check
     - 6.95%, 49 cells beyond 60 um
     - 6.94%, 52 cells beyond 60 um

DRC, LVS, routing, antenna, parasitics, clocks, the timing checks and the rest pass in
both runs, ``record`` among them. ``signoff run --only placement,routing,power,slack
--record`` on the database of ``eco-6`` (``signoff-record6``) then renewed the cell
area, wire length, power and timing figures of ``runs/signoff.csv``, which had stood
since the record of 7474f87 (cell area 863,989 um2, wire length 4.736 m).

Next steps for ``electrical``: a repeater at the far end of a long net in place of a
buffer beside its driver, and the near-limit buffers kept to the SRAM read-data pins,
whose drivers cannot be resized.
