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
