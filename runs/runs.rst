=============
Runs of rtt
=============

One row for each run that reached a stage worth recording. Timing is at SS
(0.63 V, 100 C) with the grade's derates (late cell 1.09, early 0.95, nets
5%, SRAM instances 1.20 and 0.90) and 30 ps of setup uncertainty, before the
clock tree with ideal clocks, after it with propagated clocks. Hold is the
worst hold slack at SS. Area is the standard-cell and macro area that
OpenROAD reports, over the core. The commit is the one whose RTL and flow
the run used.

==================  ========  ==============  ========  =========  ========  ========  =====  =================
Run                 Commit    Stage reached   WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2, util)
==================  ========  ==============  ========  =========  ========  ========  =====  =================
synth-1             c64ac95   synthesis       n/a       n/a        n/a       n/a       n/a    10,774 (cells and macros)
place-1             c64ac95   placement       -1,866    -206,699   +9.1      n/a       n/a    12,072 (63%)
place-2             ca43fbc   placement       -274      n/a        n/a       n/a       n/a    n/a
place-3             0bdeabc   placement       -40.7     -1,371     n/a       n/a       n/a    n/a
place-4             cf2f5d6   placement       -3.7      -8.6       +9.1      n/a       n/a    12,050 (62%)
ci-1                12dd55b   placement       -3.7      -8.6       +9.1      n/a       n/a    12,050 (62%)
ci-2                bd5ccf8   placement       0.0       0.0        +9.3      n/a       n/a    12,071 (62%)
ci-3                7932738   placement       0.0       0.0        +9.3      n/a       n/a    12,071 (62%)
cts-1               28e9ce9   clock tree      0.0       0.0        +14.5     n/a       n/a    12,927 (66%)
grt-1               28e9ce9   global route    n/a       n/a        n/a       816       n/a    n/a
grt-A               28e9ce9   global route    n/a       n/a        n/a       70        n/a    n/a
grt-2               28e9ce9   global route    n/a       n/a        n/a       0         n/a    n/a
cts-2               bd5ccf8   clock tree      0.0       0.0        +4.5      n/a       n/a    13,010 (67%)
grt-3               28e9ce9   global route    -10.9     -657       +14.5     0         n/a    13,045 (67%)
cts-3               2e7b88c*  clock tree      0.0       0.0        +2.6      n/a       n/a    13,176 (67%)
grt-4               2e7b88c*  global route    n/a       n/a        n/a       261       n/a    n/a
grt-B               2e7b88c*  global route    n/a       n/a        n/a       0         n/a    n/a
synth-2             653150b   synthesis       n/a       n/a        n/a       n/a       n/a    11,046 (56.0%)
place-5             653150b   placement       0.0       0.0        +8.9      n/a       n/a    12,326 (62%)
cts-4               653150b   clock tree      0.0       0.0        +4.0      n/a       n/a    13,286 (67%)
grt-5               653150b   global route    n/a       n/a        n/a       0         n/a    n/a
grt-7               5feba25   global route    -11.5     -24.5      +3.3      0         n/a    13,362 (68%)
route-1             5feba25   detailed route  n/a       n/a        n/a       0         13     n/a
signoff-1           fce6a79   sign-off        -42.6     -348       -2.0      0         13     13,235 (67.7%)
crossings-2         5451a8d   sign-off        n/a       n/a        n/a       n/a       n/a    n/a
ci-5                9870874   placement       0.0       0.0        +8.9      n/a       n/a    12,326 (62%)
ci-6                549d86a   placement       0.0       0.0        +8.9      n/a       n/a    12,326 (62%)
fp-3                a809bee   floorplan       n/a       n/a        n/a       n/a       n/a    11,565 (58.6%)
cts-5               a809bee+  clock tree      0.0       0.0        +3.2      n/a       n/a    n/a
cts-6               a809bee+  clock tree      0.0       0.0        +3.7      n/a       n/a    n/a
cts-7               a809bee+  clock tree      0.0       0.0        +3.3      n/a       n/a    n/a
cts-8               a809bee+  clock tree      0.0       0.0        +3.1      n/a       n/a    n/a
cts-9               a809bee+  clock tree      0.0       0.0        +4.1      n/a       n/a    n/a
cts-10              04ed531*  clock tree      0.0       0.0        +4.1      n/a       n/a    13,300 (67%)
grt-8               04ed531*  global route    n/a       n/a        n/a       114       n/a    n/a
grt-9               04ed531   global route    n/a       n/a        n/a       0         n/a    n/a
cts-11              04ed531   clock tree      0.0       0.0        +4.2      n/a       n/a    n/a
grt-10              04ed531   global route    0.0       0.0        +4.4      0         n/a    13,169 (67%)
ci-7                a89769b   placement       -5.4      -14.4      +9.0      n/a       n/a    12,332 (62%)
route-2             04ed531   final           -52.0     -2,402     -3.4 FF   0         0      13,042 (66.1%)
ir-trial            04ed531   sign-off (ir)   n/a       n/a        n/a       n/a       n/a    n/a
cts-12              a89769b+  clock tree      0.0       0.0        +1.7      n/a       n/a    n/a
signoff-2           2c8bc2a   stopped         n/a       n/a        n/a       n/a       n/a    n/a
signoff-3           2c8bc2a   sign-off        -42.6     -362.5     -0.63 FF  0         0      13,128 (66.5%)
open-3              2c8bc2a   sign-off        -42.6     n/a        -0.63 FF  n/a       n/a    n/a
ci-8                6ed2c8f   placement       -5.4      -14.4      +9.0      n/a       n/a    12,332 (62%)
corr-1              2c8bc2a   probe           -42.6     n/a        -0.63 FF  n/a       n/a    n/a
cts-13              327811a+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
route-3             327811a+  stopped         +27.1     n/a        +7.7      0         n/a    n/a
repair-2            2c8bc2a   repair round    -45.4     -103.0     -4.7 FF   n/a       0      n/a
swap-1              3590807   threshold       -14.3     -31.0      -1.1 FF   n/a       n/a    n/a
swap-2              562ca17+  threshold       -11.5     -33.3      -0.8 FF   n/a       n/a    n/a
swap-3              562ca17+  threshold       -24.6     -46.4      -0.8 FF   n/a       n/a    n/a
swap-4              562ca17   threshold       -7.5      -17.9      -1.1 FF   n/a       n/a    n/a
e4                  208fcd4+  stopped         n/a       n/a        n/a       19        n/a    n/a
signoff-4           208fcd4   stopped         n/a       n/a        n/a       n/a       n/a    n/a
signoff-5           562ca17   stopped         n/a       n/a        n/a       n/a       n/a    n/a
place-6             b095a14   placement       0.0       0.0        +9.0      n/a       n/a    12,290 (62%)
ci-9                562ca17   placement       -324.1    -35,475    +10.7     n/a       n/a    12,590 (64%)
signoff-6           b095a14   sign-off        +10.6     0.0        +0.27 FF  0         0      13,117 (66.5%)
ci-10               dd71df8   placement       0.0       0.0        +9.0      n/a       n/a    12,290 (62%)
signoff-7           dd71df8   sign-off        +10.6     0.0        +0.27 FF  0         0      13,117 (66.5%)
ci-11               29243e2   placement       0.0       0.0        +9.0      n/a       n/a    12,290 (62%)
cts-14              3731b4e+  clock tree      -2.2      -4.2       -38.6     n/a       n/a    n/a
trial-1             3731b4e+  clock route     n/a       n/a        n/a       n/a       n/a    n/a
cts-15              3731b4e+  clock tree      -137.5    -24,577    -37.2     n/a       n/a    12,745 (65%)
trial-2             3731b4e+  clock route     n/a       n/a        n/a       n/a       0      n/a
cts-16              3731b4e+  clock tree      -108.3    -10,397    -25.8     n/a       n/a    n/a
cts-17              3731b4e+  clock tree      -93.0     -7,348     -13.7     n/a       n/a    n/a
cts-18              88ae1e0   clock tree      -88.3     -7,884     -17.4     n/a       n/a    12,755 (65%)
route-4             88ae1e0   stopped         n/a       n/a        -32.2     0         n/a    n/a
cts-19              b71ad0f+  clock tree      -125.5    -24,319    -23.0     n/a       n/a    n/a
cts-20              b71ad0f+  clock tree      -90.9     -6,654     -21.5     n/a       n/a    n/a
cts-21              e87f6db   clock tree      -89.4     -6,420     -21.5     n/a       n/a    12,993 (66%)
route-5             e87f6db   stopped         0.0       0.0        +5.65     0         n/a    n/a
cts-22              bfa5c0f   clock tree      -107.0    -11,728    -26.8     n/a       n/a    13,128 (67%)
cts-23              95f9bb3   clock tree      -102.6    -9,771     -10.1     n/a       n/a    13,126 (67%)
signoff-8           e87f6db   sign-off        +21.1     0.0        -18.4 FF  0         1      13,179 (66.8%)
signoff-9           bfa5c0f   stopped         n/a       n/a        -72.0     0         n/a    n/a
signoff-10          95f9bb3   sign-off        +16.0     0.0        -11.8 FF  0         0      13,310 (67.4%)
views-1             32b3e2c   views           n/a       n/a        n/a       n/a       n/a    n/a
ci-12               4a66d95   placement       0.0       0.0        +9.0      n/a       n/a    12,290 (62%)
ci-13               1b70048   placement       0.0       0.0        +9.0      n/a       n/a    12,290 (62%)
corr-2              95f9bb3   probe           n/a       n/a        n/a       n/a       n/a    n/a
probe-2             95f9bb3   probe           n/a       n/a        n/a       n/a       n/a    n/a
corr-3              95f9bb3   probe           n/a       n/a        n/a       n/a       n/a    n/a
trial-3             ec108b2   clock route     n/a       n/a        n/a       n/a       n/a    n/a
trial-4             2bae033   clock route     n/a       n/a        n/a       n/a       n/a    n/a
eco-1               020c2f3   ECO rounds      +16.1     n/a        +2.2 FF   n/a       0      n/a
trial-5             89985b4   clock route     n/a       n/a        n/a       n/a       n/a    n/a
signoff-11          89985b4   stopped         n/a       n/a        n/a       n/a       n/a    n/a
trial-6             509ac3d   clock route     n/a       n/a        n/a       n/a       n/a    n/a
trial-7             42970a7   clock route     n/a       n/a        n/a       n/a       144    n/a
signoff-12          509ac3d   stopped         n/a       n/a        n/a       0         n/a    n/a
signoff-13          42970a7   sign-off        +6.7      0.0        +2.1 FF   0         0      13,342 (67.6%)
probe-3             42970a7   probe           n/a       n/a        n/a       n/a       16     n/a
probe-4             42970a7   probe           n/a       n/a        n/a       n/a       n/a    n/a
ci-14               42970a7   placement       0.0       0.0        +9.0      n/a       n/a    12,290 (62%)
ci-15               c2c8338   placement       0.0       0.0        +9.0      n/a       n/a    12,290 (62%)
trial-8             c6c59f1   clock tree      n/a       n/a        n/a       n/a       n/a    n/a
probe-5             42970a7   probe           n/a       n/a        n/a       n/a       n/a    n/a
probe-6             c6c59f1   probe           n/a       n/a        n/a       n/a       n/a    n/a
signoff-14          c6c59f1   stopped (ECO)   n/a       n/a        n/a       0         0      n/a
eco-2               399309e   stopped (ECO)   +13.8     0.0        +2.0 FF   n/a       4      n/a
probe-7             c6c59f1+  probe           n/a       n/a        n/a       n/a       18     n/a
ci-16               b1fbe6e   placement       0.0       0.0        +9.0      n/a       n/a    12,290 (62%)
probe-8             aacd81e   probe           n/a       n/a        n/a       n/a       n/a    n/a
probe-9             876e18e+  probe           n/a       n/a        n/a       n/a       7,842  n/a
signoff-15          876e18e   stopped         n/a       n/a        n/a       0         22     n/a
probe-10            1976c8d   probe           n/a       n/a        n/a       n/a       280    n/a
eco-3               1976c8d   sign-off        +4.9      0.0        -0.32 FF  n/a       7      n/a
eco-4               6fdaacb   ECO rounds      +4.3      0.0        -1.2 FF   n/a       3      n/a
signoff-16          cc9bda9   ECO rounds      +4.9      0.0        +4.0 FF   n/a       1      n/a
ci-17               cc9bda9   placement       n/a       n/a        n/a       n/a       n/a    n/a
signoff-17          cc9bda9   sign-off        +4.9      0.0        +4.03 FF  0         1      13,320 (67.5%)
clear-1             3885d1f   marker clear    n/a       n/a        n/a       n/a       0      n/a
eco-5               3885d1f   sign-off        +4.9      0.0        +4.0 FF   n/a       0      13,320 (67.5%)
signoff-18          3885d1f   stopped         n/a       n/a        n/a       n/a       n/a    n/a
ci-18               3885d1f   placement       n/a       n/a        n/a       n/a       n/a    n/a
signoff-19          33adef2   sign-off        +4.9      0.0        +4.04 FF  0         0      13,320 (67.5%)
corr-4              33adef2   probe           n/a       n/a        n/a       n/a       n/a    n/a
views-2             33adef2   views           n/a       n/a        n/a       n/a       n/a    n/a
probe-11            33adef2   probe           n/a       n/a        n/a       n/a       n/a    n/a
ci-19               b8972f7   placement       n/a       n/a        n/a       n/a       n/a    n/a
account-1           33adef2   account         n/a       n/a        n/a       n/a       n/a    n/a
probe-12            33adef2   probe           n/a       n/a        n/a       n/a       n/a    n/a
probe-13            33adef2   probe           n/a       n/a        n/a       n/a       n/a    n/a
trial-9             5e66a31+  global route    n/a       n/a        n/a       0         n/a    n/a
trial-10            5e66a31+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
trial-11            5e66a31+  placement       n/a       n/a        n/a       n/a       n/a    n/a
trial-12            bfd9b4a   clock tree      n/a       n/a        n/a       n/a       n/a    13,063 (66%)
trial-13            fa779f7   global route    n/a       n/a        n/a       0         n/a    n/a
trial-14            fa779f7+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
trial-15            fa779f7+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
trial-16            fa779f7+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
trial-17            fa779f7+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
trial-18            fa779f7+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
trial-19            fa779f7+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
trial-20            fa779f7+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
trial-21            fa779f7+  clock tree      n/a       n/a        n/a       n/a       n/a    n/a
trial-22            cad7a33   detailed route  n/a       n/a        n/a       0         4      n/a
trial-23            ac80a52   RTL checks      n/a       n/a        n/a       n/a       n/a    n/a
trial-24            ac80a52+  placement       n/a       n/a        n/a       n/a       n/a    12,300 (62%)
trial-25            ac80a52+  placement       n/a       n/a        n/a       n/a       n/a    12,298 (62%)
signoff-20          a825460   clearing stage  +14.8     0.0        -5.4 FF   0         18     n/a
signoff-21          784d982   clearing stage  +8.2      0.0        -10.1 FF  0         0      n/a
ci-20               4bfda1f^  placement       n/a       n/a        n/a       n/a       n/a    n/a
ci-21               4bfda1f   placement       n/a       n/a        n/a       n/a       n/a    n/a
signoff-22          f39c1b4   detailed route  n/a       n/a        n/a       0         91     n/a
ci-22               8eb6a21   placement       n/a       n/a        n/a       n/a       n/a    n/a
probe-14            33adef2   probe           n/a       n/a        n/a       n/a       n/a    n/a
signoff-23          be6831c   detailed route  n/a       n/a        n/a       0         n/a    n/a
trial-26            be6831c+  placement       n/a       n/a        n/a       n/a       n/a    n/a
trial-27            be6831c+  global route    -31.4     n/a        n/a       n/a       n/a    n/a
signoff-24          e5973cb   detailed route  n/a       n/a        n/a       0         n/a    n/a
trial-28            f39c1b4+  detailed route  n/a       n/a        n/a       n/a       13     n/a
signoff-25          12ff687   detailed route  n/a       n/a        n/a       0         n/a    n/a
eco-6               a825460+  ECO stage       n/a       n/a        n/a       n/a       n/a    n/a
ci-25               12ff687   placement       n/a       n/a        n/a       n/a       n/a    n/a
signoff-26          12ff687   ECO stage       +6.0      0.0        -3.4 FF   0         6      n/a
eco-7               12ff687+  ECO stage       n/a       n/a        n/a       n/a       n/a    n/a
eco-8               12ff687+  ECO stage       n/a       n/a        n/a       n/a       n/a    n/a
trial-29            a31efa1+  sign-off        +6.4      0.0        +4.1 FF   0         0      6,889.6 (cells)
eco-9               a31efa1   sign-off        +5.09     0.0        +4.03 FF  n/a       0      6,809.0 (cells)
ci-26               dcd69a6   placement       n/a       n/a        n/a       n/a       n/a    n/a
bench-1             f54ff8f   bench           n/a       n/a        n/a       n/a       n/a    n/a
function-1          e6a14ec   bench           n/a       n/a        n/a       n/a       n/a    n/a
signoff-27          e6a14ec   sign-off        +21.45    0.0        +4.07 FF  0         0      6,751.2 (cells)
views-3             e6a14ec   views           n/a       n/a        n/a       n/a       n/a    n/a
account-2           e6a14ec   account         n/a       n/a        n/a       n/a       n/a    n/a
trial-30            e6a14ec+  trunk route     n/a       n/a        n/a       n/a       300    n/a
trial-31            e6a14ec+  trunk route     n/a       n/a        n/a       n/a       300    n/a
trial-32            e6a14ec+  trunk route     n/a       n/a        n/a       n/a       300    n/a
trial-33            688560a   trunk route     n/a       n/a        n/a       n/a       179    n/a
probe-15            e6a14ec   probe           n/a       n/a        n/a       n/a       n/a    n/a
==================  ========  ==============  ========  =========  ========  ========  =====  =================

``*`` ``cts-3`` and the global routes on its database used the flow of
``2e7b88c`` with the RTL of the working tree between ``6bc385f`` and
``d54e72c``, a netlist that was never committed. ``cts-10`` and ``grt-8``
placed with data wires cut at 40 um, which ``04ed531`` no longer does.
``a809bee+`` marks the clock trials on the way to ``04ed531``, and
``a89769b+`` a trial that moved the gates one level up and was not
committed; ``closure-1.rst`` describes them. ``route-2``'s timing is the
flow's final report on extracted parasitics, and ``ir-trial`` is
``signoff run --only ir`` on its final database (1.33% VDD, 1.00% VSS).
``signoff-2`` was stopped in its detailed route when its process was
killed, and nothing of it is used.

The rows from ``corr-1`` on cover the misses of ``signoff-3``
(``closure-2.rst``). ``corr-1`` is a probe of ``signoff-3``'s databases:
sign-off's extraction against the global router's estimate, net by net and
endpoint by endpoint. ``cts-13`` is the clock stage with the tree builder's
own buffer spacing of 40 um; ``route-3`` the route stage with the wire
capacitance scaled by 1.15 on ``signoff-3``'s clock database, whose timing
is the repair's own on the global-route estimate with its 35 ps margin, and
which was stopped in its detailed route for the trials after it. ``327811a+``
marks the working tree of those two trials. ``repair-2`` is one round of
``make repair`` on ``signoff-3``'s routed database (35 minutes at four
threads), stopped in its second round. ``swap-1`` to ``swap-4`` are the
threshold stage on the same routed database with its extraction, each in
about two minutes: ``swap-1`` as committed in ``3590807``, ``swap-2`` and
``swap-3`` working-tree variants (swapped cells on failing hold paths put
back; registers left out as well), and ``swap-4`` as committed in
``562ca17``. ``e4`` is the flow of ``208fcd4``'s working tree up to global
route, stopped after the placement had 34% more wire than ``signoff-3``
(19 congested tiles). ``signoff-4`` is ``make signoff`` on a clean clone of
``208fcd4``, stopped on purpose at the start of its route stage once
``swap-1``'s lookup fault was found; its placement was ``e4``'s. ``signoff-5``
on ``562ca17`` was stopped in synthesis once that placement was understood.
``place-6`` is the placement stage of ``b095a14`` on ``e4``'s floorplan.
``ci-9`` is the CI command on a clean clone of ``562ca17``, four threads for
each part, in 11 minutes, with the mutants on the two-stage table read
passing; its placement is the one with 34% more wire.
``signoff-6`` is ``make signoff`` on a clean clone of ``b095a14`` beside the
locked limits, in 96 minutes at eight threads (six for routing): setup,
hold and slews met, and the gate-level simulation of the final netlist
failed the credits test with one seed of random initial values, a fault of
the bench (``closure-2.rst``). ``ci-10`` is the CI command on a clean clone
of ``dd71df8``, four threads for each part, in 10.4 minutes. ``signoff-7``,
the closing run, is ``make signoff`` on a clean clone of ``dd71df8`` beside
the locked limits, timed alike: SIGNOFF PASS with the lock judged, in 97
minutes at eight threads, its detailed route 43 minutes from 20,826
markers to none; the own trunk-layer check fails as listed. ``ci-11`` is
the CI command on a clean clone of ``29243e2``, the records of
``signoff-7``, in 12.8 minutes.

The rows from ``cts-14`` on cover the clock-trunk target
(``closure-3.rst``). Each ``cts`` row is the clock stage on ``signoff-7``'s
placement, which every later commit rebuilds unchanged, and its WNS is the
flow's ``scan_en`` path to the ``ring_clk`` flops' scan enables, a path that
exists only while the flow leaves ``scan_en`` free and that the route stage
closes. ``3731b4e+`` marks the working tree of the first interleaved trunk:
``cts-14`` with the repeaters of ``repair_clock_nets`` on every trunk net
longer than 40 um, ``cts-15`` without them and with the SRAM taps on the
root net, ``cts-16`` with upper levels of four sinks and the taps one level
lower, and ``cts-17`` with each buffer halfway between its sinks and its
part of the region. ``trial-1`` and ``trial-2`` are detailed routes of the
clock nets alone on the tree of ``cts-15`` before its timing repair, each
with the other nets removed: ``trial-1`` in one pass, ``trial-2`` with the
trunk nets first under blockages and the clock leaf nets after.
``route-4`` is the route stage of ``88ae1e0``, stopped after its hold
repair on global-route parasitics had run for over 40 minutes on 2,258
endpoints; its hold figure is the worst endpoint when the repair began.
``cts-19`` (taps one level higher) and ``cts-20`` (the SRAM leaf buffers as
trunk sinks, with the 5 ps hold margin) are working-tree variants of
``b71ad0f``. ``route-5`` is the route stage of ``e87f6db`` up to the trunk
pass, with the repair's own figures on the global-route estimate; it was
stopped in its detailed route once the trunk pass had shown two short
third-level nets, which ``bfa5c0f`` removes.

``signoff-8``, ``signoff-9`` and ``signoff-10`` are ``make signoff`` on
clean clones of their commits beside the locked limits, at eight threads,
the first two side by side with other runs. ``signoff-8`` ended in
``SIGNOFF FAIL`` on routing (one marker), slack (FF and TT hold) and
electrical (27 data pins over 120 ps), with 209 of 211 trunk nets at 90% or
more. ``signoff-9`` was stopped in its route stage's hold repair, whose
figure is the worst endpoint when it began. ``signoff-10`` ended in
``SIGNOFF FAIL`` on slack (FF and TT hold) and electrical (4 data pins over
120 ps), with every own check passing, the trunk check among them (lowest
share 92.4%), in 113 minutes. ``views-1`` is
``make views`` at ``32b3e2c`` in a clean clone whose build folder held
``signoff-7``'s databases: the clone's newer ``extract.tcl`` made make
extract ``5_route.odb`` again and rerun the threshold stage, which swapped
the same three cells and wrote the same ``5_swap.odb``, so the final
database was not rebuilt and the views are ``signoff-7``'s. ``ci-12`` is
the CI command on a clean clone of ``4a66d95``, the release's code with the
new pending list, four threads for each part, in 12.2 minutes, and
``ci-13`` the same on ``1b70048``, the records of release 1.2 with the
pending list's final wording, in 11.4 minutes.

The rows from ``corr-2`` on cover the closure of the interleaved trunk
(``closure-4.rst``). ``corr-2`` is a probe of ``signoff-10``'s final
database: the clock stage's placement estimate of the trunk, with the
kit's and with scaled wire figures, against the sign-off's extraction,
slew and arrival at every clock-network input at SS. ``probe-2`` reads the
same database in a session of the sign-off's timer with its effective SDC
to see which clock pins its slew check holds. ``corr-3`` extracts that
database a second time with every wire but the trunk's removed. ``trial-3``
to ``trial-7`` are each the clock stage of their commit on ``signoff-10``'s
placement, then a clock-only trial route: global route with the route
stage's settings, the trunk nets detailed-routed alone with the route
stage's trunk pass, extraction with the kit's rules and timing at SS.
``trial-7`` was routed (144 router markers on the trunk alone) but the
machine stopped before its extraction was read. ``eco-1`` is the ECO stage
of ``020c2f3`` on ``signoff-10``'s threshold database, five threads, two
rounds in 44 minutes: its WNS and FF hold are the stage's own on its last
extraction, and no router marker is left. ``signoff-11`` is ``make
signoff`` on a clean clone of ``89985b4``, stopped in its detailed route
once ``trial-5`` had shown seven trunk nets under 90%.
``signoff-12`` and ``signoff-13`` are ``make signoff`` on clean clones of
their commits beside the locked limits, side by side at six and eight
threads; the route, threshold, ECO and final stages of both ran at six
(the makefile's ``ROUTE_THREADS``), as the detailed router's CPU time of at
most 5.8 times its elapsed time shows. ``signoff-12`` was stopped in its detailed route once
``signoff-13``'s trunk pass, extracted alone, had shown the same slowest
trunk input as ``trial-6``; its overflow is its global route's.
``signoff-13`` was cut at 4 hours 52 minutes in its ECO stage's second
round, which had found nothing to edit; the final stage, the GDS, the
sign-off and the own checks were then run by hand in the same clone from
the first round's database, which the stage would have kept
(``closure-4.rst``). Its figures are the sign-off's, which ended in
``SIGNOFF FAIL`` on one data pin over 120 ps at SS; its own trunk check
failed on one net of 436 (87.3%).
``probe-3`` routes ``signoff-13``'s one failing trunk
net again on its own guides in the routed database (six threads), to see
whether a scripted trunk ECO restores it. ``probe-4`` is ``signoff run
--only electrical`` (``signoff`` 1.6d) on a copy of ``signoff-13``'s final
database whose ``clk`` port buffer is a ``BUFx2``, to try the pending tool
row ``clock_slew_ss`` again. ``ci-14`` and ``ci-15`` are the
CI command on clean clones of ``42970a7`` and ``c2c8338``, three threads
for each part beside ``signoff-13``, in 17.4 and 21.5 minutes; the
placement figures are the flow's.
``trial-8`` is the clock stage of ``c6c59f1`` on ``signoff-13``'s
placement (four threads): the ``clk`` tree is that of ``signoff-13``, level
by level, and ``ring_clk``'s has two levels, its five first-level buffers
on one net of 5.6 um of wire per pin, where ``signoff-13`` had two
second-level nets and a third-level net of 3.3 um per pin. ``probe-5`` is
``probe-4`` again with ``signoff`` 1.6d on the same copy, in a later session: the
electrical check again lists ``_37642_/A1`` alone (130.3 ps at SS) while
the own check reads the ``clk`` root buffer's input at 72.5 ps, so the tool
row stays. ``probe-6`` runs the ECO stage's driver sizing of ``c6c59f1``
alone on ``signoff-13``'s first ECO round (its database and extraction, both
corners loaded): of 53,358 nets it sized up one driver, ``place19522`` from
``BUFx3`` to ``BUFx6f``, which took ``_37642_/A1`` from 130.3 to 106.0 ps at
SS, in 9 seconds, and left no slew over the limit.
``signoff-14`` is ``make signoff`` on a clean clone of ``c6c59f1`` beside
the locked limits, at twelve threads for every flow stage
(``FLOW_THREADS=12 ROUTE_THREADS=12``): its global route has no congested
tile and its detailed route no marker, but the ECO stage stopped with an
error when its first round left 4 router markers after a route stage that
had left none, and the own checks ran on the routed database (the trunk
check fails on two nets of 434, at 87.0 and 89.2%). ``eco-2`` is
``make signoff`` again in the same clone at ``399309e``, whose ECO stage
routes such markers' nets again in a further round: the stages up to the
threshold stage are ``signoff-14``'s, unchanged, and the ECO stage ran at
eight threads beside ``probe-7``. Its timing is the ECO
stage's own on the extraction of its first round, the round that it would
have kept; its second round left 8 markers, the first 4, both on one net,
so the stage stopped and the final stage, the GDS and the sign-off did not
run. ``probe-7`` is the detailed route of every other
net on ``signoff-14``'s trunk-pass database with the 434 trunk nets held as
special wires of their own shapes (six threads, 20 iterations, an
uncommitted script on the flow of ``c6c59f1``, hence ``c6c59f1+``), the trunk
wires to be given back afterwards and the result checked for the trunk.
The router reached 18 markers after 20 iterations in 103 minutes and then
crashed writing its result back to the database (signal 11 in
``dbITerm::setAccessPoint``), so no routed database came of it; the change
was not committed (``closure-4.rst``).
``ci-16`` is ``.ci/run`` on a clean clone of ``b1fbe6e`` beside the
locked limits, with an empty ``HOME`` and only ``PATH`` in its
environment, at the makefile's threads (eight for the flow, six for the
sign-off) and nothing else running, in 15.0 minutes; it passed.
``probe-8`` tries the splice of the route stage of ``aacd81e`` on copies:
``signoff-14``'s routed database written as DEF stood for the scratch
session's result, and ``detail_route.tcl`` took the wires of the 52,691 nets without one
in ``signoff-14``'s trunk-pass database from it in 19 seconds and kept the
434 trunk-stage wires. Written as DEF again, 52,693 nets had the same wiring
as in ``signoff-14``'s route and one differed, ``clock_port_net_clk``, a net
that the trunk stage routes; extracted by the flow's ``extract.tcl``, 44 of
51,948 non-clock nets differed from ``signoff-14``'s ``5_route.spef`` by more
than 1% in total capacitance (mean difference -0.003%); the trunk wires
of the two differ, since ``signoff-14``'s route had moved some of them,
and the 44 nets were not traced. ``probe-9`` runs the
``route_scratch.tcl`` of ``aacd81e`` on ``signoff-14``'s trunk-pass DEF with the
iterations cut to two (0th and 1st), four threads: 434 nets held, 56
minutes, 7,842 markers, and the DEF written, where ``probe-7`` had crashed
writing back to the database. Its second part is a later pass of
``876e18e`` on that result with ``probe-7``'s 18 markers as the report and
a single iteration (three threads): 717 nets of those markers and their
neighbouring cells routed again, 10,855 markers against 18 (the two
iterations' 7,842 were still there), so the pass was not kept, as written,
in 32 minutes. Both cut iteration counts were copies of the script, not
committed.
``signoff-15`` is ``make signoff`` on a clean clone of ``876e18e`` beside
the locked limits at twelve threads (``FLOW_THREADS=12
ROUTE_THREADS=12``). Its route stage held the trunk through DEF and left
22 markers; its first pass after that route (the markers' nets and their
neighbours', 775 nets) took 80 minutes to leave 16, and the run was
stopped in the second pass, since it could no longer reach the sign-off
within the session: the outer ``make`` was stopped first and the inner one,
which went on into the second pass, some minutes later. Its timing columns
are empty since no stage after the route ran in it. ``probe-10`` is the
router (``detailed_route -droute_end_iter 0``, three threads) on a copy of
the spliced routed database of ``eco-3``'s copy: it counts 280 markers
where the scratch session had counted 22. ``eco-3`` is the rest of the
flow on ``signoff-15``'s route: a copy of ``signoff-15``'s build folder
taken after its scratch route, the splice of ``detail_route.tcl`` run by
hand, then ``make signoff`` at twelve threads, first of ``876e18e`` (the
threshold stage, and an ECO round with neighbours' nets that was stopped
when it began at 8,836 markers) and then of ``1976c8d``, with the stamps
brought up to date by hand so that ``make`` went on from the ECO stage.
Its timing is the sign-off's (the ECO stage's first round read setup
+4.3 ps and FF hold +1.8 ps on its extraction; its
second round, which the stage kept: setup +4.9 ps, FF hold -0.3 ps, 7
markers); its sign-off on that round's final database failed on slack
alone, FF hold -0.32 ps on one path (``closure-4.rst``).
``eco-4`` is the ECO stage of ``6fdaacb`` run by hand at four threads on
``eco-3``'s threshold database (a copy): one round, 42 hold buffers, 99
nets routed again (no trunk net), 91 minutes, 3 markers, setup +4.3 ps,
FF hold -1.2 ps and 9 data pins over 120 ps on its extraction, so the
stage kept its input; the trunk check on that round's database passes,
434 of 434 trunk nets at 90% or more (lowest 90.4%).
``signoff-16`` is ``make signoff`` of ``cc9bda9`` at twelve threads in a
copy of ``eco-3``'s build folder, resumed from its route by the content
stamps (extraction and threshold stage again). Its ECO stage ran two
rounds (79 and 14 cells, 173 and 65 nets routed again, 87 minutes): setup
+4.9 ps and FF hold +4.0 ps on its extraction, no data pin over 120 ps,
one router marker (M3 spacing, net ``_14622_`` against ``VSS`` at x =
55.43 um, y = 83.16 um), and the trunk check passed on its database (434
of 434, lowest 90.4%). Its own checks passed (6 of 6), but the machine
stopped before the sign-off's verdict line was read, and the log was lost
with the build folder. ``ci-17`` is the CI command on a clean clone of
``cc9bda9`` with an empty home: ``ci: 2 passed, 0 failed``, 17.5 minutes.
``signoff-17`` is ``make signoff`` on a clean clone of ``cc9bda9`` beside
the locked limits at twelve threads (``FLOW_THREADS=12
ROUTE_THREADS=12``), uninterrupted, in about two hours: the scratch route
left 22 markers in 2,312 s, the ECO stage two rounds in 2,235 s, the same
figures as ``signoff-16``. It ends in ``SIGNOFF FAIL rtt (not signed
off): 27 passed; failed: routing`` on that one marker alone (``fail
rules/Metal_Spacing/M3: 1 ... VSS and _14622_ at 55.432 83.160 um``), with
setup +4.94 ps and hold +4.03 ps in the sign-off's figures, 89.5 mW; every
own check passes (6 of 6): the trunk check on 434 nets, lowest 90.4%
(``clock_trunk_net_clk_2_28``), and the clock-transition check on 8,848
inputs, slowest 52.2 ps at SS. ``clear-1`` is the marker-clearing stage
of ``3885d1f`` run by hand at twelve threads on a copy of ``signoff-17``'s
build folder: it blocked the ``VSS`` stack's M3 landing round (55.263 to
55.497 um, 83.071 to 83.249 um) and routed ``_14622_`` again, 1 marker to
0, in 452 s. ``eco-5`` is ``make signoff`` of ``3885d1f`` going on from
``clear-1`` in that copy, with the ECO and clearing stamps brought up to
date by hand: the final stage read SS setup +4.9 ps, FF hold +4.0 ps and
0 of 8,848 clock-network inputs over 60 ps (slowest 52.2 ps); its
sign-off ends in ``SIGNOFF PASS rtt: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` and its own checks pass, 6 of
6 (trunk 434 of 434, lowest 90.4%). ``signoff-18``,
``make signoff`` on a clean clone of ``3885d1f``, was stopped within a
minute, since it could not end within the session. ``ci-18`` is the CI
command on a clean clone of ``3885d1f`` with an empty home: ``ci: 2
passed, 0 failed``.
``signoff-19`` is ``make signoff FLOW_THREADS=12 ROUTE_THREADS=12`` on a
clean clone of ``33adef2`` (the stage inputs of ``3885d1f``) beside the
locked limits, uninterrupted, in 2 hours 12 minutes, the run of release
1.3. Each stage repeated ``signoff-17`` and ``clear-1``: 22 markers after
the scratch route (2,415 s), two ECO rounds (79 and 14 cells, 2,401 s) to
one marker, which the clearing stage took to none (516 s). It ends in
``SIGNOFF PASS rtt: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, with setup +4.94 ps (func SS), hold +4.04 ps (FF)
and +19.7 ps (SS), the slowest data pin 107.6 ps at SS, skew 59.9 ps, port
skew 25.7 ps, IR drop 1.33% and 89.5 mW; all six own checks pass, the
trunk check on 434 of 434 trunk nets (lowest 90.4%) and the clock
transitions on 8,848 inputs (slowest 52.2 ps at SS). ``corr-4`` timed the
clock network at SS twice, on ``signoff-19``'s clock-stage database with
the clock stage's wire estimate and on its final database with the
extraction: the estimate read the 20 slowest trunk-net inputs at 0.97 of
their extracted slew (0.83 to 1.20), and all 1,686 trunk-net inputs at
1.06 (standard deviation 0.08). ``views-2`` is ``make views`` on
``signoff-19``'s final database, one Liberty corner to a session, about
four minutes. ``probe-11`` tries the tool row ``clock_slew_ss`` again:
``signoff run --only electrical`` (``signoff`` 1.6d) on the own check's bad
input from ``signoff-19``'s final database, a copy with a ``BUFx2`` as the
``clk`` port buffer, whose root buffer input the own check reads at 74.3 ps
at SS; the electrical check passes it, 13 of 13 items, with no clock pin
named, so the row stays.
``ci-19`` is the CI command on a clean clone of ``b8972f7`` (release 1.3's
stage inputs with its records) with an empty home: ``ci: 2 passed, 0
failed``, in 9.6 minutes.

``account-1`` to ``signoff-22`` are the recovery of cells and power of
``closure-5.rst``. ``account-1`` is ``make account`` on ``signoff-19``'s
databases, ``probe-12`` and ``probe-13`` the paired FF hold slacks and data
slews of its stages, and ``trial-9`` to ``trial-21`` clock-stage and
route-stage trials on its placement (``trial-12`` the scan order, ``trial-9``
and ``trial-13`` to global route, ``trial-14`` to ``trial-21`` the clock
tree). ``trial-22`` routed a keep-out of the clock cells from the counter
table's patch, ``trial-23`` ran the sign-off's RTL checks on the gated
counter table, and ``trial-24`` and ``trial-25`` placed the gated netlist at
densities of 0.61 and 0.63. ``signoff-20`` (eight threads) and
``signoff-21`` (seven threads) are whole runs from clean clones beside the
locked limits that stopped in the clearing stage, after ECO stages that
kept their input; their WNS, hold and DRC columns are the threshold stage's
and the scratch route's. ``ci-20`` is the CI command on a clean clone with
an empty home of the commit before ``4bfda1f``, which failed in
``check-gate-hold`` before the kit was built; ``ci-21``, with the fix,
passed in 12.3 minutes beside two whole runs. ``signoff-22`` (``f39c1b4``, eight threads) is the whole run of ``main``'s flow, release 1.3's tree with the new scan order and hold margin; its clock stage repeated ``trial-13`` (1,663 hold endpoints) and its route stage found 609 on global route, and its scratch route ended at 91 markers, the value that ``trial-28`` repeats
at the same iteration, after 131 at the 17th value and 404 at the 18th
(``signoff-19``'s: 46 at the 17th, 22 at the end); it reached no sign-off. ``ci-22`` is the
CI command on a clean clone of ``8eb6a21`` (the flow of ``main``) with an
empty home: ``ci: 2 passed, 0 failed`` in 9.3 minutes beside ``signoff-22``. ``probe-14`` tried the tool row ``clock_slew_ss`` again with ``signoff`` 1.6d on ``probe-11``'s input, the copy of ``signoff-19``'s final database with a ``BUFx2`` as the ``clk`` port buffer: the electrical check passed 13 of 13 items, so the row stays.

``signoff-23`` to ``signoff-26``, ``trial-26`` to ``trial-28`` and
``eco-6`` are the trace of the patch's route in ``closure-5.rst``.
``signoff-23`` (``be6831c``, twelve threads) repeated ``signoff-22``'s
first three router values (22,925, 7,928 and 7,406) and was stopped.
``trial-26`` (a 50% partial placement blockage over the patch) and
``trial-27`` (routability-driven global placement; its WNS is the route
stage's after repair) ran on copies of ``main``'s flow from placement and
were rejected. ``signoff-24`` (``e5973cb``, eight threads, the clock cells
kept out of the patch) was stopped in its scratch route at 102 markers at
the 18th value. ``trial-28`` is ``signoff-22``'s scratch route on its own
database with 30 iterations at four threads, 13 markers in 5,332 s.
``signoff-25`` (``12ff687``, ten threads) and ``eco-6`` (the ECO stage with
40 router iterations on ``signoff-20``'s threshold database, five threads)
were ended mid-route by a restart of the machine. ``ci-25`` is the CI
command on a clean clone of ``12ff687`` with an empty home: ``ci: 2 passed,
0 failed`` in 7.5 minutes beside ``signoff-25``.

``signoff-26`` (``12ff687``, twelve threads, a clean clone beside the
locked limits) is the whole run of the scratch route's 40 iterations: the
scratch route left 6 markers in 4,163 s, and the run was stopped in the
ECO's second round after the first had left 489 markers in the counter
table's patch; its WNS, hold and DRC columns are the threshold stage's and
the scratch route's. ``eco-7`` and ``eco-8`` ran that first round again on
copies of its threshold database at four threads, ``eco-7`` without
routing the scratch route's marker nets again (407 markers at the 16th
value) and ``eco-8`` with the new cells kept out of the patch (6 at the 9th
value), and both were stopped in their first round's route. ``trial-29``
ran the route stage from ``signoff-26``'s clock-stage database with a
global-route region adjustment of 0.6 over the patch, then every later
stage and the sign-off at eight threads: ``SIGNOFF FAIL`` on the
electrical check alone, 21 data slews up to 286 ps; its columns are the
sign-off's. ``eco-9`` is ``main``'s ECO stage (``a31efa1``) on a copy of
``signoff-26``'s threshold database at six threads, with the clearing and
final stages, the GDS and the sign-off after it: ``SIGNOFF PASS rtt: 28
passed``, its columns the sign-off's. It is a chain on a copy, not a whole
run. ``ci-26`` is the CI command on a clean clone of
``dcd69a6`` with an empty home: ``ci: 2 passed, 0 failed`` in 7.6 minutes.

``bench-1`` is ``make bench BENCH_TESTS=errors`` on ``f54ff8f``, the locked
testbench on the RTL before the queue-state mend: ``BENCH FAIL errors, queue
state with the tail wrapped and the head not: table 7 entry 9 reads
000009e, expected 000001e``. ``function-1`` is ``signoff run --only
lock,design,bench,coverage,mutants`` on ``e6a14ec``: all five pass.
``signoff-27`` (``e6a14ec``, twelve threads, a clean clone beside the
locked limits, 1 hour 51 minutes) is the whole run of the mended RTL:
``SIGNOFF PASS rtt: 28 passed``, with five of the six own checks passing and
the trunk check failing on one net at 85.7% (``closure-5.rst``,
``signoff-27.txt``). Its columns are the sign-off's. ``views-3`` is ``make
views`` on its final database and ``account-2`` is ``make account`` on its
build (``account-27.txt``). ``trial-30`` to ``trial-32`` ran the trunk
route again on copies of its ``5_grt.odb`` with a second route of the nets
under the limit, and were rejected. ``trial-33`` is the route stage's
second trunk pass of ``688560a`` (``flow/lib/route_trunks_again.tcl``) in a
session of its own on a copy of ``signoff-27``'s ``5_trunks.odb``: every
trunk net at 90% or more, lowest 90.3%. The DRC column of these four is the
trunk route's last marker count, against 150 in ``signoff-27``. ``probe-15`` tried the tool
row ``clock_slew_ss`` again with ``signoff`` 1.6d. It ran ``signoff run
--only electrical`` on the own check's bad input from ``signoff-27``'s final
database: a copy with a ``BUFx2`` as the ``clk`` port buffer, whose root
buffer input the own check reads at 77.6 ps at SS. The electrical check
passed it, 13 of 13 items, with no clock pin named, so the row stays.

Records:

- ``synth-1.rst``: the first synthesis and the choice of ``HANDLERS``
- ``place-timing.rst``: placement runs 1 to 4, the long paths and the RTL
  changes that closed them
- ``grt-congestion.rst``: global routing over the bank stacks
- ``clock-and-route.rst``: clock transitions, the M6 overflow at the strip's
  edge, port budgets on routed parasitics, and the first detailed route
- ``signoff-1.rst``: the first whole sign-off run in both modes, every miss
  with the tool's lines, and the own checks
- ``closure-1.rst``: the misses of ``signoff-1`` class by class, the trials
  that fixed or bounded each, the closing run ``signoff-3`` and the review
  findings R-1 to R-4
- ``closure-2.rst``: the misses of ``signoff-3``, the probes and trials that
  traced each to its cause, and the closing run ``signoff-7``
- ``closure-3.rst``: the fourth clock-tree structure, its trials and the
  runs that show why it is not released
- ``closure-4.rst``: the closure of the fourth structure for release 1.3,
  its probes, trials and runs to ``signoff-19``, the release run
- ``closure-5.rst``: the account of release 1.3, the hold margin, the scan
  order, the slew margins, the clock power, the markers' trace, and the
  whole runs ``signoff-20`` to ``signoff-26``, the patch's route
- ``signoff-27.txt``: excerpts of ``signoff-27``: stage lines, router
  marker values, the sign-off's checks, the own checks and the head of the
  trunk report; ``trunk_layers_signoff-27.rpt`` is its whole trunk report,
  ``account-27.txt`` its account and ``signoff-27_layout.png`` the picture
  of its final database
- ``signoff-26.txt``: excerpts of ``signoff-26``, ``eco-7``, ``eco-8``,
  ``trial-29`` and ``eco-9``: stage lines, router marker values, marker
  lists, the sign-off's items and the own checks
- ``account-19.txt``: ``make account`` on ``signoff-19``'s databases
- ``signoff-13.txt``: excerpts of ``signoff-13``'s sign-off, own checks and
  trunk and clock-transition reports
- ``signoff-15.txt``: excerpts of ``signoff-15``, ``probe-10`` and
  ``eco-3``: stage lines, marker counts and lists, and trunk checks
- ``signoff-14.txt``: excerpts of ``signoff-14``, ``eco-2`` and ``probe-7``:
  stage lines, the ECO stage's rounds and markers, the own checks, the
  trunk report of ``signoff-14``'s routed database and ``probe-7``'s stop
- ``trunk_layers.rpt``: the clock-trunk layer report of ``signoff-19``'s
  final database
- ``signoff-17.txt``: excerpts of ``signoff-17``, ``clear-1``, ``eco-5``
  and ``ci-18``: stage lines, verdicts, own checks
- ``trunk_layers_eco-5.rpt``: the clock-trunk layer report of ``eco-5``'s
  final database
- ``signoff-19.txt``: excerpts of ``signoff-19``, ``views-2``,
  ``probe-11`` and ``corr-4``: stage lines, the sign-off's summary and
  items, own checks, trunk and clock-transition reports
- ``signoff.csv``: the main figures of ``signoff-19``, written by
  ``signoff run --record`` for its record check
- ``rtt_layout.png``: the floorplan picture of ``signoff-19``'s final
  database (``make build/rtt/reports/6_final.png``)

``ci-1`` and ``ci-2`` are the CI command run on a clean clone of their
commit, with four threads for the flow and four for sign-off. ``ci-2`` is the
first with the scan chains stitched in placement. ``ci-3`` repeats it after
the bench gained the shortest-reset and re-arm tests, with six threads for
each part on a loaded machine, in 14 minutes. ``cts-2`` used a 5 ps hold
margin, which took 2,784 hold buffers where 15 ps took 6,794. ``grt-3`` is
the routing stage's global route, with the settings of ``grt-2``, on the
database of ``cts-1``, timed with global-route parasitics.

``signoff-1`` is ``make signoff`` in a clean clone, timed by the sign-off
command on extracted parasitics: WNS and hold are its worst over both modes
and all corners, and the area is cells and macros over the core at the final
stage. Its route stage took 55 minutes at eight threads, 20 iterations from
20,122 markers to 13. ``crossings-2`` repeats the crossings check alone after
the configuration's fix.
``ci-5`` and ``ci-6`` are the CI command on clean clones of ``9870874`` and
``549d86a``, four threads for the flow and four for sign-off, in 11 minutes
each, with the mesh bench added.
``signoff-3`` is ``make signoff`` in a clean clone of ``2c8bc2a`` beside the
locked limits, timed alike, in 86 minutes at eight threads: its detailed
route took 33 minutes from 20,129 markers to none. ``ci-7`` is the CI
command on a clean clone of ``a89769b``, four threads for each part, in 14
minutes, with the probe bench added.
``open-3`` is ``signoff run --only slack,electrical`` on ``signoff-3``'s
database with its misses listed in signoff/pending: both OPEN. ``ci-8`` is
the CI command on a clean clone of ``6ed2c8f`` in 12 minutes.
