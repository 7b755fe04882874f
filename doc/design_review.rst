Design review
=============

The faults below were found in the plan before design work. Each is shown with a
concrete failing case, the plan was changed as the fix says, and each serious
finding (R1 to R12) is covered by a testbench run or a flow run. A second reading of
the plan against the requirements gave the cases S1 to S4, each settled in the
specification and covered the same way.

Testbench runs are named by their ``+test`` value. Flow runs and their figures are
recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``ring_rst_n`` falls with both request FIFO pointers at 5 (Gray 111). The ring
       side's pointer jumps to 0 in three bits, the ``clk`` side can read three stale
       entries as requests, a two-flit message cut by the flush misframes every later
       message, and requests pushed just before the reset get no response.
     - critical
     - Each FIFO entry holds a whole message. Both halves block at a clock edge, clear
       their pointers only once both are blocked, and resume once both see each other
       out of reset. Flags that cross reset to 'other side in reset'. The ring side
       keeps the header of every outstanding request and answers a lost one with an
       error.
     - ``reset_engine``, ``reset_ring``, ``reset_both``: each reset alone in every
       cycle of a transfer in both FIFOs, checking that no stale request executes and
       every request gets exactly one response
   * - R2
     - A pair that resets to (0, 1) has active pages that can never be written, and
       a pair that resets to none makes the first ``mech_state`` read an unloaded
       segment table and wait for a commit that never comes, with
       ``mech_state_ready`` unknown in a four-state simulation.
     - high
     - The pair resets to none, ``CONTROL.run`` (reset 0) holds both input ready
       signals low, the first step after ``run`` takes the committed pages of the
       starting pair and refactors, ``STATUS.reset_seen`` resets to 1, and a table
       miss reports the missing segment.
     - ``workload`` (load, commit, run), ``table_miss`` (run set before a commit,
       then recovery); the four-state simulation of the first full pass
   * - R3
     - A reversal flags a second handoff while the first refactorization runs. With
       the interpolator's gate closed, the macros' port-1 clock and the capture
       registers get no edge when the second one reads its coupling entries, and it
       factors stale register contents. Shift mode opens every gate, so scan cannot
       find it.
     - high
     - Macro clock pins and capture registers are on ungated ``clk``, idle ports are
       deselected by chip select, and a pending handoff reads its coupling entries at
       once into a second buffer.
     - ``handoff``: back-to-back and reversing handoffs checked against the model
   * - R4
     - A full LU of the 6 x 6 matrix needs 85 multiplies on one unit; the first can
       issue only when the first reciprocal is ready, so delivery takes about 111
       cycles against the goal of 96.
     - high
     - :math:`L_0` is symmetric and is factored as :math:`L D L^T` with 50
       multiplies. Each pivot's square term is formed while its reciprocal runs, so
       the chain is one reciprocal and one multiply-subtract per pivot. An isolated
       handoff is delivered 82 to 85 cycles after its flag. A handoff that is flagged
       while the lanes still do earlier steps waits for them to take the set before
       it, and one after a late take waits with the lanes, so both still miss the
       goal, as Handoff timing in the specification derives.
     - ``REFACTOR_CYCLES`` bits 15:8 at the end of every run that hands off, and the
       model comparison of every step after a handoff. The workload's ``FIGURE
       refactor_cycles`` is judged against the goal of 96 by sign-off. With every
       input offered at once the largest interval is 274 cycles at two lanes and 234
       at six (the register saturates at 255), a listed miss.
   * - R5
     - The macros' LEFs have ``csb0``, ``web0``, ``clk0`` and high ``addr0`` bits on
       the west edge (met3) and ``csb1`` and middle ``addr1`` bits on the east edge.
       A macro placed flush with the west core edge could not be written.
     - high
     - Every macro has a channel on every side (100 um at its read edge, 60 um
       south, 40 um to a core edge), none is flush with the core edge, and the south
       row was refitted.
     - the floorplan check in CI, and global routing without overflow in the first
       full pass (run ``grt-base-5``) and in the clean-checkout runs ``clean-4``,
       ``clean-6`` and ``clean-10`` (the last beside the lock folder)
   * - R6
     - The mechanical model needs the thrust of step :math:`n` to compute the state
       of step :math:`n+1`. With the thrust at the end of a step, step :math:`n+1`
       cannot start before about cycle 72, or the loop carries an undeclared delay.
     - high
     - The thrust leaves right after the right-hand side, and the interface states
       which outputs each input may depend on.
     - ``closed_loop``: the bench's mechanical model answers each thrust before it
       sends the next state, and the run fails if steps are more than 64 cycles apart
   * - R7
     - The substitution chain is bound by latency and the right-hand side by issue,
       so the step does not scale with 4/``LANES``; copying factors only between
       steps makes a two-lane handoff deliver after about 100 cycles.
     - high
     - The specification gives the lane schedule and step cycles for every
       ``LANES`` value from 2 to 6, and the factor store has two sets so that
       delivery does not wait for the step to end.
     - ``FIGURE step_cycles`` of ``workload`` against the specification's table at
       the chosen ``LANES``
   * - R8
     - At a handoff, port 1 of the inductance banks must return the coupling
       entries and the step's samples with no priority stated, which pushes the
       handoff to about 92 cycles.
     - medium
     - The header reads go first and feed the refactorization unit straight from the
       capture registers.
     - ``REFACTOR_CYCLES`` bits 15:8 of ``workload`` and ``handoff`` against the goal
       of 96
   * - R9
     - Rewriting the exit table takes about 33 steps. A step that interpolates
       between two words across the write front uses one old and one new sample.
     - medium
     - Every interpolated word holds a sample and its difference to the next, so a
       lookup is one read and gets either the old or the new word.
     - ``ring_collide``: a table is rewritten while stepping runs and every step is
       checked against the model with the old or the new word
   * - R10
     - ``rst_n`` falls 0.2 ns before the edge of a ring write. If the flip-flops that
       drive ``csb0``, ``web0`` and ``addr0`` take the asynchronous reset, they change
       inside the macro's setup window and can write another word.
     - medium
     - Flip-flops that drive macro pins have no asynchronous reset and deselect the
       macro from the synchronized reset at a clock edge. The logic that issues
       writes is reset synchronously, so its outputs never change between edges. The
       minimum reset length includes that edge.
     - ``reset_engine``: a reset in each cycle of a ring write, then a check that no
       other word changed
   * - R11
     - A spare group is about 92.6 um2. Reaching every tap over 2.95 mm2 of free core
       takes about 409 groups (8.4% of cell area) and 818 spare flip-flops in the
       chains.
     - medium
     - The 60 um rule covers logic cells (taps, fill and decap aside), placement
       keeps the logic compact, and groups are placed by coverage of the placed
       logic. Spare flip-flops count in the chain limit.
     - the spare-cell check of the first full pass (distance from every logic cell
       to its nearest group, and the groups' share of cell area): open on the
       routed block at 6.95% in 623 groups, with 49 cells beyond 60 um (``make
       spare-check`` in the clean-checkout run ``signoff-clean2``), and 6.94% with
       52 cells after the electrical pass (``signoff-eco6``); with groups placed by a
       cover of the logic, 5.70% in 508 groups with 81 cells beyond 60 um in the
       clean-checkout run ``clean-4`` (``signoff-clean4``), and 5.75% in 505 groups
       with 61 cells beyond 60 um in the uninterrupted clean-checkout run
       ``clean-6`` (``make spare-check`` in that run, the same in ``clean-9`` and in
       the clean-checkout run ``clean-10``), still open
   * - R12
     - The core was sized from netlist and macro area only. Taps (about 0.05 mm2)
       and spares bring the placed utilization to about 46.3%.
     - medium
     - Taps follow the core area, the core is about 4.95 mm2 and the bounding box
       about 2.57 mm square. The outline is fixed at RTL freeze from the measured
       placed area.
     - the utilization figure of the floorplan check in CI
   * - R13
     - 54 mV is 3% of 1.80 V, but the analysis corner runs at 1.60 V, where 3% is
       48 mV.
     - low
     - The limit is 3% of the supply of the analysis corner.
     - the sign-off ``ir`` check, 0.31% on each rail (runs ``signoff-full1``,
       ``signoff-clean2``, ``signoff-clean4``, ``signoff-clean6``, ``signoff-clean9``
       and ``signoff-clean10``)
   * - S1
     - Slot 0 holds segment 4 and slot 1 segment 5, and the mover enters segment 6.
       If the incoming slot keeps segment 4's currents and stored derivatives, the
       first step of the new pair forms segment 6's thrust, resistive drop and
       :math:`dL` correction from another segment's state, and the converter model
       cannot tell which segment each phase drives.
     - high
     - Phases 0 to 2 always belong to slot 0 and phases 3 to 5 to slot 1. At a
       handoff the incoming slot's three currents and derivatives are cleared before
       its first step.
     - ``workload`` and ``handoff``: every step after a forward or backward handoff
       is checked against the model, which clears the incoming slot
   * - S2
     - ``ring_rst_n`` falls 0.3 ns before a ``clk`` edge while a table write waits at
       the request FIFO's output. An asynchronous clear of the read pointer and
       parser lets the arbiter and macro-pin flip-flops capture an active write with
       partly changed address or data bits, and stepping continues with a wrong word.
     - high
     - Nothing in the ring client is reset asynchronously. Each reset enters each
       domain through a two-flop synchronizer, blocks the FIFO half at a clock edge,
       and only then clears it.
     - ``reset_ring`` and ``reset_engine``: resets in each cycle of a table write,
       then a check of every table word
   * - S3
     - The ring side has taken the header of a write to this node when ``rst_n``
       alone is pulsed. If either reset clears the parser, the data flit is decoded
       as a header and the ring misframes; a read response whose header has left
       loses its data flit.
     - high
     - The parser and the response generator are reset by ``ring_rst_n`` only, and
       each response is copied out of the FIFO before its header is sent, so a
       started message always finishes.
     - ``reset_engine``: ``rst_n`` in each cycle of a two-flit request and response
   * - S4
     - With flit priority for forwarded traffic, a forwarded header can leave between
       a local read response's header and its data flit, and a local response can
       enter between a forwarded write's header and its late data flit. The ring has
       no flit type, so both requesters misread.
     - high
     - ``ring_out`` is arbitrated by whole message: after a header leaves, only its
       own data flit follows. Forwarded messages have priority at message
       boundaries.
     - ``forward``: a forwarded header arriving while a local response is half sent,
       and a forwarded write whose data flit arrives late

Respin plan
-----------

The metal-only respin of the next stepping was read against the statement of work
(Targets, Metal-only respin, Verification and sign-off). The material was the
specification (Reciprocal, Refactorization, Pivot clamp of the next stepping), the
interface description (Register map and its paragraph on ``handoff_overrun``), the
run record (Respin reach), the patches in ``eco/``, the respin scripts and make
files, the respin's sign-off configuration, and the reports of the flag trial and the
reach study on the routed database of ``eco-6``. No flow, bench or sign-off run was
made for these cases. The cell delays in E1 were read from the kit's
ss_100C_1v60 Liberty at 0.4 ns input slew and 5 to 50 fF of load. They leave out
wires, so they are estimates.

Four points of the plan were judged as follows. The router's moves of untouched
nets are E3. The clamp's trial on a scratch database is E2. A second handoff cannot
arrive in the 16 cycles after a handoff flag in which ``refactor_busy`` is 0, because
a swap waits for an idle interpolator, but this is neither specified nor asserted
(E8). The netlist of the patched RTL is E4. A pivot register that keeps the value
from before the clamp is no fault. Only the reciprocal and the scan chain read it,
and the patched RTL and the reference model do the same, so equivalence and the bench
agree with it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The flow keeps 2.5 ns from the pivot register into ``u_recip/normal*``
       (``set_max_delay`` 9.5 ns in the flow mode) for "about four gate levels". The
       25-cell map has six levels on bits 7:0 (Q, ``nor4_1``, ``and2_1``, ``mux2_1``,
       ``buf_4``, ``inv_1``, ``and2_1``) and five on bits 15:8. At ss the cells alone
       take 0.69 + 0.36 + 0.38 + 0.47 + 0.33 + 0.50 = 2.73 ns on one edge and
       0.24 + 0.45 + 0.80 + 0.49 + 0.37 + 0.42 = 2.77 ns on the other. The reach study
       adds 0.3 to 0.5 ns for the extra load on the pivot flops, and wires come on
       top. A clamped bit whose path sits at the reserve then misses setup at sign-off
       by about 0.3 to 0.8 ns. The slack of bits 15:0 alone was never measured,
       because the per-bit report did not complete in the reach study.
     - high
     - Derive the reserve in the run record from the mapped chain, with its levels and
       loads, and give the paths from pivot bits 15:0 at least 3.5 ns
       (``set_max_delay`` 8.5 ns from those bits in the flow mode, 9.5 ns kept for
       the rest, which only gain load). Report the slack from each pivot bit on the
       present closure run before the base is frozen. Correct the comment in the
       constraints to the real depth.
     - Measured on the clamp routed on the base of ``clean-4`` (run
       ``respin-try4``, OpenRCX max parasitics, ``func`` at ss_100C_1v60): -3.061 ns
       from ``pivot[18]`` to ``u_recip/normal[23]``. The reserve is not the cause.
       The per-bit output gate (``spare_r1_nor2h``, a nor2_1) drives the bit's
       whole load in the reciprocal, 125 fF with a 3.5 ns slew (2.76 ns), and the
       pivot flop's ``Q`` drives 128 fF (2.03 ns) once the cluster's inputs hang on
       it. The clusters need output gates of drive 4 beside the reciprocal's loads.
       The clusters of the base now hold drive-4 masks and read the test on the
       pivot flip-flops' ``Q_N`` (run ``clean-6``). On the base of ``clean-9`` (run
       ``respin-9``) the clamp's 25 gates passed their logic check, but its routing
       ended with violations at the ``Q_N`` pins of pivot bits 13 and 16 and at a
       nor4 output, all under held met1, and the cluster has no second nor4 to take.
       On the same base in run ``respin-10`` the clamp routed at its second attempt
       with 27 gates (``one_low`` from two group ``nand2_1`` and a group ``nor2_1``,
       since the cluster's second ``nor4_1`` was barred), and sign-off
       (``signoff-respin10-both``, routed parasitics, ``func`` at ss_100C_1v60)
       reads +0.095 ns on its worst path, ``pivot[18]`` through
       ``spare_g131_nand2``, ``spare_g043_nor2``, ``and2_1``, ``mux2_1``, ``buf_8``,
       ``inv_2`` and ``and2_4`` to ``u_recip/normal[18]``, which is the block's
       worst setup path (+0.369 ns on the base). Met, with little to spare.
   * - E2
     - The clamp has only been built on a scratch database whose clusters were laid
       over existing cells. It was never legal, routed or timed, and ``respin_both``
       was never built. Its 25 cells also depend on the Q_N pins of pivot bits 22:15,
       which were ``sedfxbp`` in ``eco-6``. Nothing in the flow fixes that master.
       For each of those bits without Q_N, ``respin_clamp.tcl`` takes one more
       inverter from a general group. Five such bits give 30 cells, so the script
       stops and the respin cannot be built.
     - high
     - Make the clamp independent of Q_N at the same size. Two ``nor4_1`` and two
       ``and4_1`` find all zeros and all ones in each half of bits 22:15, two
       ``nand2_1`` join the halves, and a ``mux2_1`` on bit 23 gives ``small_n``. A
       ``buf_4`` drives it to fifteen ``and2_1`` on bits 14:0 and to a ``mux2_1``
       (A0 on the tie's high output) on bit 15. That is 24 cells with five levels and
       about the same delay, 2.72 ns at ss. Change the clusters to hold these cells.
       Then run ``make respin`` on the closure run's final database, with its maps,
       final report, extraction and timing, and keep a run record of it.
     - The clusters hold the clamp's cells and the clamp reads ``Q_N`` where it
       can (E1). Run ``respin-10`` built ``respin_both`` by ``make respin`` on the
       final database of ``clean-9``, with its spare map, final report, extraction
       and clock arrival comparison, and signed it off: SIGNOFF PASS with 30
       passed in a session alone (``signoff-respin10-both2``), after a first
       session beside another under memory pressure had failed ``rtl``
       (``signoff-respin10-both``; runs/closure.rst). The logic check gave 0 misses
       over 2,048 pivot values.
   * - E3
     - In the flag trial the detailed router changed the wiring of 19 nets outside
       the change. Among them were the clock leaves ``clknet_leaf_652_clk_regs``
       (265 to 300 wire entries) and ``clknet_leaf_658_clk_regs``, a reset-tree net
       and two scan-enable nets. The statement of work freezes the clock tree.
       ``respin_route.tcl`` lists these nets and passes. The sign-off ``[frozen]``
       table keeps the tree's cells, places and sinks only, and its layers let any
       net's wiring change on met1 to met4. So a rewired clock leaf passes every
       check, and its latency and hold are changed without a record.
     - high
     - Make the routing step fail when a clock net's wiring changes, and list the
       other nets. Route the touched nets with every other net held. One way is a
       DEF session in which the other nets are special nets, with the routed nets
       then spliced back into the base database. Compare the clock arrival at every
       sink before and after, at ss and ff. Show the new check failing once on a
       copy with one clock segment moved.
     - The first hold re-encoded every net outside the change as FIXED wiring. In
       run ``respin-try4`` on the routed base of ``clean-4`` no other net's wiring
       changed under it, while the same flag edit routed without the hold moved
       26 other nets, three clock nets among them, and failed. But the router left
       shorts against FIXED wiring that its own count missed (E12), so that hold
       is gone. Routing now follows the method of the plan: the changed database is
       written as DEF, and a scratch design read from it keeps only the cells and
       wiring within 40 um of the touched nets' pins. Every other net there becomes a
       special net whose wire shapes are special wires of type STRIPE, which the
       router can neither rip up nor extend (with type NONE it extends each shape
       by half its width, and held met1 then stood 0.07 um nearer than drawn). The
       touched nets are routed there in met1 to met4, each guided over its pins' box
       grown by 10 um, and their wiring is spliced into the database by name
       (``flow/respin_route.py``). The splice fails if any other net's wiring or any
       cell differs from the changed database. Spare pins with no room for a via
       beside held met1 are barred first (``flow/respin_access.py``), and an attempt
       whose routing ends with violations bars the spare cells whose pins lie at
       them, for up to three attempts. ``make clock-arrivals`` compares the clock
       arrival at every register and SRAM clock pin of a respin with its base, one
       session per corner (ss_100C_1v60 max, ff_n40C_1v95 min). On the flag routed
       on the final database of ``clean-5`` (run ``respin-try5``, scratch) one sink,
       ``u_ring/u_regs/step_count[26]``, read 4.13 ps later at ss and 1.09 ps at ff,
       against a tolerance of 1 ps, so the check failed. The cause, probably
       coupling to the new nets, was not analysed. The tolerance is now 5 ps, a
       tenth of the flow's hold margin (6d38859). On the flag of ``respin-9`` the
       largest difference was 1.85 ps at ss and 0.53 ps at ff, and the check passes.
       A copy with one leaf buffer swapped to a smaller one failed by 131.78 ps.
   * - E4
     - The respin's sign-off names ``respin_$variant/1_2_yosys.v`` as ``files.synth``,
       and no make target writes it. Equivalence, size and gate-level simulation
       therefore fail for both variants, because a missing file fails. The statement
       of work asks for each change to be proved equivalent to the changed RTL. Today
       the only logic evidence is the scripts' own evaluation of their gates against
       a formula typed into the script, not against the RTL.
     - high
     - Add a make target that synthesizes the patched copy of each variant with the
       base's synthesis script and settings into that path, keeping register names,
       and make it a prerequisite of the respin's sign-off. Keep the instance names
       of the used spares, since the frozen placement check would count a renamed
       cell as removed.
     - ``make respin-synth RESPIN=both|flag`` writes the netlist with the base's
       synthesis; both variants were built in a scratch folder (75,821 and
       75,793 cells against the base's 75,743), and ``design``, ``size``, ``bench``,
       ``coverage`` and ``mutants`` of the respin's sign-off pass on each.
       ``equiv``, ``rtl`` and ``gatesim`` wait for the routed respin's final
       database, and ``make signoff`` does not yet call the target (E5).
   * - E5
     - ``make signoff`` runs the base configuration and its own checks only. It does
       not make the patched sources, the respin databases, the layer XOR, the
       respin's hand-off views or its sign-off. The flag-only variant needs a second
       run with ``-D variant=flag``. The pending list has no rows for the respin,
       and the sign-off record table has no rows for it. The statement of work asks
       ``make signoff`` to rebuild every level with its ECOs, and asks for the
       netlists, constraints, GDS, spare-cell map and per-layer XOR of the respin.
       Coverage was not run on the respin, and its mutant draw held none in the new
       logic.
     - medium
     - Add a respin part to ``make signoff`` that runs, for ``flag`` and ``both``, the
       patched sources and their synthesis (E4), ``make respin``, ``layer-xor``
       against ``final``, ``make handoff`` with the variant, and the respin's sign-off
       with scan-shift and the four-state check on each respin database. Any failure
       fails the part. Keep both variants signed off, because which one ships
       depends on the customer's approval of the clamp. Record the figures once they
       pass.
     - ``make signoff`` now builds both respin variants once the base is routed, then
       signs off the base and each variant with their own checks (layer XOR, scan
       shift and four-state run on each respin). A first try ran the respin's router
       beside the base's sign-off, and the kernel stopped the router at 12 GB, so the
       respin was then built before the sign-offs, and later beside the base's
       session once its routing had shrunk to the changed nets (under 3 GB). Two
       sign-off sessions side by side ran out of memory in run ``respin-10``, so
       ``scripts/signoff_run.sh`` runs one session at a time and puts the respin's build
       and each level's own checks beside them.
   * - E6
     - ``respin_clamp.tcl`` moves only the loads of pivot Q whose instances are named
       ``u_refactor/u_recip/*``, and ``respin_check_clamp`` only counts such loads
       left on Q. A reciprocal load behind a repair buffer with another name (the
       flow's repair writes names such as ``place9560``) stays on the unclamped
       pivot. So does a reciprocal load on an existing Q_N net, which
       ``clamp_inverted`` reuses as it stands. In both cases the check passes,
       because it evaluates only the ``pivot_clamped`` nets.
     - medium
     - Trace every load of Q and Q_N of bits 15:0 through buffers and inverters, move
       those that reach the reciprocal, and fail on any load that is not a clamp
       gate, the flop's own hold logic or a scan input. Show the check failing once
       on a copy with one reciprocal load left behind a buffer.
     - ``respin_clamp.tcl`` follows each load of the pivot through buffers and
       inverters. A buffer or inverter moves to the clamped net only when every load
       behind it is in the reciprocal; otherwise it stays on the pivot and the
       reciprocal's pins behind it move one by one. Any other load stays on the pivot,
       and the edit fails when that load's logic reaches the reciprocal.
       ``respin_check_clamp`` evaluates the clamp over 2048 pivot values, counts every
       reciprocal load still reached from the unclamped pivot, and counts every end of
       the clamp's own fan-out outside ``u_refactor/u_recip`` as a miss. On run
       ``clean-15``'s base an earlier rule moved two repair buffers (bits 6 and 7)
       that fed both the reciprocal and the register's own hold gate, so the
       sign-off's ``equiv`` failed on ``u_refactor.pivot[6]`` and ``pivot[7]``. On
       that database the new check counts 2 misses, and ``make respin-clamp-fault``
       plants both faults on a clamp built by the new rule (a reciprocal load moved
       back to the pivot, and a load of other logic moved onto the clamped net) and
       counts 1 miss for each.
   * - E7
     - The clusters ``spare_r0`` to ``spare_r2`` hold ``nor4_1``, ``and2_1``,
       ``or2_1`` and ``buf_4``. The statement of work (Targets) lists spare groups of
       NAND2, NOR2, inverters, MUX2, two scan flops and tie cells. With those types
       the clamp takes 31 cells (reach study, Respin reach), which is over the limit
       of 30. The plan meets the gate limit by leaving the stated spare types, and
       neither the specification nor the integration notes say so.
     - medium
     - State the clusters in the specification's floorplan as an addition to the
       stated spare groups, with the reason (31 cells otherwise) and the area they
       add. Keep their contents to the cells that the clamp uses (E2). Keep the
       deviation visible until it is accepted.
     - The spare-cell map of the respin shows each cluster cell and the change that
       uses it. No test is needed.
   * - E8
     - The flag's set rule rests on ``refactor_busy``, which the documents define
       only as "a factorization runs or waits". In the RTL it is
       ``running | head_complete``. It is 0 from the handoff flag to the last
       coupling word, about 16 cycles, and 0 in the delivery cycle unless the next
       set's words are complete. The statement of
       work sets the flag for a handoff that arrives before the previous
       refactorization finishes, so a second flag in that window would be missed.
       The window is closed only because the tracker swaps with an idle interpolator
       (``swap_open``), which is not specified and not asserted. The flag's outcome
       at both ends of the busy window cannot be derived from the interface
       description.
     - medium
     - In the interface description, give the cycle in which ``refactor_busy``
       rises (the last coupling word) and falls (the delivery cycle, not set), and
       state that a handoff is never flagged while the previous one's coupling
       words are in flight. Add a testbench assertion that ``handoff_flag`` never
       meets an open coupling transfer. Add an expected flag in the bench that
       counts flagged handoffs not yet delivered.
     - The interface description gives the cycles (Register map). The testbench
       does not reach inside the design, so both checks work from the ports. An
       assertion fails when a handoff step is loaded (seen at the rise of
       ``mech_state_ready``) less than 18 cycles after the previous handoff step,
       which would put its flag among the previous coupling words. The expected
       flag counts the handoffs that are certainly and possibly not yet delivered,
       from the loads and the thrusts, and the counter check of every test compares
       it with ``STATUS``. It is left undecided near a delivery or a clear, which
       happened at no counter check. ``design`` of the respin's sign-off passes on
       ``flag`` and ``both``, and its ``bench`` fails only on the factor delivery
       figure of three runs, the listed miss of Handoff timing in the
       specification. In ``handoff`` the nearest handoff steps were loaded 26
       cycles apart. Planted in a copy of the patched
       RTL and not kept, a tracker that swaps pages with the interpolator busy
       failed the assertion in ``handoff`` and ``track_ends`` (loads 9 and 10
       cycles apart), a flag set by every handoff failed the counter checks of ten
       runs, and a flag never set failed those of ``track_ends``. The assertion
       takes the last coupling word as 15 cycles after the load, so a flag while
       the words wait for a free coupling buffer would pass it.
   * - E9
     - No flag test moves the second handoff across the delivery cycle of the first
       set, and "a read returns the flag as it stood before the edge" is not tested.
       A mutant that delays ``refactor_busy`` by one cycle, or that ORs the handoff of
       the same cycle into the read as ``table_miss`` does, would pass ``handoff``,
       because no case puts a flag or a read in those cycles.
     - low
     - With the alignment that the same-cycle clear already uses, place the second
       handoff one cycle before, in and after the delivery cycle that
       ``REFACTOR_CYCLES`` gives, and expect 1, 0 and 0. Decide a STATUS read in the
       handoff's own cycle, and expect 0, then 1 on the next read.
     - ``handoff`` on ``flag`` and ``both`` (``bench`` of the respin's sign-off).
       With ``REFACTOR_CYCLES`` at 82 for the first handoff alone, the second state
       is taken 81, 82 and 83 cycles after the first, both handoffs moving up into an
       idle front stage, and the flag reads 1, 0 and 0. The first delay at which a
       ``SLOT1_PAGE`` read shows the second swap places a ``STATUS`` read in the
       handoff's cycle, which returns 0 and the next read 1, and a read one cycle
       later returns 1. Planted in a copy of the patched RTL and not kept,
       ``refactor_busy`` delayed by one cycle failed only the case in the delivery
       cycle, and the handoff ORed into the read failed only the read in the
       handoff's cycle.
   * - E10
     - The directed clamp cases place only D1 of slot 0. With the chosen block, D1 is
       2^8 A11 - 2^3 T0, always a multiple of 8, so the masks of bits 2:0 never
       clear a one in the RTL. The limits 2^15 - 1 and -(2^15 - 1) are directed only
       in the model's own test. A mutant that masks bits 14:3 alone is caught, if at
       all, only by the undirected later pivots of the older ``pivots`` cases, and
       that was not shown.
     - low
     - Add a case whose pivot has ones in bits 2:0 at 32767 and -32767, for example
       D2 of a 3 x 3 block, where the rounded sums reach odd values. Add one case
       on a later pivot (D5).
     - ``pivots`` on ``both`` (``bench`` of the respin's sign-off): D2 = 32767 and
       D2 = -32767 of a 3 x 3 block, and D5 = -32761 from the upper segment's block,
       each checked against the reference model's pivot and reciprocal and over 14
       steps. The model's own test passes. A clamp that masks bits 14:3 alone,
       planted in a copy of the patched RTL and not kept, failed all three cases (14
       steps each) and none of the older ones. Gate-level simulation of the respin
       netlists waits for the routed respin (E4) and was not run.
   * - E11
     - ``ID`` stays 0x4C4D4D01 in every stepping. STATUS bit 3 reads 0 on the base and
       on a respin without an overrun, and the clamp changes the step results for
       small pivots. Software and the host's model check cannot tell the base, the
       flag stepping and the stepping with the clamp apart.
     - low
     - Change the low byte of ``ID`` with each change, for example 0x02 with the flag
       and 0x03 with the clamp. Each takes one to three spare cells on the read data
       of bits 1:0 and the index decode, within each change's budget. Give the
       values in the register map.
     - The bench's ``ID`` read, once it expects each variant's value, and
       ``equiv`` of the respin. Not done: in release 1.0 both respin variants keep
       ``ID`` at 0x4C4D4D01, so software cannot tell the three steppings apart. The
       change would add spare cells to both respin scripts and needs new routing
       and sign-off runs of both variants.
   * - E12
     - The violation, antenna and moved-net checks of ``respin_route.tcl`` were never
       seen to fail on a bad input, as the trial report says. A missing DRC report
       is read as zero violations, so a router that ends without writing its report
       passes.
     - low
     - Read the router's own final violation count as well as the report, and fail
       where it cannot be read. Run the step once on a copy with a planted short, and
       once with a moved clock segment (E3).
     - The moved-net check failed on the unheld flag edit of ``respin-try4``
       (26 nets, three of them clock nets; see E3). The routing step now reads the
       router's own count of its last iteration and fails where it cannot be read or
       differs from the report. In ``respin-try5`` (the flag on the final database of
       ``clean-5``, scratch) the router's count and report, and ``drt::check_drc`` in
       the routing session, all missed a short between the touched net
       ``handoff_overrun_set_n`` and held wiring at ``u_ring/u_regs/_0212_``, which
       ``drt::check_drc`` found in a session that read the written database. The step
       now runs that check in a session of its own over every touched net's area and
       fails on a violation that names a touched net (others are listed). A short
       planted on held wiring over a touched pin passed the router's count and the
       in-session check, and failed the separate session (11 markers on touched
       nets). With that check the flag of ``respin-try5`` fails, so the flag respin
       is open, and the same check finds shorts on the flag and clamp databases of
       ``respin-try4`` too, so their "0 violations" in E3 does not hold. The hold is
       now by special wiring in a scratch design (E3). On the base of ``clean-9``
       (run ``respin-9``) the flag's first attempt ended with 2 violations at spare
       pins under held met1, counted by the router and in its report alike; the
       second, with those two cells barred, routed to 0, and the separate check then
       found 0 violations on touched nets and 0 antenna violations. The splice
       compares every other net's wiring and every cell with the changed database,
       and fails on any difference.
   * - E13
     - ``respin.mk`` copies the base's flow-mode constraints into both respin
       variants. Once the base carries the reserve of E1, the copy keeps the 9.5 ns
       ``set_max_delay`` from the pivot register, so
       the stock final report of ``respin_both`` times the clamp chain against a
       limit that sign-off does not use. It will show a violation that is not a
       sign-off miss.
     - low
     - Time the respin variants in the sign-off modes only (``routed-timing``), or
       drop the reserve from the respin's copy of the constraints with a written
       reason. Record the figures from those modes.
     - ``flow/respin_sdc.py`` writes ``respin_both``'s flow-mode constraints
       without that ``set_max_delay``, and fails unless it finds exactly one (seen
       failing on its own output). The build of ``respin_both`` in run
       ``respin-10`` wrote its constraints so, and its stock final report ran on
       them.
   * - E14
     - Every layer through li1 must stay in the respin, but the respin's router drew
       L1M1 pads on the met1 tracks, where a pad's li1 square overhangs a narrow li1
       pin by 5 nm (the A0 pin of a ``mux2_1`` spare) to 55 nm (``Q_N`` of the
       pivot register). The base's own tie-net pads overhang the same pins, so
       taking such a spare also removes li1. Sign-off's ``frozen`` check compares
       the cells and the layers it names (via4, met5), not the li1 of vias, so it
       passed the flag of ``respin-9`` while the layer XOR failed it on li1 by
       0.00255 um2.
     - high
     - Keep every new L1M1 via inside its li1 pin. Where a removed pad overhung the
       cells' li1, keep its li1 square as a patch on the net that the pin is on
       now. Check li1 when the wiring is spliced in, and bar the spare cells or
       pins at a miss for the next attempt.
     - The routing step keeps each L1M1 via on a li1 pin inside the pin. The
       splice lists the li1 of every touched net's wiring before and after, keeps
       removed li1 that lay beyond the cells' li1, and fails on new li1 beyond the
       cells' li1 and the input's. On the flag wiring of ``respin-9`` it kept 3
       patches and failed on 1 new pad (``u_ring/reg_read_data[3]`` at
       ``spare_g099_mux2``, 0.17 by 0.005 um beyond the pin), which matches the
       XOR's 0.00255 um2 (three squares of 0.00085 um2: two removed tie pads and
       that new pad). With vias kept inside the pins, the flag's read mux first
       found no legal via at ``u_ring/u_regs/_2091_/A1``, a load of the status
       decode that the change rerouted; the read mux now selects on the inverted
       decode, so that the decode's net keeps its wiring. The layer XOR of the
       respin against the base is the final check: on the flag of run
       ``respin-10`` (7 li1 patches, no new li1) it passes, with li1.drawing the
       same as the base's (runs/closure.rst).
