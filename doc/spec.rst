Matlock-LMM specification
=========================

Matlock-LMM is the linear-machine model engine of the maglev hardware-in-the-loop
simulator chip. Each model step it takes the mover position and velocity from the
mechanical-model engine and six phase voltages from the converter-model engine,
finds the two active stator segments, solves the six coupled phase equations of that
pair, and returns six phase currents to the converter model and the thrust to the
mechanical model. The block is one flat hardened level, ``lmm``, in sky130hd with
seven SRAM macros, clocked at 83.3 MHz (12.0 ns).

The ports, the ring messages and the register map are given in the interface
description. This document gives the model, the number formats, the units and their
timing, the memories, clocking and reset, and the floorplan.

Model
-----

The engine solves

.. math::

   L(x)\,\frac{di}{dt} = v - R\,i - u\,(G(x)\,i + K(x))

for the six currents :math:`i` of the active pair, where :math:`x` is the position,
:math:`u` the velocity, :math:`R` the phase resistances, :math:`L(x) = L_0 + dL(x)`
the coupling matrix, :math:`G = dL/dx` and :math:`K` the thrust-harmonic (back-EMF)
shape. All quantities are in per-unit form. The scale factors of the machine (time
step, sample spacing, base voltage and current) are folded into the table contents
and the step scale register, so the engine works on plain fixed-point numbers.

:math:`L_0` depends only on the active pair and is symmetric. It is factored once at
each handoff as :math:`L\,D\,L^T` with a unit lower-triangular :math:`L`. Each step
the lanes correct the right-hand side for :math:`dL(x)` with the previous step's
derivative, run forward and back substitution with the stored factors, and integrate
the currents by one time step. The thrust of the step is formed from the currents at
the start of the step.

Segments, slots and phases
~~~~~~~~~~~~~~~~~~~~~~~~~~

The track has up to 256 stator segments, numbered 0 to 255 in the direction of
increasing position. Each segment has three phases. The active pair is two adjacent
segments :math:`k` and :math:`k+1`, with :math:`k` the lower one. Segment :math:`s`
always sits in slot :math:`s \bmod 2`. Phases 0 to 2 of every vector belong to slot 0,
phases 3 to 5 to slot 1, whatever the pair. A phase index :math:`p = 3s + a` names
phase :math:`a` of the segment in slot :math:`s`. The converter model therefore sees
the same phase order at every handoff: when slot 0 changes from segment 4 to
segment 6, phases 0 to 2 are segment 6's from the first step of the new pair on.

At a handoff the slot that takes the new segment starts from zero: its three currents
and its three stored derivatives are cleared before the first step of the new pair
uses them. The other slot keeps its currents.

Number formats
--------------

All values are two's complement unless marked unsigned. A format Qm.n has m integer
bits including the sign and n fraction bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - position :math:`x` (``mech_state_pos``)
     - 32
     - unsigned Q16.16, in electrical periods; bits 31:16 count periods along the track
   * - velocity :math:`u` (``mech_state_vel``)
     - 24
     - Q4.20
   * - voltage :math:`v_p` (``cnv_volt_data``)
     - 16
     - Q1.15
   * - current :math:`i_p` (``cnv_curr_data``), derivative :math:`d_p`, thrust (``mech_thrust_data``)
     - 24
     - Q4.20
   * - table samples and differences
     - 16
     - Q1.15
   * - segment start offset :math:`O_k`
     - 16
     - unsigned, in electrical periods
   * - phase resistance :math:`R_k`
     - 16
     - Q1.15
   * - coupling entries of :math:`L_0`
     - 16
     - Q1.15
   * - step matrices :math:`dL`, :math:`G`, :math:`K` (assembler outputs)
     - 24
     - Q4.20
   * - factor entries :math:`L_{ij}`
     - 24
     - Q4.20
   * - pivots and column values :math:`v_{ij}`, :math:`D_j`
     - 24
     - Q1.23
   * - pivot reciprocal :math:`r_j`
     - 24 + 5
     - mantissa :math:`m_j` Q1.23, left shift :math:`h_j` unsigned 0 to 31
   * - step scale :math:`\Delta t` (``STEP_SCALE``)
     - 24
     - Q1.23

A reciprocal stands for :math:`r_j = m_j \cdot 2^{h_j} / 2^{23}` as a real number, so
a Q1.23 pivot :math:`D_j` (integer :math:`D`) has :math:`r_j \approx 2^{23}/D`.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every result is formed from its exact sum of products and then rounded once and
saturated once. With integers (the stored bit patterns) the operators are

* :math:`\mathrm{rnd}_s(a) = \lfloor (a + 2^{s-1}) / 2^s \rfloor`, round half up, for
  :math:`s \ge 1`;
* :math:`\mathrm{sat}_w(a)` clamps to :math:`[-2^{w-1}, 2^{w-1}-1]`;
* :math:`\mathrm{scl}_c(a, r)` with :math:`r = (m, h)` is
  :math:`\mathrm{sat}_{24}(\mathrm{rnd}_{c-h}(a \cdot m))` when :math:`h < c`, and
  :math:`\mathrm{sat}_{24}(a \cdot m \cdot 2^{h-c})` when :math:`h \ge c`.

No intermediate sum wraps or saturates: the lane and refactorization accumulators are
wide enough for every sum below (56 bits).

Interpolation
~~~~~~~~~~~~~

A table word holds a sample in bits 15:0 and its difference to the next sample in
bits 31:16. A lookup with a 16-bit unsigned fraction :math:`f` gives

.. math::

   \mathrm{ip}(w, f) = \mathrm{sat}_{16}(w_{15:0} + \mathrm{rnd}_{16}(w_{31:16} \cdot f))

Each lookup is one word read, so a table rewritten while stepping runs gives each
lookup either its old or its new word, never a mix. The table words of a step are read
in the front stage, first the segment-table words by the tracker after it takes the
step's ``mech_state``, then the end-effect words by the interpolator, and the lanes take
:math:`\Delta t` only when they start the step. Each of the three sees the ring writes
made up to its own read. A step can therefore use an old table word together with the
value of a later ``STEP_SCALE`` write, or an old segment-table word together with the
new word of a later end-effect table write.

Tracker
-------

The per-segment table ``u_table_seg`` holds one word per segment: :math:`O_k` in
bits 31:16 and :math:`R_k` in bits 15:0. Segment :math:`k` covers the positions whose
period count :math:`x_{31:16}` lies in :math:`[O_k, O_{k+1})`. The end of segment 255
is taken as :math:`O_{256} = 65536`.

After reset the pair is none. The first step after ``run`` is set takes the pair
:math:`(k_0, k_0+1)` with :math:`k_0` from ``CONTROL.start_segment`` (at most 254),
and both slots take their segments as at a handoff. A ``start_segment`` of 255 is
taken as 254, and :math:`k_0` is taken with the step's ``mech_state``. Clearing
``run`` only pauses stepping, and the pair, the currents and the derivatives are
kept until a reset. Every later step compares the
step's position with the current pair :math:`(k, k+1)`:

* if :math:`x_{31:16} \ge O_{k+1}` and :math:`k \le 253`, the pair moves forward to
  :math:`(k+1, k+2)` and the slot of :math:`k` takes segment :math:`k+2`;
* else if :math:`x_{31:16} < O_k` and :math:`k \ge 1`, the pair moves back to
  :math:`(k-1, k)` and the slot of :math:`k+1` takes segment :math:`k-1`;
* else the pair stays.

At most one handoff happens per step, so a jump of several segments takes several
steps. The tracker reads :math:`O_k`, :math:`O_{k+1}` and :math:`O_{k+2}` of the pair
that the step uses (after any handoff of that step) with :math:`R_k` and
:math:`R_{k+1}`, and passes each slot its start offset, its end offset (the next
segment's start) and its resistance. A handoff is flagged to the refactorization unit
(``handoff_flag``) in the cycle in which both slots' page swaps have been granted.

Page swap
~~~~~~~~~

Each slot has two pages in each of its two banks (inductance and thrust harmonic),
with one page bit that selects the active page of both banks. For each page the
register file keeps a commit flag and a segment number. The page state, the swap
rule and the ring's writes are described under Memories. A slot that takes a new
segment requests a swap with that segment's number. If the swap is refused the step
waits, ``STATUS.waiting`` is 1, the sticky ``STATUS.table_miss`` is set and
``STATUS.miss_segment`` holds the segment number, and the request is repeated every
cycle until the page is committed. A waiting step keeps its position and its
tracker decision. The two swaps of the first step are granted independently, so a
slot whose swap is granted keeps its new page while the other slot waits, and when
both are refused ``miss_segment`` holds slot 0's segment. ``miss_segment`` keeps its
value until the next refusal. ``pair_valid`` and ``lower_segment`` change with the
handoff flag, not while the step waits. A swap is requested only while the
interpolator holds no step, so a page is never read after it has been swapped out.

Interpolator
------------

For a step with position :math:`x`, every slot :math:`s` with segment :math:`k_s`,
start offset :math:`S_s` and end offset :math:`E_s` (17 bits, so 65536 is possible)
gets eight lookups:

* the sample index :math:`j = x_{15:10}` and fraction :math:`f = x_{9:0} \cdot 2^6`;
* inductance :math:`\ell_{s,n} = \mathrm{ip}(w, f)` and slope :math:`g_{s,n} = w_{31:16}`
  for :math:`n = 0, 1, 2`, with :math:`w` the word at :math:`64 + 64n + j` of the
  slot's active inductance page;
* harmonic :math:`\kappa_{s,a} = \mathrm{ip}(w, f)` for :math:`a = 0, 1, 2`, with
  :math:`w` the word at :math:`64 + 64a + j` of the slot's active thrust page;
* the entry factor from the distance into the segment
  :math:`D^{in} = x - S_s \cdot 2^{16}` and the exit factor from the distance to its
  end :math:`D^{out} = E_s \cdot 2^{16} - 1 - x`, each clamped to
  :math:`[0, 2^{18}-1]`, looked up in ``u_table_entry`` and ``u_table_exit`` at
  index :math:`D_{17:10}` with fraction :math:`D_{9:0} \cdot 2^6`.

Inductance pattern :math:`n` is the entry of the segment's own 3 x 3 block at phases
:math:`a, b` with :math:`(a + b) \bmod 3 = n`, so the block is
:math:`dL_{ab} = \ell_{(a+b) \bmod 3}`. Words 0 to 7 of an inductance page are the
segment's header (the constant coupling entries of :math:`L_0`), words 8 to 63 of
every page are unused.

At a handoff the interpolator first reads the eleven header words of the new pair
(three from each slot's page and five more from the lower segment's page) and passes
them to the refactorization unit, then the step's samples.

Assembler
---------

For each slot the end-effect factor is
:math:`e_s = \mathrm{sat}_{16}(\mathrm{rnd}_{15}(\epsilon^{in}_s \cdot \epsilon^{out}_s))`
and the step matrices, in Q4.20, are

* :math:`dL_{s,n} = \mathrm{rnd}_{10}(e_s \cdot \ell_{s,n})`,
* :math:`G_{s,n} = \mathrm{rnd}_{10}(e_s \cdot g_{s,n})`,
* :math:`K_{s,a} = \mathrm{rnd}_{10}(e_s \cdot \kappa_{s,a})`.

None of these can saturate. :math:`dL` and :math:`G` are block diagonal: phase
:math:`p = 3s+a` couples only to the phases :math:`3s+b` of its own slot, with entry
:math:`dL_{s,(a+b) \bmod 3}` or :math:`G_{s,(a+b) \bmod 3}`. The segment's resistance
enters the lanes as :math:`\bar R_s = R_{k_s} \cdot 2^5` (Q4.20).

Refactorization
---------------

:math:`L_0` is built from the header words in slot order. A header word holds two
entries, the first in bits 15:0 and the second in bits 31:16. Words 0 to 2 of a page
hold the segment's own block in the order (0,0), (1,0), (1,1), (2,0), (2,1), (2,2).
Words 3 to 7 of the lower segment :math:`k` of the pair hold its coupling :math:`M`
to segment :math:`k+1` in the order :math:`M_{00}, M_{01}, M_{02}, M_{10}, M_{11},
M_{12}, M_{20}, M_{21}, M_{22}` (the second half of word 7 is unused), where
:math:`M_{ab}` couples phase :math:`a` of segment :math:`k` with phase :math:`b` of
segment :math:`k+1`. With :math:`A = L_0`:

* :math:`A_{3s+a,\,3s+b}` is slot :math:`s`'s own block;
* if the lower segment is in slot 0, :math:`A_{a,\,3+b} = M_{ab}`; if it is in slot 1,
  :math:`A_{3+a,\,b} = M_{ab}`;
* :math:`A` is symmetric.

The entries :math:`A_{pq}` (Q1.15) are factored column by column. For column 0,
:math:`v_{i0} = A_{i0} \cdot 2^8` for :math:`i = 0 \ldots 5` and :math:`D_0 = v_{00}`.
Then for :math:`j = 0 \ldots 5`:

1. :math:`r_j = \mathrm{recip}(D_j)`;
2. :math:`L_{ij} = \mathrm{scl}_{26}(v_{ij}, r_j)` for :math:`i > j`;
3. for :math:`j < 5`, the next column, with all products exact:

   * :math:`P_j = \mathrm{sat}_{24}(\mathrm{rnd}_{23}(v_{j+1,j}^2))` and
     :math:`T_j = \mathrm{scl}_{26}(P_j, r_j)`;
   * :math:`D_{j+1} = v_{j+1,j+1} = \mathrm{sat}_{24}(\mathrm{rnd}_{20}(A_{j+1,j+1}
     2^{28} - \sum_{k<j} L_{j+1,k}\,v_{j+1,k} - T_j\,2^{23}))`;
   * :math:`v_{i,j+1} = \mathrm{sat}_{24}(\mathrm{rnd}_{20}(A_{i,j+1} 2^{28} -
     \sum_{k \le j} L_{ik}\,v_{j+1,k}))` for :math:`i > j+1`.

The pivot uses :math:`T_j = v_{j+1,j}^2 r_j` in place of :math:`L_{j+1,j}\,v_{j+1,j}`.
Its square is formed while the reciprocal runs, so each pivot waits for one
reciprocal and one multiply-subtract only.

Reciprocal
~~~~~~~~~~

:math:`\mathrm{recip}(D)` for a 24-bit pivot :math:`D`:

1. :math:`a = |D|` as a 24-bit unsigned number (:math:`D = -2^{23}` gives
   :math:`2^{23}`). If :math:`a = 0` the result is :math:`m = 2^{23}-1`,
   :math:`h = 31`: a zero pivot gives the largest shift with a positive sign.
2. :math:`q` is the position of the leading one of :math:`a` (0 to 23) and
   :math:`n = a \cdot 2^{23-q}`, so bit 23 of :math:`n` is set.
3. The seed index is :math:`t = n_{22:17}` and the seed is
   :math:`y_0 = \mathrm{SEED}[t] \cdot 2^{12}` with
   :math:`\mathrm{SEED}[t] = \lfloor 2^{18}/(129 + 2t) + 1/2 \rfloor` (2032 down to
   1028), the reciprocal at the middle of the interval.
4. One Newton-Raphson iteration:
   :math:`c = \lfloor n\,y_0 / 2^{23} \rfloor`, :math:`e = 2^{24} - c`,
   :math:`y_1 = \lfloor y_0\,e / 2^{23} \rfloor`.
5. :math:`|m| = \min(y_1, 2^{23}-1)`, :math:`m` takes the sign of :math:`D`, and
   :math:`h = 23 - q`.

The relative error of :math:`r_j` is at most :math:`2^{-14}`, which a pivot of
a power of two reaches (:math:`m = 2^{23} - 2^9`).

Pivot clamp of the next stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next stepping clamps small pivots. This revision is built without the clamp, and
the clamp goes in by a metal-only change once the motor customer has approved its
effect on model accuracy. With the clamp, a pivot :math:`D_j` whose magnitude is below
:math:`2^{-8}` of full scale (:math:`|D_j| < 2^{15}` as a 24-bit number) is replaced
by :math:`2^{15}` with the sign of :math:`D_j`, and a zero pivot counts as positive.
A pivot of exactly :math:`\pm 2^{15}` is kept. The clamped value is the :math:`D_j`
of every later use, so step 1 above takes :math:`r_j = \mathrm{recip}(D_j)` of it,
and the factor set carries that reciprocal. The pivot register keeps the value before
the clamp, which only scan can read.

Step
----

Each step takes :math:`x, u` from one ``mech_state`` transfer and :math:`v` from one
``cnv_volt`` transfer, and uses the currents :math:`i_p` and derivatives :math:`d_p`
left by the previous step (after clearing an incoming slot). With
:math:`\bar v_p = v_p \cdot 2^5` and, for :math:`p = 3s+a`, sums over :math:`b` running
over :math:`0, 1, 2` with :math:`q = 3s+b` and :math:`n = (a+b) \bmod 3`:

1. :math:`\gamma_p = \mathrm{sat}_{24}(\mathrm{rnd}_{20}(\sum_b G_{s,n}\,i_q))`;
2. thrust :math:`F = \mathrm{sat}_{24}(\mathrm{rnd}_{21}(\sum_p i_p\gamma_p + 2\sum_p i_p K_p))`;
3. :math:`\rho_p = \mathrm{sat}_{24}(\mathrm{rnd}_{20}(\bar v_p 2^{20} - \bar R_s i_p
   - u\gamma_p - u K_p - \sum_b dL_{s,n}\,d_q))`;
4. forward: :math:`y_0 = \rho_0`, :math:`y_i = \mathrm{sat}_{24}(\mathrm{rnd}_{20}(\rho_i
   2^{20} - \sum_{k<i} L_{ik}\,y_k))`;
5. scaling: :math:`z_i = \mathrm{scl}_{23}(y_i, r_i)`;
6. back: :math:`d'_5 = z_5`, :math:`d'_i = \mathrm{sat}_{24}(\mathrm{rnd}_{20}(z_i 2^{20}
   - \sum_{k>i} L_{ki}\,d'_k))`;
7. integration: :math:`i'_p = \mathrm{sat}_{24}(\mathrm{rnd}_{23}(i_p 2^{23} + \Delta t\,d'_p))`.

The step returns :math:`F` on ``mech_thrust_data`` and :math:`i'` on
``cnv_curr_data``, and keeps :math:`i'` and :math:`d'` for the next step.

Lane schedule
-------------

Each result of the step (:math:`\gamma_p`, :math:`F`, :math:`\rho_p`, :math:`y_i`,
:math:`z_i`, :math:`d'_i`, :math:`i'_p`) is one task: its exact sum of products is
accumulated on one lane and then rounded and saturated once. A lane takes one product
per cycle. The multiply takes two pipeline stages and the accumulation a third, so a
result can be an operand three cycles after its last product was issued, or four
cycles for :math:`z_i`, whose variable shift and saturation have a stage of their
own. An operand comes from the result registers or, in the cycle in which it is
formed, straight from the lane that forms it.

The terms :math:`\bar v_p 2^{20}`, :math:`\rho_i 2^{20}`, :math:`z_i 2^{20}` and
:math:`i_p 2^{23}` are issued as products with the constants :math:`2^{20}` and
:math:`-2^{23}` (the latter subtracted). The rounding constant :math:`2^{s-1}` is the
start value of the accumulator, and the factor 2 of the thrust's :math:`K` terms is a
one-bit shift of the product. A step issues 130 products: 18 for :math:`\gamma`, 12
for the thrust, 42 for :math:`\rho`, 20 for forward substitution, 6 for scaling, 20
for back substitution and 12 for integration. The results :math:`z_i`, :math:`d'_i`
and :math:`i'_p` are written over :math:`\rho_i`, :math:`d_i` and :math:`i_p`, and
each such task starts only after every read of the old value has been issued.

The schedule is a fixed table of the issue cycle, lane and operands of every product
for each ``LANES`` value, generated by list scheduling (``scripts/lane_schedule.py``)
and placed in ``lmm_lane_schedule``, with the operand selection and result routing
that it implies in ``lmm_lane_routing``. The chain :math:`\rho_0, y_1, \ldots, y_5,
z_5, d'_4, \ldots, d'_0, i'_0` of dependent results bounds the step, and the
right-hand side is bound by issue. From four lanes on, the thrust task starts in
cycle 0 and issues its :math:`K` terms while :math:`\gamma` is formed. With two or
three lanes it starts later (cycle 23 and cycle 14). The search keeps the table
with the shortest closed loop, taken as the step cycles or the thrust cycle plus 40
(for the mechanical model and the front stage), whichever is larger, and then the
earliest thrust. Scaling runs on lane 0 only, the only
lane with the variable shifter. Every other task may run on any lane, and the table
gives each destination register a fixed writing lane.

Cycles are counted from the clock edge that takes the step record, the first cycle
after it being cycle 0. The figures below hold for every step between handoffs and
for a handoff step whose factor set has been delivered. They were measured with all
inputs valid and all outputs ready in the lanes' unit simulation, run once for each
``LANES`` value, and equal the table's own figures.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - step cycles
     - ``mech_thrust_valid`` from cycle
     - ``cnv_curr_valid`` from cycle
     - products per lane
   * - 2
     - 75
     - 38
     - 75
     - 66, 64
   * - 3
     - 60
     - 29
     - 60
     - 45, 45, 40
   * - 4
     - 55
     - 22
     - 55
     - 31, 31, 32, 36
   * - 5
     - 51
     - 16
     - 51
     - 29, 24, 28, 22, 27
   * - 6
     - 49
     - 15
     - 49
     - 25, 16, 17, 22, 28, 22

The currents of a step enter their port register at the edge that ends its last
cycle, which is also the edge that can start the next step, and ``step_done`` is 1
in the following cycle. The voltage register is freed
after the last product that reads it, so the next voltage can be taken during the
step. At two lanes that product issues in cycle 35, as the report of
``scripts/lane_schedule.py`` gives, so ``cnv_volt_ready`` rises again in cycle 36, two
cycles before ``mech_thrust_valid``. A step starts only once the previous thrust has
been taken, so the thrust register is always free when the thrust is ready. If the
current register is still full at the last cycle of a step, the step holds there: the table counter, the lanes
(through their clock gates) and the result registers keep their state until the
register is free. A lane's clock gate is open in a cycle in which the lane issues a
product or issued one in any of the three cycles before, and is closed during a hold.

Lane count
~~~~~~~~~~

``LANES`` is 2. It was set after the first synthesis at full size to the value whose
logic cell count (before scan, without buffers, ties and macros) comes nearest the
planned 37,000 cells. With a generic gate mapping of the whole block (Yosys
``synth -flatten`` and ``abc`` against the ss_100C_1v60 library) the counts were
39,078 at two lanes, 43,539 at three and 47,506 at four. The flow's own synthesis,
which maps adders without ABC for speed, gives about 1.8 times as many cells (87,431
at three lanes, 98,367 at four) and also ranks two lanes nearest. At two lanes a step
takes 75 cycles between handoffs, against 55 at four, because the right-hand side is
bound by issue on two lanes. The thrust leaves in cycle 38, so a mechanical model whose next
``mech_state`` is taken within 5 cycles of the thrust transfer keeps the step rate (at
other lane counts, the step cycles less the ``mech_thrust_valid`` cycle less 32).

The specification bounds a step at 64 cycles with four lanes and at 75 with two. The
two-lane bound adds the substitution work's extra issue cycles to the four-lane one.
The solve issues 46 products a step (20 forward, 6 scaling, 20 back), which take
46/2 - 46/4 = 11.5 more cycles on two lanes than on four, so the bound is 75 whole
cycles. The measured 75 cycles at two lanes meet it with no cycle to spare.

Units
-----

The engine is a two-stage pipeline. The front stage (tracker, interpolator,
assembler) prepares step :math:`n+1` while the lane stage runs step :math:`n`, and
hands each step over as one step record. The refactorization unit runs beside them at
a handoff. The register-ring client serves software.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - segment tracker
     - ``lmm_tracker``
     - takes ``mech_state``, reads ``u_table_seg``, keeps the pair, swaps pages, flags handoffs
   * - interpolator
     - ``lmm_interp``
     - reads the banks and tables on port 1, interpolates, passes the coupling entries at a handoff
   * - matrix assembler
     - ``lmm_assembler``
     - forms :math:`dL`, :math:`G` and :math:`K` and the step record
   * - refactorization unit
     - ``lmm_refactor``, ``lmm_recip``
     - factors :math:`L_0` as :math:`L D L^T` into the standby factor set
   * - multiply-accumulate lanes
     - ``lmm_lanes``, ``lmm_lane``
     - step sequencer, factor store with two sets, ``LANES`` lanes of 24 x 24 multiply-accumulate, the step's outputs
   * - register-ring client
     - ``lmm_ring`` and its modules
     - ring protocol, request and response FIFOs, register file, page state, memory write arbiter
   * - wrappers
     - ``lmm_sram_512x32``, ``lmm_sram_256x32``, ``lmm_clock_gate``, ``lmm_sync``, ``lmm_reset_sync``
     - macros, clock gates and synchronizers

Internal buses
~~~~~~~~~~~~~~

Buses with valid and ready follow the port handshake: a transfer at an edge with
both at 1, and the payload stable while valid waits. Slot-indexed fields are packed
with slot 0 in the low bits.

.. list-table::
   :header-rows: 1

   * - bus
     - from, to
     - content
   * - ``step_*``
     - tracker, interpolator
     - position, velocity, each slot's start offset (16 bits), end offset (17 bits) and
       resistance; ``step_handoff`` (first step of a new pair), ``step_clear`` (slots
       that take a new segment), ``step_lower_slot`` (the slot of segment :math:`k`)
   * - ``samp_*``
     - interpolator, assembler
     - :math:`\ell_{s,n}`, :math:`g_{s,n}`, :math:`\kappa_{s,a}` at bits
       :math:`16(3s+n)`, entry and exit factors per slot, and the velocity,
       resistances, handoff and clear bits passed on
   * - ``l0_*``
     - interpolator, refactorization unit
     - ``l0_start`` for one cycle with ``l0_transpose`` (1 when segment :math:`k` is in
       slot 1), then eleven cycles, not always adjacent, with ``l0_we`` and word index
       0 to 10: slot 0's header words 0 to 2, slot 1's words 0 to 2, and words 3 to 7
       of segment :math:`k`. ``l0_start`` is given only while ``l0_ready`` is 1 (a
       free coupling buffer)
   * - ``rec_*``
     - assembler, lanes
     - :math:`dL_{s,n}` and :math:`G_{s,n}` at bits :math:`24(3s+n)`, :math:`K_p` at
       bits :math:`24p`, :math:`u`, both raw resistances, ``rec_handoff`` and
       ``rec_clear``; taken at the step start
   * - ``fs_*``
     - refactorization unit, lanes
     - writes to the standby factor set: address :math:`i(i-1)/2 + j` (0 to 14) for
       :math:`L_{ij}` in bits 23:0, 16 + :math:`j` for :math:`r_j` as
       :math:`\{h_j, m_j\}`, each address once per set in any order.
       ``fs_done`` for one cycle after the last write of the set (the delivery).
       ``fs_ready`` is 1 while the standby set may be written, that is, while no
       delivered set waits for the lanes
   * - ``seg_rd_*``, ``bank_rd_*``, ``table_rd_*``
     - tracker and interpolator, memory wrappers
     - port-1 reads: enable and address in cycle :math:`t`, the word in cycle
       :math:`t+3`, held until the next read's word
   * - ``mem_*``
     - ring client, memory wrappers
     - port-0 requests with one enable per macro (0 ``u_bank_ind0``, 1
       ``u_bank_ind1``, 2 ``u_bank_thr0``, 3 ``u_bank_thr1``, 4 ``u_table_entry``, 5
       ``u_table_exit``, 6 ``u_table_seg``), read word in cycle :math:`t+3`.
       ``table_wr_ready`` is 0 for a table write that meets a port-1 read of the same
       word in its cycle; that write is not taken and is presented again
   * - ``swap_*``, ``page_active``
     - tracker, register file
     - ``swap_req`` per slot with the segment number, held until ``swap_grant``,
       which answers in the same cycle; the active page bit of each slot
   * - status and events
     - units, register file
     - ``waiting``, ``pair_valid``, ``lower_segment``, ``handoff_flag`` (one cycle
       per handoff), ``refactor_busy`` (a factorization runs or waits),
       ``factor_delivered`` (``fs_done``), ``step_done`` (one cycle when a step's
       currents enter the output register)

The lanes start a step when a step record, a voltage transfer and, for a record with
``rec_handoff``, a delivered factor set are all there, the previous thrust has been
taken, and ``run`` is 1. At that start they swap factor sets if ``rec_handoff`` is
set, clear the currents and derivatives of the slots in ``rec_clear``, and take
:math:`\Delta t`.

Handoff timing
--------------

At a handoff the tracker raises ``handoff_flag`` in the cycle in which the page swaps
are granted. The interpolator then reads the eleven header words on port 1 of the
inductance banks ahead of the step's samples, one word a cycle, and passes them to
the refactorization unit straight from the capture registers (three cycles of read
latency). The unit starts in the cycle in which the last word arrives and runs a fixed
schedule of 55 operations on one multiply-subtract unit and six reciprocals. The
reciprocal has four pipeline stages, so one column's chain (reciprocal, pivot term,
next pivot) repeats every 10 to 13 cycles, and the issue of the 55 operations sets
the time.

.. list-table::
   :header-rows: 1

   * - interval
     - cycles
   * - ``handoff_flag`` to the last coupling word
     - about 16 (flag, three cycles of latency, eleven words, one cycle of hand-over)
   * - last coupling word to ``fs_done`` (factor delivery)
     - 66
   * - ``handoff_flag`` to factor delivery, the unit idle and no set waiting
     - 82 to 85
   * - ``handoff_flag`` to factor delivery, every input offered as soon as it can be
       taken
     - up to 274 at two lanes and 234 at six
   * - ``handoff_flag`` to factor delivery, the lanes taking a set late
     - without bound
   * - goal
     - at most 96, not met

The lanes take a delivered set at the start of the first step of the new pair, and a
new set can start only in the cycle after that, because the standby factor set is
written from the start. A handoff that is flagged while a set is factored reads its
coupling words into the second buffer at once, and its factorization starts in the
cycle after the lanes take the earlier set. No step waits for this beyond its own
inputs, so at two lanes a handoff at every step leaves the steps 75 cycles apart
when each ``mech_state`` is offered as soon as it can be taken. A step that takes a
set can itself wait for its voltages or for the previous thrust to be taken, and
the next set's delivery then waits with it. ``REFACTOR_CYCLES`` counts from the flag
and saturates at 255.

The front stage can run ahead of the lanes. It flags up to four handoffs before the
lanes take the first set: the standby set holds the first, the two coupling buffers
hold the second and third, and the fourth waits in the interpolator for a free buffer
(interface, Requests that meet). Each of the last three is factored only after the
lanes take the set before it, which they do at the start of that set's step. The
largest interval is therefore reached when handoffs follow steps without one, with
every input offered at once. The front stage then flags the handoff of step
:math:`n` 18 cycles after the lanes start step :math:`n-4`, and its set is delivered
67 cycles after the lanes start step :math:`n-1`. With a step interval :math:`P`,
the second, third and fourth handoffs wait :math:`3P - 18 + 67` cycles, and when the
unit's 68 cycles a set exceed :math:`P`, each further set comes :math:`68 - P` cycles
later still.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - step interval :math:`P`
     - second, third and fourth handoff, cycles from flag to delivery
   * - 2
     - 75
     - 274, 274 and 274
   * - 6
     - 49
     - 196, 215 and 234

These are the intervals of the testbench run ``handoff_chain`` at both lane counts,
read by a monitor of ``handoff_flag`` and ``fs_done`` (run ``flag-monitor``). After a late
take the standby set stays occupied for as long as the lanes wait for their voltages
or for the thrust to be taken, and the waiting sets wait with it, so that interval has
no bound.

Goal of 96 cycles
~~~~~~~~~~~~~~~~~

The goal is met for a handoff that finds the unit idle and no set waiting. It is not
met for a handoff that is flagged while an earlier set is factored or waits for the
lanes, and the design is not signed off against it. The bounds below follow from the
schedule and were not built.

* The 55 operations of a set are issued in schedule steps 0 to 56. With one
  multiply-subtract unit, a second set can issue no operation before step 57 of the
  first, which comes 73 cycles after the first flag. Its delivery then comes at least
  73 + 66 = 139 cycles after the first flag, or 113 cycles after its own for flags 26
  cycles apart. Starting the second set on the first set's last issue therefore
  cannot meet 96, and it would also need storage for the second set's factors until
  the lanes take the first.
* Meeting 96 for flags 26 cycles apart needs the second set to start no later than
  26 + 96 - 66 = 56 cycles after the first flag, while the first set still issues.
  That takes a second multiply-subtract unit and reciprocal with their value
  registers, about the size of the unit itself, against the block's planned 37,000
  cells.
* A handoff that the front stage flags while the lanes still do earlier steps waits
  for the lanes to take the set before it. Delivering it within 96 cycles needs a
  factor set for each of the four handoffs that can be flagged ahead of the lanes, not
  two, and the same after a late take, whose wait has no bound.

Holding the flag until the unit could start the set, within the 16 cycles of its
coupling reads, met the figure only by starting the interval later. It delivered no set
sooner, and after a late take it delayed the next handoff's coupling reads and its
step (84 cycles between handoff steps at two lanes, against 75), so it is not used.

Memories
--------

Both ports of every macro are clocked by ``clk`` from ungated leaves. Port 0
(read-write) belongs to the ring client and port 1 (read) to stepping. Every macro
input is driven by a register in its wrapper that has no asynchronous reset and
deselects the macro from the synchronized reset at a clock edge, so a reset asserted
between edges cannot write a wrong word. The read data appear after the falling edge
of ``clk`` and are captured at the next rising edge by registers beside the macro's
read pins, which leaves half a cycle for that path. A read issued in cycle :math:`t`
returns its word in cycle :math:`t+3`. Each page swap, ring write and port-1 read is
decided in the ``clk`` domain in the order that the interface description gives.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
     - port-1 reader
   * - ``u_bank_ind0``, ``u_bank_ind1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - inductance bank of slot 0 and slot 1, two pages of 256 words
     - interpolator (samples and header)
   * - ``u_bank_thr0``, ``u_bank_thr1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - thrust-harmonic bank of slot 0 and slot 1, two pages of 256 words
     - interpolator
   * - ``u_table_entry``, ``u_table_exit``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - entry and exit end-effect tables
     - interpolator
   * - ``u_table_seg``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - start offset and resistance of each segment
     - tracker

Clocking, reset and test
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - 12.0 ns
     - 40.0 ns
     - every unit, both ports of every macro, the ring client's register file, request execution and write arbiter
   * - ``ring_clk``
     - 50.0 ns
     - 40.0 ns
     - the ring client's parser, forwarding stage, response generator and outstanding-request list

The clocks are asynchronous and meet only in the ring client, at a request FIFO and a
response FIFO of four whole-message entries each, with Gray-coded pointers,
two-flop synchronizers and flip-flop storage. Every crossing path is bounded by
``set_max_delay`` of 12.0 ns with ``set_false_path -hold``. The resets, their effects
and their minimum lengths are given in the interface description.

The engine's clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells behind
``lmm_clock_gate``: one for each lane, the refactorization unit, the interpolator, the
assembler and the register file, with the test enable on ``scan_en``. Scan is full.
In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, both clock ports carry 25 MHz,
and ``test_mode`` bypasses the reset synchronizers so that the reset pins drive the
flip-flops directly. The chains are stitched by location after placement: eighteen
chains on ``clk`` and two on ``ring_clk``, none longer than 600 flip-flops, none mixing
the clocks and none ending on a synchronizer's first stage.

Floorplan
---------

The outline is an L: the converter-model engine fills a notch of a quarter of the
bounding box at the northeast corner, so the core is the south half of the bounding
box and its northwest quarter. The die is a six-vertex polygon.

The size follows from the first synthesis at two lanes. The standard cells came to
584,000 um2; with 18% for scan flip-flops and repair buffers, 3% for spare cells and
about 50,000 um2 of taps, the cells take about 0.76 mm2, and the seven macros
1.71 mm2. At a starting utilization of 45% the L-shaped core must be about
5.5 mm2, which is three quarters of a bounding box of 2,740 um square (a notch of
1,370 um). The placed core is 5,511,756 um2 and its utilization 45.9%.

Every macro has pins on all four edges, so each keeps a channel on every side: at
least 100 um at its read edge (north, or south when flipped) for the capture
registers, 60 um at its write edge, 40 um to a core edge and 60 um to another macro,
with halos of 10 um and soft blockages at the mouths of the channels between macros.

Read data leaves a macro at the falling edge and is captured at the next rising edge,
so the wire from a read pin to its capture register has half a cycle. The capture
registers of every macro's port 0, whose read pins lie on the write edge, and of the
table SRAMs' port 1 are therefore placed in rows 12 um beyond the macro edge, each
within about 80 um of its pin, and fixed before global placement. The run to their
consumers (the ring client, and the interpolator across the south channel) then falls
in the full cycle after the register. The port-1 capture registers of the four banks
are left to the placer beside the interpolator, because the paths that leave them have
less slack than the half cycle into them.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
     - place
   * - ``u_table_seg``
     - R0
     - 129.72, 72.50
     - south row, west end, by the tracker and the mechanical-model pins
   * - ``u_table_entry``
     - R0
     - 729.10, 72.50
     - south row
   * - ``u_table_exit``
     - R0
     - 1328.48, 72.50
     - south row
   * - ``u_bank_ind1``
     - R0
     - 1927.86, 74.16
     - south row, east end
   * - ``u_bank_thr1``
     - MX
     - 1927.86, 591.66
     - above ``u_bank_ind1``, sharing its 101 um read channel
   * - ``u_bank_ind0``
     - R0
     - 69.92, 1730.16
     - northwest quarter, 60 um from the west edge
   * - ``u_bank_thr0``
     - MX
     - 69.92, 2247.66
     - above ``u_bank_ind0``, sharing its 101 um read channel

The south row spreads its spare width evenly over its five gaps (120 um), and every
macro's top edge lies 0.8 um above a multiple of 6.9 um. The converter-model buses
enter on the notch's inner edges (``cnv_volt_*`` south, ``cnv_curr_*`` west),
``clk`` and ``rst_n`` by the inner corner, the mechanical-model bus on the west edge
and the ring and test ports on the south edge below the middle. The lanes,
refactorization unit and assembler sit at the inner corner between the converter
edges, the interpolator along the read channels and the ring client above the south
row near the middle.

Spare groups are placed after the first repair at placement, by a greedy cover of the
placed logic cells with a reach of 54 um, so that legalization leaves every group
within 60 um of the cells it serves. A group holds a nand2_1, a nor2_1, two inv_1, a
mux2_1, two sdfrtp_1 on ``clk`` and the synchronized engine reset, stitched into the
chains, and a conb_1 that ties every spare input low. Three further clusters beside
the pivot register (``spare_r0`` to ``spare_r2``) hold the 25 gates of the pivot clamp
of the next stepping and one more: two and4_1 and two nor4_1 on the pivot flip-flops'
Q_N outputs, two and2_1, a mux2_1, a buf_8, an inv_2, an or2_4, eight nor2_4 and eight
and2_4. These cell types lie outside the groups' list because, with the listed types
alone, the clamp takes 31 gates and more logic levels than its path can spare. The
per-bit masks have drive 4 because each takes a pivot bit's whole load in the
reciprocal (about 125 fF). Drive-1 masks and a test on Q missed setup by 3.061 ns.

Standard cells have met1 rails. The grid has met4 straps (vertical) and met5 straps
(horizontal), none in the notch, and over each macro met5 straps reach the macro's
met4 ring. Signals use met1 to met4 only. The chip's grid joins the block at the ends
of the met5 straps on the L's outer edges.
