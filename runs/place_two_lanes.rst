Placement at two lanes
======================

Synthesis through detailed placement of the two-lane block (flow and RTL of commit
7127b11, ``make place``, 8 threads, 22 minutes). The outline comes from the
synthesized two-lane cell area (584,000 um2, with 18% for scan flip-flops and repair
buffers): a 2,740 um square bounding box with a 1,370 um notch, and a core of
5,511,756 um2.

Timing in ``func`` mode at ss_100C_1v60, with placement parasitics and ideal clocks
(``scripts/report_timing.tcl``)::

    wns max -0.06
    tns max -1.37
    worst slack min 0.27

The worst paths run from the refactorization unit's accumulator into its value store,
through flip-flops whose outputs drive long unbuffered nets at this stage. The block
is within 0.6 ns of 12.0 ns, so no RTL change was made for timing.

The floorplan check passed every item but the spare cells::

    OK   utilization   45.9% (target 45 +- 3): cells 818835 um2 (taps 61251, spares 57792), macros 1710292 um2, core 5511756 um2
    OK   scan_chains   10782 of 10782 scan flops on chains (18 chains of 564 or 565 on clk, 2 of 310 on ring_clk)
    MISS spare_coverage 2 of 78981 logic cells beyond 60 um of a group, farthest within reach 66.7 um
    MISS spare_share   7.63% of cell area (57792 of 757584 um2), planned 3

The spare groups cover every placed logic cell, but the placement spreads buffers and
small clusters over most of the free core (see ``placement.png``), so coverage needs
624 groups. Both spare items stand open in ``signoff/pending``. The CI checks passed:
no constraint matching nothing, no unconstrained endpoint, seven legal macros and
every supply pin on VDD or VSS.

The early sign-off run on the floorplan passed ``lock``, ``exceptions``,
``constrained``, ``sdc`` and the tap rule. On the placed database it first failed on
the scan ports, which had no budget in the limits once the chains were stitched; the
budgets of 4.0 ns now stand in the interface description and the configuration.

Not run: clock tree, routing, hold at the fast corner, parasitic extraction.
