# rtt: wavelet router and task trigger

`rtt` is the router and task trigger of one tile of a wafer-scale accelerator.
It moves 40-bit wavelets between the four mesh neighbours and the tile's core
through a five-port router, keeps the wavelets addressed to the tile in
per-handler queues held in sixteen `fakeram7_256x34` banks, counts them
against each handler's fan-in in a dependence counter table, and issues a task
to the core when a handler's round is complete. Code entries and base
addresses come from two `fakeram7_64x28` descriptor memories, and a register
ring on its own 100 MHz clock loads and reads every table. The block is one
flat level in ASAP7 at 1.0 GHz, built for a ten-year service grade.

![Floorplan of the final block](runs/rtt_layout.png)

The final database of run `signoff-28`: the sixteen queue banks (B0 to B15)
and the code and base descriptor macros, logic and flip-flop density in the
channels, the central strip and the band, and the pins on each edge by
interface.

## Targets and results

Release 1.4 is commit `688560a`. Run `signoff-28` is one uninterrupted `make
signoff FLOW_THREADS=12 ROUTE_THREADS=12` of that commit from a clean
checkout beside the locked limits, and every figure below comes from it
unless the table names another run of `runs/runs.rst`. Release 1.4 is
rebuilt by `git checkout 688560a`; later commits change records and
documents only. Release 1.3 (commit `33adef2`, run `signoff-19`) is
rebuilt by `git checkout 33adef2`, and its figures stand in parentheses
where they differ. The clock tree is the interleaved trunk of the design
plan (rtt design, Clocking and scan): gates and leaf buffers as peers one
cell above every register, trunk levels that deal each region's sinks out
to their buffers in turn, and the trunk routed first and held fixed while
every other net is routed. Release 1.2 (commit `32b3e2c`, run `signoff-7`,
the tree builder's tree) is rebuilt by `git checkout 32b3e2c`. The hand-off
views and the integration notes come from `make views` on `signoff-28`'s
final database (run `views-4`). Timing is the sign-off command's on
extracted parasitics: SS (0.63 V, 100 C) for setup and hold, FF for hold,
with the grade's derates (late cell 1.09, early 0.95, nets 5%, SRAM
instances 1.20 and 0.90). Figures that rest on the typical-only SRAM views
are estimates.

Signed off: `signoff-28` ends in `SIGNOFF PASS rtt: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with the
lock judged and passing, and all six own checks pass: Vt mix, clock-trunk
layers, clock transitions at SS, four-state reset simulation, floorplan and
scan shift (`runs/signoff-28.txt`).

| target | limit | measured | run |
|---|---|---|---|
| setup at 1.0 GHz, SS, OCV, aging, 30 ps uncertainty | WNS >= 0 | +18.44 ps in func (counter table's `done_handler[3]` to `apply_is_one_less`), shift +671.6 ps (+4.94 ps, +655.3 ps) | `signoff-28` |
| hold at SS and FF, 10 ps uncertainty | >= 0 | +3.91 ps at FF (a scan shift in the counter table), +21.4 ps at SS, both modes (+4.04 ps, +19.7 ps) | `signoff-28` |
| maximum transition | 60 ps clock, 120 ps data, at SS | clock network 53.7 ps at SS (slowest of 8,919 inputs, a first-level trunk buffer; 52.2 ps), 27.5 ps at the registers at TT in sign-off; data 111.0 ps at SS, none over | `signoff-28`, clock at SS from the own check `make check-clock-slew` (the sign-off does not apply the clock limit at SS, see Status) |
| clock trunks | >= 90% of each clock net above the last buffer level on M5 to M7 | 449 of 449 trunk nets pass, lowest 90.3% (`clock_trunk_net_clk_1_34`, 22.7 um); 23 at 90 to 95%, 339 at 95 to 99%, 87 at 99% or more; report `runs/trunk_layers.rpt` | `signoff-28` |
| routing layers | signals on M1 to M7, M8 and M9 power only | no signal wire on M8 or M9; no router marker; routing check passes | `signoff-28` |
| static IR drop | 2% per rail | 1.33% VDD, 1.00% VSS, worst at the code descriptor macro (estimate: macro power from Liberty) | `signoff-28` |
| DRC, LVS | kit deck; pins on their nets | pass (deck of 258 rules; metal traced to pins, no LVS deck in the kit) | `signoff-28` |
| wavelets per router port per cycle | >= 1.0 | 1.0 | bench `workload` in `signoff-28` |
| local arrivals per cycle, to different banks | >= 2.0 | 2.0 | bench `workload` in `signoff-28` |
| dispatches per cycle | >= 1.0 | 1.0 | bench `workload` in `signoff-28` |
| router hop without contention | <= 4 cycles | 4 | bench `latency` in `signoff-28` |
| local ramp to task without contention | <= 7 cycles | 7 | bench `latency` in `signoff-28` |
| standard cells | about 50,000 (estimate); `HANDLERS` nearest to it | 34,720 synthesised (34,940) and 18 macros, `HANDLERS` = 64; 46,891 after the tree, repair and ECO, 39,748 of them other than the 7,143 registers (45,157), 230,908 with taps, endcaps and fill; 3,223 of them hold buffers (8,199) | `signoff-28` (`synth-1` chose `HANDLERS`; cells by stage from `account-3`, `runs/account-28.txt`) |
| utilization | 56% at RTL freeze | 55.9% synthesised; 66.2% cells and macros after routing (67.5%) | `signoff-28` |
| outline | fixed at RTL freeze | die 106.866 x 190.62 um, 20,370.8 um2 (the locked area goal and the shape goals pass) | `signoff-28` |
| pin edges, macro orientation, channel rows, macro gaps | as the plan | floorplan check passes (16 checks) on the final database | `signoff-28` |
| Vt mix | SLVT <= 32% of cells | 1.9% (2.2%) | `signoff-28` |
| scan | 16 chains on `clk`, one on `ring_clk` | 17 chains shift through on the final netlist, broken copy rejected | `signoff-28` |
| reset | no control output unknown after reset | 18 of 18 known, synthesised and final netlists | `signoff-28` |
| clock | reported | mean arrival 291 ps at SS, skew 55.1 ps, port skew 28.0 ps (limit 50); clock power 9.12 mW (8.92 mW) | `signoff-28` |
| power | reported | 89.7 mW on the workload (89.5 mW; an estimate: macro power from Liberty) | `signoff-28` |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | `signoff-28` |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff-28` |

## Status

Signed off by the sign-off command in `signoff-28` (commit `688560a`,
1 hour 57 minutes at twelve threads from a clean checkout beside the locked
limits), with every own check passing, the clock-trunk layer check included
(449 of 449 trunk nets at 90% or more on M5 to M7, lowest 90.3%). Against
release 1.3 it gains 13.5 ps of setup margin and gives up 0.13 ps of FF
hold margin (+3.91 against +4.04 ps). It has 5,409 fewer cells other than
the registers, 4,976 fewer hold buffers and 391 um2 less cell area. Its
clock network uses 0.2 mW more. What it changes is listed under "Since
release 1.3" below.

Release 1.3 was signed off by the sign-off command in `signoff-19` (commit `33adef2`,
2 hours 12 minutes at twelve threads from a clean checkout beside the locked limits),
with every own check passing, the clock-trunk layer check included (434 of
434 trunk nets at 90% or more on M5 to M7, lowest 90.4%). Against release
1.2 (`signoff-7`) the interleaved trunk meets the trunk target (where 81 of
493 nets passed) and keeps every clock-network input within 60 ps at SS (52.2
against 48.0 ps); it costs setup margin (+4.9 against +10.6 ps) and gains
FF hold margin (+4.0 against +0.27 ps). Against the structure's first
full run, `signoff-10` (setup +16.0 ps, FF hold -11.8 ps, gate clock pins
at 92.8 ps at SS), it trades 11 ps of setup for met hold and clock slews.

How the tree came to be:

- Releases 1.0 to 1.2 shipped the tree builder's tree, which misses the
  trunk target on 412 of 493 nets, nearly all nets of a few microns into
  clock gates (`runs/closure-1.rst`, three trees tried).
- A fourth structure, the interleaved trunk (every register one cell below
  the trunk, trunk levels that deal each region out to their buffers in
  turn, trunk nets routed alone first), met the trunk target but missed FF
  hold and the slew limits: its first-level nets of eight, up to 41 um in
  radius, put gate clock pins at 93 ps at SS once extracted
  (`runs/closure-3.rst`, `signoff-8` to `signoff-10`).
- Its closure (`runs/closure-4.rst`) traced those pins to the route of the
  first-level nets, bounded the first level to nets of four from regions of
  128, grew the trunk guides from the driver, added a port buffer, gave the
  clock and route stages one estimate of the trunk (within 10% of
  extraction on the slowest pins), repaired hold and slews on the extracted
  wires in an ECO stage, held the trunk wires fixed while every other net
  is routed (a DEF session whose wiring is spliced back), and added a
  stage that clears the router markers left beside the supply via stacks.
  `signoff-13`, `signoff-14` and `signoff-17` each missed on one kind of
  item (a data pin, trunk nets moved by the route of the other nets, a
  router marker), and `signoff-15` was stopped in its route; `eco-5`
  showed the whole chain passing on a continued build, and `signoff-19` in
  one clean run.

`runs/closure-2.rst` records each miss of `signoff-3` with the tool's
lines, the probe or trial that found its cause, the fix and the figures
before and after; `runs/closure-3.rst` the trials and runs of the fourth
tree structure, and `runs/closure-4.rst` its closure and release.

Changed since `signoff-3` (`runs/closure-2.rst`): the ring's table read
takes two register stages, with the same port behaviour (RTL `268b203`);
every clock gate sits at the middle of its registers; the route stage
estimates wires with the extracted capacitance (1.15 times the kit's) and
repairs input hold with a 12 ps margin; a threshold stage swaps LVT cells
to SLVT on the extracted parasitics for setup and slews, with every wire
kept; the timing-driven placement stops at 15% overflow; and the credits
test no longer counts a credit pulse of the block's power-on state. Since
release 1.2: the interleaved clock trunk and its routing, the hold and
slew ECO stage and the marker-clearing stage in the chain to the GDS, and
the own clock-transition check.

Since release 1.3 (`runs/closure-5.rst` records the runs behind each
change):

- Release 1.4 mends the queue state (table 7) with 48 or 64 handlers: the
  difference of a queue's pointers is formed at their own width (RTL
  `e6a14ec`), and the locked `errors` run, which reads it across a pointer
  wrap, passes on the RTL and both netlists in `signoff-28`.
- The route stage routes a trunk net under the trunk target (90% on M5 to
  M7) again in a session of its own (commit `688560a`,
  `flow/lib/route_trunks_again.tcl`): in `signoff-28` it takes
  `clock_trunk_net_clk_1_97` from 85.7% to 95.9%.
- `make account` counts cells and area by stage, hold buffers by the paths
  they serve, slew repair and power by group from a build's databases
  (`account-3` on `signoff-28`, `runs/account-28.txt`).
- The clock stage stitches the scan chains again by leaf cell and repairs
  hold to 10 ps, a margin set from paired FF hold slacks of the same
  endpoints at the clock stage, on global route and on extraction
  (`probe-12`); `signoff-28` has 3,223 hold buffers (8,199).
- The route stage's and the placement's slew margins are 30% and 20%,
  tested against release 1.3's extraction (`probe-13`).
- The clearing stage exits cleanly when it has no marker to clear or no
  gain; in `signoff-28` it has no marker to clear.
- The scratch route runs up to 40 iterations, since the route of the
  counter table's read-multiplexer patch is chaotic (commit `12ff687`;
  `signoff-28` reaches 0 markers at its 23rd), and the ECO stage places no
  new cell in that patch (commit `a31efa1`; `signoff-28`'s one ECO round
  of 34 cells routes clean).

Open:

- The sign-off's electrical check does not hold the clock network to the
  SDC's 60 ps clock-path limit at SS (`tb/pending`, `clock_slew_ss`, a
  tool row; tried again in `probe-11` and `probe-14` on release 1.3's database
  with a weak port buffer, 74.3 ps at the root's input, and in `probe-15` on
  `signoff-27`'s, 77.6 ps, and it passed); the own check
  `make check-clock-slew` stands in within `make signoff`.
- Margins are thin: FF hold +3.9 ps, the slowest clock input 6.3 ps under
  its limit, and the lowest trunk net 0.3 points over its limit in
  `signoff-28` (setup +18.4 ps). Routing a trunk net again moves other
  trunk nets by a few points (`signoff-28`: 17 of them, by -0.6 to +2.9
  points). The route stage's estimate of the worst
  setup paths is still optimistic in their clocks (rtt design, Timing
  correlation).
- Router markers against the supply via stacks at x = 50.03 and 55.43 um
  come from the counter table's read multiplexer, whose wiring fills the
  M3 tracks of one patch (traced in `runs/closure-5.rst`); the
  marker-clearing stage removes them after the ECO, and the cause stays.
  Keeping the clock cells out of the patch (`trial-22`) left 3 of 11 stack
  markers but slowed data pins beside it, so it was not adopted. The
  patch's wiring also makes its detailed route chaotic (see Since release
  1.3).
- The smaller tree of `signoff-20` (6.42 mW clock network
  against 8.92) and the counter table's clock gates (`signoff-21`, commit
  `ac80a52`, branch `rtlgate`, with its own check `check-gate-hold`) are
  not on `main`; both stopped at the ECO in the same patch, and
  `signoff-20`'s slowest clock input was 52.5 ps against release 1.3's
  52.2 ps. Power is therefore not recovered on `main`.
- The ECO sizes drivers and buffers on placement estimates, so a long
  routed wire's slew is not repaired there (`trial-29`: 21 data pins over
  120 ps at sign-off).
- Bench: indices at or above `HANDLERS` cannot occur with 64 handlers, and
  shift mode is left to the scan simulation (`tb/pending`). The parity
  path is checked only by the probe bench, which the sign-off bench,
  coverage and mutants do not see, since the sign-off bench may not reach
  inside the design. The credits test's own line "granted
  credit to north while north_peer_up was 0" counts only the credits that
  north's model takes while it is up, so it cannot fire while north is
  down; such a grant is caught by the peer model's check of a credit pulse
  with `peer_up` low two cycles before (seen failing on a netlist with the
  peer term taken out, `runs/closure-2.rst`).
- A one-cycle `rst_n` pulse is outside the specification (at least 3 cycles)
  and can leave a neighbour one credit ahead; the bench uses 3-cycle pulses.
- Two control mutants of another draw (`--seed 2`) survive and cannot be
  seen at the ports: the enable of the ring's command index register and a
  bank write enable stuck on after reset. The default draw, which CI runs,
  catches all 50.
- The Liberty models carry no shift mode, and no chip-level flow has read
  the abstract or the models (`doc/integration.rst`).
- A whole `make signoff` takes about 2 hours at twelve threads
  (`signoff-28`: 1 hour 57 minutes); CI runs the flow only to placement.

The block is flat, so the check of flat timing across a hierarchy does not
apply to it.

## Hand-off

| item | where | how it is rebuilt |
|---|---|---|
| RTL | `rtl/` | committed |
| flow and grade setup script | `flow/`, `mk/`, `Makefile`, `scripts/grade_setup.tcl`, `constraints/` | committed |
| routed database, GDS, netlist, SPEF | `build/rtt/6_final.*` | `make signoff` (every stage to the GDS, then the sign-off and own checks), not committed |
| abstract LEF, Liberty at SS, TT and FF, SDC of each mode | `build/rtt/views/` | `make views`, each Liberty corner in a session of its own, from an SDC without the port driver; `views-4` wrote them from `signoff-28`'s final database |
| clock-trunk layer report | `runs/trunk_layers.rpt` | `make check-trunk` on the final database of `signoff-28` |
| integration notes | `doc/integration.rst` | committed |
| analysis scripts of the closure records | `scripts/` other than `grade_setup.tcl` | outside the build and CI; they run at the commits that added them (`15fec03`, `cdba8c3`, `5eae06a`, `e154115`), as `runs/closure-5.rst` used them |

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/rtt.toml --only lock,design,bench,coverage,mutants`
beside the flow to placement (synthesis, scan swap, floorplan, power grid,
timing-driven placement), the flow's own checks on the placed database
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections), `signoff run --early` on the placed database, the
floorplan check with its negative cases, the grade script's refusal of a
looser grade, the `HANDLERS` elaboration check, the 2x2 mesh bench and the
probe bench. The clean-clone rehearsal `ci-13` (commit `1b70048`) took 11.4
minutes at four threads for each part, `ci-15` (commit `c2c8338`, the
stage inputs of release 1.2 with the clock-transition check) 21.5 minutes
at three threads for each part beside a running sign-off, and `ci-16`
(commit `b1fbe6e`, the same code with later records) 15.0 minutes at the
makefile's threads with nothing else running; `ci-18` (commit `3885d1f`,
the stage inputs of release 1.3) passed with an empty home, and `ci-28`
(commit `a13d518`, the records of release 1.4) in 10.9 minutes with an empty
home.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make swap`, `make eco`, `make clear`, `make final`, `make gds` | flow stages; each rebuilds when the content of its inputs changes, and saves its database under `build/rtt/`; `make route` routes the clock trunk alone, then every other net around it; `make swap` is the threshold stage on the routed database's extraction, `make eco` the hold and slew ECO with incremental routing, `make clear` the marker-clearing route |
| `make signoff` | every stage to the GDS, `signoff run signoff/rtt.toml` on all checks with `--record`, then the own checks; about 2 hours at twelve threads (`FLOW_THREADS=12 ROUTE_THREADS=12`) |
| `make views` | the hand-off views from the final database, about 5 minutes |
| `make account` | cells and area by stage, hold buffers by path, slew repair, power at TT by group and ungated registers, from a full build and its sign-off folder (`ACCOUNT_BUILD` names another build); `make test-account` must see it refuse tables without the macros' power |
| `make repair` | repair on extracted parasitics with incremental routing; not in the chain to the GDS (its first round took 35 minutes and gained no setup, `runs/closure-2.rst`) |
| `make own-checks` | Vt mix, clock-trunk layers, clock transitions at SS on the final database, four-state reset simulation, floorplan check and scan shift, each first failing on its bad input |
| `make bench`, `make bench-mesh`, `make bench-probe` | the testbench runs, the 2x2 mesh bench, and the parity and same-cycle runs with internal probes, in Verilator |
| `make model`, `make model-faults` | the Murphi models and their broken variants (needs the `rumur` package; not in CI) |
| `make images`, `make gds-image` | the layout picture of the floorplan, placement and clock stages' databases (`make build/rtt/reports/6_final.png` for the final one), and a picture of the GDS's routing layers |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `make model` also needs rumur. No kit file is kept in the
repository: the grade script (`scripts/grade_setup.tcl`) writes run-time
copies under `build/kit/`.

## Documents

- `doc/plan.rst`: the design, its sizes and margins, floorplan, power grid, clocking, RTL freeze and outline
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: both reviews of the plan and what covers each case
- `doc/integration.rst`: notes for chip integration: pins, clock, port timing, supplies, resets, route loading, views
- `model/findings.rst`: what the protocol models check and found
- `runs/`: the table of runs and the records of those that decided something; `closure-1.rst` covers the misses of `signoff-1` class by class and the review findings R-1 to R-4, `closure-2.rst` those of `signoff-3` and the closing run `signoff-7`, `closure-3.rst` the fourth clock-tree structure and why its first runs failed, `closure-4.rst` its closure and the release run `signoff-19`, `closure-5.rst` the account of release 1.3 and the recovery of its hold buffers, slew buffers and clock power, with the runs `signoff-20` to `signoff-26`, the trace of the patch's route, `signoff-27`, the whole run of the queue-state mend, with its trunk miss, and the release run `signoff-28`
