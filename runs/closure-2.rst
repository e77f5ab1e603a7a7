=====================================================
closure-2: the misses of signoff-3
=====================================================

``signoff-3`` missed setup at func SS by 42.6 ps (51 endpoints), FF hold
by 0.63 ps (3 input registers) and the data slew limit on 39 pins at SS,
and the own trunk-layer check failed. This record traces each miss to its
cause, with the probes and trials that found it, and gives the closing
run's figures. The trials ran in the working tree between ``327811a`` and
``b095a14``; their rows in ``runs.rst`` are ``corr-1``, ``cts-13``,
``route-3``, ``repair-2``, ``swap-1`` to ``swap-4``, ``e4`` and ``place-6``.

The closing run, ``signoff-7``, is one ``make signoff`` from a clean
clone of ``dd71df8`` beside the lock, so ``lock`` was judged, in 97 minutes
at eight threads (six for routing). In the tool's words::

    SIGNOFF PASS rtt: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The own checks of Vt mix (2.5% SLVT), four-state reset simulation,
floorplan (16 checks) and scan shift (17 chains) pass; the trunk-layer
check fails, 412 of 493 trunk nets under 90% on M5 to M7, and stays in
``signoff/pending``. ``signoff-6``, on ``b095a14``, built the same
databases (``dd71df8`` changes only the bench): every figure of the flow's
logs and of the sign-off's timing, electrical and clock checks is the same
in both, and its one failure, a gate-level run of the credits test, is
described below.

==============================  ========================  ======================
Figure                          ``signoff-3``             ``signoff-7``
==============================  ========================  ======================
setup, func SS                  -42.6 ps, 51 endpoints    +10.6 ps
hold, FF                        -0.63 ps, 3 endpoints     +0.27 ps
data pins over 120 ps, SS       39 (worst 132.6 ps)       0 (worst 116.9 ps)
clock pins, worst slew at TT    59.6 ps                   32.7 ps
clock skew                      103.7 ps                  63.0 ps
mean clock arrival, SS          273 ps                    269 ps
port skew (limit 50 ps)         47.2 ps                   23.9 ps
trunk nets under 90%            412 of 568                412 of 493
router markers                  0                         0
static IR drop, VDD / VSS       1.33% / 1.00%             1.33% / 1.00%
power, workload at TT           88.3 mW                   88.5 mW
cells after routing             42,837                    42,253
SLVT share                      2.1%                      2.5%
==============================  ========================  ======================


The estimate against the extraction
===================================

The route stage repairs on the global router's estimate, while sign-off
times the extracted wires. Probe ``corr-1`` read ``signoff-3``'s final
database with sign-off's SPEF, and ``signoff-3``'s global-route database
(the same netlist) with the global router's estimate, and compared them net
by net and endpoint by endpoint at SS.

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

Slack of the 300 worst extracted setup endpoints, estimate minus
extraction (positive: the estimate is optimistic):

==========================  ========  ========  ========  ==================
Layer capacitance in the    median    10th      90th      worst endpoint
estimate                    (ps)      pct (ps)  pct (ps)  (ps, est. / ext.)
==========================  ========  ========  ========  ==================
kit's figures               +22.5     n/a       +54.4     +47.9 / -42.6
x 1.15                      -0.1      -23.8     +25.9     +8.8 / -42.6
x 1.30                      -18.6     -49.5     -1.9      -30.3 / -42.6
x 1.15, resistance x 1.3    -13.9     -45.3     +19.1     -13.0 / -42.6
==========================  ========  ========  ========  ==================

The capacitance of M2 to M7 is now scaled by 1.15 in the route stage, which
centres the estimate on the extraction. The worst path stays optimistic in
the estimate, mostly in its clocks: the launching register's clock arrived
10 ps later extracted than estimated. Hold agreed within 1 ps in the median
except on the inputs on ``clk``, 10 to 13 ps optimistic, since their
reference is the mean clock arrival; the flow now repairs them with a
12 ps margin on their minimum input delay, which sign-off reads at 0.

Setup
=====

``signoff-3``::

    fail setup/func/SS: -0.042568 ns (at least 0), u_trigger.u_table_port.config_index[1]$_DFF_P_/QN
         to u_trigger.u_table_port.register_value[5]$_SDFF_PN0_/

Two families made up the 51 endpoints:

- the ring's table read, ``config_index`` through the counter table's
  64-way read multiplexer, the table select and about 150 ps of repeated
  wire into ``register_value``: 17 stages, -42.6 ps, 3 endpoints;
- the dequeue unit's issue decision, ``request_handler`` through the 64-way
  empty and head compare into the enables of the head pointer gates and the
  banks' ``enable_q``: -22.1 ps, 44 endpoints, captured at the gates' clock
  pins, which come 57 ps before the launching register's.

The table read now takes two register stages (``268b203``): the units'
read ports are registered in the cycle after the command, and the select
feeds the answer register in the next. The read is taken in the same cycle
and ``cfg_done`` and ``cfg_rdata`` come in the same cycles, so the ports
behave as before (bench, coverage, mutants and equivalence in the closing
run). The dequeue paths are left to the calibrated route-stage repair and
the threshold stage.

Clock gates at their registers
==============================

Clock arrivals at SS in ``signoff-3`` (late, propagated):

==========================  =====  ========  ========  ========  ========
Sinks                       pins   5th pct   median    95th pct  max
==========================  =====  ========  ========  ========  ========
ungated registers on clk    2,877  263       279       343       371
gated registers             3,945  295       308       326       332
clock gate inputs           893    266       276       292       297
==========================  =====  ========  ========  ========  ========

The ungated tail above 320 ps is 215 registers behind 55 repeaters that
``repair_clock_nets`` put on gated wires of 40 to 75 um: the first gate of
each split, and every unsplit gate, stayed where the placer had put it, by
its enable logic, up to 70 um from its registers. Every gate now moves to
the middle of its registers before the tree is built (``687fc9e``). At the
clock stage of trial ``e4``: 7 long clock wires instead of 55, worst clock
pin 40.9 ps instead of 52.8 ps, 2,091 hold buffers instead of 3,963.

Trial ``cts-13`` let the tree builder place buffers every 40 um itself
(``-distance_between_buffers``): 58 long wires were still repeated after it,
and the setup skew at the clock stage was 158.1 ps against 158.3 ps, so it
was not kept.

The placer's last iterations
============================

With the new netlist, trial ``e4`` and the first start of the closing run
(``signoff-4``, the same figures at 8 threads) placed 34% more wire than
``signoff-3``: 541.9 mm against 400.5 mm after legalisation. The timing-driven
global placement had 405 mm at 15% overflow and 536 mm at the stop at 10%,
with the overflow still falling, so its divergence check never reverted.
1,657 nets then broke the slew limit in placement (282 in ``signoff-3``),
global routing took 400 s with 19 congested tiles (113 s and none), and the
gates split into 892 clones (521). The placement now stops at 15% overflow
(``b095a14``); trial ``place-6`` on the same floorplan: 405.6 mm, 143 nets
over the slew limit before repair, 192 repair buffers, legalisation moved
cells at most 14.5 um.

Threshold stage
===============

What the route stage leaves goes to a new stage between the route and the
final database (``3590807``, ``562ca17``). On the extracted parasitics it
swaps every LVT cell on a path short of a 5 ps setup margin, launching
register included and clock network excluded, and the LVT driver of every
net over its slew limit, to SLVT. A flavour swap changes only the implant,
so no wire moves, and the stage stops if anything else changed. On
``signoff-3``'s routed database:

==========================  ===========  ============  ==========  =======
Trial                       SS setup     FF hold       slews over  cells
                            (ps)         (ps)          the limit   swapped
==========================  ===========  ============  ==========  =======
before                      -42.6        -0.7          39          0
swap-1                      -14.3        -1.1          9           37
swap-2                      -11.5        -0.8          9           41
swap-3                      -24.6        -0.8          9           30
swap-4 (kept)               -7.5         -1.1          9           48
==========================  ===========  ============  ==========  =======

``swap-1`` looked cells up by their timing names, in which the brackets of
array names are not escaped as in the database, so every register and most
array cells were passed over. ``swap-2`` used the timer's own mapping and
then put every swapped cell that lay on a failing hold path back to LVT;
that took hold from -1.1 to -2.6 ps on the way and cost setup, since the
cells it put back were on the setup paths and slew drivers too. ``swap-3``
also left the registers alone. ``swap-4``, the stage as kept, swaps
registers too and puts nothing back. The 9 slews left there have SLVT
drivers already.

The repair stage (``make repair``), which also resizes and inserts cells
and routes their nets again, ran one round on the same database (trial
``repair-2``): 35 minutes, 30 of them in the detailed route of 241 nets,
ending at -45.4 ps setup, -4.7 ps hold and 12 slews. It stays as
``make repair``, out of the chain.

Hold
====

``signoff-3`` missed FF hold by 0.63 ps on three ``east_rx_data`` input
registers. The global-route estimate had read those paths 10 to 13 ps
better than the extraction, because an input's reference is the mean clock
arrival, which moves with the extracted clock wires. With the flow's 12 ps
input margin (``e5a3d30``):

==========================  ============  ============  ============
Run                         FF hold (ps)  SS hold (ps)  worst FF endpoint
==========================  ============  ============  ============
signoff-1                   -2.0          n/a           east_rx_data
signoff-3                   -0.63         +7.4          east_rx_data
signoff-6                   +0.27         +17.2         a scan input
==========================  ============  ============  ============

The worst FF hold path of ``signoff-6`` runs from
``g_rx[0].u_link_rx.in_data[14]`` into the scan input of a buffer entry of
another receiver, in both modes.

Data slews
==========

The calibrated estimate showed the route stage's slew repair 1,421 pins
over the limit where the kit's figures had shown 824 (``route-3``), so more
of the long wires got their buffers before the detailed route, and the
threshold stage swapped the drivers of the last ten nets.

==========================  ============  ============
Run                         pins over     worst (ps)
                            at SS
==========================  ============  ============
signoff-1                   152           175.7
signoff-3                   39            132.6
signoff-6                   0             116.9
==========================  ============  ============

Clock trunks
============

No new tree structure was tried in this round. With the gates at the
middle of their registers, the leaf nets that feed gates are shorter still,
0.4 to 6 um, and the detailed router keeps them in M2 to M4 whatever their
guides say: ``signoff-6`` has 493 trunk nets, 412 of them under 90% on M5
to M7 (``signoff-3``: 568 and 412). The miss stays in ``signoff/pending``
with the three structures of ``closure-1.rst``.

Gate-level simulation with random initial values
================================================

``signoff-6`` met every timing and electrical limit but failed one
gate-level run::

    fail final/test=credits: fails from seed2: BENCH FAIL credits: rtt granted credit to north
         while north_peer_up was 0

The bench's first cycle runs before any reset of the block, with every
peer up, and with random initial values the final netlist's credit and
link-up registers of the north receiver came up at 1 in that cycle. North's
peer model counted the pulse, and the credits test, which lowers north only
after that cycle, read the count from time zero. The final netlist of
``signoff-3`` fails the same way with seed 9; the synthesised netlists and
the RTL pass, since their random values fall differently. The test now
starts north's credit record where it lowers north (``dd71df8``). On
``signoff-6``'s final netlist all twelve tests pass with the initial values
all ones and with seeds 1, 2, 3, 4 and 9 (72 runs). A copy of that netlist
with ``peer_up_q`` taken out of north's credit term fails the credits test
from 52 ns on, through the peer model's check of a credit pulse with
``peer_up`` low two cycles before. The test's own line, "granted credit to
north while north_peer_up was 0", counts only the credits that north's
model takes while it is up, so it cannot fire while north is down, and the
run above ends on the peer model's twelve errors before it is reached: the
guard is the peer model's check, and the test's line is a listed weakness
(README).
