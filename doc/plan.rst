==========
rtt design
==========

``rtt`` is the wavelet router and task trigger of one accelerator tile. Every
tile on the wafer pairs one compute core with one ``rtt``, and the wafer holds
about 400,000 tiles, so every square micron of this block is repeated that
many times. The block moves 40-bit wavelets between the four mesh neighbours
and the core, keeps the wavelets addressed to its own tile in per-handler
queues, counts them against each handler's fan-in, and hands the core a task
when a handler has all its inputs. It is one flat level in ASAP7 at 1.0 GHz,
about 50,000 cells plus 16 queue banks and 2 descriptor macros.

The behaviour at the ports and registers is specified exactly in the
interface specification. This document explains how the block is built and
where its sizes and margins come from.

Data flow
=========

A wavelet enters on one of the four links or from the core's injection port.
Its receiver registers it, looks up its tag in the route table and stores it
with its 5-bit output mask in an 8-entry buffer. The switch sends a copy to
every output in the mask, which may be any of the four links and the ramp
into this tile. A link copy leaves through an output register to the
neighbour, under credit flow control. A ramp copy goes down one of two ramp
lanes to the arrival unit.

The arrival unit takes up to two wavelets per cycle. The count bit
decrements the handler's live count in the counter table, and the store bit
writes the payload, with two parity bits, into the handler's queue in one of
16 banks. When a count reaches zero the handler becomes ready. The ready
select picks the highest-priority ready handler, the dispatch unit reads its
code entry and base address from the two descriptor macros, and the task goes
to the core over a valid/ready link. The core then reads the handler's
operands through the dequeue port, and re-arms the handler when it has
finished.

The register ring loads the route table, fan-ins, priorities and
descriptors, and reads back state and error bits. It runs on its own 100 MHz
clock and crosses into the fabric clock through one handshake.

=================  ==================================  ===============================================
Unit               Module                              Contents
=================  ==================================  ===============================================
Link receivers     ``rtt_link_rx`` (5)                 input register, route lookup, 8-entry buffer
                                                       of wavelet and mask, credit return, up signal
Route table        ``rtt_route_table``                 64 x 5-bit output masks
Switch             ``rtt_switch``                      round-robin allocator per output, multicast,
                                                       crossbar, output registers, credit counters,
                                                       four link outputs and two ramp lanes
Arrival            ``rtt_arrival``                     ramp skid buffers, bank arbitration, tail
                                                       pointers, parity, bank write commands
Queue banks        ``rtt_bank`` (16)                   ``fakeram7_256x34`` with its input registers
Counter table      ``rtt_counter_table``               fan-in, count, lock, ready, priority per handler
Ready select       ``rtt_ready_select``                four priority levels, round-robin in a level
Dispatch           ``rtt_dispatch``                    two ``fakeram7_64x28`` descriptor macros,
                                                       task register and skid register
Dequeue            ``rtt_dequeue``                     request queue, head pointers, bank read,
                                                       in-order response, parity check
Ring               ``rtt_ring``                        ring stage on ``ring_clk``, handshake into
                                                       ``clk``, sticky error bits
Trigger            ``rtt_trigger``                     arrival, counter table, select, dispatch and
                                                       dequeue
Wrappers           ``rtt_clock_gate``, ``rtt_sync``,   ICG cell, two-flop synchroniser, reset
                   ``rtt_reset_sync``,                 synchroniser, descriptor macro
                   ``rtt_descriptor_ram``
=================  ==================================  ===============================================

Sizes
=====

Handlers and queues
-------------------

The 16 banks hold 16 x 256 = 4,096 words. With 64 handlers that is 64 words
per handler, so each queue is 64 deep. Handler *h* lives in bank *h* mod 16,
at word {*h* / 16, slot}, so four handlers share each bank and the slot is a
plain 6-bit pointer. ``HANDLERS`` can be 32, 48 or 64. At 32 the depth is 128
and the slot takes 7 bits. At 48 the depth stays 64 and a quarter of every
bank is unused. Any other value would need a depth that is not a power of
two (4,096 / 40 = 102, and 102 x 3 handlers per bank does not fit in 256
words), so elaboration stops on it. The count is 8-bit two's complement and
the fan-in at most 127, so the count reaches -128 and covers a whole queue
of early arrivals.

Link buffers and credits
------------------------

A receiver buffer must cover the credit round trip, or a busy link leaves
gaps. Following one entry from the wavelet that fills it to the wavelet that
refills it, with the neighbour's sender built like ours:

=====  ===========================================================
Cycle  Event
=====  ===========================================================
0      wavelet on the link, captured in the input register
1      route lookup, written into the buffer
2      switch grant, the entry is freed at the end of the cycle
3      credit decision, credit register loaded
4      credit pulse on ``rx_credit``, captured by the neighbour
5      neighbour's switch grants with the returned credit
6      neighbour's output register loaded
7      next wavelet on the link
=====  ===========================================================

The round trip is 7 cycles, and 8 with one more register on the
neighbour's side, so 8 entries carry one wavelet per cycle with no gap. The
ramp lanes have the same kind of loop, of 3 to 4 cycles, against 4-entry
skid buffers.

Router pipeline
===============

A wavelet without contention crosses the router in 4 cycles.

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
0      wavelet on the input port; input register loaded at the end
1      route lookup; wavelet and mask written into the buffer, head mask
       registered
2      allocation: each output picks an input round-robin; grant registered
3      crossbar reads the granted slot; output register loaded
4      wavelet on the output port, or in the ramp lane register
=====  ===================================================================

The head of each buffer keeps a remaining-mask register. Each grant clears
its bit, and the head leaves when none is left, so the copies of a multicast
wavelet can leave in different cycles. Allocation and the crossbar each get
a cycle of their own because the grant is registered and the crossbar reads
the slot that the head held when it was granted. The two ramp lanes take a
first and a second pick from one round-robin over the five inputs, so two
inputs can reach the ramp in one cycle. The crossbar is AND-OR, so an output
whose valid is 0 carries zeros.

Task trigger
============

Ramp to task
------------

The counter update is fixed at one cycle, so that back-to-back arrivals for
one handler see each other's effect. The path from the ramp to the task link
is 7 cycles without contention, with no cycle to spare.

=====  ==========================================================================
Cycle  Stage
=====  ==========================================================================
0      wavelet in the ramp lane register; arrival register loaded with the
       accepted lanes, the decoded handler and the control bits
1      count, lock and ready updated; bank write command in the bank input
       register
2      ready select, first stage; the ready bit is cleared at nomination;
       payload written into the bank
3      ready select, second stage; descriptor address in the macro input
       register
4      descriptor macro read
5      read data captured
6      task register loaded
7      ``core_task_valid`` = 1
=====  ==========================================================================

Measured from the input port, the task appears in cycle 11, the 4-cycle hop
plus 7. The payload is in its bank from cycle 3, long before the core can
ask for it, so a dispatched task always finds its operands.

The critical path of the block is the count update in cycle 1. Two arrival
tags fan out to every entry, and each entry decodes its index, decrements its
8-bit count, detects zero and sets ready, all at SS with the aging derate and
with SLVT cells capped at 32%. Two choices keep it short. Each entry keeps a
registered count-is-one flag, so zero detect does not wait for the
decrement. The re-arm add uses one shared adder whose result is broadcast to
the entries, because at most one re-arm arrives per cycle.

Dispatch
--------

The ready bit is cleared in the cycle the select nominates the handler, so a
two-stage select can never pick one handler twice (DR-4). ``core_task_ready``
is the one input that is not registered. It drives the hold enable of the
task register directly, with 620 ps left after its 350 ps budget and the
30 ps uncertainty. A registered ready would see the previous cycle's value,
and would either lose a task, send it twice, or halve the dispatch rate
(DR-1). Behind the task register, a skid register and a credit count over
the dispatch stages keep the stall into the select pipeline registered,
because the select nominates only when every stage behind it has room.

Banks and dequeue
-----------------

Each bank is single-port, so arrivals and dequeues share it. Arrival writes
take the bank first, because the core dequeues a task's operands from one
bank in bursts, and a lane that waits for a bank stops the ramp and then the
fabric behind it (DR-3). A dequeue request waits in a 4-entry request queue,
and one that has waited four cycles takes its bank once. ``core_deq_ready``
comes from a flop and means room for two more requests, which covers the
input register and the ready register. Responses return in request order.
Count-only arrivals need no bank. Two stores accepted in one cycle go to
different banks, and two counted arrivals to different handlers, because
each counter entry takes one decrement per cycle.

Order between the ramp lanes
----------------------------

The switch gives a ramp copy to whichever lane is free, so two wavelets from
one sender to one handler can take different lanes. If the first waits in
lane 0, for example behind a dequeue that holds its bank, the second can
overtake it in lane 1, and the core dequeues the operands of one producer
out of order (SR-2). We keep the order with an age matrix. When a wavelet
enters a lane's skid buffer, it records which entries of the other lane are
already waiting, 4 bits per entry, and each bit clears when its entry
leaves. A wavelet that bypasses an empty buffer takes the other lane's
occupied entries as its record. A lane head waits while one of the entries
it recorded has its tag, which takes 4 tag comparators per lane on
registered bits, beside the bank hold check in ramp cycle 0.

This cannot deadlock. The oldest wavelet waiting in either lane is at a lane
head, since everything ahead of it in its lane is older, and nothing it
recorded is still waiting, so it never waits on age. Wavelets that reach the
lanes in the same cycle come from different inputs and record nothing of
each other, and heads of different handlers never wait on each other, so
the two arrivals per cycle to different banks are kept.

Counter semantics
=================

The counters follow the continuation scheme of the Fuce processor ("A
thread programming method based on the continuation model", section 2.1),
where a thread's entry holds a fan-in, a sync count and a lock bit, cont
decrements the count, and rcont releases the lock and reloads the count.
In Fuce, device events become continuations to a handler thread
("Continuation-based parallel I/O processing", section 4.1). Here every
wavelet arrival plays that part.

Two things differ, because a producer on another tile cannot test and lock
our handler before it sends. Arrivals for a locked handler are not refused,
and they go on counting below zero. And the re-arm adds the fan-in to the live
count instead of loading it, so the early arrivals are kept.

- A counted arrival decrements the count. At zero, on an unlocked handler,
  it sets ready and lock.
- Dispatch clears ready. The lock stays while the task runs.
- A re-arm adds the fan-in, less one for a counted arrival in the same cycle.
  If the result is zero or below, a whole later round has already arrived,
  so the handler is ready again at once and stays locked. Otherwise the lock
  clears.
- A ring write of the fan-in arms the handler. The count takes the fan-in,
  lock and ready clear, and the queue is emptied. A fan-in of zero disables
  the handler.

Each re-arm therefore consumes exactly one round, and a handler runs once per
complete round that has arrived, however early the rounds come.

Example: fan-in 1, one wavelet per cycle
----------------------------------------

A handler with fan-in 1 is fed one wavelet per cycle, and the core takes
three cycles per task. The table shows the counter after each cycle, with
the pipeline delays left out.

=====  ===========================  =====  ====  =====
Cycle  Event                        Count  Lock  Ready
=====  ===========================  =====  ====  =====
0      armed                        1      0     0
1      wavelet 1                    0      1     1
2      wavelet 2; nominated         -1     1     0
3      wavelet 3                    -2     1     0
4      wavelet 4                    -3     1     0
5      wavelet 5; re-arm            -3     1     1
6      wavelet 6; nominated         -4     1     0
=====  ===========================  =====  ====  =====

In cycle 5 the re-arm adds 1 and the arrival takes 1, so the count stays at
-3, which is at or below zero, and the handler is ready again. Every later
re-arm finds the count at or below zero until the stream stops, so 200
wavelets give exactly 200 tasks. A re-arm that readied the handler only at
exactly zero would find the count far below zero after the first task,
clear the lock, and the handler would never run again (DR-2).

Example: producers two rounds ahead
-----------------------------------

A handler with fan-in 4 receives 12 wavelets, three rounds, before its first
task finishes. The count goes 4, 3, 2, 1, 0 (ready, locked), then on down to
-8. The first re-arm gives -4, so it is ready again. The second gives 0,
ready again. The third gives 4, so the lock clears and the handler waits for
its next round. Three rounds gave three tasks.

Arming empties the queue
------------------------

Arming used to leave the queue alone, and a store to a disabled handler was
written like any other. A wavelet that reached a handler before software
armed it was then counted nowhere but stayed at the head of the queue, and
the first task after arming dequeued it in place of its own operand (SR-5).
A fan-in write now returns the handler's head and tail pointers to slot 0,
and a store to a disabled handler is dropped without moving the tail, so the
queue only ever holds stores that were counted against the current fan-in.
A store or count applied in the cycle of the write is dropped with the old
round, so one wavelet's count and store are never split.

Both pointer sets are clock gated, and the clear joins the gate enables. The
fan-in check on a store sits in ramp cycle 1, beside the full-queue check on
the bank write, and not in the cycle-0 pick of the lane heads, which feeds
the count update, the critical path of the block.

Capacity rule
-------------

A queue holds the stores of the round in progress and the early stores of
later rounds together. Software must keep the stores per round plus the
early stores within the queue depth. The counter rules allow more, so the
limit comes from the queue, not from the count.

The failing case of DR-7 shows it. With 64 handlers the depth is 64. A
storing handler has fan-in 40 and the task link is held not ready. Round 1's
40 stores fill 40 entries and the handler is ready. The next round's first
24 stores fill the queue. Its 25th store finds the queue full, and the last
16 payloads of round 2 are discarded. Their count bits still count, so round
2 still completes and its task still runs, but it finds only 24 of its 40
operands, and ``queue_full`` is set. This handler keeps within the rule if
its producers run at most 24 stores ahead, or if its fan-in is at most 32
when they run a whole round ahead.

A store into a full queue is discarded rather than stalled because a stalled
store would stop a ramp lane, and one misprogrammed handler would then block
the fabric for every tile that routes through this one.

Error bits
----------

Five sticky bits, cleared by writing one over the ring, record the cases in
which the block had to drop or ignore something: a store into a full queue,
a count below -128, a re-arm of a handler that is not locked or is still
ready, a tag at or above ``HANDLERS``, and a dequeue parity error.

Register ring
=============

The ring is a daisy chain of one stage per tile, on ``ring_clk``. Each stage
has an input and an output register, so a word takes two ``ring_clk``
cycles per tile. A command carries a hop count, which each stage decrements.
The stage that sees zero takes the command if its crossing is idle and the
fabric is out of reset, and otherwise marks it busy for the host to repeat.
Reads take two passes: the first starts the read, the second collects the
data from the stage's read buffer. The interface specification (Register
ring, Stage rules; Resets) gives the exact rules.

A taken command is held in a ring-domain register without reset and crosses
with a four-phase level handshake:

====  ======================================================================
Step  Action
====  ======================================================================
1     ring side raises req; the held command is stable from this edge on
2     ``clk`` side sees its synchronised req rise, within three ``clk``
      cycles, and captures the command
3     ``clk`` side performs it on its table and raises ack
4     ring side sees its synchronised ack, takes read data, drops req
5     ``clk`` side sees req low and drops ack
6     ring side sees ack low: the crossing is idle
====  ======================================================================

A level handshake, unlike a toggle, cannot be fooled by a reset into seeing
a command that was never sent (DR-6). A ring reset clears req at its next
``ring_clk`` edge, by which time the ``clk`` side has long seen it, so a
taken command is always performed and only its acknowledge is lost (what a
repeat of it does is in the interface specification, Resets, Ring reset).
The ring side's ack synchroniser resets to 1, so after a ring reset the stage waits
for the real ack to fall before it takes another command.

The ``clk`` side of the crossing is cleared only while both resets are
asserted. A fabric reset alone leaves it running, so a command captured
during the reset is performed when the reset ends, and a command that the
tables were performing is issued to them again after the reset and then
acknowledged. We first had the fabric reset clear the ``clk`` side,
which allowed one repeat of the command in flight, but the ring model showed
that this can put the ring side one acknowledge behind (see `Protocol
models`_). Clearing the ``clk`` side needs ``ring_rst_n`` synchronised into
``clk``.

The handshake assumes that ``clk`` runs at least nine times as fast as
``ring_clk`` (ten in func mode), and that the ``clk`` side acknowledges
within 8 cycles of capturing a command.

The table port reads tables 1, 2, 5 and 7 in two register stages. The read
ports of the counter table and the dequeue unit, each a 64-way multiplexer
on ``config_index``, are registered in the cycle after the command, and the
table select feeds the answer register in the cycle after that. With the
select in the same cycle as the multiplexers, the path crossed the trigger
unit through about 150 ps of repeated wire and missed setup by 42.6 ps at
SS (run ``signoff-3``). The tables are read in the same cycle either way,
and ``cfg_done`` and ``cfg_rdata`` come in the same cycles.

Resets
======

Each clock domain has its own reset, which passes a two-flop
``rtt_reset_sync`` on its own clock at both edges. The reset pin feeds the
first flop, the domain's reset comes from the second, and neither has an
asynchronous clear. Every flop of the block uses a synchronous reset from
that signal, so every flop maps to a scan flop (ASAP7 has no scan flop with
an asynchronous reset).

We first released the reset through the synchroniser but asserted it
asynchronously, straight into the synchronous resets. An assertion close to
a clock edge then met the setup time of some flops and missed others, so an
output register could be left half cleared, for example ``tx_valid`` still 1
with part of ``tx_data`` already 0, and the neighbour would take a wavelet
that was never sent (SR-4). With both edges synchronised, every flop sees the
reset on the same edge. The price is that the clocks must run during reset,
that the reset applies at the third edge after the pin falls, and that a
pulse must last 3 cycles to be sure to be seen, because the first edge may
sample it either way.

A tile and its neighbours can reset at any time and leave reset in different
cycles, so no end of a link ever assumes a credit (DR-5). Each link carries
``link_up`` out and ``peer_up`` in. A sender's counter is zero while its peer
is down, and a receiver that sees its peer come up grants one credit per free
entry. Wavelets held in a tile that resets are lost, and its neighbours
neither lose nor gain a credit. The injection port works the same way, with
``core_inj_up`` out and ``core_inj_peer_up`` in, so the core may leave reset
after the block or reset on its own without losing a credit.

A 3-cycle pulse gives at least two cycles of reset inside the block, and
that is short enough for a grant made before the reset to arrive just after
it. A sender therefore counts a credit pulse only when its own ``link_up``
and its ``peer_up`` are both 1 in the cycle of the pulse, and ignores the
pulse that can arrive in the first cycle after its reset. For the same
reason a receiver can see, just after its own reset, a wavelet that its
neighbour sent before it saw the reset. That wavelet finds no credit
outstanding and is dropped. A one-cycle reset, which a shorter pulse can
give, is outside these rules, because such a grant could then arrive after
``link_up`` is 1 again.

A ring reset alone leaves the fabric routing and dispatching. A fabric reset
alone leaves the ring passing words, and commands addressed to the tile go
out busy until the fabric is back, except a read whose data the read buffer
already holds, which goes out done with it.

Clocking and scan
=================

``clk`` enters on the west edge and ``ring_clk`` on the north edge. The two
clocks are asynchronous, and every signal between them goes through
``rtt_sync``, apart from the held command and the read data, which are
stable whenever they are sampled. Each clock drives one tree, which the
flow's clock stage builds by its own rules (``flow/rtt/clock.tcl``) rather
than with the tree builder, so that every clock net above the last cell
before the registers can keep 90% of its wire on M5 to M7.

The trunk target covers every clock net that drives a buffer, an inverter
or a clock gate, from the clock pins through every buffer level, with the
registers on the same net. Only the nets that feed nothing but registers or
macro clock pins are leaf nets, and they run on the lower layers.

Gates and leaf buffers
----------------------

Clock gates (``rtt_clock_gate`` around an ASAP7 ICG cell) sit on every link
buffer entry, the route, fan-in and priority tables and the queue pointers.
``scan_en`` is the test enable of every gate. Every gate drives its own
registers, with no buffer below it. A gate whose registers lie more than
10 um apart is cloned, one clone for each part of a split along the longer
side, and every gate, the first of a split included, then sits at the
middle of its registers. A link buffer entry, for example, has 45 flops
spread over most of the receiver, and its gate becomes five or six clones.
Left where the placer put it, by its enable logic, a gate could be 70 um
from its registers; in ``signoff-3`` 55 gated wires got repeaters and their
215 registers came 60 to 80 ps after the other gated registers. Each gate
is sized by its load: ``ICGx3`` up to 6 registers, ``ICGx4`` up to 16,
``ICGx8DC`` above. The release has 921 gates, 549 of them clones.

Registers on a clock's own net get leaf buffers, split by the same rule
with at most 24 registers on a buffer (``BUFx4`` up to 8, ``BUFx8`` up to
16, ``BUFx12f`` above), so that every register is one cell below the
trunk, gated or not: the gates and the leaf buffers are peers, and a gated
register is later than an ungated neighbour only by the difference of the
two cells' delays. The release has 315 leaf buffers. Each SRAM gets a
``BUFx8`` beside its clock pin, and these 18 buffers join the ``clk`` trunk
above its second level, so that the SRAMs are clocked two levels ahead of
the registers: their 50 ps input hold is then met with few buffers, and the
read data leaves early. A tap for each stack with the leaf buffers of its
four banks below it put 127 um of wire on the tap net and clocked the banks
after their registers at FF.

Interleaved trunk levels
------------------------

The gates and leaf buffers stand a few microns apart, and a trunk pin keeps
about 0.3 to 0.5 um of wire on M2 to M4 for its access whatever its guides,
so a trunk net that joins neighbours is mostly pin access. Each level above
them therefore splits its sinks into regions by bisection, orders each
region by bisection again and deals it out to its buffers in turn, so that
the sinks of one net lie across the whole region:

==================  ==============  ==========  ===============================
Level               Region (sinks)  Net         Buffer position
==================  ==============  ==========  ===============================
first               128             4 sinks     halfway from its sinks' middle
                                                to its part of the region
second              64              4 sinks     three quarters of the way
third               16              4 sinks     three quarters of the way
fourth              4               4 sinks     three quarters of the way
fifth and above     2               2 sinks     three quarters of the way
==================  ==============  ==========  ===============================

A region whose nets would have less than 4 um of wire for each pin is dealt
to fewer nets. Each trunk buffer is sized by its load, its sinks' pins and
the summed distances to them at M5's capacitance. The ``clk`` tree has seven
levels, 304, 80, 26, 8, 4, 2 and 1 buffers from the leaves, and a
``BUFx16f`` port buffer 12 um inside the west edge drives the wire to the
root; ``ring_clk``'s has two levels, 5 buffers and the root.

Each figure comes from a trial or run of ``runs/closure-3.rst`` and
``runs/closure-4.rst``. Dealt to nets of eight (``signoff-10``), a
first-level net ran up to 120 um of wire to gates up to 41 um from its
buffer; extracted, its far gate clock pins were at 93 ps at SS, a gate with
a slow clock input is itself slow, and the FF hold misses of that run were
scan shifts across two such gates. First-level regions of 64 (``trial-3``)
left nets of 8 to 22 um, too short to keep 90% on the trunk layers, and
second-level regions of 24 (``trial-5``) left seven nets under 90%. With the
upper buffers at their parts (``trial-6``) all nets passed, but second- and
third-level nets of 65 to 117 um put their far pins at about 61 ps at SS
with the neighbours' coupling. A root net that joined the four quarters
(158 um) gave their buffers 83 ps at SS, hence the pairs at the top; the
SDC's port driver, a ``BUFx4``, driving the 59 um from the west pin to the
root gave the root's input 64 ps at SS, hence the port buffer. ``ring_clk``'s
short nets at the top, of 3.3 um per pin, came to 87.3% once every net was
routed (``signoff-13``), hence the least wire per pin.

Trunk routing
-------------

The global router keeps only clock nets without register clock pins on the
clock layers, and it takes a gate's clock input for a register clock, so
every trunk net gets its guides from the flow (``flow/lib/clock_guides.tcl``):
a via stack at each pin's routing tile, and a tree of M5 columns and M6
rows grown from the driver's tile, each tile joining where its distance plus
half its path back to the driver is least. A spanning tree of the pin tiles
alone reached far pins through their neighbours: the slowest first-level
net of ``signoff-10`` had 103 um of wire and its far gate 2.0 kOhm from the
driver.

The trunk nets are detailed-routed alone, before every other net, with M2
to M4 blocked outside their pin tiles. Routed with the rest, the router ran
their horizontal spans on M4 along their M6 guides (24 of 200 nets under
90% in a trial). The other nets are then routed in a session read from DEF,
in which the trunk wires are special wires that the router routes round and
cannot move, and their wiring is spliced back into the trunk pass's
database (``flow/lib/route_def.tcl``, ``route_scratch.tcl`` and
``detail_route.tcl``). Routed from the database instead, the other nets
moved trunk nets that had been at 97% to 87.0 and 89.2% (``signoff-14``).

After the route, the ECO stage (``make eco``, ``flow/lib/repair.tcl``)
repairs FF hold to a 4 ps margin and the data slews on the extracted wires,
in rounds that are routed again incrementally and extracted afresh, and
keeps the round that leaves the fewest misses. It never routes a trunk net
again: a trunk net routed again on its own guides among routed nets leaves
the trunk layers (``clk_1_160`` fell from 98.8 to 82.1% in ``eco-3``), so a
marker between a trunk net and another net routes the other net. The
marker-clearing stage (``make clear``, ``flow/lib/clear.tcl``) then routes
again each signal net that the kept round left with a router marker against
a supply via stack's landing, with the landing blocked round on its layer
for that route only; every route of this tree left such M3 markers beside
the stacks under the M5 stripes at x = 50.03 and 55.43 um.

Result
------

In ``signoff-19``, the run of release 1.3, all 434 trunk nets keep 90% or
more of their wire on M5 to M7 (lowest 90.4%, ``clock_trunk_net_clk_2_28``,
a second-level net of 21.8 um; 17 nets at 90 to 95%, 325 at 95 to 99% and
92 at 99% or more; report ``runs/trunk_layers.rpt``). All 8,848
clock-network inputs are within 60 ps at SS, the slowest 52.2 ps at a
first-level buffer's input, and the registers' clock pins within 47.8 ps.
The sign-off reads 59.9 ps of skew, a mean arrival at the ``clk``
registers of 303.7 ps at SS and a port skew of 25.7 ps (limit 50 ps); the
clock takes 8.92 of the 89.5 mW of the workload at TT. Its hold repair
left 8,199 hold buffers, 7,531 from the clock stage's repair to a 15 ps
margin, 605 from the route stage's and 63 from the ECO's (the stage logs
count 3,173 at the clock stage and none at the route stage); the clock stage
now repairs to 10 ps, from the paired slacks of ``runs/closure-5.rst``. On its estimate the
clock stage read the 20 slowest trunk inputs at 0.97 of their extracted
slew (0.83 to 1.20), and all 1,686 trunk-net inputs at 1.06 (standard
deviation 0.08) (probe ``corr-4``).

Earlier trees
-------------

Releases 1.0 to 1.2 shipped a tree from the tree builder, with the gates as
sinks beside the registers and the banks on a tap built by hand below the
root. It missed the trunk target on 412 of its 493 trunk nets, nearly all
nets of a few microns into gates, because the builder's clusters join gates
that lie about 3 um apart (``runs/closure-1.rst``, Clock trunks, tries
three such trees). Letting the builder build below the gates, as it does by
default, gave the gates their own tree balanced against the registers' by
40 delay buffers in chains, 604 trunk nets of a micron or two, a mean
latency of 326 ps and 119 ps of skew; building the gates' tree on its own
brought the gated registers 290 ps ahead of the rest.

Scan
----

Scan replaces every flop, the reset synchronisers included. The ``clk``
flops form 16 chains of equal length and the ``ring_clk`` flops form one
chain. In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run
at 100 MHz, and ``test_mode`` bypasses the reset synchronisers.

The chains are first stitched by location after global placement, so that
the placer sees the scan wires, and stitched again in the clock stage once
the tree is built (``flow/lib/scan_restitch.tcl``). The second stitch keeps
each leaf cell's registers, a gate's or a leaf buffer's, next to one
another in the chain: the ``clk`` flops are cut into 16 strips of equal
count by their leaf cells' middles, the leaf cells of a strip are snaked by
their middles, and the flops of a leaf cell follow in the shortest of four
snakes. A shift under one leaf cell sees no skew, while one between leaf
cells sees the difference of two trunk branches, which the interleaved
trunk makes large on purpose. Stitched by location alone, 5,134 of release
1.3's 7,127 shifts ran between leaf cells and carried 5,407 hold buffers;
stitched by leaf cell, 1,230 do (``runs/closure-5.rst``). No chain ends on
a synchroniser's first stage, and the chain table that the scan check reads
is written again.

Floorplan
=========

Area and outline
----------------

==============================================  ==============
Item                                            Area (um2)
==============================================  ==============
16 banks, 8.93 x 42.0 um                        6,001
2 descriptor macros, 14.63 x 6.0 um             176
about 50,000 cells at 0.12 um2                  about 6,000
total                                           about 12,177
core at 56% utilization                         about 21,745
==============================================  ==============

At a height of twice the width, the core is about 104 x 209 um. The cell
figure is the estimate of the plan, and the outline is fixed at RTL freeze
from the first synthesis figure (see `Size and speed`_).

Bank stacks and channels
------------------------

All pins of a bank are on one 42 um edge, on M4. We stand the banks upright
(N or FN) and let them face each other in pairs across a channel, so that
the bank input registers, hold buffers and read capture flops sit in the
channel next to the pins. Four stacks of four banks are 168 um tall. Two
stacks sit near the west edge and two near the east, and each pair faces one
channel.

A channel row must be at least 14.04 um long after the macro row halo
(260 sites of 0.054 um), because a shorter row gets no tap cells. A 14 um
channel fails this: the kit's 2 um halo leaves 10 um rows, and even with no
halo 14 um is only 259 sites, 13.986 um (DR-9). We use a 1.08 um halo, which
is a whole number of rows (4) and of sites (20), and 14.58 um channel rows
(270 sites, 10 above the minimum), so each channel is 16.74 um wide. The
outer stacks sit one halo from the core edge, so that no thin strip of rows
is left there. Across the 104 um width:

===============================  ==========
Item                             Width (um)
===============================  ==========
halo at the west edge            1.08
west outer stack                 8.93
west channel                     16.74
west inner stack                 8.93
halo toward the centre           1.08
central strip                    30.48
east side, mirrored              36.76
total                            104.0
===============================  ==========

With the kit's 2 um halo the channel would be 18.1 um and the central strip
only 24 um. If the router and trigger logic need more room in the strip, the
outline goes toward 1.8 to 1 (about 110 x 198 um) before any channel gets
narrower.

The four banks of a stack stand 0.096 um apart. Every bank pin is an M4
rectangle, the lowest one (``rd_out[0]``) 0.048 um above the bank's bottom
edge, and the whole bank is an M4 obstruction. The kit asks 0.072 um
between a minimum-width M4 shape and a wide one, so two abutting banks leave
a wire on that pin 0.024 um short of the rule, wherever the router takes it.
A gap of one M4 pitch (0.048 um) would meet the rule exactly. We use two
pitches, which keeps every pin on its track and leaves 0.072 um of margin
for line ends. The two stacked descriptor macros have the same pin geometry
and get the same gap. The stacks grow by 0.29 um, which the outline absorbs.

Vertically, the stacks sit one halo below the north edge, for the same
reason as at the sides. With their halos they take about 170 um of the
209 um height, which leaves a band of about 39 um below them.

The rows then come to about 4,960 um2 in the two channels, 5,190 um2 in the
central strip and 3,800 um2 in the band after the descriptor macros, about
13,950 um2 in all, so the cells fill about 43% of the rows.

Placement of the units
----------------------

The router, counter table, arrival unit and ready select take the central
strip, with the router at mid-height between the north and south link pins.
The descriptor macros and the dispatch and dequeue logic sit in the band
below the stacks, at the west, beside the core-interface pins. The west
channel also holds the west-edge port registers. Link and core signals to
the east and west edges cross the bank stacks on M5 to M7.

The global placement stops at 15% overflow instead of the placer's 10% and
leaves the rest to legalisation. On the netlist with the two-stage table
read, its last iterations drove the wire length from 405 to 536 mm while
the overflow still fell, and 1,657 nets broke the slew limit after it. Stopped
at 15%, the wire length is 406 mm and legalisation moves no cell more than
15 um.

Pins
----

=====  =====  =========================================================
Edge   Pins   Contents
=====  =====  =========================================================
west   248    west link (86), injection (44), dispatch (64), dequeue
              (45), re-arm (7), ``clk`` and ``rst_n``
north  218    north link (86), ring in and out (130), ``ring_clk`` and
              ``ring_rst_n``
south  122    south link (86), scan and test (36)
east   86     east link
=====  =====  =========================================================

Each link has 86 pins: 40 data, valid and credit in each direction, and the
two up signals. The west and east pins are on M4 and the north and south
pins on M5. The west and east links sit at the router's height. The 160
core-interface pins sit beside the band, where at two M4 tracks apart
(0.096 um) they take about 16 um of its 39 um. On the north edge the link is
over the central strip, the ring input over the west pair of stacks and the
ring output over the east pair. On the south edge the link is under the
central strip and the test ports are to the west of it.

Layers and power grid
---------------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2
rails, M5 and M6 straps with a macro grid over the banks, and M7 to M9
straps, with the block's supply pins on M9. The macros draw 25 mW in all
(16 banks at 1.5 mW and 2 descriptor macros at 0.5 mW), about 36 mA at the
nominal 0.7 V. The static drop on each rail must stay within 2%. The strap
pitches are set by the power-grid script, and the drop is checked on the
routed database with the activity of the workload run.

The macros' Liberty views give more than the plan's figures: each macro,
bank or descriptor, draws 2.82 mW in the workload run, so 4.0 mA on each
rail. A bank spreads this over 8.9 x 42 um, but a descriptor macro has only
14.6 x 6 um and eight M4 supply bars per net. With the core's straps alone
(M5 every 5.4 um and one M6 strap of each net over the macro), the current
of the far bars ran up to 6 um along 0.12 um M5 straps, at 3.9 ohm per um,
and the drop at the descriptor macros was 2.6% on VDD in the first full
run, against 0.3% at the banks. The band below the stacks therefore has a
macro grid over each descriptor: M5 straps every 1.08 um (13 of each net)
on its M4 bars, and M6 straps every 1.536 um (four of each net) over them,
tied to the core's M7 straps. No M5 run from a bar is then longer than
0.8 um. Half of the M6 tracks over the macro stay free for the core
interface signals that cross it. The grid's own analysis at the floorplan,
with only the macros' 2.82 mW each, gave these drops:

=========================================  =========  =========
Descriptor grid                            VDD        VSS
=========================================  =========  =========
core straps only                           2.22%      not run
M5 every 1.08 um, M6 every 1.536 um        1.12%      0.85%
M5 every 0.54 um, M6 every 1.536 um        1.05%      0.75%
M5 every 1.08 um, M6 every 0.768 um        0.89%      0.64%
=========================================  =========  =========

Denser M6 would close the band to signals, so we keep the second row. The
cells add their own drop, about 0.4% at the descriptors in the first full
run.

Grade and timing
================

The part is graded for ten years of continuous service. A setup script run
on the installed kit at build time writes run-time copies of the libraries
and constraints, and only ever tightens them:

===============================  =============  ============
Item                             Late           Early
===============================  =============  ============
cell derate at SS                1.09           0.95
net derate at SS                 1.05           0.95
SRAM instance derate at SS       1.20           0.90
===============================  =============  ============

The cell derate is the 5% OCV plus 4% for aging. Hold gets no aging
credit, so the early derate stays 0.95. The SRAMs have only a typical view,
which needs 10% more margin. In the timer an instance derate replaces the
global one instead of multiplying it, so a 1.10 on the SRAMs alone would drop
their OCV and aging margin, about 22 ps on a read (DR-10). The SRAM instance
derate is therefore the product, 1.09 x 1.10 = 1.20 late. Early it is 0.90,
the typical view's 10% in the fast direction, which covers the 5% early OCV
it replaces. Every figure from an SRAM path rests on the typical view and is
an estimate.

The maximum transition at SS is 60 ps on clock nets and 120 ps on data nets.
Setup is checked at SS (0.63 V, 100 C) with 30 ps uncertainty, hold at SS and
FF with 10 ps.

Every port is registered at the boundary, so each port budget covers one
wire and one flop. A link input has 1,000 - 500 - 30 = 470 ps inside the
block. The north and south link wires to the central strip are about 110 um
and take about 220 ps. A core input has 620 ps. The ring ports have 5 ns of
their 10 ns period.

Timing correlation
------------------

The route stage repairs on the global router's estimate, and sign-off times
the extracted wires. We compared the two on ``signoff-3``: its extraction at
SS against the estimate of its own global-route database, which holds the
same netlist (probe ``corr-1``):

==========================  ======  ===========  ===========
Estimated wire capacitance  Nets    Capacitance  Resistance
                                    extracted /  extracted /
                                    estimated    estimated
==========================  ======  ===========  ===========
0.2 to 1 fF                 21,823  0.68         0.69
1 to 3 fF                   7,318   1.03         0.90
3 to 6 fF                   4,505   1.11         0.96
6 to 12 fF                  3,800   1.16         0.99
12 to 25 fF                 502     1.17         0.98
==========================  ======  ===========  ===========

The nets that set the long paths have 10 to 17% more capacitance once
extracted, with the same resistance. The kit's layer figures come from a
correlation on other designs. Over the 300 worst setup endpoints, the
estimate read 22 ps optimistic in the median and 90 ps on the worst path.
With the capacitance of M2 to M7 scaled by 1.15 in the route stage, the
median agrees to 0.1 ps (1.30 made it 19 ps pessimistic). The worst paths
stay about 50 ps optimistic, mostly in their clocks: the extracted clock
reached the worst path's launching register 10 ps later than estimated.
The route stage keeps its 35 ps setup margin for that.

The clock stage and the route stage estimate the unrouted clock trunk on
M5 with its capacitance scaled by 1.35 (``flow/rtt/clock_wire.tcl``): its
nets of up to 100 um on M5 and M6 meet routed neighbours, and extracted
with every net and with the trunk alone, the 40 slowest trunk inputs of
``signoff-10`` differed by 1.35 times in slew. With that scale the clock
stage read the 20 slowest trunk inputs of ``signoff-13`` at 0.91 of their
extracted slew (0.77 to 1.09), and the registers' clock arrivals 5.2 ps
late on average (standard deviation 7.9 ps); with the kit's figures, on
``signoff-10``'s tree, it had read 0.64 and 11.8 ps early. On the release
run ``signoff-19`` it read the 20 slowest at 0.97 (0.83 to 1.20) and all
1,686 trunk-net inputs at 1.06 (standard deviation 0.08) (probe
``corr-4``). The route stage
writes the same estimate for the trunk nets before it scales the other
wires' capacitance by 1.15, so both stages time the trunk alike until it
is routed.

Hold agrees within 1 ps in the median, except on the inputs on ``clk``,
which read 10 to 13 ps better on the estimate: their reference is the mean
clock arrival, which moves with the extracted clock wires. The flow
therefore takes 12 ps off their minimum input delay while it repairs
(``FLOW_INPUT_HOLD_MARGIN``); sign-off reads them at 0.

What is left after the detailed route goes to the threshold stage. It times
the extracted wires and swaps LVT cells for their SLVT twins, on every path
short of a 5 ps setup margin and on the driver of every net over its slew
limit. A swap changes only the implant, so no wire moves and the extraction
stays valid. The ECO stage then repairs FF hold to a 4 ps margin and the
data slews on the extracted wires, in rounds that each route their nets
again incrementally and extract afresh, and the marker-clearing stage
routes again the nets that the kept round left against a supply via stack
(Clocking and scan). The repair stage with setup as well (``make repair``)
stays out of the chain to the GDS: its first round on ``signoff-3`` took 35
minutes without gaining setup.

Protocol models
===============

Two protocols of the block have their own ordering and replay rules across
resets, and were model-checked in Murphi (``make model``) at the smallest
size at which requests collide: the link credits, one direction of one link
with a 2-entry buffer and either tile resetting in any cycle, and the ring
command crossing, with three commands and either clock domain resetting at
any edge. Each model has deliberately broken variants (``make
model-faults``), among them the faults of DR-5 and DR-6, which must fail.

The link model showed that the credit rules as first written lost their
balance after the shortest reset, two cycles. A grant that the receiver made
just before it saw the sender's reset reached the sender in its first cycle
after the reset and was counted, so the sender held one credit more than the
receiver had free entries. The fix is the rule in `Resets`_: a pulse counts
only while both up signals are 1. The model also showed that a wavelet sent
before the neighbour saw this tile's reset can arrive with no credit
outstanding in normal operation, so the specification drops it without
calling it a fault of the neighbour, and that a receiver which takes its
peer as always up loses its balance when the peer resets alone. That is why
the injection port has its own ``core_inj_peer_up``.

The ring model found that a short fabric reset while the acknowledge was
crossing back made the ring side complete the next command on the repeat's
acknowledge. From then on the ring side was one acknowledge behind, so a
later fabric reset could lose a command that had gone out done, and a read
could return the previous command's data. The fix is to clear the ``clk``
side of the crossing only while both domains are in reset. The model also
bounds what the crossing assumes: it passes with at least 9 ``clk`` edges per
``ring_clk`` cycle and an acknowledge within 16 ``clk`` cycles of capture,
and we specify 8 to keep a margin.

The pipeline model covers the counter table, the two-stage ready select, the
dispatch stages with their credit count, the task register and the re-arm,
cycle by cycle, with two handlers, fan-ins up to 2 and a count that
saturates at -3. A ghost count, kept without saturation, checks that every
complete round gives exactly one task. Its broken variants include the
re-arm that readies only at zero (DR-2), the ready bit cleared one stage late
(DR-4) and a registered ``core_task_ready`` (DR-1).

Size and speed
==============

``HANDLERS`` is 64 as planned. It may be 32, 48 or 64, and the value is
chosen at first synthesis as the one whose cell count is nearest 50,000. The
first synthesis at 64 handlers (run ``synth-1``) gave 34,151 standard cells
and 18 macros, 10,774 um2 in all. Fewer handlers only shrink the counter
table, the route table and the queue pointers, so 64 is the value nearest
50,000, and it stays. The plan's estimate was high because each handler
holds only about 20 flops of state, against 7,103 flops in the block.

With the cell area known, the core at 56% is smaller than the plan's
estimate. Scan adds 4.7% of cell area, and taps, the clock tree and timing
repair bring the placed utilization to 62% and 67% after the tree.

RTL freeze and outline
----------------------

The RTL is frozen at commit ``6af4148``, after the second review's fixes
(arrival order across the ramp lanes, arming that empties the queue,
``core_inj_peer_up`` and the synchronised reset assertion). A later RTL
change needs a reason from a report, a review or a failing test. One has
been made since: the two-stage table read of the register ring (commit
``268b203``, for the worst setup path of run ``signoff-3``), which keeps
every port's behaviour and leaves the netlist at 34,940 cells and
11,045 um2, inside the same outline.

The frozen netlist has 34,964 standard cells and 18 macros, 11,046 um2 at
the LEF sizes (run ``synth-2``). At 56% that is a core of 19,733 um2, and at
1.8 times as tall as wide on whole sites and rows the core is
104.706 x 188.46 um. With the 1.08 um margin on every side the outline is:

==================  ==============
Item                Value
==================  ==============
die width           106.866 um
die height          190.62 um
die_area_um2        20,370.8
core                104.706 x 188.46 um
utilization         56.0% synthesized, 58.6% after the scan swap
==================  ==============

The flow takes these sizes as fixed numbers from the block's setup, and the
sign-off configuration holds the die width, height and area as goals, so a
later netlist that would need another outline shows up as a miss rather than
moving the floorplan.

The block sustains one wavelet per cycle on every router port, two arrivals
per cycle to different banks and one dispatch per cycle, with a 4-cycle hop
and 7 cycles from ramp to task. The testbench's workload and latency runs
measure these figures.
