=====================================================
closure-5: cells and power recovered
=====================================================

Release 1.3 (``33adef2``, run ``signoff-19``) signs off with every target
met. This record follows the recovery of what closure added to it without
function: hold buffers, slew buffers, gate clones and clock power. The outline, the
limits, the block's function and the tree's structure (interleaved trunk,
gates and leaf buffers as peers, trunk routed first) stay. Its rows in
``runs.rst`` are ``account-1``, ``probe-12`` and ``probe-13``, ``trial-9`` to
``trial-33``, ``eco-6`` to ``eco-9``, ``views-3`` and ``views-4``,
``account-2`` and ``account-3`` and the whole runs named below.

The account of release 1.3
==========================

``make account`` (``flow/lib/account.tcl`` and ``account.py``) reads every
stage database of a build, names each cell by the stage in which it first
appears and by the name that the resizer or the flow gave it, traces each
hold buffer chain to its endpoints and startpoint, and splits the power at
TT on the sign-off's workload activity by group. On ``signoff-19``
(``account-1``, ``runs/account-19.txt``) its power total is 89.515 mW
against the sign-off's 89.536, and its clock network 8.921 mW equals the
sign-off's.

==================================  ==========  ============
Added by                            Cells       Area (um2)
==================================  ==========  ============
timing-driven global placement      7,940       702.3
port buffers                        658         48.6
placement slew repair               192         17.4
clock trunk, leaf and port buffers  765         165.4
gate clones                         549         161.2
clock-stage hold repair             7,531       549.1
clock-stage slew repair             219         32.2
route-stage slew repair             1,437       145.8
route-stage hold repair             605         44.1
route-stage setup repair            218         19.6
ECO slew and hold repair            93          8.5
==================================  ==========  ============

Two figures of the release records were wrong. The stage logs' count of
hold buffers (RSZ-0032, 3,173 at the clock stage, none printed at the route
stage) falls well short of the buffers in the databases: the clock stage
added 7,531, the route stage 605 and the ECO 63, 8,199 in all (598 um2), not
3,266. And the 45,157 cells of the README are the final stage's cell count
without the 7,144 registers; with them the block has 52,301 standard cells,
223,108 with taps, endcaps and fill.

The hold buffers serve scan shifts above all:

===========================================  ======  =======  =========
Path                                         Chains  Buffers  Endpoints
===========================================  ======  =======  =========
scan shift under one leaf cell               511     782      511
scan shift between leaf cells                3,455   5,407    3,667
functional, register to register             428     522      1,779
from ports, SRAM pins and the rest           820     1,488    2,478
===========================================  ======  =======  =========

Slew repair put in 9,818 buffers (902 um2), 7,940 of them in the
timing-driven global placement, which keeps the repairs of its two
timing-driven passes. Of the 89.5 mW at TT, the macros take 75.7 (25.0 of
it the limits file's fixed figure), the clock network 8.92 (port buffer and trunk 6.24, its first level alone 4.39,
leaf buffers 2.26, gates 0.42), the registers' clock pins 3.49 and all the
logic, hold and repair buffers together 1.10. The 2,984 registers that no
gate covers draw 3.42 mW at their clock pins, and 1,751 of them (2.10 mW)
change their input in under 1% of the workload's cycles. The largest group
of those is the counter table's state (``count``, ``count_is_one``,
``lock`` and ``ready``, 704 registers, 672 of them quiet, 0.83 mW).

Clock gates in the RTL
======================

The account calls for gates where quiet registers share an enable. The
counter table's state registers do: each handler entry's ``count``,
``count_is_one``, ``lock`` and ``ready`` load only on a fan-in write, a
re-arm, a decrement, a nomination of the handler, or reset. Each of the 64
entries now clocks these 11 registers through an ``rtt_clock_gate`` of its
own (``u_state_gate``, test enable ``scan_en``), whose enable is exactly
that set of events, so that every register loads the value it loaded before.
The banks' ``data_q`` and ``address_q`` load every cycle and have no enable
to gate by, so they stay as they are.

``make check-gate-hold`` (``checks/gate_hold.tcl``) proves on the RTL with
Yosys's SAT solver that, for each entry, every register under the gate holds
its value whenever the enable is low. It refuses a copy whose enable lacks
the nomination (64 of 64 entries change with the gate off) and passes the
design (704 registers). With the gates (commit ``ac80a52``) it runs in CI
and among the own checks of ``make signoff``.

On the gated RTL (``trial-23``), the sign-off's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` pass as on release 1.3, with the
same mutant verdicts (30 of 30, one proved equivalent; control 20 of 20),
and ``check-reset-sim`` passes on the synthesised netlist. No mutant fell in
the new gate in the default draw or in two further draws; the draw of seed 3
leaves 9 survivors, the same 9 as release 1.3's RTL on that seed. The
netlist has 35,083 cells against 34,958, with 436 gates against 372.

Its first global placement diverged at the density of 0.62 (GPL-0305) at
three and four threads, where release 1.3's netlist converges. It converged
at 0.61 (``trial-24``) and 0.63 (``trial-25``), and the flow now uses 0.61,
the lower of the two, since the density was lowered in the first place to
spread logic into the channels.

The order of the work differs from the plan's review (RR-4): the hold, scan
and clock trials below ran on release 1.3's netlist while the gates were
being proved, and the gated netlist was judged only in a whole run.

The clock stage's hold margin
=============================

The clock stage repaired hold to 15 ps, a figure chosen when the route stage
read the trunk slower than the clock stage did. ``probe-12``
(``scripts/hold_slacks.tcl``, ``scripts/pair_stats.py``) timed the FF hold
slack of every register data pin of ``signoff-19`` three ways, each on the
stage's own parasitics: the clock stage's database on its placement
estimate, the route stage's on its global route with the trunk estimate,
and the routed database on its extraction. For the 6,769 pins within 25 ps
at the clock stage:

============================  ======  =======  =======  =======
Later view minus clock stage  Median  5%       1%       Least
============================  ======  =======  =======  =======
global route                  +0.7    -0.8     -2.6     -13.9
extraction, route stage       +0.4    -4.4     -8.8     -15.8
extraction, final database    +0.4    -3.9     -8.0     -15.9
============================  ======  =======  =======  =======

Figures in ps. Global routing now reads hold as the clock stage does, and
the route stage repairs to 8 ps on it. The clock stage therefore needs only
the route stage's 8 ps and the 2.6 ps that global routing can take off for
one pin in a hundred: 10 ps. Below 8 ps the route stage would repair most of
its endpoints again.

On ``signoff-19``'s placement the clock stage put in 7,531 hold buffers at
15 ps, 5,042 at 10 ps (``trial-9``) and 3,600 at 6 ps (``trial-10``). In
``trial-9`` the route stage then found 1,296 hold endpoints (618 in
``signoff-19``) and added 1,310 buffers in a repair of 744 s (605 in 654 s),
so that 6,352 buffers stood after the route stage against 8,136.

Scan order by leaf cell
=======================

Of the 7,127 shifts of ``signoff-19``'s chains, 5,134 ran between two leaf
cells, which the interleaved trunk deals to different branches, and they
carried 5,407 of the hold buffers. The chains are now stitched again in the
clock stage, once the tree is built (``flow/lib/scan_restitch.tcl``): the
``clk`` flops are cut into 16 strips of equal count by their leaf cells'
middles, the leaf cells of a strip are snaked by their middles, and the
flops of each leaf cell follow one another in the shortest of four snakes.
A leaf cell that straddles two strips is split there. Balance (432 to 433
flops), the ports, the ``ring_clk`` chain and the rule that no chain ends on
a synchroniser's first stage stay, and the chain table is written again for
the scan check.

On ``signoff-19``'s placement at the clock stage (``trial-12``) the shifts
between leaf cells fell from 5,134 to 1,230, the hold endpoints from 5,024
to 3,868 and the hold buffers from 7,531 to 5,413. The chain wire at the
placed positions fell from 28,113 to 24,497 um, and setup after the clock
stage's repair stayed at +10.2 ps, with 375 endpoints to repair against
345. Before repair no shift under one leaf cell misses hold (the least
slack is +12.7 ps), but 1,777 of them were within the 15 ps margin and got
buffers for that alone. With the 10 ps margin as well (``trial-13``) the
clock stage put in 2,655 buffers and the route stage 615 more, 3,270 in
all after the route stage against 8,136; the route stage found 609 hold
endpoints and took 715 s. The shift simulation passes on ``trial-12``'s
clock-stage database and refuses its broken copy.

Slew repair margins
===================

``probe-13`` (``scripts/data_slews.tcl``) read the SS transition of every
data input pin of ``signoff-19`` on the placement estimate, on the route
stage's global route and on extraction, and compared the pins that kept
their net:

=================================  =====  ======  ======  =====  ==========
Pins from 80 ps                    Pins   Median  99%     99.9%  Most
=================================  =====  ======  ======  =====  ==========
extraction over global route       2,250  0.971   1.240   1.362  1.570
final extraction over placement    1,024  0.811   1.144   1.261  1.317
=================================  =====  ======  ======  =====  ==========

The route stage repairs to 70% of the 120 ps limit. For the repaired pins to
stay within the limit once extracted at the 99.9% ratio it needs 27%, so
its 30% stays, and the ECO takes the few beyond (30 buffers in
``signoff-19``). The placement's 20% is the 21% that the 99.9% ratio asks
for, and stays too.

The placement's repair is not where the slew buffers come from. Of the
9,818, 7,940 are put in by the timing-driven global placement, whose two
timing-driven passes run ``repair_design`` and keep its buffers. With the
passes' repairs not kept (``-keep_resize_below_overflow 0``, ``trial-11``),
the placement's own repair found 3,214 nets over the limit and put in
15,051 buffers, so the kept repairs stay.

Clock power
===========

Most of the clock power is the trunk, and the trunk's size follows the
number of leaf cells, four to a first-level net. Gates were cloned wherever
their registers spread over more than 10 um, which gave 549 clones of 372
gates, and the leaf buffers were split by the same rule, so ``signoff-19``
had 1,254 leaf cells under 432 trunk buffers. ``scripts/clock_power.tcl``
reads a clock-stage database at TT on its placement estimate with the
sign-off's activity of ``signoff-19`` and gives the clock network's power by
group; on ``signoff-19``'s clock-stage database it reads 9.17 mW, against
the 8.92 mW of its final database. ``checks/clock_slew.tcl`` read each
trial's clock-stage database on a written placement estimate, where
``signoff-19``'s slowest clock-network input is 49.7 ps (52.2 ps once
extracted).

==========  =====  ============  ======  ====  =====  ========  =========  =====
Trial       Split  Regions       Clones  Leaf  Trunk  Clock mW  Slowest    Hold
                                         buf.  buf.             input ps   buf.
==========  =====  ============  ======  ====  =====  ========  =========  =====
signoff-19  10     128, 64, 16   549     333   432    9.17      49.7       7,531
trial-13    10     128, 64, 16   549     333   432    9.17      49.7       2,655
trial-14    20     128, 64, 16   209     187   267    7.19      59.7 (a)   2,423
trial-15    15     128, 64, 16   305     222   318    8.02      54.2 (a)   2,613
trial-16    20     64, 64, 16    209     187   275    6.90      52.3 (a)   2,556
trial-18    20     64, 64, 16    209     187   275    6.88      62.0       2,532
trial-19    20     64, 40, 10    209     187   275    6.59      48.8       2,349
==========  =====  ============  ======  ====  =====  ========  =========  =====

Split is the span in um over which a gate's or leaf buffer's registers are
split, regions are the first three trunk levels' region sizes in sinks. All
trials from ``trial-13`` on have the new scan order and the 10 ps hold
margin. (a) is the flow's report of register and gate clock pins only.
``trial-17`` (gates also split above 32 registers) and ``trial-20``
(regions of 64, 32 and 8) came out as ``trial-16`` and ``trial-19``.

With the split at 20 um the leaf cells fall to about 750 and the trunk to
275 buffers, but the regions, counted in sinks, then cover more area: in
``trial-14`` a first-level net of four gates ran over 72 um and their clock
pins reached 59.7 ps. Regions of 64, 40 and 10 sinks cover about the area
that 128, 64 and 16 did. The gates had also been sized by count alone
(``ICGx3`` up to 6 registers, ``ICGx4`` up to 16), and an ``ICGx4`` with 11
link registers over 40 um put them at 52.3 ps (``trial-16``); gates and
leaf buffers are now sized by an estimate of their load, 0.6 fF for each
register and 0.24 fF for each micron of their registers' half perimeter,
with the limits at the load of 6 and 16 registers over 20 um (``trial-18``
with the regions of ``trial-16``, whose third-level nets reached 121 um and
a trunk input 62.0 ps). ``trial-19`` is the tree of ``signoff-20``: 6.59 mW
on the clock stage's estimate against 9.17, and the slowest clock input at
48.8 ps against 49.7.

Release 1.2's tree drew 7.90 mW. The smaller trunk has fewer and longer
nets, and the trunk check (90% of each trunk net's wire on M5 to M7) and
the clock transitions are judged only in the whole runs.

The markers beside the supply stacks
====================================

``signoff-19``'s scratch route left 22 markers, 11 of them M3 spacing
markers against the M2-to-M5 supply stacks under the M5 stripes at x =
50.03 and 55.43 um (``scripts/stack_markers.tcl`` lists them with the pins
and cells beside each). Each is a signal wire on the first M3 track east of
a stack's landing: the landing is 90 nm wide and off the 36 nm track grid,
so that track lies 15 nm from it where the rule asks 18 nm. Every stack
column of the die has this geometry, and only one patch fails, x = 49.5 to
56.2 um and y = 75.5 to 102.5 um. The marker nets are all the counter
table's read multiplexer (OA222 and OA33 trees fed by ``fan_in_value``,
driven by placement buffers of fanout 8 to 11); none has a clock, gate or
hold buffer pin. The patch carries 12.5 global-route guides a tile on M3
against 9.1 over the die, and 48 um of signal M3 in a 1.6 x 2 um box
against 36 um in the die's densest cell window, so it is wire-bound. The
clock stage adds to it: its cell area is 60.8% after placement, 67.7% after
the clock stage (31 more gates, 8 trunk buffers and 28 hold buffers) and
71.0% after the route stage, and the trunk, routed first, runs M5 columns
beside both stripes.

``trial-22`` kept the gates, clones, leaf and trunk buffers that would land
in the patch at its nearer edge, on ``signoff-19``'s placement. Its scratch
route left 4 markers, 3 of them against a stack, but the gates piled up
west of the patch (60.9 to 70.8% cell area there) and global routing left 20
data pins over 120 ps (7 before), the worst at 176.1 ps, so the change was
not adopted. The new tree of ``signoff-20`` brings 19 gates, 9 trunk
buffers and 17 hold buffers into the patch (65.4% after the clock stage,
68.6% after the route stage), and its scratch route left 16 markers, 7 of
them against a stack in the same patch on the same nets. The clearing stage
(``make clear``) therefore still clears, and the cause, the read
multiplexer's wiring, stays open.

Whole runs
==========

Each is one ``make signoff`` from a clean clone beside the locked limits.

``signoff-20`` (``a825460``, eight threads) has the new scan order, the
10 ps hold margin and the tree of ``trial-19``. Its clock stage repeated
``trial-19``, and the route stage found 812 hold endpoints on global route
(the repair took 783 s). The trunks-alone route, from 731 markers, was at 89
after four iterations and 88 after ten, but two of the later passes worked
on stubborn tiles and took the stage to 33 GB and 27 minutes (16 minutes in
``signoff-19``). The scratch route left 16 markers, 7 against a supply stack
in the patch above, and the threshold stage read SS setup +14.8 ps, FF hold
-5.4 ps (TNS -8.4 ps) and 22 data slews over the limit. The ECO could not
route its repair in the patch:

=====  ==========  ======  ========  ======  ===========================
Round  Time (s)    Setup   FF hold   Slews   Markers over the route's 16
=====  ==========  ======  ========  ======  ===========================
0      n/a         +14.8   -5.4      22      0
1      3,498       +16.0   +4.2      2       42
2      2,163       +15.6   +3.3      0       43
=====  ==========  ======  ========  ======  ===========================

Round 1 started its detailed route of 108 nets from 2,839 markers and ended
at 58, all in the patch (30 M2 end-of-line keep-outs, 13 M3 spacing against
the stacks, 4 shorts), and a net rerouted round them reached 231.5 ps. With
the markers counted as misses, no round beat round 0, which the stage kept,
so the run went to sign-off with the hold misses and slews of the threshold
stage.

``signoff-21`` (``784d982``, seven threads) adds the counter table's entry
gates, the density of 0.61 and four trunks-alone iterations. The clock stage
put in 1,975 hold buffers under a trunk of 316 buffers (221, 56, 24, 8, 4, 2
and 1 by level), and the scratch route left no marker in 1,806 s. The
threshold stage read SS setup +8.2 ps and FF hold -10.1 ps (TNS -10.6 ps).
The ECO's first round stopped the router with DRT-1231 on a scan enable pin
(``u_trigger.u_arrival.word[32]``), routed that net again from scratch as
the stage does, and left 298 markers, most of them in the central strip at
x = 40 to 60 um and a third of them on three nets (FF hold +3.9 ps); the
second round left as many, so the stage kept round 0. The
clearing stage, with no marker to clear, then stopped on a top-level
``return`` (fixed in ``3dd282d``), and ``make signoff`` ended before the
sign-off. Of the own checks that could run, the trunk check failed on the
routed database, two first-level nets at 89.3 and 89.6% (324 trunk nets),
and the Vt, floorplan, scan and gate-hold checks passed.

``signoff-20`` itself stopped in the same clearing stage, on its other
top-level ``return``: the route there left 18 markers against the ECO's 16,
so the stage kept the ECO's database and then stopped. Neither run reached
the sign-off. Their routed databases after the threshold stage show what
the changes recover (``scripts/clock_power.tcl`` and a count of the
databases' cells; power at TT on the route stage's extraction with
``signoff-19``'s activity, which fits ``signoff-20``'s RTL but not the gated
RTL of ``signoff-21``):

=================================  ==========  ==========  ==========
Threshold-stage database           signoff-19  signoff-20  signoff-21
=================================  ==========  ==========  ==========
standard cells                     52,208      46,893      46,408
  without the registers            45,064      39,749      39,264
cell area (um2)                    7,134.8     6,648.5     6,617.7
hold buffers                       8,136       3,105       2,555
clock gates with clones            921         581         683
trunk buffers                      432         275         322
clock network at TT (mW)           8.92        6.42        n/a
slowest clock input at SS (ps)     n/a         52.5        50.6
SS setup (ps)                      +6.0        +14.8       +8.2
FF hold (ps)                       -3.4        -5.4        -10.1
data slews over 120 ps             0           22          1
scratch-route markers (at stacks)  22 (11)     16 (7)      0
=================================  ==========  ==========  ==========

The new tree keeps the trunk check (277 trunk nets, lowest 90.8% on
``signoff-20``'s routed database), but its slowest clock input, a dispatch
entry's registers under one gate, is 52.5 ps at SS against release 1.3's
52.2 ps, so it would not keep that margin as it stands. ``signoff-21``'s
gated netlist keeps the clock inputs (50.6 ps) and routes without a marker,
but two of its first-level trunk nets fall under 90%.

The patch's route
=================

``signoff-22`` did not reach the sign-off. Its scratch route was chaotic in
the counter table's patch: the router's marker count stood at 131 at its
17th value, 404 at the 18th and 91 at the 21st, the last that the stage's
setting of 20 iterations gives (``trial-28`` below repeats it value for
value). ``signoff-19``'s flow stood at 46 at the 17th value and 22 at the
end. The runs and trials that follow trace why, each on a copy.

``signoff-23`` (``be6831c``, a clean clone, twelve threads) repeated
``signoff-22``'s flow to its scratch route, whose first three values, 22,925,
7,928 and 7,406 markers, equal those of ``signoff-22`` at eight threads. The
router's result does not depend on the thread count, so a run repeats at
any; the run was stopped there.

The patch is no fuller than in ``signoff-19``. ``scripts/patch_density.tcl``
reads the cell area and the global-route guides per tile by layer in the
patch (x = 49.5 to 56.2 um, y = 75.5 to 102.5 um) and in windows of its
width west and east of it. On the route stage's databases the patch holds
71.0% cell area and 14.94 M3 guides a tile in ``signoff-19``, and 70.5% and
14.94 in ``signoff-22``. The worse route is not a denser patch but a
different placement of the same wires, to which the router is sensitive.

Two trials tried to give the patch room at placement:

- ``trial-26`` put a partial placement blockage of 50% over the patch. The
  detailed placer then left no cell in it and pushed its cells aside: 72.7%
  cell area west of it and 73.6% east, against 57.6% and 65.8% in
  ``signoff-19``. The wires still cross the patch from both sides, so it
  was rejected at placement.
- ``trial-27`` ran the global placement routability-driven as well as
  timing-driven. The patch fell to 52.7% cell area at placement (60.8%), and
  ``scripts/guide_hotspots.tcl``, which reads the M2 to M4 guide density on
  2.16 um windows over the die, put the hottest window after the clock stage
  at 44.0 against 48.9 (the 10th at 40.6 against 44.1, the 50th at 36.9
  against 39.0). But the wire length grew from 408.1 to 447.2 mm, the
  placement's slew repair put in 391 buffers (192), and the route stage,
  after 1,662 s of repair (739 s) and 2,055 slew buffers (1,689), still read
  SS setup at -31.4 ps where ``signoff-22`` read 0.0. It was rejected on
  setup.

``signoff-24`` (``e5973cb``, a clean clone, eight threads) is ``main`` with
``trial-22``'s keep-out of the clock cells from the patch. The clock stage
moved 43 cells out of it, but the scratch route stood at 121 markers at the
15th value and at 102 from the 16th to the 18th, where ``trial-22`` on
``signoff-19``'s placement had reached 31 and then 12; it was stopped.

``trial-28`` ran ``signoff-22``'s scratch route again on its own database
with 30 iterations in place of 20, at four threads. The values were 22,925
at the first, 131 and 404 at the 17th and 18th, then 245, 147, 91 (the 21st,
where a setting of 20 stops), 59, 47, 47, 33, 33, 33, 15, 14, 14 and 13 at the
31st, in 5,332 s. The router works its way out of the chaotic iterations if
it is given them. The 13 markers left are all in the patch: 7 M3 spacing
markers against the supply stacks at x = 50.13, 55.42 and 55.62 um, and 6
between signal wires (2 M2 shorts and 4 end-of-line markers on ``_02944_``
and ``net17114``). The scratch route now runs up to 40 iterations
(``12ff687``); the router stops early once it leaves no marker, so a route
that converges costs no more.

``signoff-25`` (``12ff687``, a clean clone, ten threads) replayed
``trial-28``'s scratch route (47 markers at the 23rd value) and was ended
there by a restart of the machine, with every run on it. ``eco-6``, the ECO
stage with 40 router iterations on ``signoff-20``'s threshold database at
five threads, had repeated the first 21 values of ``signoff-20``'s first
round (2,839 to 58) when it was ended the same way. Neither has a result.
``signoff-26`` is ``signoff-25`` again, one uninterrupted ``make signoff``
of ``12ff687`` from a clean clone at twelve threads. Its stages repeated
``signoff-22``'s to the scratch route, which repeated ``trial-28``'s values
and went on: 13 at the 31st, 9 at the 37th and 6 at the 41st, the last, in
4,163 s. The 6 markers are all in the patch: three M2 shorts between signal
nets, and three M3 markers against the supply stacks, a short at x = 50.13 um and
spacing at 55.43 and 55.62 um. The threshold stage read SS setup +6.0 ps, FF hold -3.4 ps (TNS
-17.7 ps) and 5 data slews over the limit. The ECO's first round put in 24
slew and 33 hold buffers, five of them in the patch, and routed 123 nets
again, 9 of them the nets of the scratch route's markers. Its detailed route
went from 4,338 markers to 465 at the 17th value, to 2,455 at the 18th and
ended at 489 after 6,464 s; 460 of them lie in the patch and the rest
within 5.1 um of it. On that round's extraction SS setup read -13.5 ps and FF
hold -22.4 ps, and the run was stopped in the second round, which would have
routed the nets of all 489 markers again.

Two trials of that first round on copies of ``signoff-26``'s threshold
database, at four threads, separate the causes:

- ``eco-7`` left the scratch route's marker nets alone and routed only the
  114 nets of the new cells: 4,437 markers at the first value and 407 at
  the 16th, no faster than ``signoff-26``. Rerouting the 9 marker nets is
  not what upsets the patch.
- ``eco-8`` routed all 123 nets, as the flow does, but kept the new cells
  out of the patch with a placement blockage during the round's
  legalisation: 1,926, 616, 458, 151, 92, 89, 89, 8, 6, 6 and 6 at the 11th
  value, where it was stopped. The new cells in the patch are what upsets
  its route. The ECO stage now keeps them out.

``trial-29`` gave the patch more of its M2 to M4 tracks in the global route
instead: a region adjustment of 0.6 there, against 0.3 over the die. On
``signoff-26``'s clock-stage database ``scripts/patch_density.tcl`` read the
patch's guides per tile at 13.6 on M2, 14.9 on M3 and 7.6 on M4 without it,
and 9.2, 9.3 and 7.0 with it, while M5 there rose from 9.9 to 12.3 and the
window west of the patch stayed at 12.9 and 14.5. From that clock-stage
database the route stage then ran with the adjustment at eight threads. Its
repair on global route took 1,339 s (713 s) and put in 2,130 slew buffers
(1,689), and the scratch route reached no marker at its 10th value, in
1,361 s against 4,163. But the extraction of that route read SS setup -2.6
ps and 195 data slews over the limit (7 in ``signoff-26``), up to 391 ps,
and 32 of the 128 slowest pins lie west of the patch at x = 40 to 49.5 um:
the wires that left the patch crowd its west side, and some of their routes
run long. The threshold stage left SS setup at +1.9 ps, FF hold at -7.8 ps
(TNS -59.3 ps) and 143 slews.

The rest of ``trial-29``'s chain ran on its own copy with the ECO's new
keep-out, stage by stage as ``make signoff`` runs them, at eight threads.
The ECO's first round put in 88 cells, sized 26 drivers up and routed 254
nets again without a marker in 664 s; the second routed 51 nets, again
without a marker, and the third had nothing it could change. The final
stage read SS setup +6.4 ps and FF hold +4.1 ps, with 41,009 cells other
than the registers (45,157 in release 1.3) and 21 data pins still over the
limit, the worst 286 ps on the net west of the patch that the threshold
stage had left at 291 ps. The ECO sizes drivers and buffers on placement
estimates, which do not see a long route's wire, so these stay. The
sign-off ended ``SIGNOFF FAIL rtt (not signed off): 27 passed; failed:
electrical``, the electrical check on 21 slews at SS (12 to 17 at TT and
FF), with cell area 6,889.6 um2 against 7,143.3 and power 89.57 mW against
89.54. Of the own checks, the trunk check failed on one first-level net at
89.6%, and the clock-network check passed at 52.8 ps, over release 1.3's
52.2 ps. The adjustment clears the patch's route but sends its wires the
long way round, so it is not adopted as it stands.

``eco-9`` is ``main``'s ECO stage with the keep-out (``a31efa1``) on a copy
of ``signoff-26``'s threshold database at six threads, which is what a
whole run of ``a31efa1`` gives, since its stages up to the ECO are those of
``signoff-26``. Its first round repeated ``eco-8`` and went on to 1 marker
at the 14th value, the M3 short against the VDD stack at x = 50.13 um that
the clearing stage exists for, in 1,944 s. On its extraction SS setup read
+5.1 ps, FF hold +3.9 ps and one slew over the limit.
Its second round put in 4 cells
and left the same marker, with SS setup +5.1 ps, FF hold +4.0 ps and no
slew, in 1,009 s. The clearing stage routed ``net19218`` again with the
stack's landing blocked and left no marker (632 s), and the final stage read
SS setup +5.1 ps, FF hold +4.0 ps, 40,591 cells other than the registers
and the slowest clock-network input at 50.6 ps. The sign-off on that copy
ended ``SIGNOFF PASS rtt: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with setup +5.09 ps, hold +4.03 ps, cell
area 6,809.0 um2 (7,143.3 in release 1.3) and power 89.48 mW (89.54). Of
the own checks, the Vt mix (2.3% SLVT), the trunk check (434 of 434, lowest
90.4%), the clock transitions (50.6 ps) and the reset simulation passed.
The floorplan check failed on its utilization item only because the copy
lacked the synthesis report. The scan check did not run: its make target
began to rebuild the copy's stages from the global route, and was stopped. This chain is not one uninterrupted run, so it is no release.

What limits it
==============

The cells and power come back at the clock stage: hold buffers to 38% of
release 1.3's with the scan order and the margin, and the clock network to
72% with the split at 20 um. What stopped a release was the route of the
counter table's patch. Release 1.3's tree with only the scan order and the
10 ps margin (``signoff-22``) placed the patch so that its router needs up
to 40 iterations, and any ECO cell legalised into the patch upset its route
again (``signoff-26``). With the scratch route's 40 iterations and the ECO's
keep-out, ``eco-9``'s chain from ``signoff-26``'s threshold database signs
off with setup +5.09 ps, FF hold +4.03 ps, the slowest clock input at 50.6
ps, 40,591 cells against 45,157 and 6,809.0 um2 of cell area against
7,143.3; power is 89.48 mW against 89.54, since the tree is release 1.3's.
The smaller tree of ``signoff-20`` and the counter table's gates wait on
the same patch.

The queue-state mend in one whole run
=====================================

The RTL of ``main`` changed at ``e6a14ec``: the queue state of table 7 is
now the difference of the tail and head pointers at their own width. With 48
or 64 handlers the old size cast widened both 7-bit pointers to 8 bits
before the subtraction, so a tail that had wrapped and a head that had not
read 128 too many. The locked testbench's ``errors`` run takes handler 9's
pointers across the wrap and reads table 7. On ``f54ff8f`` (the RTL before
the mend) it failed, "table 7 entry 9 reads 000009e, expected 000001e"
(``bench-1``). On ``e6a14ec``, ``signoff run --only
lock,design,bench,coverage,mutants`` passed all five (``function-1``:
bench 16 of 16, 100% of lines and 99.5% of branches, 30 of 30 and 20 of 20
mutants).

``signoff-27`` is one uninterrupted ``make signoff FLOW_THREADS=12
ROUTE_THREADS=12`` of ``e6a14ec`` from a clean checkout beside the locked
limits. It took 1 hour 51 minutes (``runs/signoff-27.txt``):

- Synthesis gave 34,720 cells (34,940 in release 1.3) and the clock stage
  449 trunk nets (434).
- The scratch route reached 0 markers at its 22nd value, in 2,699 s.
- The threshold stage read SS setup +20.9 ps, FF hold -3.8 ps on one
  endpoint and 10 slews over the limit.
- The ECO's first round put in 30 cells and routed clean in 673 s, with SS
  setup +21.4 ps, FF hold +4.1 ps and no slew over the limit. No second
  round was needed, and the clearing stage had no marker to clear.

The sign-off ended ``SIGNOFF PASS rtt: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its ``errors`` run passed on the
RTL and on both netlists (gatesim 24 of 24). Against release 1.3
(``signoff-19``):

- setup +21.45 ps (+4.94)
- FF hold +4.07 ps (+4.04)
- 39,744 cells other than the 7,143 registers (45,157), 3,223 of them hold
  buffers (8,199, ``account-2``, ``runs/account-27.txt``)
- cell area 6,751.2 um2 (7,143.3)
- power 89.65 mW (89.54), of it 9.12 mW in the clock network (8.92)
- 503,776 um of wire (523,524)
- the slowest clock-network input at SS 53.5 ps (52.2)

Five of the six own checks passed: Vt mix (1.9% SLVT), clock transitions,
reset simulation, floorplan and scan shift. The trunk check failed.
448 of its 449 trunk nets are at 90% or more on M5 to M7, but
``clock_trunk_net_clk_1_97`` has 85.7% of its 20.6 um there
(``runs/trunk_layers_signoff-27.rpt``). The net has the same figure on every
stage database from the trunk route (``5_trunks.odb``) to the final one. The
trunk route made it, and no later stage touched it.

The net runs from the trunk buffer ``clock_trunk_clk_1_97`` (``BUFx12f`` at
x 66.53, y 17.01 um) to four clock gates. Of its 2.09 um of M3, 1.83 um lie
at the driver. From the pin at x 66.86 um the route runs M3 0.95 um north
and 0.88 um south before it reaches M5. A VDD and VSS pair of M5 straps, with
their M2 to M5 via stacks every 0.27 um, stands 0.43 um west of the pin. It
is not known why the router climbed there through M3 and not at the pin.

Three trials on copies of ``signoff-27``'s ``5_grt.odb``, at twelve threads,
routed such nets again after the trunk route. Each net lost its wire and was
routed again with M2 to M4 of its pin tiles blocked, except for a window
around each pin:

- ``trial-30``: nets under 91%, a window of 0.3 um, 23 pieces. 85.7% became
  85.7%, ``clock_trunk_net_clk_1_34`` fell from 90.3% to 88.6%, and the
  trunk route's markers rose from 150 to 300 (526 s).
- ``trial-31``: nets under 90%, a window of 0.2 um, pieces of 0.27 um kept
  0.1 um clear of other trunk wires, 42 pieces. The net stayed at 85.7%, and
  the markers were 300 (495 s).

- ``trial-32``: nets under 90%, with M2 to M4 also blocked in the other
  nets' open pin tiles within two tiles of the net's own (the tiles are
  0.57 um), in pieces of a third of a tile kept 0.05 um clear of other trunk
  wires, 986 pieces. The net stayed at 85.7% (503 s).

In all three the second route drew the failing net's wire exactly as the
first did. It also counted every M2 to M4 marker of the first route twice
(150 to 300, the same kinds and layers doubled). So the second
``detailed_route`` call in one session did not start from the database
alone, and a route of such nets again needs a session of its own. None of
the trials was adopted, and none is committed.

``trial-33`` ran that route in a session of its own, after the trunk route.
It read a copy of ``signoff-27``'s ``5_trunks.odb``, held the other nets
back, and blocked M2 to M4 as in the trunk route and, as in ``trial-32``,
in the other nets' open tiles around the net (23 tiles, 492 pieces). It
then routed the net again for 10 iterations while the other trunk nets kept
their wires (312 s at twelve threads). ``clock_trunk_net_clk_1_97`` went
from 85.7% to 95.9%. The router moved 17 other trunk nets while it cleared
markers, by -0.6 to +2.9 points each. The lowest share is now 90.3%
(``clock_trunk_net_clk_1_34``, unchanged), and the trunk check passes on
that database. The route's last markers went from 150 to 179 (M2 39 shorts
and 38 spacing, M3 31 and 41, M4 10 and 18, 2 end-of-line), all on the
layers that the blockages cover. This pass is the route stage's
``5_trunks_again`` step from commit ``688560a``
(``flow/lib/route_trunks_again.tcl``). It runs only when a net is under the
limit.

Release 1.4
===========

``signoff-28`` is one uninterrupted ``make signoff FLOW_THREADS=12
ROUTE_THREADS=12`` of ``688560a`` from a clean checkout beside the locked
limits. It took 1 hour 57 minutes (``runs/signoff-28.txt``):

- Its stages up to the trunk route repeated ``signoff-27``'s.
- The second trunk pass repeated ``trial-33``: ``clock_trunk_net_clk_1_97``
  went from 85.7% to 95.9%, 18 trunk nets changed in all, and the lowest
  share is 90.3%.
- The scratch route reached 0 markers at its 23rd value, in 2,208 s.
- The threshold stage read SS setup +16.7 ps, FF hold -4.3 ps on one
  endpoint and 10 slews over the limit.
- One ECO round of 34 cells routed clean in 1,311 s, with SS setup
  +18.4 ps, FF hold +3.9 ps and no slew over the limit. The clearing stage
  had no marker to clear.

The sign-off ended ``SIGNOFF PASS rtt: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and all six own checks passed.
The trunk check found 449 of 449 nets at 90% or more, lowest 90.3%. Against
release 1.3 (``signoff-19``):

- setup +18.44 ps (+4.94)
- FF hold +3.91 ps (+4.04)
- 39,748 cells other than the 7,143 registers (45,157), 3,223 of them
  hold buffers (8,199, ``account-3``, ``runs/account-28.txt``)
- cell area 6,751.9 um2 (7,143.3)
- power 89.66 mW (89.54), of it 9.12 mW in the clock network (8.92)
- the slowest clock-network input at SS 53.7 ps (52.2)

Release 1.4 is ``688560a``, and ``signoff-28`` is its release run. The
hand-off views come from ``make views`` on its final database
(``views-4``). The smaller tree of ``signoff-20`` is commit ``e047366``, and
the counter table's gates with ``check-gate-hold`` are commit ``ac80a52``.
Neither is on ``main``, so the clock power is not recovered.
