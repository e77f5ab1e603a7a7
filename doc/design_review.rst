=============
Design review
=============

Before design work started, the plan was reviewed by reading only, from
three sides: normal operation; limits, errors and mode changes; and budgets.
The review worked concrete cases through the plan step by step and kept only
the faults that it could show with a failing case. The plan was then fixed
as listed below, and the specification follows the fixed plan. Each fault is
covered by a named testbench run (``make bench BENCH_TESTS=<name>``), a
protocol model (``make model``, with the faulty variants of
``make model-faults``) or a flow and sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With ``core_task_ready`` registered, the core drops ready in the cycle
       a task appears. The task register sees the previous cycle's ready, so
       it either advances and loses the task (its ready bit is already clear
       and its lock set, so the handler never runs again), holds and sends it
       twice, or drops valid every other cycle and halves the dispatch rate.
     - ``core_task_ready`` is the one unregistered input. It drives the hold
       enable of the task register, and a skid register keeps the stall into
       the select pipeline registered.
     - bench ``dr_cases`` (ready falls as a task appears and stays low for
       100 cycles, no task lost or repeated); bench ``workload`` (one
       dispatch per cycle with ready toggling)
   * - DR-2
     - high
     - Fan-in 1, one wavelet per cycle. The first wavelet makes the handler
       ready, the next five take the locked count below zero, and a re-arm
       that readies only at exactly zero leaves the count at -5 with the lock
       clear. The handler never fires again.
     - A re-arm adds the fan-in, less one for an arrival in the same cycle.
       A result of zero or below readies the handler again and keeps it
       locked, so each re-arm consumes one round. Fan-in 0 to 127, 8-bit
       two's complement count, overflow below -128 flagged.
     - bench ``dr_cases`` (200 wavelets to a fan-in-1 handler, in two streams
       of 100 at one per cycle so the early arrivals stay within 128, give
       200 tasks; fan-in 4 with producers two rounds ahead); pipeline model
   * - DR-3
     - medium
     - With dequeue first at the bank, the core reads 16 operands from bank 3
       while lane 0 carries one store for each bank in turn. The lane's head
       waits 13 cycles, its skid buffer fills, the ramp stops and
       through-traffic behind ramp-bound heads blocks. Two arrivals per cycle
       fail whenever the core dequeues.
     - Arrival writes take the bank first. A dequeue waits in a request queue
       (registered ready, room for two) and wins its bank once after four
       cycles. Responses return in request order, and count-only arrivals
       need no bank.
     - bench ``workload`` (a 16-word dequeue burst on bank 3 under full
       arrival traffic, ``arrivals_per_cycle``); bench ``dequeue`` (a burst
       on bank 3 while both lanes store into bank 3 at full rate); response
       order checked in every run
   * - DR-4
     - medium
     - Two-stage ready select with only handler 5 ready. Stage 1 picks 5 in
       cycle 2, stage 2 issues it in cycle 3 and clears ready at the end of
       3, while stage 1 picks 5 again in cycle 3. The core runs the handler
       twice and the second re-arm corrupts its count.
     - The ready bit is cleared in the cycle the select nominates the
       handler.
     - bench ``dr_cases`` (a single ready handler gives exactly one task);
       pipeline model
   * - DR-5
     - high
     - Tile T resets while its neighbour U keeps sending. T drops its
       buffered wavelets and returns no credit, so U's counter stays at 0 and
       the link is dead, while T's own counter restarts at 8 against 2 free
       entries in U and overruns them. Resets that end a cycle apart lose a
       credit the same way, on the links and on injection.
     - ``<dir>_link_up`` and ``<dir>_peer_up`` on each link and
       ``core_inj_up`` on injection. Sender counters reset to zero and stay
       there while the peer is down, and a receiver grants one credit per
       free entry when its peer comes up.
     - bench ``resets`` (fabric reset in mid-traffic with the neighbour
       models running, injection in the first cycle after release); bench
       ``credits`` (each neighbour down and up in mid-traffic, late peer,
       limited grants); link model, with the DR-5 variant seen to fail
   * - DR-6
     - medium
     - A toggle handshake with a reset per domain, after an odd number of
       commands. A ring reset clears the request toggle and the held command,
       and the fabric sees a toggle and writes zeros to table 0, entry 0. A
       fabric reset either replays the last write, leaves the tile busy for
       ever, or acknowledges a command it never performed.
     - Four-phase level handshake. The fabric captures the command on the
       rising edge of its synchronised request. A ring reset cannot invent a
       command. The ring model then showed that a fabric reset that cleared
       the fabric side could slip the handshake by one acknowledge, so that
       side is cleared only while both domains are in reset, and a fabric
       reset can no longer put the handshake out of step.
     - bench ``resets`` (ring reset alone and fabric reset alone in the
       middle of a ring write, then a ring access in the first cycle after
       each); bench ``ring``; ring model, with the toggle variant seen to
       fail
   * - DR-7
     - medium
     - 64 handlers of depth 64, a storing handler with fan-in 40 and the
       dispatch held not ready. The next round's 25th early store finds the
       queue full and 16 payloads are discarded, although the counter rules
       allow them.
     - Capacity rule in the specification: stores per round plus early
       stores within the queue depth. A store into a full queue is
       discarded, still counts, and sets ``queue_full``.
     - bench ``dr_cases`` (the same sequence, checking the count, the task
       and the error bit); bench ``errors`` (queue full)
   * - DR-8
     - medium
     - ``HANDLERS`` = 40 gives a depth of 4096 / 40 = 102, so bank 0 holds
       handlers 0, 16 and 32 in 306 words of a 256-word bank. At 48 the depth
       is 85, with pointers that are not a power of two in the one-cycle
       arrival path.
     - ``HANDLERS`` is 32, 48 or 64, checked at elaboration. The depth is 64,
       or 128 with 32 handlers.
     - ``make check-handlers`` in CI (32, 48 and 64 elaborate, 40 is
       refused); bench runs at the chosen value
   * - DR-9
     - high
     - Facing banks across a 14 um channel. The kit's 2 um macro row halo
       leaves 10 um rows (13.986 um even with no halo, at 0.054 um sites),
       which get no taps, so about 1,250 channel cells fail the 30 um tap
       rule.
     - Channel rows at least 14.04 um after the halo (an 18.1 um channel at
       2 um, about 16 um at 1 um). Outer stacks one halo from the core edge,
       descriptors in the band below the stacks, and the outline goes toward
       1.8 to 1 before any channel gets narrower. The floorplan uses a
       1.08 um halo and 14.58 um rows, a 16.74 um channel.
     - placement run with ``signoff run --early`` (taps clean); floorplan
       check of macro sites and orientation
   * - DR-10
     - low
     - The SDC puts 1.10 on the typical-only SRAM instances. In OpenSTA an
       instance derate replaces the global 1.09, so every SRAM arc loses its
       9% OCV and aging margin (about 22 ps on a read).
     - One instance derate on the SRAMs that carries both: late 1.20
       (1.09 x 1.10) and early 0.90, at SS.
     - the ``sdc`` check of ``signoff run --early`` in CI, which reads the
       instance derates of both macros from the constraints as timed

The review also recomputed these budgets and found no fault:

- the outline of 104 x 209 um at 56%
- the pins per edge against the track pitch
- north and south port wires of about 110 um, at about 220 ps against 470 ps
- the SRAM read into capture flops beside the pins
- the router hop of 4 cycles and the ramp-to-task latency of 7, both with no
  cycle to spare
- a credit round trip of 7 to 8 cycles within the 8-entry buffers
- an ``ICGx8DC`` gate driving a 45-flop buffer entry in 37 ps at SS

The up signals of DR-5 add two pins to every link edge and one to the west
edge, which the pin count in the plan includes.

Static IR drop could not be judged from the plan, which gave no strap
pitches above M6. It is covered by the IR-drop check of ``signoff`` on the
routed database, against the 2% limit per rail.

Second review
=============

Once the RTL, the testbench and the first layouts were in place, the plan
was read a second time in the same way, by working concrete cases through
it. Six cases came out of it. One was already handled by the RTL, four were
faults of the block and were fixed at their cause, and one is a rule that
route-loading software must follow. Each has a case in the testbench run
``review`` (``make bench BENCH_TESTS=review``), which prints one line per
case, or in the mesh bench (``make bench-mesh``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - Id
     - Severity
     - Case
     - Outcome
     - Covered by
   * - SR-1
     - low
     - Two counted arrivals for one handler reach the two ramp lanes in the
       same cycle, for example a store-and-count and a count-only wavelet
       for handler 5 at a live count of 2. Applied together, one of the two
       decrements would be lost and the handler would never fire.
     - Already handled. The lane arbiter treats two counted heads of one
       handler as a conflict and holds one of them for a cycle. A
       store-only and a count-only wavelet of one handler go together,
       since only one of them counts.
     - ``review`` case SR-1: each pair in both lane orders, checking the
       count, the tasks and the stored words, and two lanes counting one
       handler for 24 cycles
   * - SR-2
     - high
     - A neighbour sends W1 and then W2 for handler 5. W1 takes lane 0 and
       waits there behind a store that a dequeue holds off its bank, while
       W2 takes lane 1, finds nothing ahead and is stored first. The core
       then dequeues one producer's operands out of order.
     - Fixed. Every skid buffer entry records which entries of the other
       lane were already waiting when it arrived, and a lane head waits
       while an older wavelet of its handler is still in the other lane.
       The specification now orders the arrivals of one handler by the
       cycle they reach the ramp.
     - ``review`` case SR-2: the sequence above at 48 offsets of the
       dequeue and of W1, and random streams from all five inputs against
       dequeues, with every dequeued word checked against its sender's
       order; ``workload`` keeps ``arrivals_per_cycle`` at 2
   * - SR-3
     - high
     - The core leaves reset 20 cycles after the block. The injection
       receiver grants its 8 credits while the core is still in reset and
       does not count them, and it grants no more, so the core can never
       inject. A reset of the core alone loses the credits the same way.
     - Fixed. The new input ``core_inj_peer_up`` tells the block that the
       core's injection sender is out of reset, and the injection receiver
       follows the credit rule of the mesh links with it.
     - ``review`` case SR-3: core up 20 cycles after the block, and a reset
       of the core alone in mid-traffic, with the credits after each and
       the injected traffic checked
   * - SR-4
     - medium
     - ``rst_n`` was asserted asynchronously into flops with a synchronous
       reset. A fall close to a clock edge reaches some flops at that edge
       and the rest one edge later, so a neighbour can take a valid
       wavelet with part of its data cleared, or a credit counter is reset
       while its partner is not.
     - Fixed. Both edges of each reset pass the two synchroniser flops, so
       no flop in the block has an asynchronous clear and every flop takes
       the reset on the same edge. The specification gives the 3-cycle
       minimum pulse and the outputs idle within 3 cycles of the fall.
     - ``review`` case SR-4: ``rst_n`` falling at each of eight stages of a
       wavelet's trip, at two phases of the clock, in 3-cycle pulses, and
       3-cycle ``ring_rst_n`` pulses; ``credits`` (3-cycle pulses in
       traffic)
   * - SR-5
     - medium
     - Tag 3 is routed to the ramp while handler 3 is still disabled. W1 is
       stored, fan-in 1 is written, W2 fires the task, and the core
       dequeues W1 in place of W2. Arming a handler left old operands in
       its queue.
     - Fixed. A fan-in write empties the handler's queue and wins over an
       arrival for it in the same cycle, and stores to a disabled handler
       are discarded.
     - ``review`` case SR-5: the sequence above, a disabled handler that
       is then armed, a fan-in write over a round and an early store, and
       a fan-in write inside a stream, where the count and the queue must
       agree
   * - SR-6
     - high
     - Routes that are loop-free tag by tag can still close a cycle of link
       dependencies between tiles. Four tiles with clockwise routes under
       load fill every buffer on the cycle and stop for good.
     - Rule for route-loading software in the integration notes: over all
       tags together, the dependencies from input links to the output
       links their tags use must be acyclic across the wafer. Routes in
       dimension order (X first, then Y, on every multicast branch) meet
       it.
     - ``make bench-mesh``: a 2 x 2 mesh of four blocks, where clockwise
       routes of three links hang as expected and all-to-all multicast in
       dimension order drains

The review run was first run on the RTL as it stood before the fixes. Cases
SR-2, SR-3 and SR-5 failed there, each on the fault above (a word of one
sender dequeued ahead of an older one, an injection credit granted while the
core was in reset, and W1 dequeued in place of W2). SR-1 passed, as
expected. SR-4 passed as well, because a simulation without delays applies
the asynchronous assertion to every flop on one edge, so the partial reset
cannot be shown there. The fix of SR-4 rests on the structure, with no
asynchronous clear left in the block, and the bench checks the new timing
of the reset. With the fixes, all five cases pass.

The case of SR-6 as first put, clockwise routes of two links (A-B-C, B-C-D,
C-D-A, D-A-B), does not hang this router: half of every buffer on the
cycle is bound for the local ramp, which always drains, and the round-robin
keeps those wavelets moving, so the mesh settles at a quarter of a wavelet
per cycle per tile and drains. Routes of three links around the same square
stop within about 20 cycles. The rule forbids both sets, and the mesh bench
checks that the two-link set is not reported as a deadlock.

Review of the recovery plan
===========================

Before the work of release 1.4, which takes back cells and power that
closure added, its plan was reviewed in the same way. Five faults were
found and fixed before the trials.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-1
     - high
     - Lowering the clock stage's 15 ps hold margin cuts its own count of
       hold buffers, but the buffers come back in the route stage's repair
       on global-route wires and in the ECO rounds. The trunk's slew
       correlation says nothing about hold.
     - The margin is set from paired FF hold slacks of the same endpoints
       at the clock stage, on global route and on extraction, and judged by
       the hold buffers counted through the ECO and the route stage's
       repair time.
     - ``probe-12`` (the paired slacks), ``trial-9`` and ``trial-10``, the
       account of ``signoff-20`` and ``signoff-21``
   * - RR-2
     - high
     - Chains ordered through sibling leaf cells: the interleaved trunk
       spreads siblings 10 to 30 um apart on purpose, so about 1,200 group
       changes become long hops on QN nets that also carry functional
       loads, slowing those paths or needing a buffer on each hop.
     - Each leaf cell's registers run consecutively and the groups are
       joined by location. Chain wire and hold buffers are compared with
       release 1.3 before the order is adopted, and the stitcher's rules
       stay.
     - ``trial-12`` (chain wire 28,113 to 24,497 um, setup after repair
       unchanged), ``trial-13``
   * - RR-3
     - medium
     - Slew buffers put in at placement on the route stage's estimate only
       move the same buffers earlier: the route stage's count falls and
       nothing is recovered, and an earlier calibrated estimate at
       placement overflowed global route.
     - Slew-repair cells are counted from placement through the ECO, and
       the 20% and 30% margins are set from a routed run's extraction.
     - ``account-1`` (by stage), ``probe-13`` (the margins stay),
       ``trial-11``
   * - RR-4
     - medium
     - RTL clock gates added after the hold and slew trials re-place every
       cell and rebuild the tree, so those trials must be repeated.
     - RTL gates, where the account calls for them, land first, and whole
       runs are kept for combined changes.
     - ``account-1``, ``trial-23`` to ``trial-25``; the clock-stage trials
       ran on release 1.3's netlist while the gates were proved, and the
       gated netlist was judged in ``signoff-21`` only
   * - RR-5
     - medium
     - A keep-out under every supply via stack column takes about 7% of the
       central strip's rows for markers that appear in one patch, and a
       clearing stage reduced to reporting lets the first marker fail
       routing.
     - The patch is traced first and blocked only where the trace points,
       and the clearing stage keeps clearing until a scratch route leaves
       no marker against a stack.
     - ``trial-22`` and the scratch routes of ``signoff-20`` and
       ``signoff-21``
