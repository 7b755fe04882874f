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
