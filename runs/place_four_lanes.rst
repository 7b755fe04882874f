Placement at four lanes
=======================

The first placement of the full RTL (``LANES`` = 4, RTL of commit 5604a95, flow of
3ee5e54) ran synthesis through detailed placement on the outline derived from the
plan's areas (2,600 um square bounding box). It decided the lane count, the outline
and three constraint fixes.

The placed netlist had 98,367 logic cells and 9,987 flip-flops, about twice the
plan. The floorplan check read::

    MISS utilization  55.8% (target 45 +- 3): cells 1060805 um2 (taps 51967, spares 61770), macros 1710292 um2, core 4961704 um2
    MISS scan_chains  15 clk chains of 708 flops, 1 ring_clk chain of 620

and the stage report gave a worst slack of -12.61 ns in the flow's mode, on the path
from ``ring_rst_n`` to ``ring_in_ready``. In the flow's mode ``test_mode`` was free, so
the reset bypass made a combinational path from the reset pin to a ring output, and
the reset's 12.0 ns bound less the 22.5 ns output budget left a negative required
time. The next worst path was ``scan_en`` into about 11,000 scan-enable pins with a
4.0 ns input delay at 12.0 ns (-5.80 ns). The worst register-to-register path was
-1.92 ns in a lane's multiply stage. The CI check also found two unconstrained
endpoints, the data pins of the ring client's reset synchronizers.

Fixes that followed:

* ``LANES`` = 2 (see the trial synthesis record) and the outline re-derived from the
  measured two-lane cell area.
* Twenty scan chains, 18 on ``clk`` and 2 on ``ring_clk``, so that no chain holds
  more than 600 flip-flops.
* The flow's mode holds ``test_mode`` at 0 and gives ``scan_en`` no input budget (it
  is a constant in both sign-off modes). The CI check takes an endpoint reached only
  from the reset pins as bounded by their ``set_max_delay``, as sign-off does.

Routing, clock tree and hold were not run.
