Run clean-12: clock leaf load, respin flag by driver and inputs
================================================================

Run ``clean-12`` takes run ``clean-11``'s clone and build folder (``runs/clean11.rst``),
with the RTL unchanged, and mends the two causes that stopped it: the clock-pin slew miss
of the base and the flag change's synthesized net names.

Clock-pin slew
--------------

The leaf ``clkbuf_leaf_376_clk_regs`` had 6 sinks after the tree, after the first routing
and after the repair round, and 45 in the final database. The routes stage's port skew
pass (``flow/port_skew.tcl``) had moved 39 port registers of ``u_lanes/cnv_curr_data`` onto
it, from up to 203 um away. Each was 0.44 ns before the flow's mean clock arrival of
4.284 ns, over the pass's bound of 0.4 ns, and the pass took the nearest leaf that brings a
register within 0.2 ns of the mean, with no regard to its load. Read at tt_025C_1v80 with
sign-off's parasitics, the leaf drove 0.171 to 0.178 pF, and the slowest other leaf's pins
had 108 ps.

A leaf now takes moved registers only while its sinks stay within the largest count that
the tree builder gave a leaf of its tree (14 on ``clk_regs``). The routes stage, redone
with this rule on clean-11's repair round, moved 27 registers over three leaves
(``clkbuf_leaf_376``, ``377`` and ``379``) and left 14 with no leaf with room within reach,
0.44 ns before the flow's mean. Detailed routing ended with 0 violations.

Respin flag change
------------------

The flag change (``flow/respin_flag.tcl``) now finds the register file's nets by their
driver's type and its inputs, followed back through buffers, and no longer by name. On the
new base it found the write strobe ``_1007_``, the inverted data bit ``_1016_``, the address
terms ``_0723_``, ``_0730_`` and ``_0731_`` and the ``STATUS`` decode ``_0758_``. Where the
netlist has no inverter of the decode, as here, a spare inverter makes one (10 gates in
all), and its input is the decode or the buffered copy of it with the fewest pins. The
logic check gets the found nets and gave 0 misses over 128 input values. With the read
mux's inputs swapped by hand it gave 64 misses and failed, as it must.

The run
-------

In ``/work/clean11``, ``make flow-routes`` redid the routes stage with the new port skew
rule (10:32 to 10:52 UTC, the earlier stages kept by content). The clone was then pulled to
09fc48d and ``make signoff SIGNOFF_FLAGS=--record`` ran from 11:36, twelve threads; it
kept every flow stage and ended at 12:39 with exit status 2.

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - base session, 11:36 to 12:12
     - SIGNOFF FAIL ``lmm``, 27 passed, ``slack`` and ``clocks`` failed
       (``runs/signoff_clean12.txt``)
   * - base own checks
     - scan shift, four-state run and utilization pass; spare check open as listed
   * - synthesis of both patched RTLs
     - passed
   * - flag change, 11:40 to 12:04
     - each of four routing attempts ended with violations (below); no database
   * - clamp change, both ``lmm_eco`` sessions and their own checks
     - failed, because no respin database was built

``clocks`` failed only on its pending row: every clock pin is within the limit (worst
147.33 ps against 150, ``u_lanes/cnv_curr_data[100]$_DFFE_PP_/CLK``, a sink of
``clkbuf_leaf_379_clk_regs``), so the row is removed. Port skew at ss_100C_1v60 is
0.442 ns against 0.5, at one of the registers left unmoved.

``slack`` failed on hold: -0.011 ns at ff_n40C_1v95 in both modes, on one endpoint,
``spare_g218_flop1/Q`` to ``u_lanes/cnv_curr_data[113]$_DFFE_PP_/SCD``, a scan hop into a
register that the pass moved to ``clkbuf_leaf_379_clk_regs``, 0.30 ns later than its
scan predecessor's leaf at ff. The routes stage's hold pass had left it at +0.056 ns. A
timing session on the final database with the stage's inputs (the repair round's
extracted parasitics read after placement estimates, ``flow/sta_setup.tcl``) gave the
same +0.056: the leaf net kept its extracted parasitics of before the move, 6 fF of wire
and no wire to the new pins, while sign-off read 81 fF of wire, and the capture clock
arrived 0.060 ns earlier than at sign-off. The routes stage now gives every net whose
pins changed since its snapshot placement estimates before its hold pass, by reading the
SPEF pair again without those nets (``flow/repair_routes.tcl``). No sign-off run has
judged that yet.

The flag change's first attempt left one violation at the read mux ``spare_g197_mux2``,
which the next attempt barred. From the second attempt on, the group's tie net
``spare_g197_lo``, rerouted because the change still took the group's inverter, shorted on
met1 with the held net ``u_ring/u_regs/_0258_`` at (882.4, 643.0) um, beside the tied pins
of ``spare_g197_mux2``. The exclusion barred those pins, which stay on the tie net anyway,
so attempts three and four repeated the short. The exclusion now also bars every cell
that the change took from a group whose tie net a violation names, so that the tie net
keeps its pins and its wiring (``flow/respin_route.py``).

After the run, the flag change with this exclusion was built by hand on a copy of
clean-12's final database (``make`` of the flag's routed database in another checkout at
00ed9d3). The second attempt barred ``spare_g197_inv0`` as well, and the third routed with
0 violations; the splice changed 21 nets and no other net or cell. The separate check
then found 0 violations on touched nets but one antenna violation:
``u_ring/u_regs/handoff_overrun_set_n``, from ``spare_g064_nand2`` to
``spare_g080_nand2/A``, with a met3 side-area ratio of 468.46 against 400, so no
database was written. The respin's routing repairs no antenna, and a violation of the
separate check bars no cell for another attempt. That is open.

Figures of the base:

.. list-table::
   :header-rows: 1

   * - figure
     - clean-11 (bf44515)
     - clean-12 (09fc48d)
   * - setup at ss_100C_1v60, worst mode (ns)
     - +0.099
     - +0.099
   * - hold (ns)
     - +0.050
     - -0.011 at ff_n40C_1v95
   * - clock-pin slew at tt_025C_1v80, limit 150 ps
     - 212.81 ps, 44 pins over
     - 147.33 ps, none over
   * - port skew of ``clk`` at ss_100C_1v60, limit 0.5 ns
     - 0.382 ns
     - 0.442 ns
   * - cell area (um2)
     - 845,480
     - 845,470
   * - power (mW, estimate)
     - 128.6
     - 128.6
   * - bench, mutants, coverage, equivalence, DRC, LVS, IR drop
     - pass
     - pass

``--record`` wrote the base's figures, and the clone's ``runs/signoff.csv`` took its
``lmm`` rows from there. The ``lmm_eco`` sessions judged no database, and their rows stay
those of release 1.0. The routed base is ``runs/routed_clean12.png`` (``flow/image.tcl``
on a copy of the final database).

In the same clone, ``make handoff`` on this base built the views and passed 32 of 32
items of its own check, ``lib-ss_100C_1v60-routed`` included. The base it judged is not
signed off, so the views are not a hand-off.

Run clean-13: the base with the mended routes stage
---------------------------------------------------

In the same clone, pulled to 3e3690d, ``make flow-routes`` redid the routes stage with
the re-read parasitics (15:07 to 15:20 UTC, earlier stages kept by content; detailed
routing ended with 0 violations), and ``make signoff-base SIGNOFF_FLAGS=--record`` signed
off the base (``runs/signoff_clean13.txt``): SIGNOFF FAIL ``lmm`` with 28 passed, where
``slack`` failed on one item only, its pending hold row, under which nothing failed any
more. Every other check passed, ``clocks`` included. Hold is +0.037 ns at ff_n40C_1v95
(``u_lanes/cnv_curr_data[93]`` to ``[117]``, a scan hop), setup +0.099 ns, clock-pin slew
147.33 ps, port skew 0.442 ns, power 128.6 mW (estimate). Scan shift, the four-state run
and utilization pass; the spare check is open as listed. The hold row is removed from
``signoff/pending``; no session has run with it removed. The respin was not built in
this run.
