=====================================================
closure-4: the interleaved trunk, closed
=====================================================

``closure-3.rst`` left the fourth tree structure (``95f9bb3``, run
``signoff-10``) meeting the trunk target on all 211 trunk nets but failing
the sign-off on FF hold (-11.8 ps, 65 endpoints) and four data slews, with
24 clock-network inputs over 60 ps at SS (worst 92.8 ps). This record keeps
that structure (interleaved levels, leaf buffers as peers of the gates, the
trunk routed first) and follows the five items that stood against it: the
wire model of the trunk, a load-bounded first level, FF hold, the data
slews and the clock limit at SS. Its rows in ``runs.rst`` are ``corr-2``,
``probe-2``, ``trial-3`` to ``trial-8``, ``eco-1`` to ``eco-3``,
``probe-3`` to ``probe-10`` and the whole runs named below.

All figures at SS are at 0.63 V and 100 C with the grade's derates. Probe
scripts that read databases, as in ``closure-3.rst``, are not committed;
what they read and how is said where their figures appear.

The clock limit at SS
=====================

``signoff-10``'s flow reported 24 of 8,625 clock-network inputs over 60 ps
at SS, while the sign-off's electrical check named only four data pins. The
SDC sets the limit (``set_max_transition -clock_path 60`` on ``clk`` and
``ring_clk``, in the effective SDC that the sign-off writes), and the
sign-off's own timer, on its own extraction of ``signoff-10``'s final
database, gives the slowest gate clock pin 92.8 ps, as the flow did. Read
back in a session of the same timer with the sign-off's effective SDC
(``probe-2``), its slew check lists the same four data pins and no clock
pin; with the clock-path limit lowered to 30 ps it still lists none. The
sign-off's clock check holds only the registers' clock pins, at the typical
corner (32.7 ps in ``signoff-10``). So the command does not hold the clock
network to the SDC's clock-path limit at SS.

``signoff/pending`` therefore has a row ``clock_slew_ss`` whose reason
starts with ``tool:``, and an own check stands in within ``make signoff``:
``make check-clock-slew`` (``checks/clock_slew.tcl``) times the final
database at SS alone on its extracted parasitics and walks every input of
the clock network from the two clock ports, through the trunk buffers and
the gates, to the registers' and SRAMs' clock pins; every one must be at
most the grade's 60 ps. Its bad input is a copy of the final database with
the first buffer below the ``clk`` port made a ``BUFx2``, read with the same
parasitics. On ``signoff-7``'s database it passes (9,461 inputs, slowest
48.0 ps, the figure of ``views-1``) and refuses the bad copy (67.8 ps at
the root's input); on ``signoff-10``'s it fails with 24 inputs over,
slowest 92.8 ps.

The tool row was tried again with ``signoff`` 1.6d (``probe-4``): on a copy
of ``signoff-13``'s final database with the ``clk`` port buffer made a
``BUFx2``, whose load, the root buffer's input, the own check reads at
72.5 ps at SS, ``signoff run --only electrical`` listed one pin over its
limit, the data pin ``_37642_/A1`` at 130.3 ps, and no clock pin. The row
stays.

The wire model of the trunk
===========================

``corr-2`` timed ``signoff-10``'s final database three ways at SS, the
sign-off's extraction, the clock stage's placement estimate (``set_wire_rc
-clock`` on M5, with the kit's via resistances), and the placement estimate
with the clock wire's resistance and capacitance scaled. Over the 20
slowest trunk-net inputs, the estimate read 0.64 of the extracted slew
(0.45 to 0.95), and over the first-level sinks its arrivals were 11.8 ps
early on average with a standard deviation of 9.2 ps, so that the clock
stage sized the tree and repaired hold on a skew that was not there.

Where the 40 ps came from, on ``clock_trunk_net_clk_1_159`` (one
``BUFx16f``, eight gates):

- Layer resistance is not it. The extraction's resistance per micron
  matches the kit's figures: the root net, 146 um on M5 and 11 um on M6
  with five pins, extracts at 3.36 kOhm, 19.6 Ohm/um on M5 against the
  kit's 19.3 once the via stacks are taken off.
- The route is. The net has 102.9 um of wire (55.3 um on M5, 46.3 um on
  M6) against a placement estimate that builds a Steiner tree from the
  driver. Its guides were a spanning tree of the pin tiles by Prim, which
  reached the far gates through their neighbours: the far gate is 2.02 kOhm
  from the driver along the wire (2.34 kOhm in the whole net), and the net
  carries 17.7 fF of wire besides eight clock-gate pins.
- A uniform scale cannot stand in for that: with the clock wire's
  resistance and capacitance both 1.4 times the kit's, the 20 slowest
  inputs read 0.69 of the extracted slew (0.55 to 0.98) while the mean
  arrival went 10 ps late; at 1.6 times, 0.79 (0.62 to 1.18) and 34 ps
  late.

The trunk was therefore changed so that its nets are short and their
route follows the estimate's shape, and the model was measured again on a
clock-only trial route of each tree: the clock stage's database, routed
globally with the route stage's settings, then its trunk nets detailed-
routed alone with the route stage's trunk pass (M2 to M4 blocked outside
their pin tiles), extracted with the kit's rules and timed at SS. The
guides now grow from the driver's tile, each tile joining where its
distance plus half its path back to the driver is least (Prim and
Dijkstra), so far pins hang off short paths. On ``trial-5`` the clock
stage's estimate reads the 20 slowest trunk inputs at 1.02 of the
extracted slew (0.90 to 1.16), and the first-level sinks' arrivals with a
standard deviation of 3.8 ps about a mean 25 ps late.

A trial's trunk has no neighbouring wires, which the final database adds.
``corr-3`` measured what they add: ``signoff-10``'s final database
extracted twice, once as routed and once with every wire but the trunk's
removed, gave its 40 slowest trunk inputs 1.35 times the slew with every
net (1.23 to 1.92; 1.20 on average over the inputs above 30 ps). The clock
stage and the route stage therefore estimate the trunk on M5 with the
kit's resistance and 1.35 times its capacitance (``flow/rtt/clock_wire.tcl``,
from ``42970a7``), and the trial figures below are of the trunk alone: the
whole runs' extraction judges the model with its neighbours.

The route stage had its own model: the global router takes a net into a
clock gate for a leaf net and routes it among the signals on M2 to M7, and
the trunk guides come only after the repair. On ``trial-3``'s clock
database its estimate read the first-level sinks 53 ps late with a standard
deviation of 10.5 ps, and their slews 1.39 times slow. The route stage now
writes the clock stage's estimate of the trunk nets before it scales the
signal layers' capacitance, and reads it over every global-route estimate
(``clock_trunk_parasitics`` in ``flow/lib/clock_guides.tcl``), so both
stages time the trunk alike. On the same clock database, with the repair
not yet run, this moved FF hold from -16.7 ps (total -682 ps) to -14.2 ps
(total -201 ps).

Load-bounded first level
========================

Trials of the tree, each one clock stage on ``signoff-10``'s placement
followed by the clock-only trial route above. Clock-input slews are the
slowest trunk-net input at SS on the trial's extraction; the model is the
clock stage's estimate over the 20 slowest; the arrival figures are the
clock stage's estimate at the ``clk`` registers (mean, and the 1st and
99th percentiles about it); hold buffers are the clock stage's.

==============  ==================================  ========  ===========  ====================  ======  =========
Run             Tree                                Trunk     Slowest      Model, 20 slowest     Mean    Hold
                                                    nets      input (ps)   (estimate/extracted)  (ps)    buffers
==============  ==================================  ========  ===========  ====================  ======  =========
``signoff-10``  nets of 8, 8, 4, 8, regions of 128  211       92.8 final   0.64 (0.45-0.95)      271     1,815
``trial-3``     nets of 4, 8, 4, 4, 2; regions 64   408       33.4         1.05 (0.99-1.19)      311     7,203
``trial-4``     nets of 4 to the fourth level;      442       32.2         1.01 (0.92-1.17)      298     4,432
                regions 128, 24, 8
``trial-5``     as ``trial-4``, upper buffers at    442       32.4         1.02 (0.90-1.16)      302     7,313
                their parts
``trial-6``     regions 128, 64, 16                 436       45.4         1.08 (0.95-1.43)      311     2,972
``trial-7``     as ``trial-6``, upper buffers 3/4   --        not read     not read              not     3,174
                of the way to their parts; trunk                                                   read
                estimate with coupling
==============  ==================================  ========  ===========  ====================  ======  =========

Trunk shares of the trial routes, with the trunk check's table:

==============  =====  ======  ======  ======  ======  ======  =================================
Route           Nets   < 80%   80-90%  90-95%  95-99%  >= 99%  Failing nets
==============  =====  ======  ======  ======  ======  ======  =================================
``signoff-10``  211    0       0       5       182     24      none
``trial-3``     408    2       10      56      294     46      two of no length, 10 of 8 to 34 um
``trial-4``     442    1       8       31      310     92      second- and third-level, 6 to 28 um
``trial-5``     442    0       8       25      321     88      seven second-level, 16 to 26 um
``trial-6``     436    0       0       9       327     100     none (lowest 91.4%)
``trial-7``     --     --      --      --      --      --      not read: routed (144 markers), then the machine stopped
==============  =====  ======  ======  ======  ======  ======  =================================

- First level. Nets of four from regions of 64 leaf cells (``trial-3``)
  brought the slowest input from 92.8 to 33.4 ps, but left first-level nets
  of 8 to 22 um; every trunk pin keeps about 0.3 to 0.5 um of pin access on
  M2 to M4, so such nets fall under 90%. Regions of 128 (``trial-4``) keep
  the first-level nets long enough (one of 304 under 90%, at 89.5%) with
  the slowest input at 32.2 ps, a third of ``signoff-10``'s.
- Top. ``signoff-10``'s root net joined the four quarters of the die with
  158 um of wire and gave their buffers 82.8 ps at SS; the last levels now
  join pairs, and the slowest input above the third level is 30.8 ps. The
  SDC's port driver, a ``BUFx4``, drove the 59 um from the west pin to the
  root (63.8 ps at the root's input); a ``BUFx16f`` port buffer 12 um inside
  the edge now drives it (under 20 ps in the trials). A region of one
  sink no longer gets a buffer of its own (``trial-3``'s two nets of no
  length).
- Upper levels. Second- and third-level nets of four from regions of 24 and
  8 were 6 to 28 um long, with about 3 um each of pin access on M2 to M4:
  placing their buffers at their parts rather than halfway (``trial-5``)
  lengthened the third level but left seven second-level nets under 90%,
  because the first-level buffers of a region stand within its middle
  15 um. ``trial-6`` deals the second level from regions of 64 and the third
  from 16, so that each net spans two first-level regions.
- Double-width trunk wires were not needed: the slowest trunk input of the
  trials is about half the limit on single-width wires.

Gates are sized by their register count as before; with every gate's clock
input now under 35 ps in the trials, gates of neighbouring registers see
nearly the same input slew.

FF hold at its cause
====================

The misses of ``signoff-8`` and ``signoff-10`` were scan shifts across gates
whose own clock inputs were slow (a gate at 92.8 ps input slew switches in
57 ps against about 30 ps), and a hold repair on a trunk model 40 ps kind.
Both causes are gone in the trials above (no gate input over 35 ps, and the
clock and route stages time the trunk as extracted). What is left after the
route stage is repaired on the extracted wires in the chain to the GDS:
``make eco`` (``flow/lib/repair.tcl`` with ``REPAIR_STAGE=eco``) takes the
threshold stage's database and its extraction, inserts hold buffers and
repairs slews only, legalises only the new and resized cells, routes again
the nets that changed, extracts afresh, and goes on for up to two rounds
while it gains; a round may leave no router marker that the route stage did
not, and the final stage reads its database.

``eco-1`` is that stage on ``signoff-10``'s threshold database, five
threads: its first round added 118 hold buffers and rerouted 264 nets (1,215
s), taking FF hold from -11.8 to +2.1 ps and setup from +16.0 to +16.1 ps,
but the nets that the hold buffers split were routed again partly on M3 and
M4 (one 80 um net with 56.6 um on M3), and 17 pins went over 120 ps. Its
second round resized and buffered those (6 cells, 20 nets, 1,349 s) to none
over, FF hold +2.2 ps, no router marker. Each round's detailed route takes
about 18 minutes however few nets change, most of it in pin access and the
first two passes over the whole die.

Data slews
==========

``signoff-10``'s four pins over 120 ps are on one net, ``net17436``: a
placement-stage repair buffer (``place17760``, ``BUFx2``, already SLVT from
the threshold stage) at (61.6, 116.6) um drives a scan input beside it and
two ``OA222`` inputs 35 and 46 um up the central strip. The route took 105
um (M5 34.1, M7 31.9, M6 28.8, M4 9.1, M3 1.3) for a farthest pin 47 um
away, a detour that the global-route estimate of the route stage's repair
did not see. ``signoff-8``'s 27 pins are on eight nets of the same kind,
seven of them driven by placement-stage repair buffers (``BUFx2`` to
``BUFx5``) and one by an ``AND2x6``, each routed 1.3 to 3.3 times the
distance to its farthest pin (``net15220``: 204.7 um of wire for a pin
62.7 um away). The cause is the detailed router's detours, which appear only
on the routed wires, so they are repaired there: the ECO stage's slew repair
on the extracted parasitics (in ``eco-1``, ``net17436``'s driver was resized
in the first round, and the 17 pins that the round's own reroutes made slow
were fixed in the second).

In ``signoff-13`` the ECO stage's first round repaired 13 nets over the
limit, and one pin stayed over: ``_37642_/A1`` at 130.3 ps at SS in the
sign-off, on ``net19198``, again a placement-stage repair buffer
(``place19522``, ``BUFx3``, SLVT) at (45.3, 154.4) um that drives an
``AND5x1`` beside it and an ``AO222x2`` 47.5 um down the central strip. The
second round found it still over and made no edit, so the slew repair on
the extracted wires does not reach every such net; a buffer at the far
load, or the placement repair's buffers kept off nets that cross the
strip, is the next step.

Whole runs
==========

``signoff-11`` (``89985b4``) was stopped in its detailed route once
``trial-5`` had shown seven trunk nets under 90%. ``signoff-12``
(``509ac3d``, six threads) and ``signoff-13`` (``42970a7``, eight threads
up to the clock stage and six from the route stage on, the makefile's
``ROUTE_THREADS``) were started side by side on clean clones beside the locked limits.
Both trunk passes met the target on the trunk alone (lowest 91.4% and
90.4%), and ``signoff-13``'s trunk, extracted alone from its trunk-pass
database, had its slowest input at 45.4 ps, the figure of ``trial-6``: the
upper buffers three quarters of the way to their parts did not shorten the
far paths of the longest second-level nets. ``signoff-12`` was therefore
stopped in its detailed route, and ``signoff-13`` went on alone.

``signoff-13`` stage by stage:

- Clock stage: 3,174 hold buffers; the slowest clock-network input on the
  clock stage's estimate 49.7 ps (a first-level buffer's input on the
  second-level net ``clock_trunk_net_clk_2_76``).
- Route stage: global route without overflow; the repair on the
  global-route estimate took 31 minutes (1,635 buffers on 866 nets for the
  slew limit, then setup and hold), and the stage 60 minutes. The trunk
  pass left all 436 trunk nets at 90% or more (lowest 90.4%). The detailed
  route of every other net took 126 minutes at six threads, from 23,149
  markers after its first pass to 24 after its 20th, within the 50 that
  the stage leaves to the ECO stage.
- On the routed wires, extracted (``5_route.spef``): 8,850 clock-network
  inputs at SS, the slowest 51.7 ps (``clock_trunk_clk_1_272/A`` on
  ``clock_trunk_net_clk_2_76``, 95 um of wire to four sinks, the farthest
  59 um from its ``BUFx16f``), none over 60 ps. With every net routed the
  20 slowest trunk inputs are 1.27 times as slow as on the trunk alone; the
  clock stage's estimate with the coupling of ``clock_wire.tcl`` reads them
  at 0.91 of the extracted slew (0.77 to 1.09), against 0.64 in
  ``signoff-10``, and the registers' and SRAMs' clock arrivals 5.2 ps late
  on average with a standard deviation of 7.9 ps (``signoff-10``: 11.8 ps
  early, 9.2 ps).
- The trunk check on the routed database fails on one net of 436:
  ``clock_trunk_net_ring_clk_3_0``, ``ring_clk``'s third-level net, three
  pins in 9.6 um, at 87.3% (M5 7.25 um, M6 1.15, M4 1.04, M3 0.18). The
  trunk pass had left it at 91.8% (M6 1.73, M4 0.62): the detailed route of
  the other nets rerouted about half a micron of it beside a pin from M6 to
  M4. ``ring_clk_2_1``, the next shortest (10.9 um), kept 91.9%.
- ECO stage: before it, setup +7.0 ps, FF hold -7.3 ps (total -28.5 ps)
  and 3 data pins over 120 ps, on the threshold stage's extraction. Its
  first round inserted 12 buffers on 13 nets over the slew limit and 35
  hold buffers, and routed 144 nets again: that detailed route took 77
  minutes, from 883 markers after its first pass to none, and left setup
  +6.7 ps, FF hold +2.1 ps and one data pin over 120 ps. Its second round
  found nothing to edit and was routing five nets at router-window edges
  again when the run was cut, at 4 hours 52 minutes: a round that gains
  nothing is not kept, so the stage would have written the first round's
  database. The final stage, the GDS, the sign-off and the own checks were
  then run by hand in the same clone from that database.
- Sign-off, in 33 minutes::

      SIGNOFF FAIL rtt (not signed off): 27 passed; failed: electrical;
          not applicable: frozen, antenna, rebuilt, levels, faults, record
      fail slew/func/SS: 1 pins over; worst _37642_/A1 0.1303 ns (at most 0.12)
      fail slew/shift/SS: 1 pins over; worst _37642_/A1 0.1303 ns (at most 0.12)

  Slack passes in both modes at every corner (setup +6.7 ps, FF hold
  +2.1 ps, SS hold +20.2 ps), and so do the clocks, routing (no router
  marker), DRC, IR drop (1.33%) and the lock. Of the own checks, Vt mix (SLVT 2.2%), clock transitions at SS
  (8,850 inputs, slowest 51.7 ps), four-state reset simulation, floorplan
  and scan shift pass, and the trunk check fails on the one net above.
  Excerpts are in ``runs/signoff-13.txt``.

==============================  ==================  ==================  ==================
Figure                          ``signoff-7``       ``signoff-10``      ``signoff-13``
==============================  ==================  ==================  ==================
setup, func SS                  +10.6 ps            +16.0 ps            +6.7 ps
hold, FF                        +0.27 ps            -11.8 ps (65)       +2.1 ps
hold, SS                        +17.2 ps            +14.2 ps            +20.2 ps
data pins over 120 ps, SS       0                   4 (worst 137.9 ps)  1 (130.3 ps)
register clock pins, TT         32.7 ps             32.7 ps             33.2 ps
clock network inputs, SS        48.0 ps (views)     92.8 ps (flow)      51.7 ps (own check)
clock skew                      63.0 ps             75.5 ps             58.9 ps
mean clock arrival, SS          269 ps              262 ps              301 ps
port skew (limit 50 ps)         23.9 ps             32.0 ps             26.9 ps
clock power, workload at TT     7.90 mW             7.02 mW             8.98 mW
power, workload at TT           88.5 mW             n/a                 89.6 mW
trunk nets under 90%            412 of 493          0 of 211            1 of 436
router markers                  0                   0                   0
cells after routing             42,253              45,299              45,297
clock stage hold buffers        n/a                 1,815               3,174
ECO rounds kept                 none                none                1
==============================  ==================  ==================  ==================

Against ``signoff-10`` the closure removed the slow gate clock pins (92.8
to 51.7 ps) and the FF hold miss (-11.8 to +2.1 ps, with the skew 75.5 to
58.9 ps), kept the port skew within the limit, and left three data pins
fewer over the limit; it cost 9.3 ps of setup against ``signoff-10`` and
3.9 ps against ``signoff-7``, 32 ps of mean latency (the pairs at the top
add a level), and the clock power that ``signoff-10`` had saved (more
levels and leaf buffers, 8.98 against 7.90 mW). The sign-off's worst
setup path in ``signoff-13`` runs from the ring table port's
``config_index[4]`` to the ``fan_in_value[2]`` register; this record does
not trace it further.

Short trunk nets, a stubborn slew and the router (``signoff-14``)
==================================================================

``signoff-13`` left two misses: ``ring_clk``'s third-level net (87.3% on
M5 to M7) and one data pin at 130.3 ps at SS. Commit ``c6c59f1`` changes
the closure's flow at each cause:

- Trunk nets with too little wire per pin. The trunk layers' share of a
  net falls with its wire per pin, since every pin is reached by about
  half a micron on M2 to M4. In ``signoff-13`` the only trunk nets under
  4 um per pin, counted as the distances from the buffer to its sinks over
  the net's pins, were ``ring_clk``'s second-level net ``ring_clk_2_1``
  and its third-level net ``ring_clk_3_0`` (3.3 um per pin each); every
  ``clk`` net had 5.0 um or more. A region whose nets would have less than
  4 um per pin is now dealt to fewer nets. In ``trial-8`` (the clock stage
  of ``c6c59f1`` on ``signoff-13``'s placement) the ``clk`` tree is
  unchanged level by level (304, 80, 26, 8, 4, 2 and 1 buffers), and
  ``ring_clk``'s five first-level buffers share one net of 5.6 um per pin,
  driven from the port: two levels where there were three.
- The slow data net. OpenROAD's timer on ``signoff-13``'s final database
  and extraction reads ``_37642_/A1`` at 130.3 ps at SS, as the sign-off
  does; the ECO stage's ``repair_design`` found it over the limit in both
  rounds and made no edit, since it judges a net by the estimate of its
  placement, on which the 52 um from the ``BUFx3`` to the ``AO222x2`` is
  within the limit. On the extracted wires a ``BUFx4f`` gives 117.5 ps, a
  ``BUFx6f`` 106.0 ps and a ``BUFx12f`` 96.5 ps. The ECO stage now sizes
  up the driver of any load still over the limit after ``repair_design``,
  in steps of drive within its function and threshold voltage, to the
  first that brings its slowest load under 110 ps. ``probe-6`` ran that
  step alone on ``signoff-13``'s first ECO round: one driver of 53,358
  nets, ``place19522`` to ``BUFx6f``, 106.0 ps, in 9 seconds.
- The ECO stage's second round in ``signoff-13`` changed no cell and was
  still routing five nets again at router-window edges when the run was
  cut. A round that changes no cell, after a route that left no marker,
  now ends the stage.

``signoff-14`` is ``make signoff`` on a clean clone of ``c6c59f1`` beside
the locked limits, at twelve threads for the flow and the route stages
(``FLOW_THREADS=12 ROUTE_THREADS=12``) and eight for the sign-off. Its
clock stage gave the trees of ``trial-8``. The route stage's repair on the
global route took 25 minutes and the stage 40; the trunk pass left all 434
trunk nets at 90% or more (lowest 90.4%, ``clk_2_28``, as in
``signoff-13``; ``ring_clk``'s top net 94.5%). The detailed route of every
other net took 73 minutes, to no marker after 20 iterations (``signoff-13``:
126 minutes at six threads, 24 markers). On the routed database, though,
two trunk nets are under 90%:

- ``clock_trunk_net_clk_2_48``: 97.7% of 27.6 um after the trunk pass,
  87.0% of 29.5 um once routed (M6 9.74 to 8.45 um, M2 to M4 0.64 to
  3.83 um);
- ``clock_trunk_net_clk_2_30``: 97.4% of 37.2 um after the trunk pass,
  89.2% of 37.5 um once routed (M6 16.03 to 13.25 um, M4 0.81 to
  3.39 um).

Neither is short: they have 5.5 and 7.4 um of wire per pin and kept 97%
on the trunk alone. The router took part of each off M6 while it routed
the nets around them, as in ``signoff-13`` it had taken
``clock_trunk_net_clk_1_178`` from 97.7% to 90.7% (4.9 um more on M2 to
M4) and half a micron of ``ring_clk_3_0``, while there these two nets kept
97.4 and 97.8%. Which nets it moves changes from run to run (``signoff-13``
ran its route stages at six threads, ``signoff-14`` at twelve), so no
margin on the trunk pass holds every net: the trunk wires must be fixed
while the other nets are routed.

The rest of ``signoff-14``: the threshold stage read setup at +13.9 ps
and FF hold at -4.9 ps (total -19.5 ps) on the route stage's extraction,
and its four swaps to SLVT took the 11 data pins over 120 ps to none. The
ECO stage's first round then inserted 43 hold buffers, found no load over
the slew limit to size a driver for, and routed 118 nets again in 39
minutes; that route left 4 router markers where the route stage had left
none, and the stage stopped with an error, as it was written to (no round
may leave a marker that the route stage did not). ``make signoff`` ended
there, after the own checks had run on what there was: Vt mix, floorplan
and scan shift pass on the routed database, the trunk check fails on the
two nets above, and the clock-transition check and the reset simulation
fail for want of the final database.

``eco-2`` ran the ECO stage of ``399309e`` on ``signoff-14``'s threshold
database in the same clone, where a round's markers over the route stage's
count weigh against it and the next round routes their nets again. Its
first round repeated ``signoff-14``'s (43 hold buffers, no driver to size,
118 nets routed again in 44 minutes at eight threads) and left setup at
+13.8 ps, FF hold at +2.0 ps and no data pin over 120 ps on its
extraction, with 4 markers. All four are M3 spacing between one net,
``net32895``, and ``VSS`` at x = 55.43 um, y = 83.1 to 84.8 um. The second
round changed no cell, routed that net and five nets at router-window
edges again (28 minutes), and left the same kind of marker on the same net
at 8 places, y = 81.0 to 84.8 um; it gained nothing, and the stage stopped
with an error, since the round that it would keep leaves markers that the
route stage did not. Why the router keeps that net's M3 wire against the
``VSS`` shapes there was not traced. The own clock-transition check, run
by hand on the first round's database and extraction, passes: 8,848
clock-network inputs at SS, the slowest 51.7 ps at
``clock_trunk_clk_1_272/A``, as in ``signoff-13``.

Holding the trunk (``probe-7``)
-------------------------------

``probe-7`` tried the fix on ``signoff-14``'s trunk-pass database: each of
the 434 trunk nets became a special net whose wires were special wires of
the same shapes (23,131 of them), its routed wire was detached and its
guides removed (with them, the router stopped with DRT-0218, "guide is not
connected to design", on every trunk net), and every other net was routed
in 20 iterations at six threads. The router took the held wires as fixed:
its markers fell from 22,731 after the first iteration to 18 after the
20th (``signoff-14``, trunk free: 23,149 to none), in 103 minutes. It then
crashed as it wrote its results to the database (signal 11 in
``dbITerm::setAccessPoint``, from ``io::Writer::updateDbAccessPoints``),
so the routed database, the trunk wires given back and the trunk check on
them were never reached. Special nets with cell pins in an OpenROAD
database stop the router's write-back; the sign-off command's notes on closing (``signoff help closing``, ECOs) give the way that
works, a scratch session read from the DEF in which the held nets are
special, the route of the others, and their wiring spliced back into the
DEF. That is the next change to the closure's flow, with the same hold in
the ECO stage's routes; it was not committed, since no run has carried it
to a routed database.

Holding the trunk through DEF (``signoff-15``, ``eco-3``)
---------------------------------------------------------

``aacd81e`` routes every other net in three steps, as the sign-off
command's notes on closing describe for held wires. ``route_def.tcl``
writes the trunk pass's database as DEF with its route guides.
``route_scratch.tcl`` reads them in a session of their own, makes each net
that the trunk pass routed a special net with its shapes as special wires
and no guides, and routes the rest in 20 iterations to a new DEF.
``detail_route.tcl`` then reads the trunk pass's database again and gives
each net without a wire the wire of the scratch DEF, read into a second
database and rewritten opcode by opcode (layers and vias by name, junctions
renumbered, terminal marks left to the extraction, which finds pins from
the shapes); a spliced wire must have as many opcodes as the one that it
was taken from. ``probe-8`` checked the splice on ``signoff-14``'s route:
the wiring of all 52,693 other nets came back unchanged, and its
extraction agreed with ``signoff-14``'s within 1% on all but 44 of 51,948
nets. ``probe-9`` checked that the scratch session writes its result,
where ``probe-7`` had crashed.

``signoff-15`` is ``make signoff`` on a clean clone of ``876e18e`` at
twelve threads. ``876e18e`` adds to ``aacd81e`` two passes after the
scratch route, each routing again the nets named in its markers and those
of the cells within 1 um of them, and the same neighbours in the ECO
stage's reroutes. Up to the trunk pass it repeated ``signoff-14`` bit for
bit (the same ``5_trunks.odb``): global route without congestion, and all
434 trunk nets at 90% or more after the trunk pass (lowest
``clock_trunk_net_clk_2_28``, 90.4%). The scratch route held those 434
nets (23,131 shapes) and took 87 minutes, from 22,544 markers after its
first iteration to 22 after its 20th (``signoff-14``, trunk free: 23,149
to none). The 22 lie in one patch, x = 50.0 to 55.6 um and y = 76.7 to
98.3 um: M3 spacing against the ``VSS`` and ``VDD`` via stacks under the
supply stripes at x = 50.03 and 55.43 um, where ``probe-7`` and ``eco-2``
had left theirs, shorts and end-of-line spacing between signal nets, and
one short between ``_03182_`` and the held ``clock_trunk_net_clk_1_160``.
The cells there fill 62 to 87% of their 5 um bins, against up to 98%
elsewhere, so the patch is not the densest placement; why the router
keeps wires against those via stacks was not traced. The first pass
routed the nets of those markers and their neighbours again, 775 nets,
from 5,685 markers after its first iteration to 16 after its 20th, in 80
minutes. With a second pass and an ECO stage of the same kind still to
come (the ECO stage's round with neighbours, tried in ``eco-3``'s copy,
began at 8,836 markers), the run could not reach the sign-off within the
session and was stopped in its second pass. ``1976c8d`` removed the
passes and the neighbours.

On the spliced database the trunk check passes: all 434 trunk nets at 90%
or more, the lowest 90.4% (``clock_trunk_net_clk_2_28``), the trunk
pass's own figures, so the route of the other nets no longer moves the
trunk. It hides something else, though. ``probe-10`` ran the router for
one iteration on a copy of that database, where the trunk nets are
ordinary nets again: it counts 280 markers, not 22, and 256 of them pair a
trunk net with another net, 243 of those end-of-line keep-out and spacing
rules (``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine``) at the ends of
trunk wires. Held as special wires, the trunk's line ends did not carry
those rules for the router, so the other nets were routed into their
keep-out zones.

``eco-3`` went on from there in a copy of ``signoff-15``'s build folder:
the splice by hand, then the threshold stage (setup +6.0 ps, FF hold
-3.4 ps with a total of -11.0 ps, and 8 data pins over 120 ps on the
route's extraction, against +13.9, -4.9 and 11 in ``signoff-14``; four
drivers to SLVT took the slews to none), then the ECO stage of
``1976c8d``. Its first round inserted 42 hold buffers and routed 100 nets
again (the hold buffers' nets and the 22 markers' nets), with the trunk
free: the router began at 3,019 markers, since the 280 were there too,
and ended at 7 after 57 minutes. On its extraction: setup +4.3 ps, FF hold
+1.8 ps, and 7 data pins over 120 ps. The 7 markers are again M3 spacing
and shorts against the supply via stacks at x = 50.0 to 50.2 um. The trunk
check on that round's database fails on one net: 27 trunk nets changed,
26 of them by at most 8.3 points and all those still at 90% or more
(``clock_trunk_net_clk_1_116`` 99.6 to 91.3%), while
``clock_trunk_net_clk_1_160``, which the round had routed again from
scratch as a net of the route's short with ``_03182_``, fell from 98.8%
to 82.1%. ``6fdaacb`` therefore routes again only the other net of such a
marker. Its second round added 12 cells,
resized one cell and routed 68 nets again (34 of them at router-window
edges) in 29 minutes, and left setup +4.9 ps, FF hold -0.3 ps (total
-0.3 ps), no data pin over 120 ps, and the same 7 markers at the same
places; the trunk check on its database gives the same figure, 433 of 434
(``clk_1_160`` at 82.1%). Those markers' nets have cell pins right under
the stripes' via stacks: ``_37655_/A2`` of ``_14456_`` spans x = 50.022 to
50.040 um, ``_37079_/Y`` starts at x = 50.022 um, and ``_37105_/C`` of
``net19223`` lies 0.37 um from its marker; the way up from such a pin
seems to have no place for its M3 shape but beside the stack's M3 pad,
which was not traced further. The third and last round (10 cells, 33 nets)
left FF hold at +0.6 ps, setup +4.9 ps and the same 7 markers, but the
stage judged that it gained nothing and kept the second round's database
(FF hold -0.3 ps): its measure of a round's gain does not count a hold
miss of under a picosecond. The final stage, the GDS and the sign-off then
ran on it::

    SIGNOFF FAIL rtt (not signed off): 27 passed; failed: slack;
        not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/FF: -0.00032 ns, g_entry[44].fan_in_value[1] QN to
        g_entry[57].fan_in_value[2] SI; 1 of 15982 endpoints
    fail hold/shift/FF: the same path

Routing (5 of 5, the router's 7 markers notwithstanding), DRC, LVS and IR
drop pass, with setup +4.9 ps; the trunk check fails on ``clk_1_160``
(82.1%). So the held trunk misses the sign-off by 0.32 ps of FF hold on one
scan path, which the third round had met, and the trunk target by the one
net that the ECO stage routed again.

``eco-4`` ran the ECO stage of ``6fdaacb`` on a copy of ``eco-3``'s
threshold database at four threads: its one round routed 99 nets again,
no trunk net among them, and left 3 markers; the trunk check on its
database passes, 434 of 434 trunk nets at 90% or more (lowest 90.4%), the
first database of this structure after an ECO round to do so. Its timing
on that round's extraction (FF hold -1.2 ps, 9 data pins over 120 ps)
made the stage keep its input, so it went no further.

The marker beside the supply stacks and the release run
========================================================

``cc9bda9`` put the closure's flow on the main line again, with the ECO
stage of ``6fdaacb`` repairing hold to 4 ps (with 2 ps, ``eco-3``'s rounds
met FF hold on their extraction at -0.3, -1.2 and +0.6 ps) and keeping any
round that leaves fewer misses than the best before it. ``signoff-16``
showed that stage on a copy of ``eco-3``'s build and its verdict was lost
with the machine; ``signoff-17`` is one uninterrupted ``make signoff`` of
``cc9bda9`` from a clean checkout beside the locked limits, at twelve
threads, in about two hours:

- Floorplan 27 s, placement 111 s, clock stage 135 s, route stage 1,054 s
  (global route with no congested tile, repair, trunk pass: 434 trunk nets,
  lowest 90.4%), scratch route around the held trunk 2,312 s to 22
  markers.
- Threshold stage: SS setup +6.0 ps, FF hold -3.4 ps (total -11.0 ps), no
  data pin over 120 ps on the route's extraction.
- ECO stage, two rounds in 2,235 s: 79 cells and 173 nets routed again,
  then 14 cells and 65 nets, to setup +4.9 ps, FF hold +4.0 ps and no slew
  over the limit, with one router marker left; a third round had nothing
  to repair.
- Sign-off: ``SIGNOFF FAIL rtt (not signed off): 27 passed; failed:
  routing``, on that marker alone: M3 spacing between net ``_14622_`` and
  the ``VSS`` via stack's M3 landing at x = 55.43 um, y = 83.16 um, 15 nm
  from the net's wire. Setup +4.94 ps and FF hold +4.03 ps in the
  sign-off's figures; all six own checks pass, the trunk check on all 434
  trunk nets (lowest 90.4%, ``clock_trunk_net_clk_2_28``) and the
  clock-transition check on 8,848 inputs (slowest 52.2 ps at SS).

Every route of this tree since ``eco-2`` had left M3 markers against the
``VSS`` and ``VDD`` stacks under the M5 stripes at x = 50.03 and 55.43 um,
and routing their nets again on the same tracks had not cleared them
(``signoff-15``: 775 nets, 22 markers to 16). The marker-clearing stage of
``3885d1f`` (``flow/lib/clear.tcl``, ``make clear``, after the ECO stage
in the chain to the GDS) reads the markers of the ECO stage's kept round;
for each marker between one signal net and a supply shape it blocks the
shape's layer round the landing, two pitches on each side, takes the net's
wire off, routes it again incrementally, and removes the blockage. No cell
moves, and a route that gains nothing leaves the ECO stage's database as
it was. On a copy of ``signoff-17``'s build (``clear-1``) it blocked M3
over 55.263 to 55.497 um by 83.071 to 83.249 um, routed ``_14622_`` again
and left no marker, in 452 s. ``make signoff`` of ``3885d1f`` going on
from that database (``eco-5``, with the ECO and clearing stamps brought up
to date by hand) ended in ``SIGNOFF PASS rtt: 28 passed``, with all six
own checks passing. Being a continuation, it is no release run.

``signoff-19`` is the release run: ``make signoff FLOW_THREADS=12
ROUTE_THREADS=12`` on a clean clone of ``33adef2`` (whose stage inputs are
those of ``3885d1f``) beside the locked limits, uninterrupted, in 2 hours
12 minutes. Every stage repeated ``signoff-17`` to the figure (22 markers
after the scratch route, the same two ECO rounds, one marker), and the
clearing stage repeated ``clear-1`` (one blockage, ``_14622_`` routed
again, no marker, 516 s). It ends in ``SIGNOFF PASS rtt: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and all six
own checks pass (excerpts in ``runs/signoff-19.txt``).

==============================  =====================  =====================  =====================  =====================
Figure                          ``signoff-7``          ``signoff-10``         ``signoff-13``         ``signoff-19``
==============================  =====================  =====================  =====================  =====================
setup, func SS                  +10.6 ps               +16.0 ps               +6.7 ps                +4.9 ps
hold, FF                        +0.27 ps               -11.8 ps (65)          +2.1 ps                +4.0 ps
hold, SS                        +17.2 ps               +14.2 ps               +20.2 ps               +19.7 ps
data pins over 120 ps, SS       0                      4 (worst 137.9 ps)     1 (130.3 ps)           0 (worst 107.6 ps)
register clock pins, TT         32.7 ps                32.7 ps                33.2 ps                32.9 ps
clock network inputs, SS        48.0 ps (views)        92.8 ps (flow)         51.7 ps (own check)    52.2 ps (own check)
clock skew                      63.0 ps                75.5 ps                58.9 ps                59.9 ps
mean clock arrival, SS          269 ps                 262 ps                 301 ps                 304 ps
port skew (limit 50 ps)         23.9 ps                32.0 ps                26.9 ps                25.7 ps
clock power, workload at TT     7.90 mW                7.02 mW                8.98 mW                8.92 mW
power, workload at TT           88.5 mW                n/a                    89.6 mW                89.5 mW
trunk nets under 90%            412 of 493             0 of 211               1 of 436               0 of 434
router markers                  0                      0                      0                      0
cells after routing             42,253                 45,299                 45,297                 45,157
clock stage hold buffers        n/a                    1,815                  3,174                  3,173
ECO rounds kept                 none                   none                   1                      2 of 2
==============================  =====================  =====================  =====================  =====================

The trunk shares of ``signoff-19``'s 434 trunk nets: none under 90%, 17 at
90 to 95%, 325 at 95 to 99% and 92 at 99% or more (``runs/trunk_layers.rpt``;
the lowest is ``clock_trunk_net_clk_2_28``, 21.8 um, at 90.4%). The clock
stage's estimate against the final extraction (``corr-4``): the 20 slowest
trunk-net inputs at 0.97 of their extracted slew (0.83 to 1.20), all 1,686
at 1.06 (standard deviation 0.08), and the ``clk`` latency at SS 228 to
376 ps estimated against 223 to 367 ps extracted. The worst setup path
runs from the dequeue unit's ``held[0]`` register to a head pointer gate's
enable, the worst FF hold path is a scan shift into the dequeue unit's
``issued_select[0]``, and the slowest data pin is ``place22869/A`` at
107.6 ps at SS.

Against ``signoff-7`` (release 1.2) the structure meets the trunk target
(0 nets under 90% against 412) and FF hold with more margin (+4.0 against
+0.27 ps), at the cost of 5.7 ps of setup margin, 35 ps of mean latency
and 1.0 mW of clock power; against ``signoff-10`` it removes the FF hold
miss, the data slew misses and the slow gate clock pins (92.8 to 52.2 ps)
for 11.1 ps of setup margin.

``probe-11`` tried the tool row ``clock_slew_ss`` again with ``signoff``
1.6d, on the own check's bad input from ``signoff-19``'s final database (a
``BUFx2`` as the ``clk`` port buffer, the root buffer's input at 74.3 ps at
SS): ``signoff run --only electrical`` passes it, 13 of 13 items, and names
no clock pin, so the row stays and the own check stands in.


What limited the structure
==========================

Each item below held back a run before ``signoff-19``; the last column of
the table above shows where each ended.


- The detailed route of the other nets moved trunk wires: some of a few
  nets went off M5 to M7 where the others crowded them, different nets in
  each run (``ring_clk_3_0`` at 87.3% in ``signoff-13``, ``clk_2_48`` and
  ``clk_2_30`` at 87.0 and 89.2% in ``signoff-14``). Held through a DEF
  session (``signoff-15``) the trunk kept the trunk pass's figures, 434 of
  434 at 90% or more, but as special wires its line ends carried no
  end-of-line rules for the router, and the database counted 280 markers
  where the scratch route had counted 22 (``probe-10``). The ECO stage's
  first round, with the trunk free, took them to 7 and moved 27 trunk
  nets, all but one by at most 8.3 points; the one that fell under 90%,
  ``clk_1_160`` (82.1%), was a net of a marker that the round routed again
  from scratch, which ``6fdaacb`` no longer does. What is left is to give
  the held line ends their keep-out in the scratch route (for instance as
  obstructions of the rule's extent beside each held wire end, taken off
  after it), or a repair route on the spliced database that leaves trunk
  nets to last.
- The ECO stage's measure of a round's gain: in ``eco-3`` it kept the
  second round (FF hold -0.3 ps) over a third that met hold (+0.6 ps), as
  a gain under 1.0 counts as none, and the sign-off failed on that
  0.32 ps. A round that clears the last hold miss has to count as a gain.
- Router markers beside the supply via stacks: every route of this
  structure since ``eco-2`` left M3 spacing markers and shorts against the
  ``VSS`` and ``VDD`` stacks under the stripes at x = 50.03 and 55.43 um,
  y = 76 to 102 um (``eco-2``: 4 then 8 on one net; ``signoff-15``: 10 of
  its 22; ``eco-3``'s first ECO round: all 7). Routing the markers' nets
  again, or their neighbours' too (775 nets, 80 minutes, 22 to 16), does
  not clear them. In ``eco-3`` they sit at cell pins placed right under
  the stacks (``_37655_/A2`` at x = 50.022 to 50.040 um, under the stack at
  x = 50.03 um), which suggests keeping such pins clear of the stacks'
  columns in placement, for instance with placement blockages a site wide
  under each stack column; that was not tried.
- The second-level nets of four from regions of 64 are 22 to 95 um long,
  and the slowest input, 51.7 ps at SS, leaves 8 ps to the limit; the
  kit's M5 admits no double width (its width table steps from 0.024 to
  0.12 um), so a wider trunk wire takes five tracks and more spacing.
- Run time: the route stage and the detailed route took three hours at
  six threads, against 43 minutes of detailed route in ``signoff-7``; the
  later iterations of the detailed route run on one thread (CPU time equal
  to elapsed time), so more threads shorten mainly its first three. At
  twelve threads ``signoff-15`` reached the end of its trunk pass in 58
  minutes and of its scratch route in 146; an ECO round that begins at
  3,000 markers takes about an hour, so a whole run takes about four and a
  half hours.
- A reroute in place does not restore a short trunk net: ``probe-3``
  routed ``clock_trunk_net_ring_clk_3_0`` again on its own guides among the
  routed nets of ``signoff-13`` (90 minutes at six threads, 16 markers left
  of the route stage's 24) and it came back at 84.7%, with 1.28 um on M4.
  Only the trunk pass, with the other nets held back and M2 to M4 blocked,
  gave it 91.8%.

Release
=======

Release 1.3 is commit ``33adef2``, run ``signoff-19``: one uninterrupted
``make signoff`` from a clean checkout beside the locked limits, ending in
``SIGNOFF PASS`` with every own check passing, the trunk check included.
The trunk row leaves ``signoff/pending``; the tool row ``clock_slew_ss``
stays (``probe-11``). The hand-off views come from ``make views`` on its
final database (``views-2``), and ``doc/integration.rst``,
``runs/signoff.csv``, ``runs/trunk_layers.rpt`` and the layout picture
from that run. Release 1.2 (commit ``32b3e2c``, run ``signoff-7``) is
rebuilt by ``git checkout 32b3e2c``.

What is left of the limits above: setup margin is 4.9 ps and FF hold margin
4.0 ps; the slowest clock-network input, 52.2 ps at SS, leaves 7.8 ps to
the limit; the cells placed under the supply via stacks at x = 50.03 and
55.43 um still draw router markers, which the clearing stage removes after
the fact rather than at their cause (a placement keep-out under the stack
columns was not tried); and a whole run takes 2 hours 12 minutes at twelve
threads, two thirds of it in the route stage, the scratch route and the
ECO rounds.
