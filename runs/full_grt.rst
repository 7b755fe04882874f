Global route of the full variant
================================

``make grt FLOW_VARIANT=full`` ran on commit 285a449, with the stage metrics skipped
(``SKIP_REPORT_METRICS=1``, committed in d3ce979), from the clock tree of the
full variant, with signals on met1 to met4 and the layer adjustments of the global
route hook (0.45, 0.35, 0.1 and 0.1). It took 22 min 27 s, of which pin access
took 7 min 20 s and the first global route 4 min 10 s.

Global routing had no overflow after 17 of its 30 extra iterations, so no soft
blockage or layer change was needed::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            590788        175478           29.70%             0 /  0 /  0
  met2            647425        226863           35.04%             0 /  0 /  0
  met3            688133        160697           23.35%             0 /  0 /  0
  met4            439895         91779           20.86%             0 /  0 /  0
  Total          2366241        654817           27.67%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 5986943 um

Repair with global-route parasitics, in the flow mode, both corners loaded:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``repair_design``
     - 140 slew and 106 capacitance misses, 204 buffers, 104 resized
   * - ``repair_timing``, setup
     - 2,624 failing endpoints before, 23 after, WNS -0.157 ns, TNS -2.0 ns
   * - ``repair_timing``, hold
     - 64 hold buffers, worst hold 0.050 ns

The worst setup endpoint is again a spare flip-flop's ``SCE`` (``spare_g085_flop0``),
timed only in the flow mode.

Antenna repair (``repair_antennas -iterations 5 -ratio_margin 30``) found 1,874
violations, inserted 13,920 diodes and 673 jumpers over its rounds, and left 18
nets (18 pins) failing ``check_antennas``, which the repair after detailed routing
has to take. Each round warned ``GRT-0243 Unable to repair antennas on net with
diodes``. The diodes were placed after the timing repair, so the figures above do
not include their load. Placement stayed legal (no detailed placement failure).
The number of diodes is large, and whether a smaller margin or jumpers alone
would serve was not tried.
