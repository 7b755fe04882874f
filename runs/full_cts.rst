Clock tree of the full variant
==============================

The placed database of the base variant (``3_place.odb`` of 19:26, made from the
flow and constraints of commit f8f7a8e) was copied to ``FLOW_VARIANT=full`` and
taken through ``make cts FLOW_VARIANT=full`` on commit 285a449 (the second run with
``SKIP_REPORT_METRICS=1``, committed in d3ce979). The stages up to
placement were not run again.

The tree hooks hold the fourteen SRAM clock pins out of the tree builder and then
put each on the leaf net that clocks most of the registers fed by its read data
(one to nine registers a pin). The SDC is then read again with
``::clock_tree_built`` set, and ``repair_timing`` runs with both corners loaded,
followed by detailed placement.

The first run was stopped after two minutes in the stock metrics report after the
tree, before the hooks' repair. It wrote no database. ``SKIP_REPORT_METRICS=1`` is
now passed to every stage from the tree on, and the second run went through in
3 min 46 s.

Repair after the tree, in the flow mode (``scan_en`` free), placement parasitics:

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - setup endpoints failing
   * - tree built, SDC read again
     - -4.686
     - -4232.1
     - -0.60
     - 3,260
   * - after repair and detailed placement
     - -0.04
     - -0.30
     - 0.05
     - 19

The large miss before repair is on the ``SCE`` pins of the scan flip-flops. The flow
mode times ``scan_en`` at the functional period, and repair cloned 42 drivers of its
tree. Repair also inserted 747 hold buffers. The worst path left is again a spare
flip-flop's ``SCE`` (``spare_g459_flop0/SCE``), which both sign-off modes hold
constant.

::

  [INFO CTS-0010]  Clock net "u_refactor/gclk" has 2034 sinks.
  [INFO CTS-0018]     Created 887 clock buffers.
  [INFO CTS-0013]     Maximum number of buffers in the clock path: 8.
  [INFO RSZ-0049] Cloned 42 instances.
  [INFO RSZ-0032] Inserted 747 hold buffers.

Clock arrivals from ``make clock-report`` on ``4_cts.odb`` (placement parasitics, the
script before its branch lines were added),
in ns, late arrival at the clock pins:

.. list-table::
   :header-rows: 1

   * - clock, pins
     - corner
     - min
     - mean
     - max
     - spread
   * - ``clk``, 10,176 registers
     - ss_100C_1v60
     - 3.712
     - 4.210
     - 5.317
     - 1.605
   * - ``clk``, 14 SRAM pins
     - ss_100C_1v60
     - 4.201
     - 4.519
     - 5.317
     - 1.116
   * - ``ring_clk``, 620 registers
     - ss_100C_1v60
     - 2.440
     - 2.487
     - 2.531
     - 0.091
   * - ``clk``, 10,176 registers
     - ff_n40C_1v95
     - 1.452
     - 1.669
     - 2.331
     - 0.879
   * - ``ring_clk``, 620 registers
     - ff_n40C_1v95
     - 0.943
     - 0.963
     - 0.981
     - 0.038

The ``clk`` tree is not balanced. The tree builder puts the six clock gates on a
two-buffer tree of their own beside an eight-level tree for the free registers.
The branch lines of ``make clock-report CLOCK_TAG=grt`` on ``5_1_grt.odb`` (same
tree, repair buffers and diodes of global routing added) give the late arrival by
branch at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - branch
     - pins
     - min
     - mean
     - max
   * - free (``clk_regs``), SRAM pins included
     - 5,825
     - 4.045
     - 4.318
     - 5.332
   * - ``u_refactor/gclk``
     - 2,034
     - 3.737
     - 3.925
     - 4.059
   * - ``u_assembler/gclk``
     - 1,048
     - 3.948
     - 4.296
     - 4.489
   * - ``u_interp/gclk``
     - 682
     - 4.192
     - 4.256
     - 4.331
   * - ``u_lanes/lane[0].u_lane/gclk``
     - 289
     - 3.726
     - 4.111
     - 4.139
   * - ``u_lanes/lane[1].u_lane/gclk``
     - 227
     - 4.265
     - 4.294
     - 4.311
   * - ``u_ring/u_regs/config_clk``
     - 71
     - 4.294
     - 4.302
     - 4.309

The gated branches' means lie within 0.4 ns of the free one, with the
refactorization branch earliest, and the free branch spreads 1.3 ns by itself with
the SRAM pins included. ``-balance_levels``
did not close either gap. Each SRAM pin is within 0.07 ns of its leaf's registers
except ``u_bank_thr0/u_macro/clk0`` (0.36 ns later) and
``u_bank_ind0/u_macro/clk1`` (0.24 ns later), whose leaf buffers stand far from the
pins. The sign-off clock checks (port registers within 3% of the period or
500 ps of the mean) were not run on this tree.
