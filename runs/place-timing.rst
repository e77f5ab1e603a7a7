==========================================
place-1 to place-4: timing at placement
==========================================

The trial netlist was placed at 1.0 GHz from the first run, with the grade's
derates, 30 ps of setup uncertainty and the port budgets of the
specification. Each run below used the RTL of its time, and the long paths
it showed went back into the RTL before the next one.

=======  ========  =========  =====================================================
Run      WNS (ps)  TNS (ps)   Worst paths
=======  ========  =========  =====================================================
place-1  -1,866    -206,699   not kept (the units were still being written)
place-2  -274      n/a        dispatch credit count into the ready select's
                              candidate registers
place-3  -40.7     -1,371     not kept
place-4  -3.7      -8.6       ``u_trigger.u_dequeue.held[0]`` into the bank enable
=======  ========  =========  =====================================================

The changes between them were all in the RTL:

- The switch computes both next values of every credit counter and lets the
  late grant select one (``ca43fbc``), and the crossbar became one AND-OR tree
  per output (``e875c03``).
- The ready select first registers the highest level that has a ready
  handler, then picks round-robin among the live ready bits of that level and
  clears the picked bit in the same cycle (``0bdeabc``). The nomination no
  longer waits for the dispatch credit count, which is registered.
- The re-arm forms its sum in one cycle and applies it in the next, so the
  64-way read of count and fan-in is not in series with the entry update
  (``0bdeabc``). The specification gives the re-arm two cycles.
- The dequeue request queue became a shift register, so the head request is
  a flop rather than a read through a pointer (``0bdeabc``).

place-4 is within the 5% of the period that the trial netlist allows (WNS no
worse than -50 ps), at 62% utilization of the 104 x 187 um core. Its worst
endpoints were the dequeue's bank enables; ``cts-1`` then met setup with the
built tree and timing repair (WNS 0, TNS 0, worst hold +14.5 ps at SS).

Not judged in these runs: slew on the link data outputs (four pins between 2
and 10 ps over the 120 ps limit at place-4, repaired at the clock tree stage),
and the bank clock pins, whose slew the tree of ``cts-1`` left at 235 ps
against 120 ps. The tree stage is still being worked on.
