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
       the chain is one reciprocal and one multiply-subtract per pivot.
     - ``FIGURE refactor_cycles`` of ``workload`` against the goal of 96, and the
       model comparison of every step after a handoff
   * - R5
     - The macros' LEFs have ``csb0``, ``web0``, ``clk0`` and high ``addr0`` bits on
       the west edge (met3) and ``csb1`` and middle ``addr1`` bits on the east edge.
       A macro placed flush with the west core edge could not be written.
     - high
     - Every macro has a channel on every side (100 um at its read edge, 60 um
       south, 40 um to a core edge), none is flush with the core edge, and the south
       row was refitted.
     - the floorplan check in CI, and global routing without overflow in the first
       full pass (run ``grt-base-5``)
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
     - ``FIGURE refactor_cycles`` of ``workload`` and ``handoff``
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
       52 cells after the electrical pass (``signoff-eco6``)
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
     - the sign-off ``ir`` check of the first full pass, 0.31% on each rail (runs
       ``signoff-full1`` and ``signoff-clean2``)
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
