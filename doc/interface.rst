==================================
rtt ports, registers and behaviour
==================================

``rtt`` routes 40-bit wavelets between the four mesh neighbours and the
compute core of its tile, lands the wavelets addressed to the tile in
per-handler queues, counts arrivals against each handler's fan-in and issues
a task to the core when a handler's count reaches zero. This document states
what is seen at the ports and through the register ring. It is written to be
verified against, so every rule that the testbench checks is given here, and
every case where two requests meet on one resource has its outcome stated,
or is stated to be free.

Parameters and sizes
====================

=================  ==========================================================
Item               Value
=================  ==========================================================
``HANDLERS``       64. The values 32 and 48 are also accepted. Any other
                   value stops elaboration.
Queue depth        64 entries per handler, or 128 with ``HANDLERS`` = 32
Queue banks        16 single-port banks of 256 words of 34 bits
Handler to bank    handler *h* is in bank *h* mod 16, at word address
                   {*h* / 16, slot}, with a 6-bit slot (7 bits at 32 handlers)
Link buffer        8 wavelets per input port (four links and injection)
Ramp lanes         2, each with a 4-entry skid buffer
Descriptors        64 code entries and 64 base addresses of 28 bits
=================  ==========================================================

Handler indices on the ports are always 6 bits wide. With 32 or 48 handlers,
the rules for an index at or above ``HANDLERS`` are given with each port.

Clocks and modes
================

``clk`` is the fabric clock at 1.0 GHz. ``ring_clk`` is the register-ring
clock at 100 MHz, asynchronous to ``clk``. Every port belongs to one of the
two clocks, as listed in the port table.

=====  ===========  =============  ==============================  ==================
Mode   ``scan_en``  ``test_mode``  Clocks                          Use
=====  ===========  =============  ==============================  ==================
func   0            0              ``clk`` 1.0 GHz, ``ring_clk``   normal operation
                                   100 MHz
shift  1            1              both at 100 MHz                 scan shift
=====  ===========  =============  ==============================  ==================

The testbench runs in func. In shift, ``test_mode`` bypasses both reset
synchronisers, so ``rst_n`` and ``ring_rst_n`` act on the logic directly, at
the next rising edge of their clocks, and
``scan_en`` enables every clock gate. The tester must hold ``rst_n`` and
``ring_rst_n`` at 1 while it shifts, and the shift-mode constraints assume so.

Ports
=====

Every input is captured in a flop at the boundary and every output is driven
from a flop, with one exception: ``core_task_ready`` goes straight to the
hold enable of the task register. The budget column gives the external delay
of each port, the part of the clock period used outside the block. In shift
mode every port has a 350 ps budget, except the ring ports, which keep 5 ns.

Reset values apply while the domain of the port is in reset and in the first
cycle after it (see `Resets`_). Data outputs marked "none" are not reset and
are meaningful only while their valid signal is 1.

Mesh links
----------

``<dir>`` is ``north``, ``south``, ``east`` or ``west``. Each link has a
receive half, a transmit half and a pair of up signals.

====================  ===  =====  =====  ======  =====  ==========================================
Port                  Dir  Width  Clock  Budget  Reset  Meaning
====================  ===  =====  =====  ======  =====  ==========================================
``<dir>_rx_valid``    in   1      clk    500 ps         a wavelet is on ``<dir>_rx_data``
``<dir>_rx_data``     in   40     clk    500 ps         wavelet from the neighbour
``<dir>_rx_credit``   out  1      clk    500 ps  0      one pulse returns one buffer entry to the neighbour
``<dir>_tx_valid``    out  1      clk    500 ps  0      a wavelet is on ``<dir>_tx_data``
``<dir>_tx_data``     out  40     clk    500 ps  0      wavelet to the neighbour, 0 while ``tx_valid`` is 0
``<dir>_tx_credit``   in   1      clk    500 ps         one pulse grants one entry of the neighbour's buffer
``<dir>_link_up``     out  1      clk    500 ps  0      this tile is out of reset
``<dir>_peer_up``     in   1      clk    500 ps         the neighbour's ``link_up``
====================  ===  =====  =====  ======  =====  ==========================================

Core interface
--------------

All core ports are on ``clk`` with a 350 ps budget.

================================  ===  =====  =====  ==================================================
Port                              Dir  Width  Reset  Meaning
================================  ===  =====  =====  ==================================================
``core_inj_valid``                in   1             the core injects a wavelet
``core_inj_data``                 in   40            injected wavelet
``core_inj_credit``               out  1      0      one pulse grants one entry of the injection buffer
``core_inj_up``                   out  1      0      the injection port is out of reset
``core_inj_peer_up``              in   1             the core's injection sender is out of reset
``core_task_valid``               out  1      0      a task is offered
``core_task_handler``             out  6      none   handler of the task
``core_task_code``                out  28     none   code entry of the handler (table 3)
``core_task_base``                out  28     none   base address of the handler (table 4)
``core_task_ready``               in   1             the core takes the task; not registered
``core_deq_valid``                in   1             dequeue request
``core_deq_handler``              in   6             handler whose queue is read
``core_deq_ready``                out  1      0      room for two more dequeue requests
``core_deq_resp_valid``           out  1      0      a dequeue response is on the bus
``core_deq_resp_data``            out  34     none   bank word: {parity_hi, parity_lo, payload[31:0]}
``core_deq_resp_empty``           out  1      none   the queue was empty; data is 0
``core_deq_resp_parity_error``    out  1      none   the word failed its parity check
``core_done_valid``               in   1             re-arm request
``core_done_handler``             in   6             handler to re-arm
================================  ===  =====  =====  ==================================================

With 620 ps left inside the cycle after the 350 ps budget and the 30 ps
uncertainty, ``core_task_ready`` has the tightest input path of the block.

Ring ports
----------

===================  ===  =====  ==========  ======  =====  ==============================
Port                 Dir  Width  Clock       Budget  Reset  Meaning
===================  ===  =====  ==========  ======  =====  ==============================
``ring_in_valid``    in   1      ring_clk    5 ns           a command word is on ``ring_in_data``
``ring_in_data``     in   64     ring_clk    5 ns           command word from the previous tile
``ring_out_valid``   out  1      ring_clk    5 ns    0      a command word is on ``ring_out_data``
``ring_out_data``    out  64     ring_clk    5 ns    0      command word to the next tile
===================  ===  =====  ==========  ======  =====  ==============================

Clocks, resets and test
-----------------------

==================  ===  =====  ==========  ============================================
Port                Dir  Width  Clock       Meaning
==================  ===  =====  ==========  ============================================
``clk``             in   1                  fabric clock
``rst_n``           in   1      async       fabric reset, active low
``ring_clk``        in   1                  ring clock
``ring_rst_n``      in   1      async       ring reset, active low
``scan_en``         in   1      clk         scan shift enable, clock-gate test enable
``test_mode``       in   1      static      bypasses the reset synchronisers
``scan_in``         in   16     clk         scan chain inputs of the ``clk`` chains
``scan_out``        out  16     clk         scan chain outputs of the ``clk`` chains
``ring_scan_in``    in   1      ring_clk    scan chain input of the ``ring_clk`` chain
``ring_scan_out``   out  1      ring_clk    scan chain output of the ``ring_clk`` chain
==================  ===  =====  ==========  ============================================

The scan chains are stitched by the flow. In the RTL, ``scan_out`` and
``ring_scan_out`` are 0 and the scan inputs are not connected.

Wavelet format
==============

A wavelet is 40 bits: {control[1:0], tag[5:0], payload[31:0]}.

=======  =======  ============================================================
Bits     Field    Meaning
=======  =======  ============================================================
39       count    the arrival decrements the handler's count
38       store    the payload is written into the handler's queue
37:32    tag      selects the route, and the handler at the destination tile
31:0     payload  data
=======  =======  ============================================================

A wavelet with both control bits clear is routed like any other and is
discarded when it reaches the ramp of a tile.

Link protocol
=============

Each link is credit based. The sender holds a credit counter for the
receiver's 8-entry buffer and sends a wavelet only while the counter is above
zero. The receiver returns one credit, as a one-cycle pulse, for every entry
it can accept. Both ends start with nothing granted, so no credit is ever
assumed across a reset.

Up signals
----------

``<dir>_link_up`` is 1 while this tile's ``clk`` logic is out of reset. The
neighbour drives it into its own ``<dir>_peer_up``. The injection port has
the same pair: ``core_inj_up`` is this tile's up signal, and the core drives
``core_inj_peer_up`` to 1 while its injection sender is out of reset. The
core can therefore leave reset before or after the block and can reset on
its own at any time, and the injection port then behaves exactly as a mesh
link whose neighbour resets.

Receiver rules
--------------

A receiver keeps two numbers: the entries it holds, and the credits it has
granted that no wavelet has used yet (outstanding).

- While ``<dir>_peer_up`` is 0, outstanding is held at 0, no credit is
  returned and ``<dir>_rx_valid`` is ignored.
- While ``<dir>_peer_up`` is 1, the receiver sends one credit pulse in each
  cycle in which entries held plus outstanding is below 8. Consecutive
  pulses are separate credits.
- A wavelet is taken when ``<dir>_rx_valid`` and ``<dir>_peer_up`` are both 1
  in the same cycle at the port. It uses one outstanding credit and takes one
  entry. An entry is freed when the wavelet has left for every output in its
  route.
- A wavelet that arrives with no credit outstanding is dropped, and no error
  bit is set. This happens after this tile's own reset to a wavelet that the
  neighbour sent before it saw ``<dir>_link_up`` fall. At any other time it
  is a protocol error of the neighbour.
- ``<dir>_rx_credit`` is 1 only in cycles in which ``<dir>_link_up`` is 1,
  and never more than one cycle after ``<dir>_peer_up`` falls, counted from
  the first cycle in which ``<dir>_peer_up`` is 0 at the port, as cycle 0.

The first credit pulse is on ``<dir>_rx_credit`` two cycles after
``<dir>_peer_up`` rises at the port. After this tile's own reset, with the
peer already up, it comes one cycle after ``<dir>_link_up`` rises. Where both
apply, the first pulse comes in the later of the two cycles. Pulses then
follow one per cycle until outstanding plus entries held is 8. A receiver
whose own tile has just left reset holds nothing, so it grants exactly 8
credits. The injection receiver follows the same rules with
``core_inj_peer_up`` and ``core_inj_credit``. For example, a core that
leaves reset 20 cycles after the block raises ``core_inj_peer_up`` in that
cycle and sees its first credit pulse two cycles later.

Sender rules
------------

The sender's counter resets to 0, is held at 0 while ``<dir>_peer_up`` is 0,
adds one for each ``<dir>_tx_credit`` pulse and takes one for each wavelet
sent. A credit pulse counts only if ``<dir>_link_up`` and ``<dir>_peer_up``
are both 1 at the ports in the cycle of the pulse. A pulse in the first cycle
after this tile's reset, while ``<dir>_link_up`` is still 0, is a grant that
the neighbour made before it saw the reset, and is ignored. The neighbour's
first new grant reaches the port two cycles after ``<dir>_link_up`` rises.
Seen at the ports, this means:

- ``<dir>_tx_valid`` is 1 only while ``<dir>_link_up`` is 1.
- From the cycle in which ``<dir>_peer_up`` rises, the wavelets sent never
  outnumber the credit pulses received in cycles with both up signals at 1.
- A wavelet can go out three cycles after the credit pulse that allows it.
- Wavelets are still sent for up to two cycles after ``<dir>_peer_up`` falls,
  counted from the first cycle in which ``<dir>_peer_up`` is 0 at the port, as
  cycle 0, and are lost with the neighbour's reset.

The core, as the sender on the injection port, must follow the same rules.
Its counter starts at 0 and is held at 0 while ``core_inj_up`` or
``core_inj_peer_up`` is 0. It counts a ``core_inj_credit`` pulse only in a
cycle in which both are 1, and it injects only while the count is above 0.

The credit round trip is 7 to 8 cycles, within the 8-entry buffer, so a link
carries one wavelet per cycle without gaps while its receiver drains.

Routing and multicast
=====================

The route table has 64 entries of 5 bits, indexed by the tag. Each bit
selects one output.

===  ======
Bit  Output
===  ======
0    north
1    south
2    east
3    west
4    ramp
===  ======

A wavelet is copied to every output whose bit is set. The copies can leave in
different cycles. The wavelet stays at the head of its input buffer until
every copy has left, and the wavelets behind it wait. A wavelet may be routed
back out of the link it came in on.

The route table resets to 0, so every wavelet is dropped until routes are
loaded. A wavelet whose mask is 0 still takes a buffer entry and keeps its
place in order, and it is dropped in the cycle after it reaches the head,
which frees the entry. A wavelet looks up its route once, on entry to its buffer, and all its
copies follow that one mask.

Each output picks among the inputs that want it in round-robin order. Two
wavelets from one input to one output leave in the order they arrived. The
order between inputs is free. A ramp copy goes to either ramp lane, and each
lane takes one wavelet per cycle, so two inputs can reach the ramp in the
same cycle.

A wavelet for a link whose neighbour is down waits in its buffer until the
neighbour is up again and has granted credit. The wavelets behind it in the
same input buffer wait with it.

Without contention, a wavelet on an input port in cycle 0 is on the output
port in cycle 4, with its ``tx_valid`` high. A ramp copy reaches its ramp
lane in the same cycle 4. The block sustains one wavelet per cycle on every
input and every output.

Arrivals
========

A wavelet that reaches a ramp lane is an arrival for handler *tag*. The
arrival unit accepts up to two arrivals per cycle, one from each lane, when
they need different banks. An arrival needs the bank of its handler only if
its store bit is set. Count-only arrivals need no bank. A store into a full
queue is discarded but still holds its bank for its cycle. The two lane heads conflict when both store into the same
bank, or when both are counted arrivals for the same handler, because the
counter takes one decrement per handler per cycle. In a conflict one head is
accepted and the other waits in its lane, and the lanes take turns. A store
also waits while a dequeue holds its bank (see `Dequeue`_), and a head waits
for an older wavelet of its handler in the other lane (see `Arrival
order`_).

An accepted arrival is applied in the next cycle, as follows.

- Tag at or above ``HANDLERS``: the arrival is discarded and the
  ``tag_range`` error bit is set. This can happen only with 32 or 48
  handlers.
- Both control bits clear: the arrival is discarded. It has still used its
  lane for one cycle.
- Count bit set: the handler's count is updated in the cycle the arrival is
  applied, by the rules of `Counter semantics`_.
- Store bit set: the store takes the slot at the tail of the handler's queue
  in the cycle the arrival is applied, and the payload and its two parity
  bits are written into that slot one cycle later. If the queue already
  holds its full depth, the store is discarded and the ``queue_full`` error
  bit is set. The count bit of that wavelet still counts. The queue is judged
  full on its state at the start of the cycle in which the store is applied,
  so a dequeue that pops the queue in that same cycle does not make room for
  it.
- Store bit set, fan-in 0: the handler is disabled, so the store is
  discarded, the tail does not move and no error bit is set. The queue of a
  disabled handler is always empty.
- Applied in the cycle of a ring write of the handler's fan-in: the count
  and the store are both discarded, and no error bit is set (see `Arming a
  handler`_).

The parity bits are even: ``parity_lo`` is the XOR of payload[15:0] and
``parity_hi`` the XOR of payload[31:16], so each 17-bit group XORs to 0.

Arrival order
-------------

Wavelets of one handler that reach the ramp lanes in different cycles are
applied in the order in which they reached them, counts and stores alike,
whichever lanes they take. Each lane keeps its own order. Between the lanes,
a head waits while the other lane still holds a wavelet with the same tag
that reached the lanes in an earlier cycle, and it is accepted at the
earliest in the cycle after that wavelet is accepted. Two wavelets that
reach the lanes in the same cycle come from different inputs, and their
order is free.

A wavelet of one input reaches the ramp in the order in which it entered
that input (see `Routing and multicast`_), so the wavelets that one sender
sends to one handler are counted and stored in the order they were sent,
and the core dequeues them in that order.

For example, W1 and W2 are stores for handler 5 from the same input. W1
reaches lane 0 in cycle 0 and waits at its head while a dequeue holds
bank 5. W2 reaches lane 1 in cycle 1, where nothing is ahead of it, and
still waits, because W1 is older and has its tag. When W1 is accepted in
cycle *c*, W2 can be accepted in cycle *c* + 1, and a dequeue of handler 5
returns W1 before W2. A head waits this way only for wavelets of its own
handler, so heads of different handlers are still accepted two per cycle.

Counter semantics
=================

The counters follow the continuation scheme of the Fuce processor
("A thread programming method based on the continuation model", section 2.1,
the cont and rcont operations and the lock bit). Wavelet arrivals take the
place of continuations from other threads.

Each handler holds:

============  ======  ============================================================
Field         Bits    Meaning
============  ======  ============================================================
fan-in        7       arrivals per round, 1 to 127; 0 disables the handler
count         8       live count, two's complement, -128 to 127
lock          1       the handler has fired and its round is not finished
ready         1       the handler waits for dispatch
priority      2       dispatch level, 3 highest
============  ======  ============================================================

Every field is 0 after ``rst_n``, so every handler starts disabled at
priority 0.

The rules below apply once per cycle to each handler. Two counted arrivals
applied in one cycle always belong to different handlers, because the
arrival unit never accepts two for one handler together, and at most one
re-arm is applied per cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Result
   * - Ring write of fan-in *f*
     - fan-in = *f*, count = *f*, lock = 0, ready = 0, and the queue is emptied. This arms the handler. A counted arrival or re-arm of the handler applied in the same cycle is discarded.
   * - Counted arrival, fan-in 0
     - nothing, and no error bit is set
   * - Counted arrival, count above -128
     - count = count - 1. If the new count is 0 and lock is 0, then ready = 1 and lock = 1.
   * - Counted arrival, count -128
     - count stays -128 and ``count_overflow`` is set
   * - Dispatch nomination
     - ready = 0, and lock stays 1
   * - Re-arm with lock = 1 and ready = 0
     - count = count + fan-in, less 1 if a counted arrival for the handler is applied in the same cycle. If the result is 0 or below, ready = 1 and lock stays 1. Otherwise lock = 0.
   * - Re-arm with lock = 0 or ready = 1
     - ignored, and ``rearm`` is set

While a handler is locked, its arrivals belong to later rounds, and the count
goes on down below zero. The re-arm adds one round's fan-in back. A result of
zero or below means that a whole later round has already arrived, so the
handler becomes ready again at once and stays locked. Each re-arm therefore
consumes exactly one round, and the number of tasks for a handler equals the
number of complete rounds that have arrived.

For example, a handler with fan-in 1 that is fed one wavelet per cycle goes
ready on the first wavelet and locks. The next wavelets take the count to -1,
-2 and so on. Each re-arm adds 1 and finds the result at or below zero, so
the handler is ready again at once. 200 wavelets give exactly 200 tasks,
provided the early arrivals never number more than 128. One handler fires at
most once per trip round its re-arm loop (re-arm, select, descriptor read,
task and the core's own response, about ten cycles), so a stream at one
wavelet per cycle to a single handler must pause before it is 128 wavelets
ahead, or ``count_overflow`` is set and the extra arrivals are not counted.

A legal re-arm never takes the count below -128, because a locked handler has
a count of at most 0 and a fan-in of at least 1. A re-arm and a counted
arrival in the same cycle at a count of -128 therefore give -128 + fan-in - 1
and set no ``count_overflow``. The 8-bit count with a fan-in of at most 127
holds a full queue of 128 early arrivals.

Arming a handler
----------------

A ring write of a handler's fan-in, with any value from 0 to 127, is
performed in one ``clk`` cycle, which we call the write cycle.

- At the end of the write cycle the fan-in, count, lock and ready take the
  values of the table above, and the head and tail of the handler's queue
  both return to slot 0, so the queue is empty.
- An arrival for the handler that is applied in the write cycle is
  discarded whole, count and store.
- A re-arm of the handler applied in the write cycle is discarded. It sets
  ``rearm`` only if it would have set it without the write.
- Arrivals applied after the write cycle are counted against the new fan-in
  and stored from slot 0.
- A dequeue request for the handler that pops its queue, or finds it empty,
  in the write cycle or earlier returns what it found then. A later request
  sees only stores applied after the write cycle.

Software arms a handler before its producers send to it. Stores left in the
queue from before the write, for example early operands of a round that was
given up, are dropped with it, so the first task after arming dequeues only
operands counted toward its own round. With a fan-in of 0 the handler is
disabled: its counts change nothing, its stores are discarded and its queue
stays empty.

For example, tag 3 is routed to the ramp and handler 3 has fan-in 0. A
wavelet W1 with tag 3 and both control bits set arrives and is discarded.
Software then writes fan-in 1. The next wavelet W2 takes the count to 0 and
the handler fires, and the core's dequeue of handler 3 returns W2. Had W1
arrived while handler 3 had some earlier fan-in, it would have been stored
and counted then, and the write would have dropped it and reset the count,
with the same outcome.

Capacity rule
-------------

A queue holds the stores of the current round and the early stores of later
rounds together. Software must keep the stores of one round plus the early
stores within the queue depth. A store into a full queue is discarded, never
stalled, so that one misprogrammed handler cannot block the fabric. It still
counts, so the task runs, and the core sees ``queue_full`` and a short queue.

Dispatch and the task link
==========================

Ready handlers are nominated highest priority level first, in round-robin
order within a level, and a handler's ready bit is cleared in the cycle it is
nominated, so a handler is issued exactly once each time it becomes ready. A
ready handler at a lower level waits while a higher level has ready
handlers. Within one level no ready handler waits for more than
``HANDLERS`` - 1 nominations.

Each level keeps its own round-robin position, which is the handler it
nominated last. Its next nomination is the first ready handler of the level
with an index above that position, wrapping round to handler 0 past the
highest. Nominations at other levels leave the position alone. ``rst_n``
resets every position so that the search starts at handler 0. Of the
handlers of one level that are ready together when the level is first served
after the reset, the lowest-numbered is therefore issued first. For example,
if level 2 last nominated handler 30, and handlers 5 and 60 of level 2 are
ready together, handler 60 is issued before handler 5. After ``rst_n``,
handler 5 goes first.

The dispatch unit reads the code entry and base address of the nominated
handler and offers the task on the task link.

- A task transfers in a cycle in which ``core_task_valid`` and
  ``core_task_ready`` are both 1.
- While ``core_task_valid`` is 1 and ``core_task_ready`` is 0, every task
  output holds its value.
- ``core_task_valid`` never falls without a transfer, except at ``rst_n``.
- ``core_task_ready`` may change in any cycle, including the cycle in which a
  task first appears. No task is lost or repeated.
- With ``core_task_ready`` held at 1 and handlers ready, one task transfers
  in every cycle.

Without contention, a counted wavelet that completes a round and is in a ramp
lane in cycle 0 gives ``core_task_valid`` = 1 in cycle 7. Measured from the
input port, the wavelet is on the port in cycle 0 and the task appears in
cycle 11, the 4-cycle hop plus 7.

The stores that counted toward a task are written to their bank before the
task is offered, so the core always finds its operands when it dequeues them
after the task. This holds for stores accepted no later than the arrival
that completed the round.

Dequeue
=======

The core reads a handler's queue with a request on ``core_deq_valid`` and
``core_deq_handler``. ``core_deq_ready`` comes from a flop and, when 1,
means that the request queue has room for two more requests. The core may
send a request in any cycle in which it sees ``core_deq_ready`` = 1. A request
in a cycle in which ``core_deq_ready`` is 0 is a protocol error of the core.

- Each request pops the oldest entry of the handler's queue.
- Responses return in request order, at most one per cycle, with
  ``core_deq_resp_valid`` = 1.
- ``core_deq_resp_data`` is the 34-bit bank word, parity bits included.
- If the queue is empty, ``core_deq_resp_empty`` is 1, the data is 0 and
  nothing is popped. A ring write of the handler's fan-in empties the queue
  (see `Arming a handler`_).
- A request for a handler at or above ``HANDLERS`` returns empty.
- The word is checked for parity as it is read. On a mismatch,
  ``core_deq_resp_parity_error`` is 1 for that response and the ``parity``
  error bit is set. The word is still returned and popped.

A store is visible to the dequeue once it is written to its bank. Without
contention, the response is on the port 4 cycles after its request. The
oldest request waits for its bank while arrivals store into it, but for at
most four cycles. It then holds the bank for one cycle, in which no arrival
stores into that bank, so every request is answered.

Re-arm
======

The core re-arms a handler with ``core_done_valid`` and
``core_done_handler``, at most one per cycle, when it has finished the task.
The request is captured at the port, its sum is formed in the next cycle,
and it is applied to the counter in the cycle after that, by the rules of
`Counter semantics`_: a request that is on the port in cycle *r* is applied
in cycle *r* + 2, the cycle in which an uncontended arrival that was on an
input port in cycle *r* - 3 is applied. An arrival for the same handler in
that last cycle is the same-cycle arrival of those rules. A re-arm of a handler at or
above ``HANDLERS`` sets ``rearm`` and has no effect.

Register ring
=============

The register ring is a daisy chain with one 64-bit stage per tile, on
``ring_clk``. The stage registers its input and its output, so a valid word
that is on ``ring_in_data`` in cycle *c* is on ``ring_out_data`` in cycle
*c* + 2, changed or not. The host loads routes, fan-ins, priorities and
descriptors, and reads state and error bits, with command words.

Command word
------------

=======  ============  =========================================================
Bits     Field         Meaning
=======  ============  =========================================================
63:48    hop           stages still to pass; the stage that sees 0 is addressed
47:46    operation     0 none, 1 write, 2 read, 3 none
45       busy          set by the addressed stage when it could not perform the
                       command
44       done          set by the addressed stage when it performed the command
43:40    table         table select
39:32    index         handler or tag; bits 39:38 must be 0
31:28    reserved      sent as 0; a read answer returns 0 here
27:0     data          write data, or read data on return
=======  ============  =========================================================

Stage rules
-----------

A valid word whose done or busy bit is set, or whose operation is none,
passes unchanged. Otherwise, a word with a hop count above 0 passes with the
hop count less one, and a word with hop count 0 addresses this stage.

- Write: if the clock crossing is idle and the ``clk`` domain is out of
  reset, the stage takes the command and the word goes out with done = 1.
  Otherwise it goes out with busy = 1.
- Read: if the stage's read buffer holds the data of this table and index,
  the word goes out with done = 1 and that data, and the buffer is freed.
  Otherwise, if the crossing is idle and the ``clk`` domain is out of reset,
  the read is started and the word goes out with busy = 1. Otherwise it goes
  out with busy = 1.

A read therefore takes at least two passes, and the host repeats every
command that returns busy. A host keeps at most one command for each stage on
the ring. With more, no command has priority and progress is not assured. A
read is taken in the pass that starts it. Nothing is lost silently. Every
command that the stage takes, write or read, frees the read buffer, so a read
never returns data older than a write that was taken after the read started.
The data returned is the table's content when the read was performed in the
``clk`` domain, between the two passes.

A command whose index has bit 39 or 38 set is done with no effect and reads
0.

A taken write is performed in the ``clk`` domain before the crossing is idle
again, so a later command that is taken or started sees it. Commands are
performed in the order they are taken.

Tables
------

=====  ===============  ======  ==========  =====================================================
Table  Contents         Bits    Access      Notes
=====  ===============  ======  ==========  =====================================================
0      route mask       4:0     read/write  64 entries, indexed by tag
1      fan-in           6:0     read/write  a write arms the handler
2      priority         1:0     read/write  takes effect at once
3      code entry       27:0    read/write  descriptor macro, 64 entries
4      base address     27:0    read/write  descriptor macro, 64 entries
5      handler state    9:0     read only   {ready, lock, count[7:0]}; writes are done with no effect
6      error bits       4:0     read, W1C   index bits 37:32 ignored
7      queue state      7:0     read only   entries held, 0 to the queue depth
8-15   none                     none        writes are done with no effect, reads return 0
=====  ===============  ======  ==========  =====================================================

Data bits above a table's width are ignored on a write and read as 0. For
tables 1, 2, 5 and 7, an index at or above ``HANDLERS`` has no effect and
reads 0. Tables 0, 3 and 4 always have 64 entries.

A ring access to table 3 or 4 uses the descriptor macro for one cycle, and
no dispatch uses it in that cycle. It costs at most one dispatch slot.

Error bits
----------

The error bits are sticky. A write to table 6 clears the bits that are 1 in
its data, and leaves the others. An event sets its bit by the end of the
cycle after the one in which it is applied, and a parity error by the end of
the cycle in which its response is on the port.

===  ==================  =====================================================
Bit  Name                Set by
===  ==================  =====================================================
0    ``queue_full``      a store discarded because its queue was full
1    ``count_overflow``  a count that would go below -128
2    ``rearm``           a re-arm of a handler that is not locked, is still
                         ready, or is at or above ``HANDLERS``
3    ``tag_range``       an arrival whose tag is at or above ``HANDLERS``
4    ``parity``          a dequeued word that failed its parity check
===  ==================  =====================================================

Clock crossing
--------------

A taken command is held in a ring-domain register and crosses into ``clk``
with a four-phase handshake: the ring side raises a request, the ``clk`` side
captures the command on the rising edge of its synchronised request,
performs it and raises an acknowledge, and both return to 0 in turn. The
crossing is idle when both are 0. A complete handshake takes a few
``ring_clk`` cycles, during which the stage answers busy to other addressed
commands.

The handshake relies on two bounds. ``clk`` must run at least nine times as
fast as ``ring_clk``, which func mode gives with a ratio of ten, and the
``clk`` side raises its acknowledge within 8 ``clk`` cycles of capturing a
command. In shift mode both clocks run at 100 MHz and the ring carries no
commands.

Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Either input may change at any time. Both its falling and its rising
edge pass a two-flop synchroniser of the domain's own clock, so every flop of
the domain enters and leaves reset on the same clock edge, and no register
is ever left partly cleared. Both clocks must run while their reset is
asserted. In shift mode the synchronisers are bypassed.

When a reset input falls clear of a clock edge, the reset applies at the
third rising edge of its clock after the fall. Every flop takes its reset
value on that edge, so the outputs are at their reset values less than three
cycles after the fall. Until that edge the domain works as usual. What it
sent before the edge stands, and what it took is lost with the rest of its
state. When a reset input
rises clear of a clock edge, the logic of that domain leaves reset at the
second rising edge of its clock after the rise. We call the cycle that
follows this edge the first cycle after reset. Outputs keep their reset
values through that cycle, and an input driven in it is the first that the
block takes. A change of a reset input within the setup and hold window of
the first flop takes effect at the edge given here or one edge later.

``rst_n`` must be held low for at least 3 ``clk`` cycles, and ``ring_rst_n``
for at least 3 ``ring_clk`` cycles, to be sure of a reset. Such a pulse
resets the domain for at least two cycles, and the link credit rules and the
ring crossing rely on that. For example, ``rst_n`` low from 0.5 ns to 3.5 ns
after a rising edge of ``clk`` at 0 ns is sampled low at 1, 2 and 3 ns, the
reset applies at the edge at 3 ns, and the block leaves reset at the edge at
5 ns. A shorter pulse is either missed or seen whole, as a reset of at least
one cycle on every flop of the domain. A seen reset of one cycle is outside
the credit rules, and a neighbour can then count one credit too many.

Fabric reset
------------

From the edge at which ``rst_n`` applies until the fabric leaves reset:

- Every link and core output in the port tables with a reset value is 0,
  including ``<dir>_link_up`` and ``core_inj_up``.
- Every ``clk`` input is ignored, so no port accepts a transfer.
- The route, fan-in, priority and state tables, the error bits, the queue
  pointers, the link buffers and the credit counters are cleared, and every
  wavelet held in the block is lost.
- The descriptor macros and the queue banks keep their contents, which are
  not used until rewritten.
- The ring keeps passing words, and every addressed command goes out busy,
  except a read whose data the read buffer already holds, which goes out done
  with it.

In the first cycle after the fabric reset, ``<dir>_link_up``,
``core_inj_up`` and ``core_deq_ready`` are still 0. They are 1 from the next
cycle. The neighbours then grant credits as their receivers see the peer up,
and this block grants 8 credits on every link and on the injection port
whose peer is up. The ring takes commands once the end of the fabric reset has
crossed into the ring domain, within three ``ring_clk`` cycles. Until then
addressed commands go out busy, except a read whose data the read buffer
already holds, which goes out done with it.

A neighbour whose link is reset sees its peer go down. Its sender counter
goes to 0 and its receiver drops outstanding to 0, so neither end holds a
stale credit. The wavelets it had sent that were not yet taken are lost, and
neither side loses or gains a credit. When the tile comes up, each side
grants the free entries of its own buffer.

Ring reset
----------

From the edge at which ``ring_rst_n`` applies until the ring leaves reset,
``ring_out_valid`` is 0 and words on the ring input are lost. The fabric
keeps routing, counting and dispatching. The ring stage, its read buffer and
its request are cleared. The held command is not.

A ring reset cannot withdraw a command that the stage has taken. The request
flop is reset only at a ``ring_clk`` edge, so the request of a taken command
stays up for at least one ``ring_clk`` period, and the ``clk`` side sees it
within three ``clk`` cycles. The command is then performed whole and only its
acknowledge is lost. A repeat of it is performed again. For a fan-in write
this arms the handler a second time, dropping what was counted in between,
and an error clear can clear a newer event. A command that had not been
taken is never performed.
After a ring reset the stage answers busy until the ``clk`` side has dropped
its acknowledge, and then takes commands again.

The ``clk`` side of the crossing is cleared only while both domains are in
reset, as at power-up. A fabric reset alone leaves it running, so the
handshake in flight completes normally and is acknowledged once. A command
that was taken before the ring side saw the fabric reset is held and
performed when the fabric leaves reset, on the cleared tables. A command that
the tables were performing when the fabric reset is issued to them again
when the reset ends, and acknowledged then. Such a write can reach its table
twice, before and after the reset, which matters only for the descriptor
macros, where the value is the same. Such a read returns the table as it is
after the reset. A fabric reset therefore never loses a command that went out
done, never performs one that was not sent, and never puts the handshake out
of step. If both domains reset before a taken command is performed, it is
dropped with everything else.

Collisions
==========

These are the cases in which two requests meet on one handler, bank, table
entry or port, with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two store arrivals for one bank, or two counted arrivals for one handler
     - One is accepted and the other waits in its lane. If the two have the same tag and one reached the ramp in an earlier cycle, that one goes first (see `Arrival order`_). Otherwise the lanes take turns, so without a dequeue on that bank each is accepted within two cycles of reaching the head of its lane.
   * - Store arrivals and a dequeue on one bank
     - The accepted arrival writes the bank and the dequeue waits, for at most four cycles. It then takes the bank, and every store for that bank waits for that cycle. Count-only arrivals are never held by a bank.
   * - Dequeue and store on one handler
     - A dequeue always pops the oldest word. If the queue is otherwise empty, the order is free: the response carries the stored word or is empty.
   * - Store into a full queue and a dequeue of that queue in the same cycle
     - The store is discarded and ``queue_full`` is set. The pop does not make room for it. Because the store holds the bank for its cycle, a pop due in that cycle waits one cycle, so the two never share a cycle.
   * - Arrival and re-arm on one handler
     - The outcome is the same in either order and in the same cycle. From count *c*, locked and not ready, with fan-in *f*, the count ends at *c* + *f* - 1, and the handler is ready and locked if that is 0 or below, otherwise unlocked.
   * - Arrival and a re-arm that is not legal
     - The arrival is applied as usual, the re-arm is ignored and ``rearm`` is set.
   * - Ring write of fan-in and an arrival, re-arm or dequeue on one handler
     - An arrival or re-arm applied in the write cycle or before is lost with the old round, its store included. One applied after it is counted against the new fan-in and stored in the emptied queue. The count and store of one wavelet are never split. A dequeue after the write cycle sees only the new stores. The write cycle can be placed from the ports only to within a few cycles, so software arms a handler only while nothing is in flight for it.
   * - Ring write of a route and traffic with that tag
     - A wavelet uses the old or the new mask whole, and all its copies follow that mask. Every wavelet that enters a buffer after the next command to this stage has been taken uses the new mask.
   * - Ring write of priority and a nomination
     - The nomination uses the old or the new level.
   * - Ring write of a descriptor and a dispatch of that handler
     - The task carries the old or the new code entry, and separately the old or the new base address, each whole. A task that leaves 8 cycles or more after the next command to this stage has been taken carries the new value.
   * - Error clear and a new error event on one bit
     - The bit stays set.
   * - Ring read and traffic
     - The read returns the table as it was in one cycle of the ``clk`` domain.
   * - Dispatch stall
     - While ``core_task_ready`` is 0 the task outputs hold. Nomination stops when the dispatch pipeline is full. Ready handlers keep their ready bits and newly ready ones join them. When ready returns, dispatch resumes at one task per cycle, with no task lost or repeated.
   * - Ready falls as a task appears
     - The task holds until ready is 1 again, and transfers once.
   * - Neighbour reset and credit grant
     - Credits that the neighbour had granted are dropped when its ``peer_up`` is seen low. After it rises, the receiver grants one credit per free entry of its own buffer, one per cycle, starting two cycles later. A wavelet sent before the neighbour went down is taken only if it reaches the port with ``peer_up`` still 1.
   * - First credit after peer up
     - No credit pulse is sent before ``link_up`` is 1, nor more than one cycle after the first cycle in which ``peer_up`` is 0 at the port.
   * - Two ramp copies in one cycle
     - Each lane takes one, from different inputs.
   * - Ring command while one is in flight
     - The new command goes out busy, and the host repeats it.

Performance
===========

Without contention, and with both ends of every link up:

=====================================  ======================
Figure                                 Value
=====================================  ======================
Router hop, input port to output port  4 cycles
Ramp lane to ``core_task_valid``       7 cycles
Wavelets per port per cycle            1, sustained
Arrivals per cycle                     2, to different banks
Dispatches per cycle                   1, sustained
=====================================  ======================
