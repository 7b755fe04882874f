Matlock-LMM interface
=====================

This document gives what is seen at the ports and registers of ``lmm``: the ports,
the handshakes, the step protocol, the register-ring messages, the register map, the
outcome of requests that meet on one address or resource, and the resets.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 12.0 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register-ring clock, 50.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``ring_clk`` domain, active low
   * - ``mech_state_valid``, ``mech_state_ready``
     - in, out
     - 1, 1
     - ``clk``
     - mover state handshake
   * - ``mech_state_pos``
     - in
     - 32
     - ``clk``
     - position :math:`x`, unsigned Q16.16 electrical periods
   * - ``mech_state_vel``
     - in
     - 24
     - ``clk``
     - velocity :math:`u`, Q4.20
   * - ``mech_thrust_valid``, ``mech_thrust_ready``
     - out, in
     - 1, 1
     - ``clk``
     - thrust handshake
   * - ``mech_thrust_data``
     - out
     - 24
     - ``clk``
     - thrust :math:`F`, Q4.20
   * - ``cnv_volt_valid``, ``cnv_volt_ready``
     - in, out
     - 1, 1
     - ``clk``
     - phase voltage handshake
   * - ``cnv_volt_data``
     - in
     - 96
     - ``clk``
     - voltage of phase :math:`p` in bits :math:`16p+15:16p`, Q1.15
   * - ``cnv_curr_valid``, ``cnv_curr_ready``
     - out, in
     - 1, 1
     - ``clk``
     - phase current handshake
   * - ``cnv_curr_data``
     - out
     - 144
     - ``clk``
     - current of phase :math:`p` in bits :math:`24p+23:24p`, Q4.20
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1, 1
     - ``ring_clk``
     - incoming flit handshake
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - incoming flit
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1, 1
     - ``ring_clk``
     - outgoing flit handshake
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - outgoing flit
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - both
     - scan chains: chains 18 and 19 are clocked by ``ring_clk``, chains 0 to 17 by ``clk``

The scan ports have an input and output budget of 4.0 ns against the clock of their
chain in both modes. ``scan_en`` and ``test_mode`` are held at 1 in scan shift and
at 0 in functional mode.

Phases 0 to 2 always belong to slot 0 (the even segment of the active pair) and
phases 3 to 5 to slot 1 (the odd segment).

Every data port has a register next to its pin. A transfer takes place at a rising
edge of its clock at which both valid and ready are 1. A sender holds valid and the
data stable until the transfer. Outputs come from registers, and ``ring_in_ready`` and
``ring_out_valid`` are also held at 0 by the ``ring_rst_n`` pin itself (see Resets).
``lmm`` never makes its ready depend combinationally on the same interface's valid.

Step protocol
-------------

Each step takes one ``mech_state`` transfer and one ``cnv_volt`` transfer, and gives
one ``mech_thrust`` transfer and one ``cnv_curr`` transfer, in step order. The thrust
of a step depends on the step's ``mech_state`` and on the currents at the start of the
step. The currents of a step depend on the step's ``mech_state`` and ``cnv_volt``
and on all earlier steps. The thrust of step :math:`n` leaves before the step needs
anything else, so the mechanical model can answer it with the ``mech_state`` of step
:math:`n+1`. The voltages of step :math:`n+1` may be the converter model's answer to
the currents of step :math:`n-1`.

``mech_state_ready`` and ``cnv_volt_ready`` are 0 while ``CONTROL.run`` is 0 and
while ``clk``'s domain is in reset. With every input valid and every output ready,
a step starts every 75 cycles between handoffs with the two lanes of this block (55
at four lanes; the lane schedule in the specification gives every lane count).

Register ring
-------------

The ring carries 32-bit flits. A message is a header flit, followed by one data flit
for a write request and for a read response. This node's number is the parameter
``NODE`` of ``lmm`` (8 bits, default 8'h11).

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - destination node
   * - 23:16
     - source node
   * - 15:13
     - opcode
   * - 12:0
     - word address

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - message
     - data flit
   * - 000
     - read request
     - no
   * - 001
     - write request
     - yes
   * - 100
     - read response
     - yes
   * - 101
     - write acknowledge
     - no
   * - 110
     - error response
     - no
   * - other
     - reserved
     - no

Messages for other nodes are forwarded through one register stage, unchanged. A
flit taken at a ``ring_clk`` edge is offered on ``ring_out`` from the second edge
after it when ``ring_out`` is free. A
message for this node with a request opcode is executed in the ``clk`` domain and
answered with exactly one response: a read response with the word, a write
acknowledge, or an error response. A response carries the request's word address,
this node as source and the request's source as destination. A message for this node
with a response opcode is discarded, with its data flit for opcode 100.

The two flits of a message always leave ``ring_out`` back to back: once a header has
left, only its own data flit may follow. At a message boundary a forwarded message
has priority over a local response.

The ring side passes a local request to the ``clk`` domain only when the response FIFO
has room for its response, so at most four passed requests wait for their responses.
In front of that the parser holds one whole request and a two-flit input register,
and the responder holds a copied-out response beside the one on ``ring_out``, so
``ring_in`` takes at most nine requests that have no response yet. Responses leave in
request order. A local request that cannot be passed yet holds the flits behind it,
forwarded ones included, and a forwarded message behind it reaches the message
boundary only once that request is passed. A response is copied out of the response FIFO before its header is sent,
so a response that has started always finishes.

An error response means that the request may or may not have been executed. It is
sent for an unmapped address, a write to a read-only register, a write to an active
page, a reserved opcode addressed to this node, a request lost in a reset of
``rst_n`` and a request that arrives while ``rst_n`` holds the ``clk`` domain in reset.

Register map
------------

Word addresses are 13 bits. Registers are 32 bits wide. Bits not listed read as 0 and
are ignored on writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - read only
     - 31:0 constant 0x4C4D4D01
   * - 0x001
     - ``CONTROL``
     - read-write
     - 0 ``run`` (reset 0); 15:8 ``start_segment`` (reset 0)
   * - 0x002
     - ``STEP_SCALE``
     - read-write
     - 23:0 :math:`\Delta t`, Q1.23 (reset 0)
   * - 0x003
     - ``STATUS``
     - read, write one to clear
     - 0 ``reset_seen`` (reset 1, W1C); 1 ``table_miss`` (sticky, W1C); 2
       ``write_refused`` (sticky, W1C); 3 reserved for ``handoff_overrun``, reads 0; 4
       ``waiting`` (read only); 5 ``refactor_busy`` (read only); 6 ``pair_valid``
       (read only); 15:8 ``miss_segment`` (read only, reset 0); 23:16
       ``lower_segment`` (read only, reset 0)
   * - 0x004, 0x005
     - ``SLOT0_PAGE``, ``SLOT1_PAGE``
     - read, write commits
     - write: 7:0 segment number, commits the slot's standby page with it. Read: 0
       active page; 1 standby page committed; 2 active page committed; 15:8 standby
       segment; 23:16 active segment
   * - 0x006
     - ``STEP_COUNT``
     - read only
     - 31:0 steps completed since reset, each counted one ``clk`` edge after its
       currents enter the ``cnv_curr`` output register
   * - 0x007
     - ``HANDOFF_COUNT``
     - read only
     - 31:0 handoffs flagged since reset, the first step after ``run`` included
   * - 0x008
     - ``REFACTOR_CYCLES``
     - read only
     - 7:0 cycles from the last handoff flag to its factor delivery (reset 0); 15:8
       the largest since reset (reset 0); both saturate at 255
   * - 0x800 to 0xFFF
     - banks
     - read-write
     - bits 10:9 bank (0 ``u_bank_ind0``, 1 ``u_bank_ind1``, 2 ``u_bank_thr0``, 3
       ``u_bank_thr1``), bit 8 page, bits 7:0 word
   * - 0x1000 to 0x10FF
     - entry table
     - read-write
     - ``u_table_entry``
   * - 0x1100 to 0x11FF
     - exit table
     - read-write
     - ``u_table_exit``
   * - 0x1200 to 0x12FF
     - segment table
     - read-write
     - ``u_table_seg``

Any other address is unmapped. A write to ``ID``, ``STEP_COUNT``, ``HANDOFF_COUNT``
or ``REFACTOR_CYCLES`` gets an error response and changes nothing.

``STEP_COUNT`` and ``HANDOFF_COUNT`` wrap at :math:`2^{32}`. ``REFACTOR_CYCLES`` times
every handoff: a flag in cycle :math:`t` delivered in cycle :math:`t+n` counts
:math:`n`, and sets are delivered in the order of their flags. At most three flags are
undelivered at once, because the tracker flags a handoff only while the interpolator is
idle, and the interpolator holds a handoff step until one of the refactorization
unit's two coupling buffers is free, which happens in the cycle of a delivery. A
delivery with no flag in flight is ignored. A read of ``STATUS`` or ``SLOTn_PAGE`` returns the
state after the tracker's swap of the same cycle. When both slots' swaps are refused
in one cycle, ``miss_segment`` takes slot 0's segment. A write of one to
``table_miss`` or ``write_refused`` in the cycle in which it is set clears it, and a
swap that is still refused sets ``table_miss`` again in the next cycle.

In the next stepping, ``STATUS`` bit 3 is ``handoff_overrun``. This revision reads it
as 0. The flag is set at a ``clk`` edge at which the tracker flags a handoff while
the refactorization unit is busy (``refactor_busy`` is 1), and a write of one to bit 3
clears it. Its reset value is 0. A handoff and a clear in the same cycle leave it set,
because a handoff is never repeated. A read returns the flag as it stood before the
edge, without the handoff of the same cycle.

``refactor_busy`` (``STATUS`` bit 5) is 1 from the cycle in which the last coupling
word of a handoff arrives until the cycle before that set's factor delivery. In the
delivery cycle it is 0, unless the coupling words of the next set are all in by then.
For a handoff flagged in cycle :math:`t` and delivered in cycle :math:`t+n`, where
:math:`n` is the count of ``REFACTOR_CYCLES``, the cycles are as follows.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - handoff flag, page swaps granted
     - :math:`t`
   * - step record loaded by the tracker (``mech_state_ready`` rises in the next
       cycle)
     - :math:`t+1`, or :math:`t+2` for a downward handoff whose state found the front
       stage idle, and for the first step after ``run`` :math:`t+4` less the cycles
       that its swaps waited, but at least :math:`t+1`
   * - last coupling word, ``refactor_busy`` rises
     - 15 cycles after the load (:math:`t+16` or :math:`t+17`, and for the first step
       after ``run`` 15 cycles after its load), later while both coupling buffers are full
   * - factor delivery, ``refactor_busy`` falls
     - :math:`t+n`, at least 66 cycles after the last coupling word
   * - ``mech_thrust_valid`` of the handoff step
     - at least the ``mech_thrust_valid`` cycle of the lane schedule in the
       specification plus 2 after delivery (40 at two lanes), exactly that when the
       step waits only for its factor set

The tracker swaps pages only while the interpolator is idle and its step register is
empty. The interpolator stays busy from taking a handoff step until it has read the
step's samples, at least 10 cycles after the last coupling word. A handoff is
therefore never flagged while the previous handoff's coupling words are in flight. It
sets ``handoff_overrun`` when it is flagged before the delivery cycle of the previous
set, and it leaves the flag as it is when it is flagged in that cycle or later. The
cycles above were read from the RTL. In the ``handoff`` run of the respin's testbench
the nearest two handoff steps were loaded 26 cycles apart.

Starting
~~~~~~~~

After reset the pair is none and stepping is stopped. Software loads
``u_table_seg``, the end-effect tables and the standby pages of both slots for the
starting pair :math:`(k_0, k_0+1)`, commits the pages with ``SLOT0_PAGE`` and
``SLOT1_PAGE``, writes :math:`k_0` to ``CONTROL.start_segment`` with ``run`` set. The
first step then takes both slots' committed pages and refactors as at a handoff.

Pages
~~~~~

Each slot has an active and a standby page, and each page a commit flag and a segment
number; after reset page 0 is active, neither page is committed and both segment
numbers are 0. A write to
``SLOTn_PAGE`` commits the standby page with the written segment. A write to a
standby page of either bank of the slot clears that page's commit. A write to the
active page is refused: it gets an error response, sets ``STATUS.write_refused``
and changes nothing. A swap that asks for segment :math:`k` is granted when the
standby page is committed with :math:`k`. Active and standby then change places, and
the old active page stays committed with its segment, so a mover that crosses a
boundary and comes back needs no reload.

Requests that meet
------------------

The ``clk`` domain takes its decisions in one fixed order within a cycle:

1. a page swap of the tracker, with the page state at the start of the cycle;
2. a ring request, with the page state after that swap;
3. port-1 reads of the tables against a ring write of the same cycle.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write to a standby page and a swap that makes it active, in one cycle
     - the swap is granted; the write is refused
   * - page commit and a swap on the same slot, in one cycle
     - the swap sees the page uncommitted and waits; it is granted in the next cycle
   * - ring write to a standby page that the swap request is waiting for
     - written; the commit stays cleared until software commits again
   * - ring write to a table word and a port-1 read of the same word, in one cycle
     - the read returns the old word; the write is held for one cycle
   * - ring read of a table or bank word and a port-1 read of any word
     - independent; ring reads use port 0
   * - ring write to a bank word and a port-1 read of that bank
     - never the same word: port 1 reads only active pages and the ring writes only
       standby pages
   * - ring write to ``CONTROL`` while a step runs
     - takes effect at once; ``run`` = 0 stops stepping before the next step starts,
       and the front stage finishes a ``mech_state`` that it has taken, page swaps,
       handoff flag and refactorization included
   * - ring write to ``STEP_SCALE`` while a step runs
     - the step uses the value that was set when it started
   * - ring response and a forwarded message at a message boundary
     - the forwarded message leaves first
   * - ring response and a forwarded message while a message is half sent
     - the half-sent message finishes first, whichever it is
   * - two handoffs while one refactorization runs
     - the second reads its coupling entries at once and is factored once the first is
       delivered and the lanes have taken it. A third reads its entries into the first's
       buffer once the first is delivered, and the tracker can then flag a fourth,
       whose step waits in the interpolator for a free buffer. So the front stage flags
       up to four handoffs before the lanes take the first set, and no more until the
       second set is delivered

Resets
------

Each domain has its own active-low reset. A reset of one domain alone never stops
the other.

``rst_n`` clears the engine (tracker, interpolator, assembler, refactorization unit,
lanes with their currents and derivatives, register file with the page state), the
``clk`` half of both FIFOs, and every request and response held in the FIFOs. The
ring side keeps forwarding traffic, and every request that it had passed to the
``clk`` domain and not yet answered gets an error response. Requests that arrive
while the ``clk`` domain is in reset get an error response at once. Memory contents
are kept. The engine and the register file are reset at once and released two
``clk`` edges after ``rst_n`` rises, and every memory is deselected from the next
``clk`` edge until that release. A memory write therefore lands only at a ``clk`` edge
before ``rst_n`` falls, and no memory access is served before the second ``clk`` edge
after ``rst_n`` rises.

``ring_rst_n`` is the reset of the whole register ring, and every node on the ring is
reset by it at the same time. It clears the ring side (parser, response generator,
forwarding stage, outstanding-request list) and both FIFOs. The engine keeps stepping.
A message that the ring side had half received or half sent is lost, and so is every
request that was outstanding: it gets no response and may or may not have been
executed. A request whose last flit had not been taken when ``ring_rst_n`` fell is
never executed. Because the neighbours are reset together with this node, the first
flit that ``ring_in`` takes after the reset is a header, and so is the first flit that
``ring_out`` gives. A sender must not continue a message across a ring reset, because
the ring side cannot tell a data flit from a header.

A reset of ``rst_n`` alone leaves the parser and the response generator running, so
the ring side keeps its framing: a message that is half received or half sent
continues.

No port accepts a transfer while the logic behind it is in reset. Memory writes that
were already accepted complete whole; a reset never makes a memory write a partial
or wrong word.

On the ring this holds from the pin. ``ring_in_ready`` and ``ring_out_valid`` are
ANDed with ``ring_rst_n``, so at no ``ring_clk`` edge at which ``ring_rst_n`` is low
does ``ring_in`` take a flit or ``ring_out`` give one, the two or three edges before
the synchronized reset reaches the ring side included. The path from the pin to each
of these outputs is one gate. At an edge that the fall of ``ring_rst_n`` meets, a
flit may or may not be taken, and its message is lost either way. In the parser a
single flip-flop decides whether that flit was taken, and the flit is captured in
both cases, so the fall never leaves the parser with a flit that is counted but not
held. ``ring_out_valid`` is also ANDed with the synchronized reset, so that nothing
leaves between the rise of the pin and the edge that clears the response generator.

Ring client reset sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

Apart from the register file, which is engine state and follows the engine's reset,
the ring client takes no reset between clock edges. The two ring handshake outputs
above fall with the pin, but no flip-flop is cleared by it. Each reset pin is brought into
its own domain by a two-flop synchronizer, and the half of the ring client in that
domain is reset from it at clock edges, so it enters reset at the second or third edge of its
clock after the pin falls and leaves it at the second or third edge after the pin
rises. In test mode the pins drive these resets directly.

Both FIFOs are stopped, cleared and restarted together by a four-phase handshake
between the halves. Each half sends the other a request and an acknowledge, and
reads both of the other half's flags through two-flop synchronizers. A reset of a
half asks for a restart: the half raises its request once it sees the other
acknowledge at 0, and keeps it raised through the rest of its reset until it sees the
acknowledge at 1. The other half stops when it sees the request, clears its FIFO
pointers and raises its acknowledge, which follows the request down again. A half
clears its pointers only while the other half is certain to be stopped, that is
while it sees the other request, or while its own request is raised and answered, so
a Gray pointer never changes while the other half reads it. A half runs once it sees
all four flags at 0. A reset forces the half's own acknowledge to 0. A reset that
meets a request already lowered, while its acknowledge is still seen, waits for the
acknowledge to fall before it raises the request again, so that neither half can miss
a restart or take the answer to an earlier one.

When the ring side stops because the ``clk`` half did, every outstanding request that
had been passed to the ``clk`` domain is turned into an error response, which is built
from the ring side's own copy of the header. While the ``clk`` half is in its own reset,
a new local request is answered with an error at once, which holds while the ring
side sees the ``clk`` half's request. While only the ring side restarts, a new local
request waits until the FIFOs run. The ``clk`` half drops the request that it was
executing when it stops, and pushes a memory response no earlier than the fourth
``clk`` edge after the edge at which the memory took the request, so a request whose
memory access was deselected by ``rst_n`` is never acknowledged. Any other response is
pushed no earlier than the third ``clk`` edge after the edge that captured it, by
which time a fall of ``rst_n`` before that capture has stopped the ``clk`` half. A
register access whose capture can meet the engine's asynchronous reset is therefore
answered with an error.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low for two periods of its own clock. That is one full period
in which the first synchronizer stage samples a stable 0, plus a period of margin for
its setup and hold window. The memory deselect needs no more, because the engine's
reset stays low until the second ``clk`` edge after ``rst_n`` rises. ``ring_rst_n``
needs a third ``ring_clk`` period, because the pin alone holds ``ring_in_ready`` and
``ring_out_valid`` at 0 until the synchronized reset takes over. When the pin falls
inside the first stage's setup window, the ring side is cleared only at the fourth edge
after the fall, so the pin must still be low at the third. With two periods a flit
could move at that edge from the ring side's state before the reset. The other domain
needs no minimum, because a request and its acknowledge each hold their level until
the other half has seen it. Two resets that overlap, in either order, need only their
own minimum.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum, functional mode
     - minimum, scan shift
   * - ``rst_n`` alone
     - 24 ns (2 ``clk`` cycles)
     - 80 ns (2 ``clk`` cycles)
   * - ``ring_rst_n`` alone
     - 150 ns (3 ``ring_clk`` cycles)
     - 80 ns (2 ``ring_clk`` cycles)
   * - both together
     - each its own minimum, 150 ns for both at once
     - 80 ns

After the later release both FIFOs run within 800 ns (16 ``ring_clk`` cycles) in
functional mode. The worst case is a reset that meets its half's request already
lowered, before the acknowledge has been seen to fall. Six synchronizers are then
crossed in turn, three in each domain: the acknowledge falls, the request rises, the
acknowledge rises, the request falls, and the other half runs as its acknowledge
falls, which this half sees last. The request fell before the reset was asserted, so
no later than the release. Each crossing takes at most 4 cycles of its clock with the
state change that follows it, which gives :math:`3 \times 4 \times 50 + 3 \times 4
\times 12 = 744` ns.
