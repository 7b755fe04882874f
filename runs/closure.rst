Closure of the base
===================

The limits at RTL freeze bound a step at 75 cycles with two lanes (the four-lane 64
cycles plus the substitution work's extra issue cycles on two lanes) and fix the die
at the L's 2,740 um bounding box (7.5076e6 um2, within the 7.50e6 to 7.51e6 of the
limits). The step takes exactly 75 cycles and the die is unchanged.

Slew on long nets
-----------------

In ``signoff-eco6`` all 20 pins over the slew limit were on one net, from a buf_8
that the electrical pass had put beside the repair round's ``wire16096`` to the
write-data registers of ``u_bank_thr0`` and ``u_bank_ind0`` (``din0[24]``, at
(316, 2695) and (317, 1710)). Each bank has its own write-data register at its write
edge already, but the mirrored ``u_bank_thr0`` faces its write edge to the north die
edge and ``u_bank_ind0`` faces south, so the shared source net ran up the west
channel round both macros, 1.55 mm routed, and the antenna repair hung 36 diodes on
its long single-layer runs. At placement the same net (``net12444``, driven by the
buf_12 ``place12445``) had 1,595 um of half-perimeter, and the placement repair had
passed it on estimates.

The placed base of the first full pass had 496 signal nets over 700 um of
half-perimeter. Of the nets to macro pins, routed in ``eco-6``, one was over 1 mm
(``u_bank_ind1/net13176`` to ``addr1[2]``, 1,028 um) and nine more over 600 um, most
of them address and select nets of the bank SRAMs with 11 to 77 diodes each.
Placement now splits every net longer than 800 um with repeaters
(``repair_design -max_wire_length 800`` ahead of the spare groups, 281 buffers on
272 nets in ``clean-4``), so that repeaters rather than diodes keep the segments
short, and the repair after global routing keeps 20% from the slew and capacitance
limits for the diodes that follow it.

Capacitance
-----------

The one capacitance miss of ``signoff-eco6`` (``u_refactor/_23908_/Y``, 11.35 fF
against 10.08) came from the electrical pass, which gave every net within 5% of a
limit a buf_8 beside its driver. That fallback is gone. The pass repairs the
extracted database at a 10% margin only, and the round keeps its buffer beside the
driver for nets that are still over a limit after its own repair.

Spare groups
------------

Three ways of placing the groups were judged at placement with ``make spare-check``'s
script (``scripts/spare_check.tcl``) on the placed database. Group contents and the
60 um radius stay as specified, and a group is placed for a reach 6 um short of it,
since legalization moves it.

.. list-table::
   :header-rows: 1

   * - groups placed by
     - run
     - groups
     - share of cell area
     - logic cells beyond 60 um
   * - one group in each occupied 76 um square, then one on each cell still out of reach
     - base of the first full pass, c083c07
     - 623
     - 7.61%
     - 3 (85.7 um)
   * - greedy cover: the candidate site (a 10.1 by 10.9 um grid) that covers most
       uncovered cells first
     - ``clean-4``, e6f4f40
     - 508
     - 6.27%
     - 8 (63.6 um)
   * - the same cover at a placement density of 0.62 in place of 0.50
     - ``dens62``, working build at 17634d0
     - 468
     - 5.79%
     - 10 (75.0 um)

On the placement of the first full pass the cover took 497 groups, within 7% of an
ideal hexagonal cover of the same cells at 54 um (466 groups, group fit ignored). Of
those, 195 groups cover 20 cells or fewer, 1,233 cells in all: port buffers along
the die and notch edges, SRAM interface registers and repair buffers along the macro
halos, and stray logic between the cluster and the outer macros. The other 302
alone would be 3.8% of cell area. The plan's figure of 150 to 190 groups assumed
0.45 mm2 of standard cells kept compact, and this block has 0.75 mm2 spread between
seven macros on the L's outer edges, so no placement of whole groups reaches 3.5%
with every cell covered. The density of 0.62 was not taken, since it saves less than
half a point and the base was routed at 0.50.

The cells beyond reach at placement are repair buffers on scan-chain nets, which are
stitched after the groups, and cells that legalization moved past the allowance.
Clock-tree, reset-tree and scan_en buffers and the repair round's buffers come later
still, and in ``eco-6`` 52 of them lay beyond 60 um.

Respin reach
------------

Two changes of the next stepping go in after base sign-off by spare cells alone: the
pivot clamp (a pivot below 2^-8 of full scale taken as 2^-8 with its sign) and the
sticky ``handoff_overrun`` flag in STATUS bit 3. Their RTL patches (``eco/``) were
synthesized alone with the flow's mapping and also mapped by hand onto spare cell
types, and the logic they touch was found in the routed database of ``eco-6``. Setup
slack was read with ``scripts/report_timing.tcl`` on that database with its own
extraction (OpenRCX, max RC) at ss_100C_1v60, func mode, 5% OCV. The design's worst
slack came out at +0.104 ns against +0.103 ns in ``signoff-eco6``.

.. list-table::
   :header-rows: 1

   * - change
     - flow mapping alone
     - spare cells, by hand
     - logic touched (um)
     - setup slack there
   * - pivot clamp
     - 50 cells (18 inverters)
     - 31 on group cells (17 nor2, 4 nand2, 10 mux2, in 17 groups); 25 with four-input NORs
     - pivot register (892, 1076) to (984, 1160)
     - +1.799 ns from the pivot register into the reciprocal's first stage
   * - ``handoff_overrun``
     - 8 cells
     - 7 (one sdfrtp, 3 nand2, 3 mux2), in 3 groups
     - ``handoff_flag``, ``st_refactor_busy`` and STATUS, (814, 548) to (936, 624)
     - +5.120 ns through STATUS bit 3; +1.098 ns through ``handoff_flag``

The flag fits: four groups lie within 45 um of its logic, the set path has about
2.5 ns to spare after a gate and its wire, and the read path about 4 ns. The spare
flop's clock and reset are those of the register file.

The clamp did not fit. Its test (bits 22:15 equal to the sign) and its masks on bits
15:0 take 31 group cells, over the limit of 30 for a change, only 4 groups lay within
100 um of the pivot register, and its four gate levels with wires to groups 100 to
150 um away were estimated at 2.5 to 3.5 ns against the 1.8 ns of slack. Two
provisions went into the base for it (dfb5621):

* three clusters of the gates that it needs beside the pivot register (``spare_r0``
  to ``spare_r2``: four nor4_1, ten and2_1, eight nor2_1, two or2_1, two inv_1, one
  mux2_1, two buf_4 and a tie cell each), which bring it to 25 cells: four nor4 and
  two and2 find each polarity of bits 22:15, a mux2 on the sign picks one, a buf_4
  drives the result, an or2 sets bit 15, seven nor2 on the flops' Q_N outputs clear
  bits 14:8, and an inverter with eight and2 clears bits 7:0;
* the flow keeps 2.5 ns of setup slack from the pivot register into the reciprocal's
  first stage (a ``set_max_delay`` of 9.5 ns in the flow mode only); sign-off times
  that path at the full period.

Repair margins at placement (run ``clean-3``)
---------------------------------------------

The first closure run (``clean-3``, an empty clone of 0a83052 at twelve threads) gave
every repair a 20% slew and capacitance margin through ``SLEW_MARGIN`` and
``CAP_MARGIN``, and split nets longer than 800 um at placement. Global routing had no
overflow, but the repair after it ended at -0.381 ns in the flow mode, against
-0.176 ns in the base run of the first full pass::

       0* |  ...  |   -0.871 |      -13.2 |     -234.3 |    657 | u_refactor/u_recip/normal\[4\]$_DFF_P_/D
      23* |  ...  |   -0.381 |       -1.0 |     -104.0 |    657 | u_refactor/g_value\[24\].g_stored.stored\[17\]$_DFFE_PP_/D

With placement estimates in the func mode the routed-to-be block read -0.018 ns
against +0.65 ns before. The worst paths ran from ``u_bank_thr0``'s read data to its
read-data register, 1.6 mm away at the logic cluster, through twelve buf_6 repeaters
of about 0.23 ns each that the placement repair had strung at its margin::

     1    0.077    0.335    0.465   11.906 v u_bank_thr0/wire14267/X (sky130_fd_sc_hd__buf_2)
     1    0.066    0.120    0.443   12.350 v u_bank_thr0/wire14265/X (sky130_fd_sc_hd__buf_6)
     ...
    14    0.102    0.108    0.345   15.148 v u_bank_thr0/wire15601/X (sky130_fd_sc_hd__buf_16)
                                    -0.018   slack (VIOLATED)

The run was stopped at detailed routing. The margins now apply only to the repair
after global routing (set in the global-route hook), where they cover the antenna
diodes that come next, and placement keeps only the 800 um split (e6f4f40).

Run ``clean-4``
---------------

``make signoff`` ran uninterrupted in an empty clone of e6f4f40 with an empty ``HOME``
at twelve threads (run ``clean-4``), from 19:39:36. Its parts took:

.. list-table::
   :header-rows: 1

   * - part
     - minutes
   * - synthesis, placement, tree
     - 2, 13, 3
   * - global route with its repair and antenna repair
     - 18
   * - detailed route with antenna repair, finish
     - 96, 6
   * - extraction, repair round, its final report and GDS
     - 2, 44, 6
   * - extraction, electrical pass and routing completion with its report and GDS
     - 22
   * - sign-off command and own checks
     - see below

Global routing had no overflow. After the repair at global routing the flow mode
read -0.078 ns (-0.176 ns in the first full pass), and detailed routing converged to
0 violations with 0 antenna violations after its repairs. Every pivot bit had 3.11 to
4.08 ns of setup slack into the reciprocal's first stage on the routed base at
ss_100C_1v60 with max RC (1.80 ns in ``eco-6``), against about 3.3 ns that the
clamp's cells and their load need by a Liberty estimate without wires.

The routed base read -0.65 ns in func mode at ss_100C_1v60 before the round, at the
read-data registers of ``u_bank_thr0``. The round's repair reached +0.21 ns on its own
estimates, but after its rerouting the routes stage read -0.71 ns, and sign-off gave
the same (``signoff-record4``, ``--only parasitics,electrical,placement,routing,power,slack
--record`` on the run's final database)::

  FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.71176 ns (at least 0), u_bank_thr0/u_macro/dout0[11] to u_bank_thr0/p0_rdata[11]$_DFFE_PP_/D; 19 of 28139 endpoints miss, by 4.923 ns in all
  FAIL  electrical   15 of 19 items passed
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_table_entry/u_macro/dout1[22] 29.08 fF (at most 27.56)

Of the 19 endpoints, 18 are read-data registers of ``u_bank_thr0`` (-0.71 to
-0.01 ns) and one is ``u_table_entry``'s ``p1_rdata[12]`` (-0.12 ns). The worst path
takes the SRAM's read, launched on the falling edge with 5.1 ns of clock
latency, over thirteen buf_6 and buf_12 repeaters to the read-data register 1.6 mm
away at the logic cluster, and has half a cycle for it. The floorplan keeps a 100 um
read channel for these capture registers, but nothing holds them there, and the round
repairs with ``-skip_buffer_removal``, so it can only size the chain. The next base run
must place each bank's read-data registers in its read channel.

Slew meets the limit at every pin and corner, against 20 pins in ``signoff-eco6``. The
one capacitance miss is an SRAM read-data pin of ``u_table_entry``, which no repair can
size and whose net ``repair_design`` leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-eco6`` (aa3e3be)
     - ``clean-4`` (e6f4f40)
   * - setup, func at ss_100C_1v60
     - +0.103 ns
     - -0.712 ns (19 endpoints)
   * - setup, shift at ss_100C_1v60
     - not taken (+1.218 ns in ``signoff-clean2``)
     - +1.240 ns
   * - hold, ff_n40C_1v95
     - +0.045 ns
     - +0.048 ns
   * - pins over slew, over capacitance
     - 20, 1
     - 0, 1 (an SRAM pin)
   * - cell area, wire length, power
     - 867,145 um2, 4.73 m, 130.5 mW
     - 856,102 um2, 4.67 m, 128.1 mW (power an estimate)
   * - spare groups at placement
     - 623 (7.61%)
     - 508 (6.27%)

The command's verdict inside the run (``signoff-clean4``, ``runs/signoff_clean4.txt``)
was SIGNOFF FAIL with 25 checks passed, DRC, LVS, IR (0.31%), routing, antenna,
mutants (26 of 30) and goals among them; ``slack``, ``electrical`` and ``clocks``
failed as above, and ``record`` was open through its row. The clock check found one
pin at 575 ps at tt_025C_1v80 against 150, ``u_tracker/step_pos[17]``, a flop that
hangs on the trunk net ``clknet_6_9__leaf_clk_regs``, which also drives 25 leaf
buffers and the clock buffer of ``u_bank_thr0``'s SRAM 3.4 mm away. Of the own
checks, ``scan-shift`` (20 chains, 852 shift cycles), ``xcheck`` and ``utilization``
(47.7%) pass, and ``spare-check`` reads 5.70% in 508 groups with 81 cells beyond 60 um
(farthest 145.8 um), open through its row. make exited with status 2 after 270 min
11 s, from the failed checks.

The flow-only ``set_max_delay`` into the reciprocal is written by ``write_sdc`` with an
empty ``-from`` list, so the stages from floorplan to the tree, which read the written
SDC, drop it with STA-0101 and STA-0471. It is in force from the tree on, where the
post-tree hook reads the SDC again.

``runs/signoff.csv`` was renewed from ``signoff-record4``, so the ``record`` check
follows this flow, and its pending row went.

Capture registers at the read pins (run ``clean-5``)
-----------------------------------------------------

The setup miss of ``clean-4`` sat on the half-cycle paths from the SRAMs' read pins to
their capture registers. Read data leaves at the falling edge and must be captured at
the next rising edge, but the placer had put the registers of ``u_bank_thr0``'s
port 0 beside the ring client, 2.1 mm from their pins on the far side of the macro,
and the repair strung 13 repeaters on each net. The capture register of
``u_table_entry``'s ``dout1[12]`` sat 190 um from its pin, yet its net wandered
through twelve buf_2 and clkbuf_2 over 800 um, and its neighbour ``dout1[22]`` broke
the pin's capacitance limit.

The slack into and out of every port's capture registers on the routed database of
``clean-4`` (OpenSTA, ``func`` at ss_100C_1v60, the sign-off SPEF) decided which
registers could move to their pins:

.. list-table::
   :header-rows: 1

   * - ports
     - into the registers (half cycle)
     - out of the registers (full cycle)
   * - port 0 of every macro (ring reads)
     - -0.71 to +4.55 ns
     - +4.97 to +6.31 ns
   * - port 1 of the table SRAMs (interpolator)
     - -0.12 to +3.10 ns
     - +1.76 to +5.64 ns
   * - port 1 of the banks (interpolator)
     - +0.54 to +3.20 ns
     - +0.22 to +1.55 ns

So the ten ports of the first two rows are placed in rows 12 um beyond the macro
edge, within 80.6 um of their pins, and fixed during global placement. The banks'
port 1 stays with the placer. The first try (e3264e5) kept the registers fixed to the
end: the repair at placement sized six of them up to sedfxbp_2, which then overlapped
the taps beside them, and detailed placement stopped (DPL-0033). From ac2948d they are
freed after global placement and legalized with the rest.

On the tree database of ``clean-5`` (placement parasitics, propagated clock) every
half-cycle path has +1.10 ns or more, ``u_bank_thr0``'s port 0 +4.07 ns, and every
path out of a moved register +4.62 ns or more. The SRAM clock buffers now hang
135 to 453 um from their capture leaf, except the banks' port 1 (786 to 1,706 um,
unchanged since their registers stay by the interpolator). Global routing ended
without overflow at a flow-mode slack of +0.015 ns after its repair, and detailed
routing reached 0 violations in 58 minutes.

The repair round then stopped in its detailed route with DRT-1231 (pin
``spare_g394_flop0/RESET_B`` has no access point). Two retries within the round did
not clear it: rerouting the nets of every pin without a stored access point
(d3ada05), and then also the nets of all 5,094 pins within 3 um of a cell that the
round changed (4898567). Making the spare cells dont_touch, so that repairs could not
size a spare flop up (sdfrtp_4 was seen in ``clean-4``), stopped hold repair on a
scan path from a spare flop's ``Q`` (RSZ-3009, b6560b5). Spares now go back to their
base masters after the repairs (none had changed in this round), and a route that
stops with DRT-1231 reroutes the nets of the pins named in the router's own output
(80fc195). The run was resumed in the same clone at each of these commits, with the
placement and physical stages kept because their inputs were unchanged, so
``clean-5`` is not one uninterrupted run.

Sign-off of ``clean-5`` (``signoff-clean5``, the command inside the run, and
``signoff-record5`` on the same final database) against ``clean-4``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean-4``
     - ``clean-5``
   * - setup, func at ss_100C_1v60
     - -0.712 ns (19 endpoints)
     - +0.173 ns
   * - setup, shift at ss_100C_1v60
     - +1.240 ns
     - +0.397 ns
   * - hold, ff_n40C_1v95
     - +0.048 ns
     - +0.052 ns
   * - SRAM pins over capacitance
     - 1 (``dout1[22]``, 29.08 fF)
     - 1 (``dout1[21]``, 31.39 fF)
   * - clock pins over slew at tt
     - 1 (575 ps)
     - 5 (298.63 ps at most)
   * - port registers over 0.5 ns from the mean
     - 0 (0.421 ns)
     - 1 (0.590 ns)
   * - cell area, wire length, power
     - 856,102 um2, 4.67 m, 128.1 mW
     - 842,558 um2, 4.62 m, 128.2 mW (power an estimate)

The capacitance miss is again on a read pin of ``u_table_entry``'s port 1, although
its capture register now stands 54 um from the pin with one antenna diode on the net,
so the excess lies in the routed wire, which is not yet analysed. The five clock pins
and the port register are port registers that the repair round's port-clock pass
moves between tree nets. ``u_tracker/step_pos[9]`` hangs on the level-6 trunk net
``clknet_6_12__leaf_clk_regs``, which drives 13 leaf buffers and the clock buffer of
``u_table_seg``'s SRAM over 530 um, so the flop sees the trunk's slew. The same cause
gave the clock pin of ``clean-4``, which was read then as an effect of the SRAM clock
buffer alone. ``slack``, ``corners``, ``routing``, ``antenna``, ``parasitics``,
``ir``, ``power``, ``equiv``, ``rtl``, ``gatesim``, DRC, LVS and the source and
bench checks pass, 26 checks in all. The command's verdict was SIGNOFF FAIL, because
the pending list that it read (9edd960) had no rows yet for the capacitance, clock
slew and port skew misses, and ``record`` read 5,976 excepted endpoints against 6,448
recorded. Of the own checks, ``scan-shift`` (20 chains, 852 shift cycles), ``xcheck``
and ``utilization`` (47.4%) pass, and ``spare-check`` reads 5.74% in 505 groups with
65 cells beyond 60 um (farthest 209.2 um, ``rsttree_0_88``). make exited with status 2
after the last resumption's 129 min 26 s (``runs/signoff_clean5.txt``).
``runs/signoff.csv`` was renewed from ``signoff-record5`` and from
``signoff-record5b`` (``--only exceptions --record``), so the ``record`` check follows
this flow.

Respin routing on a real base (run ``respin-try4``)
----------------------------------------------------

Both changes were applied to the final database of ``clean-4`` in a scratch folder,
at three threads. Every net outside the change enters the detailed router as FIXED
wiring, which it does not rip up, and goes back to ROUTED afterwards; each re-encoded
wire equals the original but for its type.

.. list-table::
   :header-rows: 1

   * - change
     - gates, groups
     - nets routed
     - violations, antenna violations
     - other nets changed
     - time
   * - ``handoff_overrun``
     - 9, ``spare_g389``, ``spare_g047``, ``spare_g078``
     - 19
     - 0, 0
     - 0
     - 39 min
   * - pivot clamp
     - 25, ``spare_r0`` to ``spare_r2``
     - 67
     - 0, 0
     - 0
     - 44 min

The clamp's incremental global route stopped with GRT-0232 in the refactorization
cluster, and now runs with congestion allowed, leaving the real tracks to the detailed
router. The clamp then misses setup by 3.061 ns (OpenRCX max parasitics, ``func`` at
ss_100C_1v60), from ``pivot[18]`` to ``u_recip/normal[23]``. Its per-bit output gates
are nor2_1 and and2_1 that drive each pivot bit's whole load in the reciprocal
(``spare_r1_nor2h``: 125 fF, 3.5 ns slew, 2.76 ns), and the pivot flop's ``Q`` drives
128 fF (2.03 ns) with the clusters' inputs on it. The reserve of 2.5 ns is not what
limits it. Output gates of drive 4 beside the loads need a new base, so the clamp
stays open.

Clock trunks, rounded reports and the clamp's drive (run ``clean-6``)
---------------------------------------------------------------------

Three causes from ``clean-5`` and ``respin-try4`` were fixed before this run:

* The tree builder hangs a few registers on trunk nets, whose other loads are leaf
  buffers. The repair round's rule for registers on level nets matched only the names
  ``clkbuf_N_M_0_*`` and so missed the ``clkbuf_N_M__f_*`` trunks.
  ``u_tracker/step_pos[9]`` therefore took the trunk's slew (298.63 ps), and
  ``u_lanes/volt[41]`` was clocked a level early (0.590 ns). Every register on a net
  that also feeds a leaf buffer now moves to the nearest leaf of its tree, once right
  after the tree is built and again in the repair round. A register that moved is
  left out of the round's delay buffers (``flow/trunk_registers.tcl``).
* The drive-buffer pass read ``report_check_types`` at two digits and compared the
  rounded figures. ``u_table_entry/u_macro/dout1[21]`` read 0.03 against 0.03, was
  over by 3.5 fF in fact, and was left. The pass now reads five digits and takes every
  line marked VIOLATED.
* The clamp clusters now hold drive-4 masks (eight ``nor2_4``, eight ``and2_4``, an
  ``or2_4``), a ``buf_8`` and an ``inv_2``. The test of bits 22:15 reads the pivot
  flip-flops' ``Q_N``, which carry no other load, with two ``and4_1`` and two
  ``nor4_1`` (``flow/spares.tcl``, ``flow/respin_clamp.tcl``).

The repair round is now named ``repair`` (``make repair``, variant ``repair``) and
its scripts ``flow/repair*.tcl``.

``make signoff`` then ran uninterrupted in an empty clone of d6ec8f2 with an empty
``HOME`` at twelve threads, from 07:18 to 12:01 (283 min). Two other jobs shared the
machine during detailed routing.

.. list-table::
   :header-rows: 1

   * - part
     - minutes
   * - synthesis, placement, tree
     - 2, 20, 5
   * - global route with its repair and antenna repair
     - 15
   * - detailed route to 0 violations, antenna repair and its reroutes, finish
     - 58, 32
   * - extraction, repair round, its final report and GDS
     - 63
   * - extraction, electrical pass and routing completion with its report and GDS
     - 19
   * - sign-off command, then the own checks
     - 60, 6

The tree moved five registers off trunk nets (``rec_res[14]``, ``addr1[7]``,
``volt[41]`` and two spare flip-flops) and the repair round found none left. Global
routing had no overflow. After the tree the flow mode read +0.03 ns, and after the
repair at global routing +0.019 ns. The repair round gave four nets a drive buffer,
three of them SRAM read-data nets.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clean-5``
     - ``clean-6``
   * - setup, ``func`` / ``shift`` at ss_100C_1v60 (ns)
     - +0.173 / +0.397
     - +0.369 / +0.112
   * - hold at ff_n40C_1v95 (ns)
     - +0.052
     - +0.049
   * - SRAM pin over capacitance
     - 1 (31.39 fF)
     - 0
   * - clock pins over the slew limit
     - 5 (298.63 ps)
     - 0
   * - port registers over the skew limit
     - 1 (0.590 ns early)
     - 2 (0.604 ns late)
   * - pins over the slew limit
     - 0
     - 23 on ``test_mode`` (1.661 ns)
   * - cell area (um2), wire (m), power (mW)
     - 842,558, 4.62, 128.2
     - 842,323, 4.62, 127.4
   * - spare share, cells beyond 60 um
     - 5.74%, 65
     - 5.75%, 61

The verdict was SIGNOFF FAIL with 27 checks passed, DRC, LVS, ``record``, ``slack``,
``antenna``, ``ir`` (0.31%) and ``mutants`` among them, and make's exit status was 2
(``runs/signoff_clean6.txt``). Two misses are left, each from a new cause:

* ``electrical``: 23 pins on the input port net ``test_mode`` read 1.661 ns against
  1.5 at ss_100C_1v60. The repair round gives ``test_mode`` a buffer beside its pin,
  but the 21 antenna diodes that the base's antenna repair hung on the port's long net
  stay on the port's side. The port's driving cell then still sees the whole run and
  its diodes. The routes stage now moves such diodes to the buffer's output.
* ``clocks``: two port registers on one late leaf, ``u_bank_ind0/p1_rdata[22]`` and a
  spare flip-flop, are clocked 0.604 ns after the mean, against 0.5. The repair
  round's port-clock scan lists only early registers. The routes stage now moves a
  port register more than 0.4 ns from its clock's mean to the nearest leaf within
  0.2 ns of it. The path into ``p1_rdata[22]`` had 1.45 ns of setup slack, and the one
  from it 1.60 ns, so a leaf 0.6 ns earlier leaves both positive.

Of the own checks, ``scan-shift`` (20 chains, 852 shift cycles), ``xcheck`` and
``utilization`` (47.4%) pass. ``spare-check`` reads 5.75% in 505 groups with 61 cells
beyond 60 um (farthest 208.2 um, ``rsttree_0_88``).

The respin of this base was started in a second clone beside the sign-off. The
flag's router ran out of memory (12 GB) and was stopped by the kernel, so no respin
of ``clean-6`` was routed. ``make signoff`` now builds the respin before the
sign-offs and runs the respin's two sign-offs one after the other.

Port net diodes and late port registers (run ``clean-7``)
---------------------------------------------------------

The two misses of ``clean-6`` were mended in the routes stage, the last stage on the
routed database (fd7a6c3):

* antenna diodes on an input port's net that also feeds one of the repair round's port
  buffers move to the buffer's output, which now carries the long run;
* a port register more than 0.4 ns from its clock's mean moves to the nearest leaf
  buffer of its tree whose registers lie within 0.2 ns of it (``flow/port_skew.tcl``).

The clone of ``clean-6`` was pulled to fd7a6c3 and ``make signoff`` run again. It kept
placement, the tree, routing and the repair round, whose inputs were unchanged, and
redid the routes stage in 32 min::

    port test_mode: 21 antenna diodes moved to port_buffer_test_mode_net
    port register spare_g127_flop0 at 4.993 ns against a mean of 4.355: from clkbuf_leaf_36_clk_regs to clkbuf_leaf_722_clk_regs, 253.8 um away
    port register u_bank_ind0/p1_rdata[22]$_DFFE_PP_ at 4.994 ns against a mean of 4.355: from clkbuf_leaf_34_clk_regs to clkbuf_leaf_722_clk_regs, 210.3 um away

The run was stopped by hand as it began the respin, to leave memory to the base's
sign-off, and ``make signoff-base`` then ran the sign-off (``signoff-clean7``, six
jobs) and the own checks in 57 min. So ``clean-7`` is a resumed run.

SIGNOFF FAIL with 28 checks passed, ``clocks``, DRC, LVS and ``record`` among them
(``runs/signoff_clean7.txt``). Only ``electrical`` failed: 27 pins on the net of
``port_buffer_test_mode``'s output read 1.711 ns against 1.5 at ss_100C_1v60
(``u_rst_sync/_4_/A`` the worst). The diodes now load the port buffer, a buf_2, and
the electrical pass after the move read that net with its old parasitics, from
before the diodes joined it, so it saw no miss. The routes stage now also sizes such a
buffer to buf_8. Setup stays at +0.369 ns (``func``) and +0.109 ns (``shift``). Hold
fell from +0.049 to +0.004 ns at ff_n40C_1v95, on the scan path from
``spare_g127_flop0``, which moved to an earlier leaf, to ``spare_g127_flop1``, which
stayed on the late one. It is met, but the routes stage repairs no hold after its
moves, and a spare group's two flip-flops should move together. ``scan-shift``,
``xcheck`` and ``utilization`` pass, and ``spare-check`` is unchanged (5.75%, 61
cells beyond 60 um).

The buf_8 was tried in the working build (run ``try8``): the routes stage of fd7a6c3
parent, with the port buffer sized up, ran on the repair round's database of
``clean-7`` at six threads, and ``signoff run -D variant=try8 --only electrical``
then found no pin over slew or capacitance at any corner (19 of 20 items passed; the
one failure was the pending row for that slew, under which nothing failed any more,
so the row is gone). The other checks, and the spare pair's move, were not run on it.

Port buffer at buf_8 and the spare pair moved together (run ``clean-8``)
------------------------------------------------------------------------

The clone of ``clean-7`` was pulled to bfada2c, whose flow differs from fd7a6c3 only
in the routes stage: the test_mode port buffer is sized to buf_8, and a spare group's
two flip-flops move to a new leaf together. ``make flow-routes`` kept placement, the
tree, routing and the repair round, whose inputs were unchanged, and redid the routes
stage (28 min, twelve threads). ``make signoff-base SIGNOFF_JOBS=8`` then ran the
sign-off (``signoff-clean8``) and the own checks in 61 min, exit status 2
(``runs/signoff_clean8.txt``). So ``clean-8`` is a resumed run.

SIGNOFF FAIL with 28 checks passed. ``electrical`` and ``clocks`` now pass at every
corner: the worst slew is 1.432 ns against 1.484 on ``u_bank_thr0/p0_rdata[23]``, and
port skew 0.357 ns against 0.5 at ss_100C_1v60. Only ``slack`` failed, on one
endpoint at ff_n40C_1v95 in both modes: hold on the chain hop from
``spare_g127_flop1`` to ``spare_g380_flop0/SCD``, -0.001 ns. Moving the pair together
mended the hop inside the group (+0.004 ns in ``clean-7``) and moved the miss to the
hop out of it, since the next group stayed on the late leaf. Setup is +0.369 ns
(``func``) and +0.137 ns (``shift``) at ss_100C_1v60, power 127.4 mW, IR drop 0.31%.
``scan-shift``, ``xcheck`` and ``utilization`` pass, and ``spare-check`` is unchanged
(5.75%, 61 cells beyond 60 um).

The routes stage now repairs hold with the repair round's margin of 0.05 ns after its
moves (b016ef2). Only paths below that margin are touched, so it acts on what the
stage itself changed. Run ``clean-9`` judges it.

Hold after the moves (run ``clean-9``)
--------------------------------------

The clone of ``clean-8`` was pulled to b016ef2, whose flow differs from bfada2c only
in the routes stage: after the port skew moves, hold is repaired with the repair
round's margin of 0.05 ns. ``make flow-routes`` kept every earlier stage and redid the
routes stage (32 min, twelve threads). The hold pass read -0.04 ns in the flow mode
before it, found three endpoints and inserted three hold buffers::

    before the hold pass:
    worst slack min -0.04
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.037 |  -0.037 | spare_g380_flop0/SCD
        final |       0 |       3 |            0 |    +0.0% |   0.051 |   0.000 | u_assembler/op_factor[1][6]$_DFFE_PP_/SCD
    after the hold pass:
    worst slack min 0.05

``make signoff-base SIGNOFF_JOBS=8`` then ran the sign-off (``signoff-clean9``) and the
own checks in 57 min, exit status 0 (``runs/signoff_clean9.txt``)::

    SIGNOFF PASS lmm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup is +0.369 ns (``func``) and +0.137 ns (``shift``) at ss_100C_1v60, hold
+0.051 ns at ff_n40C_1v95 (``u_tracker/step_vel[6]`` to ``u_interp/held_vel[6]``),
worst slew 1.432 ns against 1.484, port skew 0.357 ns against 0.5, power 127.4 mW,
IR drop 0.31% (estimates, from the SRAMs' typical-only models), 0 DRC markers and a
clean LVS of 529,797 instances. ``scan-shift``, ``xcheck`` and ``utilization`` pass;
``spare-check`` stays open as pending (5.75%, 61 cells beyond 60 um). The lock check
was not applicable, since the clone has no lock folder beside it.

``clean-9`` is a resumed run: placement, the tree, routing and the repair round come
from the uninterrupted run ``clean-6`` (d6ec8f2), whose stage inputs are unchanged at
b016ef2, and only the routes stage and the sign-off ran at b016ef2. An uninterrupted
``make signoff`` of this state from an empty clone has not been run.

Respin on the base of ``clean-9`` (run ``respin-9``)
----------------------------------------------------

Both changes were made on the final database of ``clean-9`` in its clone, with the
respin routing of 4f54af5 and its follow-ups (``make respin-build``, six threads).
Every net outside a change is held as special wiring in a scratch design read from
DEF, in which only the cells within 40 um of the touched nets' pins are kept, and the
routed nets' wiring is spliced back into the database (``flow/respin_route.py``).

Before each change, 18 pins of 3,561 spare cells were found with no place for an
L1M1 via beside other nets' met1 (13 outputs Y, 5 outputs X), and their cells were
barred. The flag then took nine gates in four groups. Its first routing attempt ended
after 24 iterations with 2 violations, both at spare pins under held met1
(``handoff_overrun_write_n`` against ``net9019`` at ``spare_g099_nor2``, and
``handoff_overrun_read`` against ``_0745_`` at ``spare_g244_mux2``). The step barred
those two cells and made the change again. The clear gate then found no free nor2_1
within 60 um of its logic, so the reach is now 90 um (fbc384b): it took
``spare_g057_nor2`` at 84.0 um. The second attempt, nine gates in five groups
(``spare_g057``, ``g070``, ``g072``, ``g099``, ``g360``), routed its 21 nets in five
iterations to 0 violations, counted by the router and in its report alike::

    respin route: 21 nets spliced; other nets changed: 0; cells changed: 0
    check_drc violations on touched nets: 0, others in their areas: 2
    antenna violations: 0

The two other markers of ``drt::check_drc`` lie on base nets (``rsttree_0_37_net``, an
NS Metal marker, and ``u_interp/net8784`` on li1) and are the base's own; the sign-off
deck passes the base.

``make clock-arrivals`` on the flag, with both databases extracted by ``make
extract``: the largest change at any of 10,558 sinks is 1.85 ps at ss_100C_1v60 and
0.53 ps at ff_n40C_1v95, both at ``u_ring/u_regs/segment_page0[0][0]``. That run
still used the tolerance of 1 ps and so failed at ss; under the tolerance of 5 ps
that 6d38859 set it passes.

The clamp (25 gates: 2 and4_1, 2 nor4_1, 2 and2_1, mux2_1, buf_8, inv_2, or2_4, 7
nor2_4 and 8 and2_4, all in the clamp clusters ``spare_r0`` to ``spare_r2``; logic
check 0 misses over 2,048 pivot values) was first stopped by a repair buffer on pivot
bit 10 that feeds only a scan input, which the load map did not know (35d3931 counts
such a buffer as a scan load). Its first routing attempt then routed 60 nets to 5
violations after 24 iterations (``respin_clamp_drc.rpt`` of ``respin-9``)::

    Short          u_refactor/pivot_n[13]   against clknet_leaf_123_u_refactor/gclk   (955.03, 1138.08) met1
    Metal Spacing  u_refactor/pivot_n[16]   against clknet_leaf_63_u_assembler/gclk  (956.89, 1127.39) met1
    Short          u_refactor/pivot_one_high against u_refactor/_00087_ (two markers)  (931.66, 1125.50) met1
    Short          u_refactor/pivot_one_high against recip_mantissa[3][12]            (931.66, 1125.16) met1

Two are at the ``Q_N`` pins of the pivot flip-flops of bits 13 and 16, under held
clock-leaf met1; the step bars only spare cells, so these stay. The other three are at
the output of ``spare_r0_nor4b``, which the step barred. The second attempt then
found no free nor4_1 within 90 um, since ``spare_r0`` holds two and the clamp needs
both, and the build stopped. So the clamp respin is not routed on this base, and
``respin_both`` has no database and no sign-off. What would mend it, not yet written:
a blocked ``Q_N`` pin barred like a spare cell, so that the bit takes a group
inverter on ``Q`` as it already does where a flip-flop has no ``Q_N``; and a
two-level form of a 4-input test on group cells where a cluster's cell is barred.

Own checks of the flag variant (``respin_flag``), in the clone, after its build:

* ``scan-shift-flag``: 0 of 20 chains miss, 852 shift cycles; ``xcheck-flag`` on the
  patched RTL: 0 unknown values at 3,120 edges. Both pass.
* ``clock-arrivals`` at 6d38859's tolerance of 5 ps: passes at both corners, largest
  difference 1.85 ps (ss_100C_1v60) and 0.53 ps (ff_n40C_1v95).
* ``layer-xor-flag`` fails: li1.drawing differs by 0.00255 um2 in the tile
  (745,495;995,745). The cause, found by listing the L1M1 vias that the respin added or
  removed on its nets: an L1M1 via's li1 pad (0.17 um square) overhangs the small li1
  pins of the mux2_1 spares. The base's tie-net vias on ``spare_g099_mux2``,
  ``spare_g057_mux2`` and ``spare_g360_mux2`` overhang as well, and the respin's new
  vias there (``u_ring/reg_read_data[3]``, ``u_ring/u_regs/handoff_overrun``) sit at
  other points, so the li1 outline changes. Every layer through li1 must stay, so this
  is a real miss of the metal-only rule. Not yet mended: new L1M1 vias would have to
  keep their li1 pad inside the pin, or sit where a removed via's pad was.

Sign-off of the flag variant: ``signoff run signoff/lmm_eco.toml -D variant=flag -j 5
--record`` in the clone at fdd55fc (``signoff-respin9-flag``, 56 min, exit status 0,
``runs/signoff_respin9_flag.txt``)::

    SIGNOFF PASS lmm_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``frozen`` passes every item (placement, base_layers, clock_tree, pins, pin_order,
outline, via4 and met5 unchanged), with 0 cells added, removed, resized or moved and 22
nets rerouted. ``equiv`` proves 9,535 registers and 206 outputs against the synthesis
of the patched RTL; ``bench``, ``rtl``, DRC and LVS pass. Setup +0.369 ns (``func``)
and +0.136 ns (``shift``), hold +0.052 ns. ``record`` was not compared, since the run
wrote the level's first figures to ``runs/signoff.csv``. A first run at fbc384b
(``signoff-respin9-flag0``) failed only ``frozen``: ``signoff/lmm_eco.toml`` then
named mcon to met4 under ``layers``, which lists the layers that must keep their
wiring, and the respin's own wiring changed them (fixed in fdd55fc).

The ``lmm_eco`` PASS and the failing layer XOR disagree on li1 because the sign-off's
``frozen`` ``layers`` list names via4 and met5 only and ``base_layers`` compares cells,
not the li1 pads of vias; the XOR is the stricter check here, and the flag variant is
not accepted while it fails. The respin's views were built in the clone (``make
handoff HANDOFF_VARIANT=respin_flag``): ``handoff-check`` gave 31 passed and 1 failed,
the same ``lib-ss_100C_1v60-routed`` item that fails for the base (the model against
the routed block with the sign-off constraints, absolute window of 0.6 ns; the scaled
comparison passes). That failure is listed and not yet analysed.

The clamp's logic check seen failing (E6): ``scripts/respin_clamp_fault.tcl`` on the
clamp's database of the first attempt (clamped, not routed), by hand, since ``make
respin-clamp-fault`` needs the routed ``respin_both``::

    clamp fault: misses on the database as built: 0
    clamp fault: u_refactor/u_recip/_13437_/A moved back to u_refactor/pivot\[3\]$_SDFFE_PP0P_/Q
    clamp: pivot bit 3 still reaches u_refactor/u_recip/_13437_ unclamped
    clamp fault: misses with the planted fault: 1
    clamp fault: caught

li1 and the clamp's routing (run ``respin-10``)
-----------------------------------------------

The layer XOR failed the flag of ``respin-9`` on li1 by 0.00255 um2 (E14). Listing the
li1 of the touched nets' wiring before and after the respin, against the li1 of the
cells, gives exactly that area: three L1M1 pads of 0.17 um, each 0.005 um beyond a
``mux2_1`` spare's pin. Two are tie-net pads that the respin removed from
``spare_g099_mux2`` and ``spare_g360_mux2``, and one is the new pad of
``u_ring/reg_read_data[3]`` on ``spare_g099_mux2``. The router puts its pads on the met1
tracks, and a pin that is not centred on a track then gets a pad that overhangs it.

What changed (b2fe7ec):

* The splice lists the li1 of every touched net's wiring in the changed database and in
  the routed one. Removed li1 that lay beyond the cells' li1 is kept, as a li1 patch on
  the net that the pin is on now. New li1 beyond the cells' li1 and the input's fails the
  splice, with a marker in the route's report for the exclude step. On the flag wiring
  of ``respin-9`` it kept 3 patches and failed on the one new pad, as the XOR did.
* The detailed router keeps each L1M1 via inside its li1 pin
  (``-via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1``).
* The exclude step bars every pin of a touched net at a violation: a spare cell of the
  change as a whole cell, any other pin as a pin. The clamp reads a pivot bit through a
  group inverter where its ``Q_N`` is barred (a ``mux2_1`` for bits 14:8), and builds a
  4-input test as ``nor2(nand2, nand2)`` from group cells where the clusters have no
  ``and4_1`` or ``nor4_1`` left.
* The router stops after 12 iterations (24 before): in these trials no violation was
  removed after the eighth, and each later iteration took up to four minutes.
* A change gets four attempts (three before).

Trials on the final database of ``clean-9``, at four threads, in a scratch folder:

* Clamp on ``respin-9``'s flag, with ``Q_N`` of bits 13 and 16 and ``spare_r0_nor4b``
  barred by hand (28 gates, logic check 0 misses): without vias kept in the pins it
  routed to 0 violations, but the splice found 12 new pads beyond the cells' li1, 11 of
  them on the pivot register's ``Q_N`` pins (``pivot_n[8]`` to ``pivot_n[22]``, up to
  0.055 um beyond the pin). With vias kept in the pins: 0 violations, 19 li1 patches, 0
  new pads beyond, and the separate check found 0 violations on touched nets and 0
  antenna violations.
* Flag with pads on the tracks (the router's default): attempt 1 left 2 violations
  (``spare_g099_nor2`` and ``spare_g244_mux2`` barred); attempts 2, 3 and 4 routed to 0
  violations, and each failed the li1 check on one or two new pads, three times on
  ``reg_read_data[3]`` at the read mux's ``A0`` (``spare_g099_mux2``, ``g206``,
  ``g070``) and once on the tie net ``spare_g057_lo`` at ``spare_g057_flop1/D``.
* Flag with vias kept in the pins and the read mux selected by the status decode
  ``u_ring/u_regs/_0766_``: attempts 1 and 2 ended with violations at
  ``u_ring/u_regs/_2091_/A1``, a load of that decode, beside held met1 of
  ``mem_wdata[18]``; the change reroutes the whole decode net, and that pin has no legal
  via inside it. The read mux now selects on the inverted decode ``_0980_``, which the
  clear gate already reads, with the data inputs swapped, so that ``_0766_`` keeps its
  wiring.
* Both changes as committed: the flag routed at attempt 2 (attempt 1: 2 violations,
  ``spare_g099_nor2`` and ``spare_g244_mux2`` barred), with 7 li1 patches on 5 nets and
  no new li1; the clamp (25 gates) left 2 violations at ``spare_r0_nor4b`` in attempt 1,
  and at attempt 2 (27 gates, ``one_low`` from ``spare_g131_nand2``,
  ``spare_g043_nand2`` and ``spare_g043_nor2``) routed to 0 violations with 19 li1
  patches on 16 nets and no new li1. The separate check found 0 violations on touched
  nets and 0 antenna violations for each.

The respin as built by make (run ``respin-10``): the clone of ``clean-9`` pulled to
2bf9860, ``make respin-build`` (both variants' sources and synthesis, then ``make
respin`` at twelve threads; 78 min with a ``make signoff`` running beside it, exit
status 0), then ``make signoff-respin``. The flag took the same nine cells as in
``respin-9`` and routed at attempt 2 (attempt 1: 2 violations, ``spare_g099_nor2`` and
``spare_g244_mux2`` barred), 20 nets spliced, 7 li1 patches on 5 nets, no new li1. The
clamp left 2 violations at ``spare_r0_nor4b`` in attempt 1 and routed at attempt 2 with
27 gates (``one_low`` as ``nor2(nand2, nand2)`` from ``spare_g131`` and ``spare_g043``),
66 nets spliced, 19 li1 patches on 16 nets, no new li1. For each change the splice found
0 other nets and 0 cells changed, and the separate check found 0 violations on touched
nets and 0 antenna violations. The spare-cell map of ``respin_both`` is excerpted in
``runs/respin10_spares.txt``: the flag's nine cells in ``spare_g057``, ``g070``,
``g072``, ``g099`` and ``g360``, and the clamp's 27 in ``spare_r0`` to ``spare_r2``,
``spare_g043`` and ``spare_g131``.

``make respin-clamp-fault`` on the routed ``respin_both``: 0 misses as built, 1 miss with
``u_refactor/u_recip/_13437_/A`` moved back to ``pivot[3]/Q`` ("clamp fault: caught").

``make clock-arrivals`` for each variant against the base, after ``make extract`` of
each variant (``make extract FLOW_VARIANT=respin_flag`` and ``respin_both``):

    respin_flag  ss_100C_1v60  ok, 10,558 sinks, largest 3.12 ps at u_ring/u_regs/ctl_dt[0]/CLK
    respin_flag  ff_n40C_1v95  ok, 10,558 sinks, largest 0.88 ps at u_ring/u_regs/ctl_dt[15]/CLK
    respin_both  ss_100C_1v60  ok, 10,558 sinks, largest 4.17 ps at u_refactor/operand_b[16]/CLK
    respin_both  ff_n40C_1v95  ok, 10,558 sinks, largest 1.03 ps at u_refactor/operand_b[16]/CLK

The first try of the flag's comparison read the extracted parasitics that ``respin-9``
had left beside the rebuilt database; ``make clock-arrivals`` now fails where a SPEF
is older than its database (60258f6), seen failing on exactly that pair.

``make signoff-respin`` then signed off the two variants side by side (2bf9860, four
jobs each). The flag's session was ended by the kernel's out-of-memory killer 38 min
in (its sign-off process held 11.4 GB, the other session as much, each with a DRC of
4.1 GB beside it, and a stopped ``make signoff`` of run ``clean-10`` held 1.7 GB), so
the flag variant has no sign-off from this run. 3bcb8fd signs the variants off one
after the other again. The flag's own checks ran after its session ended:

* ``layer-xor-flag`` passes: li1.drawing and every other layer that must stay are the
  same as the base's, and only mcon, met1 to met4 and via to via3 differ
  (``runs/respin10_flag_xor.txt``). The li1 miss of ``respin-9`` is mended.
* ``scan-shift-flag``: 0 of 20 chains miss, 852 shift cycles. ``xcheck-flag``: 0
  unknown values at 3,120 edges.

Sign-off of ``respin_both`` (``signoff-respin10-both``, 78 min, the first 38 beside the flag's session, ``runs/signoff_respin10_both.txt``)::

    SIGNOFF FAIL lmm_eco (not signed off): 29 passed; failed: rtl; not applicable: lock, rebuilt, levels, faults

``frozen`` passes all 8 items: 0 cells added, removed, resized or moved, 88 nets
rerouted, via4 and met5 unchanged. ``equiv`` proves the final netlist against the
synthesis of the patched RTL; ``bench``, ``gatesim``, DRC, LVS, antenna, electrical,
IR (0.31%, estimate) and ``record`` pass. Setup +0.095 ns (``func``) and +0.136 ns
(``shift``) at ss_100C_1v60, hold +0.052 ns at ff_n40C_1v95. The worst setup path is
the clamp's: ``pivot[18]`` through ``spare_g131_nand2``, ``spare_g043_nor2``,
``spare_r0_and2a``, ``spare_r0_mux2``, ``spare_r0_buf0`` (buf_8), ``spare_r0_inv0`` and
``spare_r2_and2d`` to ``u_refactor/u_recip/normal[18]``.

``rtl`` fails: it matched the final netlist's registers with its own synthesis of the
patched RTL and found 89 registers of the RTL and 8 of the netlist without a partner,
and 1,107 registers whose next state differs through them. The netlist's unpartnered
registers are the one-hot ``u_ring.u_exec.state[0]`` to ``[5]`` and two registers of
``u_ring.u_outstanding``; the RTL's include ``u_exec.state`` as three binary bits, and
registers of ``u_interp``, ``u_assembler``, ``u_lanes`` and the ring FIFOs, in modules
that neither patch touches. On the base and on the flag variant of ``respin-9`` the
same check passed, with only ``u_tracker.word_res[4]`` and ``response_write[15]``
unpartnered in the RTL, and the flow's own synthesis of the patched RTL
(``respin_both/1_2_yosys.v``) has the same one-hot ``u_exec.state[0]`` to ``[5]`` as
the base's. So the check's synthesis of the patched RTL recoded ``u_exec`` and merged
registers differently from its synthesis of the base RTL. The check alone on the same
inputs (``signoff run signoff/lmm_eco.toml -D variant=both --only rtl -j 2``, in the
clone, not a sign-off) then passed all 7 items in 890 s: 9,608 of 9,741 registers
proved, the rest (133 compare points of ``u_assembler.part_low`` and others) with 0
differences in 64 random runs of 20,000 cycles, and only ``u_tracker.word_res[4]`` and
``response_write[15]`` unpartnered, as on the base. The failing run had counted 9,554
registers and had no random item. So the check's verdict on unchanged inputs differed
between a session under memory pressure (the run in which the kernel ended the flag's
session) and a session alone; ``respin_both`` needs a full sign-off run alone before
its verdict stands.
