=========================================
synth-1: first synthesis and HANDLERS
=========================================

The first synthesis of the whole RTL (commit ``c64ac95``, ``HANDLERS`` = 64,
Yosys with LVT cells and SLVT allowed, flops mapped to DFFHQN before the scan
swap) gave these figures, from ``build/rtt/reports/synth_stat.txt``::

    34169 1.08E+04 cells
     7103 2.07E+03   DFFHQNx1_ASAP7_75t_L
      372   97.628   ICGx1_ASAP7_75t_L
       16 5.85E+03   fakeram7_256x34
        2  150.494   fakeram7_64x28
    Chip area for module '\rtt': 10774.033640

That is 34,151 standard cells and 18 macros. The plan estimated about 50,000
cells. ``HANDLERS`` can be 32, 48 or 64, and the cell count falls with it,
because the counter table, the route table and the queue pointers are sized
by the handler count. 64 is therefore the value nearest 50,000, and it stays.

The estimate of the plan was high because the per-handler state is small:
about 20 flops for each handler, against the 7,103 flops of the whole block,
of which the five link buffers hold 2,125. Scan, the clock tree and timing
repair brought the placed count to about 38,700 cells (run ``cts-1``).

The scan swap that follows replaces every DFFHQN with SDFH. The four (later
six) flops of the reset synchronisers keep their asynchronous reset and are
not scan flops.
