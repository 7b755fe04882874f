Detailed route of the full variant, stopped
===========================================

``make route FLOW_VARIANT=full`` started at 20:32 on commit 285a449 (stage metrics
skipped as for global route) from the
globally routed database and was stopped 28 minutes later, early in the second
optimization pass of the detailed router. It wrote no routed database, so fill,
GDS, extraction, routed timing and the routed layout picture were not made.

Pin access took 6 min 13 s again. The first pass took 18 min 38 s on 8 threads
and left 52,755 violations::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 43752 violations.
  [INFO DRT-0199]   Number of violations = 52755.
  [INFO DRT-0267] cpu time = 02:14:00, elapsed time = 00:18:38, memory = 5504.26 (MB), peak = 5743.99 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 10% with 52755 violations.

The run was stopped for lack of time, not because it was seen not to converge: a
single pass of the second iteration would have taken most of the time left, and
no count after the first pass was seen. The violations by type were not read.
The next run should start from ``5_1_grt.odb`` with ``make route``, and the cause
of the slow first pass (about 100,000 cells on a 2.7 mm die, 13,920 antenna
diodes, met1 and met2 carrying 30% and 35% of their global capacity) is to be
read from its DRC report at the fifth iteration.

Timing of the globally routed database (``5_1_grt.odb``, antenna diodes included)
from ``make routed-timing TIMING_ODB=.../5_1_grt.odb TIMING_TAG=grt
PARASITICS=placement``, one corner a session, propagated clocks, placement
parasitics (no extraction, because nothing was routed):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup, clk (ns)
     - worst setup, ring_clk (ns)
     - worst recovery (ns)
     - worst hold (ns)
   * - func
     - ss_100C_1v60
     - 0.29
     - 20.03
     - 1.93
     - 0.27
   * - func
     - ff_n40C_1v95
     - 3.37
     - 24.67
     -
     - 0.02
   * - shift
     - ss_100C_1v60
     - 14.56
     - 10.03
     -
     - 0.27
   * - shift
     - ff_n40C_1v95
     - 17.37
     - 14.67
     -
     - 0.02

``report_wns`` and ``report_tns`` read 0.00 in all four. The slow-corner setup
path is ``u_refactor/operand_b[8]`` and the fast-corner hold path ends at
``u_assembler/held_res[4]/SCD``.

At the same point the database held 101,671 standard cells (taps, fill and decap
aside) with 856,147 um2, of which 13,920 are antenna diodes, and seven SRAMs with
1,710,292 um2. The core box is 7,389,697 um2, of which the rows cover
3,641,565 um2.
