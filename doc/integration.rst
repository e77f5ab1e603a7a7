==================
Integration notes
==================

``rtt`` is placed once in every tile, beside the compute core, with its west
edge toward the core. It is a flat ASAP7 block of 106.866 x 190.62 um with
its own clock tree and power grid. The chip connects its links to the
neighbouring tiles, its west-edge ports to the core, its ring ports to the
next tile of the register ring, its two clocks and resets, and its supplies
on M9. The behaviour at every port is specified in the interface
specification.

Unless a figure names another run, it comes from the final database of run
``signoff-28``, the run of release 1.4, through the views that ``make
views`` wrote from it in run ``views-4`` and printed
in ``build/rtt/views/views.log``. Figures that rest on the typical-only SRAM
views are estimates, and are marked as such.

Pins
====

Every signal pin is a rectangle of 0.024 by 0.084 um at the die edge, its
long side across the edge, on M4 on the west and east edges and on M5 on the
north and south edges. Neighbouring pins are at least 0.096 um apart.
Positions below are the pin centres in um, measured along the edge from the
lower left corner of the die. Within an interface the bits are not in
order, and on the west edge the four core interfaces share one range.

West edge, M4:

=========================  =====  ==================
Interface                  Pins   y (um)
=========================  =====  ==================
dispatch                   64     2.124 to 27.756
injection                  44     2.892 to 27.180
dequeue                    45     14.700 to 28.044
re-arm                     7      15.660 to 26.892
``rst_n``, ``clk``         2      76.524, 79.404
west link                  86     80.556 to 88.716
=========================  =====  ==================

North edge, M5:

=============================  =====  ==================
Interface                      Pins   x (um)
=============================  =====  ==================
ring in                        65     17.772 to 24.108
``ring_rst_n``, ``ring_clk``   2      18.156, 24.972
north link                     86     39.468 to 68.940
ring out                       65     71.052 to 77.196
=============================  =====  ==================

East edge, M4:

=========================  =====  ==================
Interface                  Pins   y (um)
=========================  =====  ==================
east link                  86     80.556 to 88.716
=========================  =====  ==================

South edge, M5:

=========================  =====  ==================
Interface                  Pins   x (um)
=========================  =====  ==================
test                       36     2.124 to 33.036
south link                 86     37.932 to 68.940
=========================  =====  ==================

The supply pins are described under `Power`_.

Connections
===========

Tile to tile
------------

Each link connects to the opposite link of the neighbouring tile:

====================  ==================================
This tile             Neighbour
====================  ==================================
``<dir>_tx_valid``    ``<opposite>_rx_valid``
``<dir>_tx_data``     ``<opposite>_rx_data``
``<dir>_rx_credit``   ``<opposite>_tx_credit``
``<dir>_link_up``     ``<opposite>_peer_up``
====================  ==================================

The north and south links lie over and under the central strip, and the
east and west links at the router's height, so the link ranges of
neighbouring tiles face each other. The two ends of one signal are not at
the same position, though, because the pin placer orders each edge on its
own. In ``signoff-28`` an output and the input it drives on the neighbour are
up to 28.8 um apart along the edge between north and south (4.5 um on
average going north, 7.6 um going south), and up to 6.9 um between east and
west (about 2.8 um on average). The chip therefore needs a routing channel
between the tiles for these jogs. The west link passes the compute core on
its way to the next tile.

On a tile at the edge of the wafer, an unused link has ``<dir>_peer_up``,
``<dir>_rx_valid`` and ``<dir>_tx_credit`` tied to 0. That link then never
grants or uses credit. Software must not route a wavelet toward it, because
the wavelet would wait at the head of its buffer for ever and stop the input
it came from.

Core
----

The injection, dispatch, dequeue and re-arm ports connect to the core on the
west edge. The core drives ``core_inj_peer_up`` high while its injection
sender is out of reset, and the block's injection receiver then follows the
same credit rule as a mesh receiver, so the core can leave reset after the
block or reset alone. A core that resets alone loses the re-arms it owed for
tasks already issued, and those handlers stay locked. Software must then
write their fan-ins again over the ring, which re-arms them and empties
their queues. Outstanding dequeue responses are dropped when the block
resets. ``core_task_ready`` goes straight to the task register without a
flop, so the core should drive it from a flop.

Register ring
-------------

``ring_out_valid`` and ``ring_out_data`` of one tile drive ``ring_in_valid``
and ``ring_in_data`` of the next. Both ends are on the north edge, the input
over the west pair of bank stacks and the output over the east pair.
``ring_clk`` and ``ring_rst_n`` come from the chip to every tile.

Clocks
======

========  ==========  ==========  ===============================================
Clock     Frequency   Pin edge    Notes
========  ==========  ==========  ===============================================
clk       1.0 GHz     west        links, core interface, every table
ring_clk  100 MHz     north       register ring; asynchronous to ``clk``
========  ==========  ==========  ===============================================

The block's port budgets are 500 ps for the links, 350 ps for the core
ports and 5 ns for the ring ports, each measured from the mean clock arrival
at the block's registers. The Liberty models give the same boundary in the
form a chip-level timer uses: the clock tree latency from the clock pin, a
setup and hold check for every input and a clock-to-output delay for every
output.

Clock latency of run ``signoff-28``, from the clock pin to the register
clock pins, as the Liberty models carry it (no derate), with the derated
mean arrival that the port budgets count from:

==========  ======  ==========  ==========  ===================
Clock       Corner  Min (ps)    Max (ps)    Mean, derated (ps)
==========  ======  ==========  ==========  ===================
clk         SS      221.1 (e)   318.5       279.8
clk         TT      164.5 (e)   243.7       209.3
clk         FF      132.1 (e)   201.3       169.0
ring_clk    SS      81.0        99.0        86.5
ring_clk    TT      60.2        70.1        64.2
ring_clk    FF      48.3        54.7        51.5
==========  ======  ==========  ==========  ===================

(e) The shortest ``clk`` latency ends at a queue bank's clock pin: the SRAMs'
leaf buffers join the tree two levels above the registers' gates and leaf
buffers, so the macros are clocked early by design. It rests on the
typical-only SRAM view and is an estimate.

The slowest clock transition at SS is 53.7 ps, at the input of a
first-level trunk buffer, and 39.3 ps at a register's clock pin (27.5 ps at
TT, 22.0 ps at FF), all within the 60 ps limit.

Port timing
-----------

The checks and delays below are the worst of each interface in the Liberty
models of run ``signoff-28``. A negative setup means the data may arrive that
long after the clock edge reaches the block's clock pin, because the
capturing registers see the edge later. A hold means the data must stay
that long after the edge at the pin. Clock-to-output is counted from the
edge at the clock pin, at the func SDC's load (8 fF on link outputs, 4 fF on
the others). None of these paths starts or ends at a macro in any of the
three models, so none of them rests on the SRAM views.

Inputs, run ``signoff-28``:

=====================  =====  ========  ===========  ===========  ===========  ===========
Interface              Pins   Clock     Setup SS     Setup FF     Hold SS      Hold FF
=====================  =====  ========  ===========  ===========  ===========  ===========
north link             43     clk       8.8 ps       -12.1 ps     161.4 ps     103.0 ps
south link             43     clk       -86.0 ps     -64.0 ps     158.7 ps     106.9 ps
east link              43     clk       -84.6 ps     -60.8 ps     180.1 ps     117.6 ps
west link              43     clk       -98.4 ps     -71.8 ps     172.6 ps     111.6 ps
injection              42     clk       -98.6 ps     -70.2 ps     179.1 ps     114.2 ps
dispatch (ready)       1      clk       101.4 ps     47.0 ps      182.5 ps     114.4 ps
dequeue                7      clk       -96.8 ps     -74.8 ps     186.7 ps     114.1 ps
re-arm                 7      clk       -90.9 ps     -73.0 ps     186.4 ps     119.0 ps
ring in                65     ring_clk  17.8 ps      5.2 ps       31.5 ps      25.0 ps
=====================  =====  ========  ===========  ===========  ===========  ===========

Outputs, run ``signoff-28``:

=====================  =====  ========  ===================  ===================
Interface              Pins   Clock     Clock-to-output SS   Clock-to-output FF
=====================  =====  ========  ===================  ===================
north link             43     clk       535.0 to 649.4 ps    298.9 to 364.2 ps
south link             43     clk       421.7 to 532.3 ps    238.2 to 296.0 ps
east link              43     clk       411.7 to 586.6 ps    233.8 to 326.2 ps
west link              43     clk       454.8 to 548.7 ps    262.4 to 304.1 ps
injection              2      clk       483.1 to 490.5 ps    272.1 to 276.9 ps
dispatch               63     clk       391.4 to 544.8 ps    223.3 to 309.4 ps
dequeue                38     clk       399.0 to 623.2 ps    231.5 to 359.9 ps
ring out               65     ring_clk  245.0 to 304.7 ps    131.7 to 165.0 ps
=====================  =====  ========  ===================  ===================

As an example, take a north link output of this tile into the south link of
the tile above at SS. The output leaves at most 649.4 ps after the edge at
this tile's clock pin, and the neighbour takes it up to 86.0 ps after the
edge at its own pin. That leaves 1,000 - 649.4 + 86.0 = 436.6 ps for the
wire, the skew between the two tiles' clock pins, the chip's uncertainty and
its derates. For hold at FF, the same output changes no sooner than
298.9 ps, against a hold of 106.9 ps, so the two tiles' clock pins may
differ by up to 192.0 ps before hold is at risk, even with no wire delay.

The TT figures are in the views' log. The reset inputs have setup checks
only: ``rst_n`` -211.5 ps against ``clk``, and ``ring_rst_n`` 32.6 ps
against ``ring_clk`` and -89.9 ps against ``clk``, at SS. They come from
the one-period bounds of the constraints on these asynchronous wires. In
func mode ``scan_en`` and ``test_mode`` are held at 0 and have no checks.
The test ports are timed in the models (16 ``scan_in`` inputs at
-110.5 ps setup and 177.7 ps hold at SS), but only shift mode uses them.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a
two-flop synchroniser of its own clock on both edges, so both clocks must run
while either reset is asserted. A reset pulse must last at least 3 cycles of
its own clock, 3 ns for ``rst_n`` and 30 ns for ``ring_rst_n``. A shorter
pulse is either missed or seen whole, and a seen reset of one cycle can
leave a neighbour one credit ahead. ``test_mode`` must be 0 outside test,
because it bypasses the synchronisers.

At power-up both resets must be asserted together. The ``clk`` side of the
ring crossing is cleared only while both domains are in reset, so both
inputs must be low at the same time for at least 3 ``ring_clk`` cycles
(30 ns) with both clocks running. After that they may be released in either
order. Later, each reset may be asserted at any time, in any tile, on its
own. A tile that resets loses the wavelets it holds, and its neighbours
carry on without losing or gaining a credit.

After a fabric reset, the route, fan-in and priority tables are empty and
must be loaded again. The descriptor macros keep their contents through a
reset, but hold no defined value after power-up. Ring commands to the tile
go out busy until the end of the fabric reset has crossed into the ring
domain, within three ``ring_clk`` cycles, except a read whose data the read
buffer already holds, which goes out done with it.

Ring programming
================

The host addresses a tile by its position along the chain, and a hop count
of 0 reaches the first tile after the host. The hop field is 16 bits, so one
ring reaches at most 65,536 tiles, and a word takes two ``ring_clk`` cycles
per tile.

A host loads a tile in this order: routes (table 0), code entries and base
addresses (tables 3 and 4), priorities (table 2), then fan-ins (table 1),
because a fan-in write arms the handler. It then clears the error bits
(table 6). Every command that comes back busy is repeated, and a read takes
at least two passes, the first of which comes back busy. Fan-ins are written
only while nothing is in flight for that handler.

Route loading
=============

A wavelet keeps its place at the head of its input buffer until every copy
has left, and a link sends only when the neighbour's buffer has room. A head
that cannot leave therefore stops the wavelets behind it, and buffers that
wait on each other in a circle stop for good. Every route table on its own
can look correct while the tables together allow such a circle, so software
must check the routes of all tags of the wafer together before it loads them.

The rule is stated on the links. Link *i* depends on link *o* when some tag
arrives at a tile over *i* and the tile's route for that tag includes *o*.
Taken over all tags and all tiles together, these dependencies must have no
cycle. The ramp and the injection port are left out of the graph. The ramp
always drains, because a store into a full queue is discarded and never
stalled, and no link waits on the injection port.

Checking each tag for a loop of its own is not enough. Take a 2x2 mesh with
tiles A (north-west), B (north-east), C (south-east) and D (south-west), and
four tags sent clockwise over three links each: A-B-C-D, B-C-D-A, C-D-A-B and
D-A-B-C. No tag reaches a tile twice, yet the link from A to B depends on the
link from B to C, and so on around the square back to A. When every tile
injects its tag at full rate, the four clockwise buffers fill with wavelets
that must turn, and the mesh stops within a few tens of cycles. The same
square with routes of two links (A-B-C and so on) also breaks the rule. In
simulation it keeps moving at a quarter of a wavelet per cycle per tile,
because half of every buffer on the circle is bound for the ramp, but the
rule does not count on that.

Dimension-ordered routes meet the rule: every branch of a route goes along X
first and then along Y, and never turns back. A link in X then depends only
on links further along X in the same direction or on links in Y, and a link
in Y only on links further along Y in the same direction, so no cycle can
form. This holds for multicast too, because a multicast head is served branch
by branch. Each copy leaves when its own output has room, so the head waits
only on links of its own branches, which are already in the graph. For the
2x2 mesh, with each tile sending its tag to all four tiles, the routes are:

=====  ======  =====================  =====================  =====================  =====================
Tag    Source  Route at A             Route at B             Route at C             Route at D
=====  ======  =====================  =====================  =====================  =====================
0      A       ramp, east, south      ramp, south            ramp                   ramp
1      B       ramp, south            ramp, west, south      ramp                   ramp
2      C       ramp                   ramp                   ramp, west, north      ramp, north
3      D       ramp                   ramp                   ramp, north            ramp, east, north
=====  ======  =====================  =====================  =====================  =====================

``make bench-mesh`` runs both sets on four tiles. The clockwise routes of
three links stop, and every wavelet of the dimension-ordered set reaches all
four ramps and the mesh drains.

Power
=====

The block has one supply, VDD at 0.7 V nominal, and its ground VSS. Both
are pins on M9, as straps that run the full height of the block:

======  =======  ===========  ==========  =====================  ==================
Net     Straps   Width (um)   Pitch (um)  x of the first strap   y (um)
======  =======  ===========  ==========  =====================  ==================
VDD     10       1.6          10.8        5.48 to 7.08           1.071 to 189.549
VSS     10       1.6          10.8        2.28 to 3.88           1.071 to 189.549
======  =======  ===========  ==========  =====================  ==================

M8 and M9 carry power only, and the abstract blocks every layer over the
whole block, so no chip signal routes across it. Below M9 the grid has M8
and M7 straps at the same 10.8 um pitch, M6 and M5 straps at 5.4 um, M1 and
M2 rails on every row, and M5 straps every 2.16 um over the queue banks. The
descriptor macros in the band below the stacks reach the grid only through
the core's M5 straps.

The block's sign-off measures the static drop from its own M9 pins, fed
over their whole length, at the power of the workload run at TT. Its limit
is 2% per rail, 14 mV, so the block's share of the 2% budget is all of it.
The drop of the chip grid up to the straps adds to the block's own, so a
chip that holds 2% from its bumps to every cell must count both. A chip that
feeds each strap at a few points will also see drop along the M9 straps
themselves, which the block's figure does not include.

Run ``signoff-28``:

=======================  =====================================================
Figure                   Value
=======================  =====================================================
power, workload at TT    89.7 mW (75.8 mW in the macros), about 128 mA a rail
static drop, VDD         1.33% (9.3 mV), at the code descriptor macro
static drop, VSS         1.00% (7.0 mV), at the code descriptor macro
=======================  =====================================================

On VDD the block takes 1.33% of the 2%, which leaves 0.67% (4.7 mV) for the
chip grid up to the M9 straps under this measure. On VSS it takes 1.00%,
which leaves 1.00% (7.0 mV). The macros' power rests on their typical-only
views and on the figure that the sign-off adds for each (1.5 mW a bank,
0.5 mW a descriptor macro), so the power and the drop are estimates.

Test
====

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. The block has 16 scan chains on ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``) and one on ``ring_clk`` (``ring_scan_in`` to
``ring_scan_out``), with their pins on the south edge. The chain lengths come
from the scan report of the flow run. ``test_mode`` bypasses the reset
synchronisers, so the reset inputs control the flops directly during test,
at the next rising edge of their clocks, and the tester holds both at 1 while
it shifts.

Hand-off views
==============

``make views`` writes the views from the final database into
``build/rtt/views/``. Each Liberty model and each mode's SDC is written in an
OpenROAD session of its own. On the database of ``signoff-28`` (run
``views-4``) the views took about 5 minutes, one session after another at
two threads each.

=====================  ======================  ==================================================
View                   File                    Contents
=====================  ======================  ==================================================
GDS                    ``rtt.gds``             the final layout, with the standard cells merged;
                                               the fakeram macros are empty cells
abstract LEF           ``rtt.lef``             outline, 674 signal pins (334 on M4, 340 on M5),
                                               VDD and VSS on M9, every layer from M1 to M9 and
                                               the threshold-voltage layers blocked whole
Liberty                ``rtt_SS.lib``,         timing model of func mode, cell ``rtt``: 314
                       ``rtt_TT.lib``,         setup, 311 hold and 357 clock-to-output arcs,
                       ``rtt_FF.lib``          clock tree latency of both clocks, pin
                                               capacitances
netlist                ``rtt.v``               final netlist without taps and fillers
SPEF                   ``rtt_SS.spef``,        parasitics of the final database
                       ``rtt_TT.spef``,
                       ``rtt_FF.spef``
SDC                    ``rtt_func.sdc``,       each mode's constraints as the timer read them on
                       ``rtt_shift.sdc``       the final database
=====================  ======================  ==================================================

========  ==============  ==================================================
Corner    Conditions      Use
========  ==============  ==================================================
SS        0.63 V, 100 C   setup, and hold
TT        0.70 V, 25 C    power and IR drop
FF        0.77 V, 0 C     hold
========  ==============  ==================================================

The models are written from the func constraints without their port driver,
because ``write_timing_model`` would count the driving cell's delay into
every arc. The make rule derives those constraints from the func SDC when it
runs. The models carry no derate and no clock uncertainty, so the chip
applies its own grade to them. Every model is written with only its own
corner's libraries and parasitics loaded, because with several corners in
one session the fast model can take the slow clock-to-output. The kit has
one extraction model, so the three SPEF files are the same extraction.

Not checked
===========

- The models were not compared with flat timing of the block inside a chip,
  and no chip-level flow has read the abstract or the models yet.
- ``make views`` does not read the written SDCs back.
- Shift mode has no timing model. The shift SDC is delivered for block-level
  timing only.
- VDD and VSS appear in the Liberty models as input pins without arcs, while
  the netlist has no supply ports.
- The SRAM macros have no layout, so the GDS cannot be checked by DRC or LVS
  at the macros, and every SRAM timing and power figure is an estimate.
- The routes between neighbouring tiles, with the pin offsets given under
  `Tile to tile`_, were not tried.
- ASAP7 has no antenna rules and no current-density limits, so the abstract
  carries no antenna figures and electromigration was not judged.
