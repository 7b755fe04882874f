Run clean-14: handoff timing of release 1.0, respin attempts checked in the loop
===============================================================================

Run ``clean-14`` lays out the RTL at b309d99 from nothing, in an empty clone beside the
lock folder with an empty build folder and ``HOME``, twelve threads. The RTL differs from
run ``clean-11``'s in the handoff timing alone: the tracker again flags a handoff when it
swaps the pages, as in release 1.0, so the refactorization unit no longer admits
handoffs.

Handoff timing
--------------

With the admission, a handoff waited at the tracker unflagged until the unit could start
on its set within 16 cycles. ``REFACTOR_CYCLES`` then read 82 to 85 in every run, but no set
was delivered sooner, the interval only started later. After a late take of the waiting
set the next handoff's coupling reads followed the take, so its factorization started
about 17 cycles after the take instead of in the cycle after it. At two lanes the next
handoff step then came 84 cycles after the previous one against 75, and with the voltages
held back 400 to 600 cycles ``REFACTOR_CYCLES`` read 0x00005552 where release 1.0 read
0x0000FFFF.

The testbench has two new runs, chained behind ``handoff`` and ``track_ends`` because the
sign-off's bench allows twelve runs. ``late_inputs`` holds back the first voltages or the
first thrust take by 40, 143 and 300 cycles and checks that every handoff step whose
inputs were in comes at most 75 cycles after the previous one. ``handoff_wait`` holds back
the first voltages by 400, 500 and 600 cycles and checks that the second handoff is flagged
within 75 cycles of its state and that ``REFACTOR_CYCLES`` lies within the bounds that the
ports give.

.. list-table::
   :header-rows: 1

   * - run, case
     - admission RTL (8e74a72)
     - b309d99
   * - ``late_inputs``, voltages 143 cycles late
     - currents at 220, 304, 379 and 454, fails (84 cycles)
     - 220, 295, 370 and 445, passes
   * - ``late_inputs``, thrust 40, 143 and 300 cycles late
     - fails, 84 cycles between the second and third handoff steps
     - passes, 75 cycles
   * - ``handoff_wait``, voltages 400, 500 and 600 cycles late
     - fails, flag 393 to 593 cycles after its state, ``REFACTOR_CYCLES`` 0x00005552
     - passes, flag 24 cycles after its state, 0x0000FFFF
   * - largest ``REFACTOR_CYCLES`` bits 15:8 (goal 96)
     - 85
     - 127 in ``workload`` and ``handoff``, 124 in ``track_ends``, 255 in both new runs

The 40-cycle voltage hold passes on both RTLs, because the first handoff step waits for
its set until about cycle 91 in any case. Release 1.0's RTL (62f9b72), run through the two
new tests alone, gave the same cycles as b309d99.

Bench at f6bc2a3 (run ``bench-14``, sign-off ``--only lock,design,bench``): 13 of 16 items
pass. ``workload``, ``handoff`` then ``late_inputs``, and ``track_ends`` then
``handoff_wait`` fail on the factor delivery figure alone, and each run's own checks pass
in its log. The respin's bench, at both variants, fails the same way in ``workload``,
``late_inputs``, ``track_ends`` and ``handoff_wait``. Its ``handoff`` part reads
``REFACTOR_CYCLES`` after the flag tests, whose resets clear it, so the 127 of its
back-to-back handoffs is printed but not judged there. Mutants, coverage and the
gate-level runs judge nothing while ``workload`` fails, and are listed.

The specification's Handoff timing derives why the goal cannot be met with one
multiply-subtract unit and two factor sets. Those bounds were derived from the schedule
and not built.

Respin attempts
---------------

The respin's routed check (``check_drc`` over the change's nets and ``check_antennas``) ran
once after the attempt loop, so the antenna violation that the flag met on clean-12's base
(``handoff_overrun_set_n``, met3 side-area ratio 468.46 against 400) could neither be
retried nor repaired. That net's driver rose to met4 near the driver's end, and about
71 um of met3 joined by met2 hung from the load ``spare_g080_nand2/A`` with no diffusion
below it. The check now runs in each attempt after a clean splice, and an antenna
violation on a net of the change bars every spare cell that the change put on that net.
The router of the respin does not weigh antennas, and a diode would be a new cell, so
the change takes other cells instead. The loop allows six attempts.

Built so by hand on clean-13's base (four threads), the flag routed and passed its check
at attempt 5, on ``spare_g022_nand2`` and ``spare_g147_nand2`` (22 nets spliced, no other net
or cell changed, 0 antenna violations). The clamp then found no free and2_4 in its
cluster once one was barred, so a bit of 7:0 with no free and2_4 now takes a group
mux2_1, as bits 14:8 do. The clamp then passed at attempt 2 with 26 gates (61 nets
spliced, 0 violations). Neither was signed off on that base.

Port skew
---------

In clean-14 the base's session failed ``clocks`` on one register:
``spare_g313_flop0/CLK at 4.738, mean 4.079`` (0.659 ns against 0.5 at ss_100C_1v60).
That flip-flop ends a scan chain in the northwest corner beside ``u_bank_thr0``, and
every leaf within the routes stage's reach of 300 um arrived 0.21 ns or more after the
mean (``clkbuf_leaf_347`` to ``351`` at 4.63 ns, ``352`` to ``355`` at 4.49 ns, against a
flow mean of 4.279 ns), so the stage's rule of a leaf within 0.2 ns found none and left
the register 0.69 ns late. A register with no leaf within 0.2 ns now takes the leaf nearest
the mean within 0.4 ns. Redone with this rule, the routes stage moved the pair to
``clkbuf_leaf_353_clk_regs``, 262 um away, and sign-off's port skew became 0.429 ns.

Respin clamp
------------

On both bases the clamp's net ``u_refactor/pivot_clamped[8]`` shorted on met1 with the
held net ``u_refactor/u_recip/_06146_`` at ``u_refactor/u_recip/_13441_/B``, a load of the
pivot bit that the change must reach. Barring that pin cannot help, and in clean-14 the
same short ended attempts 2 to 6. A held signal net that shorts with the change at such a
load is now routed again with the change in the next attempt, and the splice and the
routed check treat it as a net of the change.

The runs
--------

.. list-table::
   :header-rows: 1

   * - run, part
     - result
   * - clean-14, ``make flow-routes`` from an empty build at b309d99, 16:56 to 18:59 UTC
     - 0 detailed-routing violations; the routes stage moved 2 port registers and left
       ``spare_g313_flop0``
   * - clean-14, ``make signoff SIGNOFF_FLAGS=--record`` at 9b9c897, base session 18:59 to
       19:31
     - SIGNOFF FAIL ``lmm``, 21 passed: ``clocks`` (port skew 0.659 ns) and the checks that
       need the workload run (``power``, ``ir``, ``goals``) failed, the last three only
       because their pending rows came later; setup +0.178 ns, hold +0.056 ns
   * - clean-14, flag change
     - routed and checked at attempt 2
   * - clean-14, ``lmm_eco`` session of ``respin_flag``
     - SIGNOFF FAIL, 22 passed, the same failures as the base
   * - clean-14, clamp change
     - six attempts, the short at ``_13441_/B`` in attempts 2 to 6; no database. The run
       was stopped after the flag's session.
   * - clean-15, routes stage redone at e54f9aa on clean-14's repair round (a copy of its
       build folder), 19:41 to 19:57
     - 0 detailed-routing violations, 3 port registers moved
   * - clean-15, ``make signoff SIGNOFF_FLAGS=--record`` at bf3569c, base session 20:08
       to 20:42
     - SIGNOFF OPEN ``lmm``, 22 passed (``runs/signoff_clean15.txt``); setup +0.178 ns in
       ``func`` and +0.554 ns in ``shift``, hold +0.056 ns, clock-pin slew 108.9 ps, port
       skew 0.429 ns; scan shift, four-state run and utilization pass, spare check open
   * - clean-15, flag change
     - routed and checked at attempt 2
   * - clean-15, ``lmm_eco`` session of ``respin_flag``, 20:42 to 21:17
     - SIGNOFF OPEN, 23 passed, ``frozen`` among them (``runs/signoff_clean15_flag.txt``);
       layer XOR, scan shift and four-state run pass (``runs/clean15_flag_xor.txt``)
   * - clean-15, clamp change at 9983826 on the flag's database, 20:52 to 21:18
     - attempt 1 barred ``spare_r2_and2e``; attempt 2 left the short at ``_13441_/B`` and
       freed ``u_refactor/u_recip/_06146_``; attempt 3 routed and checked, 61 nets spliced,
       no other net or cell changed, 0 antenna violations; 25 spare cells, ``clamp_0`` on a
       group mux2_1 (``spare_g072_mux2``) for want of a free and2_4
   * - clean-15, ``lmm_eco`` session of ``respin_both``, 21:19 to 22:01
     - SIGNOFF FAIL, 20 passed (``runs/signoff_clean15_both.txt``): setup -0.060 ns at
       ss_100C_1v60 from ``u_refactor/pivot[16]`` Q_N to ``u_recip/normal[23]``; ``equiv``
       finds the next states of ``u_refactor.pivot[6]`` and ``pivot[7]`` different from the
       patched RTL's synthesis, and ``rtl`` those two and bit 15 of four response FIFO
       entries; the change's own logic check gave 0 misses over 2048 pivot values, so the
       fault lies outside what that check compares; not yet traced. Layer XOR
       (``runs/clean15_both_xor.txt``), scan shift and four-state run pass
   * - clean-15, ``make clock-arrivals`` for each variant
     - 10,557 sinks; largest change 4.02 ps at ss and 1.13 ps at ff for both variants
       (tolerance 5 ps)
   * - clean-15, ``make handoff`` on the base
     - 32 of 32 items of the hand-off check pass

When the respin scripts changed at 9983826, a ``make respin-both`` in the clone began to
build the flag again, because its scripts are its inputs. It was stopped, the flag's
database was restored from a copy of its build at bf3569c and its spare list rebuilt from
its spare map, and the clamp was built with the flag's target held (``make -o``). A
``make`` from the committed files builds the flag again with the new exclusion, which
changes only attempts after a violation. The ``lmm_eco`` rows of ``runs/signoff.csv`` stay
those of release 1.0, since the ``both`` session failed.
