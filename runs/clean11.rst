Run clean-11: ring client restart, register responses at a reset, handoff admission
=====================================================================================

Run ``clean-11`` lays out the block from nothing with three RTL changes made after
release 1.0, and signs off the base and both variants of the metal-only respin on it.
The changes mend two faults of the ring client and the factor delivery of back-to-back
handoffs. Each fault has a test in the project's testbench that failed on the release's
RTL (68f5b08) and passes on the changed RTL.

FIFO restart handshake
----------------------

The two halves of the ring client restarted their FIFOs with one flag each. A half's
own reset dropped its flag at once, also just after it had been raised, so the
``clk`` half could raise it and drop it again within three ``clk`` cycles. The ring side
caught that pulse at one edge, went to run, then stopped as a non-initiator when the
flag fell. The ``clk`` half, out of its second reset, took the ring side's answer to the
first pulse as an answer to itself and stopped the same way when that answer fell.
Both halves then waited for the other to begin, and every later request was answered
with an error. A bounced ``rst_n`` or an ``rst_n`` pulse inside or after ``ring_rst_n``
reached this state.

The halves now run a four-phase handshake. Each sends a request and an acknowledge. A
reset raises the half's request once the other acknowledge is seen low and keeps it
raised, through further resets, until the acknowledge is seen high. A reset that
meets a lowered request whose acknowledge is still seen waits for that acknowledge to
fall first. An answering half clears its pointers while it sees the request, and a
requesting half when its request is answered, so a pointer changes only while the
other half is certain to be stopped. The ring side answers at once while it sees the
``clk`` half's request. The restart after the later release now takes up to six
synchronizer crossings, 744 ns by the interface's rule of four cycles each, so the
interface states 800 ns (16 ``ring_clk`` cycles) instead of 600 ns.

Before the RTL was changed, a unit simulation of the two link halves with both FIFOs
(not kept in the repository) applied random reset sequences of every kind above with
a synchronizer model that resolves a change one edge late at random, and checked that
no word is popped that was pushed before a clear or out of order, that no pointer that
has moved is cleared while the other half runs, and that both halves run within the
stated time. On the old link it found restarts that never ended within 5 us in each
seed, and one stale response. On the new link, 300 seeds of 400 cases with random
power-on states gave no error, and the longest restart was 627 ns. Two planted faults
were caught: pointers cleared whenever a half is stopped, and a request forced high by
a reset (which takes a stale acknowledge and popped stale requests).

Register responses at the fall of ``rst_n``
-------------------------------------------

The register file is engine state, cleared with the pin, while the ``clk`` half of the
ring client is reset two or three ``clk`` edges later. A register read executed in
between captured the cleared word and pushed it at the next edge, so the ring saw a
read response of 0x000000. The request executor now pushes every response other than
a memory response no earlier than the third ``clk`` edge after its capture, by which
time a fall of ``rst_n`` before the capture has stopped the ``clk`` half, and the
request is answered with an error. Memory responses already waited four edges.
The other flip-flops of the ring client that take a signal cleared by the engine's
reset were read in the RTL: the executor's response word and opcode (register read
data, ``bank_refused``), its state (``exec_memory``, ``mem_accepted``) and the write
arbiter's acceptance of ``table_wr_ready``. A capture that meets the reset in any of
them now ends in a response that is never pushed, because the ``clk`` half is reset
first, and a memory write that it issues is deselected at the macro. The ring half
takes no signal of the engine.

Handoff admission
-----------------

A second handoff was flagged as soon as the interpolator was idle, while its
factorization could start only after the first one ended and the lanes had taken the
first set. ``REFACTOR_CYCLES`` read 127 in the back-to-back handoffs of the ``handoff``
run. The register times at most two handoffs at once, and a monitor that pairs every
flag with its delivery (not kept) gave 202 cycles. The tracker now requests a handoff's page
swaps only while the refactorization unit admits it, that is, while a new set could
start within the 16 cycles that its coupling words take. The factorization then starts
in the same cycle as before, so no delivery and no step moves, and only the flag, the
load and the coupling reads come later. The lane tables give their last cycle
(``scripts/lane_schedule.py``, tables regenerated), from which the sequencer tells the
unit that the lanes will take a set within 16 cycles. A flag and its delivery are at most
85 cycles apart at two lanes, and at six lanes in a copy of the top and the testbench
with ``LANES`` = 6 (not kept, and with the two-lane voltage release check switched
off, which fails at six lanes on the release's RTL too).

Tests
-----

.. list-table::
   :header-rows: 1

   * - test (bench run)
     - on the release's RTL
     - on the changed RTL
   * - ``reset_restart`` (``+test=forward +then=reset_restart``): bounced ``rst_n``,
       ``rst_n`` inside ``ring_rst_n`` at every 2 ns offset, ``rst_n`` after
       ``ring_rst_n`` at every 2 ns gap to 600 ns, three known inputs at every phase;
       a read of ``ID`` after the stated restart time
     - 231 of 1523 cases answered with an error at 600 ns
     - 0 of 1509 fail, at 600 ns and at 800 ns
   * - ``reset_access`` (``+test=reset_engine +then=reset_access``): the fall of
       ``rst_n`` swept in 2.5 ns steps over 300 ns after a read of ``STEP_SCALE``
     - 3 of 121 reads return 0x000000 (falls 145, 147.5 and 155 ns after the header)
     - 0 wrong: 67 error responses, 54 reads of the written word
   * - largest ``REFACTOR_CYCLES`` of every run that hands off, back-to-back and
       reversing handoffs added to ``workload``
     - 127 in ``workload`` and ``handoff``, 124 in ``track_ends``
     - 85 (``FIGURE refactor_cycles``)
   * - back-to-back handoff steps of ``workload`` at most 75 cycles apart
     - 75
     - 75; a planted hold of every handoff until the lanes are idle gives 85 and fails

The last check was added when the mutant that holds every handoff until the lanes are
idle survived the first mutant run of the changed RTL (25 of 30). With it, 26 of 30
are caught in ``all`` and the control draw passes.

The run
-------

An empty clone at ``/work/clean11`` beside the lock folder, with ``build`` a link to an
empty cache folder and an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--record`` at
47051ea from 05:38 UTC, twelve threads. The testbench and documents were pulled to
bf44515 at 06:10, before the sign-off session began, which changes no stage input. The
flow built the base from nothing in 134 min (detailed routing ended with 0
violations). ``scripts/signoff_run.sh`` then ran from 07:52 and ``make signoff`` ended at
08:45 with exit status 2 after 187 min.

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - base session, ``signoff run signoff/lmm.toml -j 8 --record``, 07:52 to 08:33
     - SIGNOFF FAIL ``lmm``, 28 passed, ``clocks`` failed (``runs/signoff_clean11.txt``)
   * - base own checks
     - scan shift, four-state run and utilization pass; spare check open as listed
   * - synthesis of both patched RTLs
     - passed
   * - flag change on the new base
     - failed at once: ``respin_flag.tcl, 39 u_ring/u_regs/_1005_ is not nand2 of
       u_ring/reg_access u_ring/reg_write``
   * - clamp change, both ``lmm_eco`` sessions and their own checks
     - failed, because no respin database was built

Figures of the base:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (62f9b72)
     - clean-11 (bf44515)
   * - setup at ss_100C_1v60, worst mode (ns)
     - +0.137
     - +0.099
   * - hold (ns)
     - +0.051
     - +0.050
   * - cells of the synthesis
     - 75,736
     - 76,469
   * - cell area (um2)
     - 842,558
     - 845,480
   * - wire length (um)
     - 4.624e6
     - 4.653e6
   * - power (mW, estimate)
     - 128.2
     - 128.6
   * - clock-pin slew at tt_025C_1v80, limit 150 ps
     - 132.7 ps
     - 212.81 ps at ``u_lanes/cnv_curr_data[128]$_DFFE_PP_/CLK``, 44 of 10,560 pins
       over, in ``func`` and ``shift``
   * - bench, mutants, coverage, equivalence, DRC, LVS, IR drop
     - pass
     - pass (mutants 26 of 30 and the control draw)

The routed base is drawn in ``runs/routed_clean11.png`` (``make route-image
FLOW_VARIANT=final`` in the same clone). ``--record`` wrote the 15 figures of ``lmm`` to ``runs/signoff.csv``, which is committed
with them. The rows of ``lmm_eco`` stay those of release 1.0, since no respin session
judged a database.

Causes and what was not done
----------------------------

The clock-pin slew miss was read only as far as its net: the worst pin is a sink of
``clknet_leaf_376_clk_regs``, driven by the clkbuf_16 ``clkbuf_leaf_376_clk_regs`` at
(1336.8, 2148.8) um with 45 sinks within 73 by 169 um, so the 44 pins over are most
likely that one leaf. Its input slew, its wiring and why the repair round left it were
not read. The row stands in ``signoff/pending``.

The flag change names the register file's synthesized nets (``_1005_``, ``_1014_``,
``_0724_``, ``_0731_``, ``_0732_``, ``_0766_``, ``_0980_``) and checks the driver of
each before it takes it. The new synthesis numbers them differently, so the check
stopped the change before any edit. A search of clean-11's routed base by driver
and inputs (a script not kept) found the same decode under other numbers: the write
nand2 is ``_1007_``, the inverted data bit ``_1016_``, the address nand2 ``_0723_``, the
nor2 ``_0730_`` and its inverter ``_0731_``, and the ``STATUS`` decode a nor2_4,
``_0758_``. That decode has no inverter in the new netlist, while the flag change takes
the inverted decode as the select of its read mux and as an input of its clear gate.
The change must therefore find its nets by driver and inputs and take the inverted
decode from a spare inverter of its own (ten gates), and the clamp change must then be
run on its result. Until
then neither respin variant exists for the current RTL, and release 1.0's respin
databases are of the earlier RTL. Both are open.
