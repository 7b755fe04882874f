Trial synthesis and lane count
==============================

The whole block was synthesized at full size before any placement, to set ``LANES``
to the value whose logic cell count comes nearest the planned 37,000 cells. Logic
cells are counted before scan insertion, without buffers, ties and macros (clock
gates included).

Two syntheses were read. The flow's own synthesis (``make count-cells``, with
``FLOW_VARIANT`` and ``VERILOG_TOP_PARAMS`` set for each lane count) maps adders
without ABC for speed at the slow corner, and gives about 1.8 times the cells of a
generic mapping. A generic mapping of the flattened block (Yosys ``synth -flatten``,
``dfflibmap`` and ``abc`` against the ss_100C_1v60 library) gives the count in the
terms of the plan's unit estimates. The RTL moved while the counts were taken, so
each column compares lane counts of one RTL state only: the generic column was run
on commit bf66c4c, the flow column at three and five lanes on 49cc5b0, at four lanes
on 5604a95 and at two lanes on 3cb1955. The lanes' multiply stage was restructured
between those commits (4d4d6e5, ac08522).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - generic mapping
     - flow synthesis
     - flow synthesis flip-flops
     - step cycles
   * - 2
     - 39,078
     - 72,987
     - 9,599
     - 75
   * - 3
     - 43,539
     - 87,431
     - 9,767
     - 60
   * - 4
     - 47,506
     - 98,367
     - 9,987
     - 55
   * - 5
     -
     - 108,181
     - 10,207
     - 51

The two-lane flow count was taken once the memory guard of the flow allowed the two-lane schedule table (9,344 bits, which Yosys infers as a ROM and
maps to gates). Six lanes was not synthesized by the flow for the same reason at the
time.

Two lanes come nearest 37,000 in both counts, so ``LANES`` is 2. Each lane costs
about 4,000 cells (generic) or 10,500 (flow). The block is larger than the plan's
39,000 cells at four lanes mainly because of its registers: about 9,600 flip-flops
against the plan's 7,000, with the refactorization unit (11,500 cells) and the
assembler (7,600) well over their estimates.

The lane count lengthens the step. At two lanes a step takes 75 cycles between
handoffs, against the locked goal of 64 cycles, which holds from three lanes on. The
statement of work accepts two to six lanes and a longer step at fewer lanes, so the
goal stands open in ``signoff/pending`` with its figure.

The size bar of the sign-off limits (1.5 times 74,000 cells of the flow's netlist) is
met at every lane count.
