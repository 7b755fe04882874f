Run clean-16: every handoff timed, and the largest factor delivery interval
=========================================================================

Run ``clean-16`` lays out the RTL at d1b3f93 from nothing, in an empty clone beside the
lock folder with an empty build folder and ``HOME``, twelve threads. The RTL differs from
run ``clean-14``'s in the register file alone: ``REFACTOR_CYCLES`` has three timers in
place of two. The lane schedule also lost its ``last_cycle`` output, which nothing read.

REFACTOR_CYCLES
---------------

The tracker flags a handoff only while the interpolator is idle, and the interpolator
holds a handoff step until one of the refactorization unit's two coupling buffers is
free. A buffer is freed in the cycle of its set's delivery. So at most three flags are
undelivered at once. With two timers, a third flag was not timed, but its delivery was
then taken as the oldest timed flag's, and each later delivery was counted against the
flag after its own. The new testbench run ``handoff_chain`` (four steps without a
handoff, then one to eight handoffs at every step, and random runs, every input offered
at once) checks each reading against the bounds that the ports give for the last flag's
own delivery.

.. list-table::
   :header-rows: 1

   * - register file
     - ``handoff_chain``, two lanes
     - ``handoff_chain``, six lanes (``make bench-lanes``)
   * - two timers (6e397a5)
     - 9 errors: the first shake, five to eight handoffs after four steps and three of
       four random runs (eight handoffs: 0x0000FF7F, where the last flag's own delivery
       gives 202 to 209 cycles)
     - 19 errors (eight handoffs: 0x0000D771, where the bounds give 181)
   * - three timers (d1b3f93)
     - passes (eight handoffs: 0x0000FFCA)
     - passes (eight handoffs: 0x0000EAB5)

Both were run on the testbench of 2b082d2, the old register file in a scratch copy of
the RTL. The eleven other runs pass at six lanes on both register files, with the
checks that are given for two lanes only (voltage release cycles, handoff step
intervals) skipped and printed as skipped.

The testbench no longer fails a run on the 96-cycle goal. The workload prints the
largest ``REFACTOR_CYCLES`` reading as ``FIGURE refactor_cycles``, which sign-off's goal
judges against 96, and now includes four steps followed by a handoff at every step, so
its figure is 255, saturated. The other runs that hand off print their largest figure
against the goal in their logs. A handoff that finds the unit idle and no set waiting
must still be delivered within 96 cycles, or the run fails. With every run passing, the
mutant, coverage, gate-level, power and static drop checks judge again. At 2b082d2 the
sources' checks gave lines 97.9% and branches 95.7% covered, and 26 of 30 mutants caught
(bar 26) and 18 of 20 in control logic (bar 14).

The six survivors of that draw have no test at the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run catches it
   * - ``lmm_refactor.v``, ``writing`` without reset
     - read only with ``l0_we``, which always follows an ``l0_start`` that loads it
   * - ``lmm_regs.v``, ``HANDOFF_COUNT`` bit 18
     - needs 2^18 handoffs
   * - ``lmm_write_arbiter.v``, ``load`` inverted
     - address and data are already loaded in decode, so only idle RAM pins change
   * - ``lmm_refactor_schedule.v``, a constant bit in ``case (step)``
     - changes schedule steps 64 and up, which issue no operation
   * - ``lmm_sram_512x32.v``, ``p0_read_issued`` stuck at 1
     - recaptures the read word after the executor has taken it
   * - ``lmm_write_arbiter.v``, ``!held`` stuck at 1
     - acknowledges a held table write one edge early; it shows at the ports only for a
       write held two cycles with a reset falling in one exact cycle, and that test was
       not written

Run flag-monitor
----------------

The largest interval from flag to delivery is above the register's 255. It was read
on the testbench of 48f600b with the RTL of d1b3f93 by a monitor added to a scratch
copy of the testbench (not kept), which queued the cycle of each ``handoff_flag`` of
``u_ring.u_regs``, took the oldest at each ``factor_delivered``, and printed each
interval and each step start of ``u_lanes`` (run ``+test=handoff_chain``, seed 1, at
``LANES`` = 2 and at ``LANES`` = 6 by a copy of ``rtl/lmm.v`` with its default
changed). No fourth undelivered flag was printed in either run.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - intervals after four steps without a handoff, cycles
     - largest in the run
   * - 2
     - 82, then 274, 274 and 274
     - 274
   * - 6
     - 82, then 196, 215 and 234
     - 234

At two lanes, the lanes started steps at 23993, 24068, 24143, 24218, 24293 and 24368
(the first handoff step at 24293). The second handoff was flagged at 24086, 18 cycles
after the start at 24068, four steps before its own, and delivered at 24360, 67 cycles
after the start at 24293. The specification's Handoff timing derives the figures
from these offsets.

Layout
------

``make flow-routes`` ran from 02:37 to 05:05 UTC on 29 December (148 min) at d1b3f93,
and ``make signoff SIGNOFF_FLAGS=--record`` started at 05:05 at 262e927 in the same
checkout, after a pull that changed no flow input, so each flow stage was kept
("inputs unchanged ... stage kept"). The base's detailed routing ended with 0
violations, and its last round reported worst setup slack 0.10 ns and hold 0.05 ns
at the flow's own corners.

.. list-table::
   :header-rows: 1

   * - figure, base (variant ``final``)
     - clean-15 (b309d99)
     - clean-16 (d1b3f93)
   * - setup at ss_100C_1v60, ``func`` and ``shift``
     - +0.178, +0.554 ns
     - +0.094, +1.083 ns
   * - hold at ff_n40C_1v95
     - +0.056 ns
     - +0.034 ns
   * - clock-pin slew at typical, port skew
     - 108.9 ps, 0.429 ns
     - 114.0 ps, 0.384 ns
   * - cells in the flow's netlist, logic cells
     - 75,714, 72,514
     - 76,571, 73,391
   * - power, static drop (estimates)
     - not judged
     - 129.1 mW, 5.62 mV (0.31%)
   * - mutants, coverage, gate-level runs
     - not judged
     - 26 of 30 and 18 of 20; 97.9% lines, 95.7% branches; 24 of 24
   * - spare share and far cells (``spare-check``)
     - not recorded
     - 5.81% in 513 groups; 55 of 83,447 beyond 60 um, farthest 108.6 um

The base's session gave SIGNOFF OPEN with 28 passed and only ``goals`` open
(``runs/signoff_clean16.txt``)::

    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_refactor_cycles: 255 (at most 96) [open: ...]
    SIGNOFF OPEN lmm (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Respin
------

The flag's respin, built beside the base's session, failed all six attempts on one
short. The change gives the flag's clear gate a load on the write strobe
``u_ring/u_regs/_0286_``, so that net is routed again, and at its driver
``u_ring/u_regs/_1723_/Y`` it met the held ``u_ring/mem_load`` on met1::

    violation type: Short
        srcs: net:u_ring/mem_load net:u_ring/u_regs/_0286_
        bbox = (1078.4000, 549.8800) - (1078.5400, 550.0200) on Layer met1
    respin route: 2 violations; barred for the next attempt: spare cells [], other pins ['u_ring/u_regs/_1723_/Y']

Barring a pin of the changed logic that is not a spare's cannot help, and the rule that
routes the held net again with the change covered only loads. It now covers any such
pin, drivers included (262e927). The run's ``respin-flag`` part was stopped during its
sixth attempt, at 05:28, and ``make respin-flag`` was run by hand in the same checkout
with 262e927's scripts while the base's session went on. The run's script was held
(SIGSTOP) from 05:28 until after that build had ended at 05:43 and the base's session at 05:46, so that its clamp build and
the flag's session read a finished database, and then continued (SIGCONT). Neither
changed an input of the base. In the new build the first attempt barred
``_1723_/Y`` and freed ``u_ring/mem_load``, and the second routed and passed its check.

The clamp ran with the load rule and fan-out check of bccbe36 and routed and passed
its check at its first attempt, with 25 spare cells.

.. list-table::
   :header-rows: 1

   * - variant
     - attempts
     - gates
     - sign-off
     - clock arrivals against the base, ss and ff
   * - ``respin_flag``
     - 2 (the hand build)
     - 9
     - SIGNOFF OPEN ``lmm_eco``, 29 passed, ``goals`` open (``runs/signoff_clean16_flag.txt``)
     - 0.94 ps, 0.24 ps
   * - ``respin_both``
     - 1
     - 25 for the clamp
     - SIGNOFF OPEN ``lmm_eco``, 29 passed, ``goals`` open; ``equiv``, ``rtl`` and ``slack`` pass (``runs/signoff_clean16_both.txt``)
     - 3.90 ps, 1.18 ps

The clock arrivals came from ``make clock-arrivals`` after ``make extract`` of each
variant at four threads, once ``make signoff``'s sessions had written their databases.
``make handoff`` on the base passed all 32 items of its check.

Both variants passed their own checks: the layer XOR against the base (li1 and every
layer that must stay unchanged; ``runs/clean16_flag_xor.txt``,
``runs/clean16_both_xor.txt``), scan shift (0 of 20 chains miss) and the four-state run
(0 unknowns at 3,120 edges). ``make signoff`` ended at 07:10 with exit status 2,
because the stopped ``respin-flag`` part counts as failed
("signoff_run.sh: failed parts: respin-flag"); every other part passed, with
``spare-check`` open as listed.
