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

The final database of run `signoff-7`: the sixteen queue banks (B0 to B15)
and the code and base descriptor macros, logic and flip-flop density in the
channels, the central strip and the band, and the pins on each edge by
interface.

## Targets and results

Release 1.2 is commit `32b3e2c`. Its RTL, flow, constraints, bench and
sign-off configuration are those of release 1.1, commit `dd71df8`, which
built run `signoff-7`, one `make signoff` from a clean checkout beside the
locked limits. Between them lie the commits of a fourth clock-tree
structure and the commit that takes it out again, which together add only a
clock-transition report to the hand-off views and two lines to the trunk
check's report. After `32b3e2c` the commits of the structure's closure
change the flow, and `c2c8338` brings back every stage input of
`32b3e2c`; what stays of them is the own clock-transition check (with its
bad input and a pending tool row), documents and run records. The later
closure commits `c6c59f1`, `399309e`, `aacd81e`, `876e18e`, `3671d33`, `1976c8d`,
`6a24d0f` and `6fdaacb` are joined to the main line without their files. Since `cc9bda9` main's stage inputs are the closure's flow, not release 1.2's (see Status). So
`signoff-7` is the release run and every figure below comes from
it unless the table names another run of
`runs/runs.rst`. The hand-off views and the integration notes come from
`make views` on `signoff-7`'s final database (run `views-1`). A fourth
clock-tree structure met the trunk target but not the timing, and its
closure met the timing limits of the clock but missed the trunk target on
one net; neither is released (see Status). Timing is the sign-off command's on extracted
parasitics: SS (0.63 V, 100 C) for setup and hold, FF for hold, with the
grade's derates (late cell 1.09, early 0.95, nets 5%, SRAM instances 1.20
and 0.90). Figures that rest on the typical-only SRAM views are estimates.

Signed off: `signoff-7` ends in `SIGNOFF PASS rtt: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with the
lock judged and passing. Of the own checks, Vt mix, four-state reset
simulation, floorplan and scan shift pass; the clock-trunk layer check
fails and is listed in `signoff/pending` (see Status). The clock-transition
check, added after that run, passes on its final database (9,461 inputs,
slowest 48.0 ps at SS).

| target | limit | measured | run |
|---|---|---|---|
| setup at 1.0 GHz, SS, OCV, aging, 30 ps uncertainty | WNS >= 0 | +10.6 ps in func (dequeue issue to a head pointer gate's enable), shift +660.8 ps | `signoff-7` |
| hold at SS and FF, 10 ps uncertainty | >= 0 | +0.27 ps at FF, +17.2 ps at SS, both modes | `signoff-7` |
| maximum transition | 60 ps clock, 120 ps data, at SS | clock network 48.0 ps at SS (slowest of 9,461 inputs, a tree buffer; registers 47.5 ps), 32.7 ps at the registers at TT in sign-off; data 116.9 ps at SS, none over | `signoff-7`, clock at SS from `views-1` and the own check `make check-clock-slew` on its final database |
| clock trunks | >= 90% of each clock net above the last buffer level on M5 to M7 | 81 of 493 trunk nets pass (shortest passing 3.69 um, longest failing 49.55 um); report `runs/trunk_layers.rpt`; the fourth structure, not released, 435 of 436 (one net of 9.6 um at 87.3%) with every clock-network input within 60 ps at SS (slowest 51.7 ps) | `signoff-7`; `signoff-13` |
| routing layers | signals on M1 to M7, M8 and M9 power only | no signal wire on M8 or M9; no router marker; routing check passes | `signoff-7` |
| static IR drop | 2% per rail | 1.33% VDD, 1.00% VSS, worst at the code descriptor macro (estimate: macro power from Liberty) | `signoff-7` |
| DRC, LVS | kit deck; pins on their nets | pass (deck on 44 of 220 windows; metal traced to pins, no LVS deck in the kit) | `signoff-7` |
| wavelets per router port per cycle | >= 1.0 | 1.0 | bench `workload` in `signoff-7` |
| local arrivals per cycle, to different banks | >= 2.0 | 2.0 | bench `workload` in `signoff-7` |
| dispatches per cycle | >= 1.0 | 1.0 | bench `workload` in `signoff-7` |
| router hop without contention | <= 4 cycles | 4 | bench `latency` in `signoff-7` |
| local ramp to task without contention | <= 7 cycles | 7 | bench `latency` in `signoff-7` |
| standard cells | about 50,000 (estimate); `HANDLERS` nearest to it | 34,940 synthesised and 18 macros, `HANDLERS` = 64; 42,253 placed after the tree and repair | `signoff-7` (`synth-1` chose `HANDLERS`) |
| utilization | 56% at RTL freeze | 56.0% synthesised; 66.5% cells and macros after routing | `signoff-7` |
| outline | fixed at RTL freeze | die 106.866 x 190.62 um, 20,370.8 um2 (the locked area goal and the shape goals pass) | `signoff-7` |
| pin edges, macro orientation, channel rows, macro gaps | as the plan | floorplan check passes (16 checks) on the final database | `signoff-7` |
| Vt mix | SLVT <= 32% of cells | 2.5% | `signoff-7` |
| scan | 16 chains on `clk`, one on `ring_clk` | 17 chains shift through on the final netlist, broken copy rejected | `signoff-7` |
| reset | no control output unknown after reset | 18 of 18 known, synthesised and final netlists | `signoff-7` |
| clock | reported | mean arrival 269 ps at SS, skew 63.0 ps, port skew 23.9 ps (limit 50) | `signoff-7` |
| power | reported | 88.5 mW on the workload (an estimate: macro power from Liberty) | `signoff-7` |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | `signoff-7` |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff-7` |

## Status

Signed off by the sign-off command in `signoff-7` (commit `dd71df8`, 97
minutes at eight threads from a clean checkout beside the locked limits).
One own check is not met: the clock-trunk layer target, listed with its
best figure and cause in `signoff/pending`.

Release 1.2 tried a fourth tree structure for the trunk target
(`runs/closure-3.rst`). Every register hangs one cell below the trunk, its
gate or a leaf buffer; each trunk level deals the sinks of a region out to
its buffers in turn, so that no trunk net joins neighbours; and the trunk
nets are routed alone before every other net, with M2 to M4 blocked outside
their pin tiles. In `signoff-8` (commit `e87f6db`) 209 of 211 trunk nets
reached 90% on M5 to M7, setup rose to +21.1 ps and clock power fell by
12%, but the sign-off failed: FF hold -18.4 ps on 116 endpoints, 27 data
pins over 120 ps at SS and one router marker. Its first-level nets, up to
41 um in radius on M5 and M6, brought gate clock pins to 95.1 ps at SS once
extracted, and the slow gates moved their registers away from their
neighbours. Its variant of `95f9bb3` (`signoff-10`) passes the trunk check
on all 211 nets, the lowest at 92.4%, and routes clean, but still misses FF
hold by 11.8 ps on 65 endpoints and the data slew limit on 4 pins, with
gate clock pins up to 92.8 ps at SS. The release therefore stays on the
tree of `signoff-7`, and
`567622e` takes the structure out of the flow; its commits stay in the
history for the next attempt.

The closure of that structure for release 1.3 (`runs/closure-4.rst`)
traced the slow gate clock pins to the route of the first-level nets (a
spanning tree that reached far pins through their neighbours) rather than
to the layers' resistance, bounded the first level to nets of four from
regions of 128, grew the trunk guides from the driver, added a port buffer,
gave the clock and route stages one estimate of the trunk (on M5 with the
routed neighbours' coupling, within 10% of extraction on average on the
slowest pins), and put a hold and slew ECO on the extracted wires in the
chain to the GDS. Its best run, `signoff-13` (commit `42970a7`; its
final stage, sign-off and own checks were run by hand from the ECO stage's
first round after its second round, with nothing to edit, was cut), ends in `SIGNOFF FAIL rtt: 27 passed; failed: electrical` on one data pin
at 130.3 ps at SS, with setup +6.7 ps, FF hold +2.1 ps, no router marker,
clock skew 58.9 ps and port skew 26.9 ps.
Its clock-network inputs are all within 60 ps at SS (slowest 51.7 ps), but
one of its 436 trunk nets, `ring_clk`'s third-level net of three pins in
9.6 um, kept 87.3% on M5 to M7 after the detailed route of the other nets
moved half a micron of it to M4. Release 1.2 therefore stays the release
and commit `c2c8338` brings back its stage inputs; the closure's flow stays
in the history at `42970a7`.

A further run of the closure, `signoff-14` (commit `c6c59f1`, twelve
threads), dealt the short nets at the top of the `ring_clk` tree to one
net and had the ECO stage size up drivers of loads still over the slew
limit on the extracted wires (on `signoff-13`'s data pin, 130.3 to
106.0 ps). Its global and detailed routes came out clean, but the detailed
route of the other nets moved two trunk nets that the trunk pass had left
at 97% off M5 to M7 (87.0 and 89.2%), and its ECO stage stopped when its
first round left 4 router markers after a route that had left none. The
stage of `399309e` routes such markers' nets again in a further round;
run from `signoff-14`'s threshold database (`eco-2`) it reached setup
+13.8 ps, FF hold +2.0 ps and no data pin over 120 ps on its extraction,
but one net kept its M3 spacing markers against `VSS` in both rounds, so
neither run reached the sign-off. `probe-7` routed every other net around
the trunk held as special wires, to 18 markers, and the router then
crashed writing back a database whose special nets have cell pins.

`signoff-15` (commit `876e18e`, a clean clone at twelve threads) routes
every other net in a session read from DEF with the trunk held as special
wires, and splices the new wiring into the trunk pass's database
(`aacd81e`). Its routed database passes the trunk check on all 434 nets
(lowest 90.4%), but the held wire ends carried no end-of-line rules for
the router, so the database counted 280 router markers where the scratch
route had counted 22 (`probe-10`). The run was stopped in a pass after its
route that could not end within the session; `eco-3` (commit `1976c8d`)
ran the ECO stage on its route in a copy of its build folder. Its first
round took the markers to 7 (all beside the supply via stacks at
x = 50 um, where every route since `eco-2` has left some) with setup
+4.3 ps, FF hold +1.8 ps and 7 data pins over 120 ps on its extraction,
but it moved 27 trunk nets and routed one, `clk_1_160`, again from
scratch, to 82.1%; `6fdaacb` no longer routes a trunk net again for a
marker. Its second round left setup +4.9 ps, FF hold -0.3 ps, no data pin
over 120 ps and the same 7 markers, which sit at cell pins placed right
under the via stacks; the stage kept that round over a third that met FF
hold (+0.6 ps), and its sign-off ends in `SIGNOFF FAIL rtt: 27 passed;
failed: slack` on one FF hold path at -0.32 ps, with routing, DRC, LVS and
IR drop passing; the trunk check fails on `clk_1_160`. With `6fdaacb`'s ECO round (`eco-4`, on a copy) the trunk check passes after the ECO, 434 of 434 (lowest 90.4%), with 3 markers, but that round missed FF hold (-1.2 ps) and was not kept.
These commits were joined to the main line without their files; `cc9bda9`
then brought the closure's flow onto main (next paragraph).

Main's flow is now the interleaved trunk again, the candidate for release
1.3 (`cc9bda9`, with the ECO stage of `6fdaacb` repairing hold to 4 ps and
keeping a round that leaves less, and `3885d1f`, a marker-clearing stage
after the ECO). `signoff-17`, one uninterrupted `make signoff` of
`cc9bda9` from a clean checkout beside the locked limits at twelve threads
(about two hours), ends in `SIGNOFF FAIL rtt: 27 passed; failed: routing`
on one router marker alone, M3 spacing between net `_14622_` and the `VSS`
via stack's landing at x = 55.43 um, y = 83.16 um. Every other check of
the command passes, with setup +4.9 ps and hold +4.03 ps (FF), and so do
all six own checks: the trunk check on all 434 trunk nets of the final
database (lowest 90.4%), and every clock-network input within 60 ps at SS
(8,848 inputs, slowest 52.2 ps). The stage of `3885d1f` routes such a net
again with the landing blocked round on its layer; on a copy of
`signoff-17`'s build (`clear-1`) it took the marker count from 1 to 0 in
452 s, and `eco-5`, `make signoff` of `3885d1f` going on from that
database, ends in `SIGNOFF PASS rtt: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`, with all six own checks passing
(trunk 434 of 434, lowest 90.4%, report `runs/trunk_layers_eco-5.rpt`;
clock-network inputs at SS slowest 52.2 ps; SS setup +4.9 ps, FF hold
+4.0 ps in the final stage). It is not a clean run: its build folder was
`signoff-17`'s, with the ECO and clearing stamps brought up to date by hand
(`runs/signoff-17.txt`). No uninterrupted `make signoff` of `3885d1f` has run
yet (`signoff-18` was stopped at its start for lack of time), so release
1.2 stays the release and its figures above stand. Main's flow is not
release 1.2's: `git checkout 32b3e2c` rebuilds release 1.2.

`runs/closure-2.rst` records each miss of `signoff-3` with the tool's
lines, the probe or trial that found its cause, the fix and the figures
before and after; `runs/closure-3.rst` the trials and runs of the fourth
tree structure, and `runs/closure-4.rst` its closure.

Changed since `signoff-3` (`runs/closure-2.rst`): the ring's table read
takes two register stages, with the same port behaviour (RTL `268b203`);
every clock gate sits at the middle of its registers; the route stage
estimates wires with the extracted capacitance (1.15 times the kit's) and
repairs input hold with a 12 ps margin; a threshold stage swaps LVT cells
to SLVT on the extracted parasitics for setup and slews, with every wire
kept; the timing-driven placement stops at 15% overflow; and the credits
test no longer counts a credit pulse of the block's power-on state. Since
release 1.1 the views were written again from `signoff-7`'s database and
report the clock transitions at each corner, and the trunk check reports
its shortest passing and longest failing net.

Open:

- Release 1.3: one uninterrupted `make signoff` of `3885d1f` (about two
  hours and ten minutes at twelve threads) to show SIGNOFF PASS with the
  marker-clearing stage, then `make views` and the figures of this README,
  `doc/integration.rst` and `doc/plan.rst`'s clocking section from it.
- Clock trunks: 412 of 493 trunk nets under 90% on M5 to M7 in the
  release. Nearly all are nets of a few microns into clock gates, which the
  tree builder's clusters make because the gates lie about 3 um apart. The
  fourth structure meets the target but misses FF hold and the data slew
  limit, and its gate clock pins reach 92.8 ps at SS against the 60 ps
  limit (`runs/closure-3.rst`). Its closure (`runs/closure-4.rst`) brought
  the clock pins to 51.7 ps and the trunk to 435 of 436 nets in
  `signoff-13`, and 432 of 434 in `signoff-14`: the detailed route of the
  other nets moves a few trunk nets off M5 to M7, different ones in each
  run. Held through a DEF session (`signoff-15`) the trunk stays at 434
  of 434 on the routed database, but the held wire ends need their
  end-of-line keep-out in that route, and the markers beside the supply
  via stacks at x = 50 to 56 um, y = 76 to 102 um, are not yet cleared.
- The sign-off's electrical check does not hold the clock network to the
  SDC's 60 ps clock-path limit at SS (`signoff/pending`, `clock_slew_ss`,
  a tool row); the own check `make check-clock-slew` stands in within
  `make signoff`.
- Bench: indices at or above `HANDLERS` cannot occur with 64 handlers, and
  shift mode is left to the scan simulation (`signoff/pending`). The parity
  path is checked only by the probe bench, which the sign-off bench,
  coverage and mutants do not see, since the sign-off bench may not reach
  inside the design. The specification does not say in which cycle an
  error event reaches its sticky bit, so the error-clear collision is
  checked as "the bit stays set" only. The credits test's own line "granted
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
- Setup has 10.6 ps and FF hold 0.27 ps of margin; the route stage's
  estimate of the worst paths is still about 50 ps optimistic in their
  clocks (rtt design, Timing correlation).

The block is flat, so the check of flat timing across a hierarchy does not
apply to it.

## Hand-off

| item | where | how it is rebuilt |
|---|---|---|
| RTL | `rtl/` | committed |
| flow and grade setup script | `flow/`, `mk/`, `Makefile`, `scripts/grade_setup.tcl`, `constraints/` | committed |
| routed database, GDS, netlist, SPEF | `build/rtt/6_final.*` | `make final gds` (part of `make signoff`), not committed |
| abstract LEF, Liberty at SS, TT and FF, SDC of each mode | `build/rtt/views/` | `make views`, each Liberty corner in a session of its own, from an SDC without the port driver; `views-1` wrote them from `signoff-7`'s final database |
| clock-trunk layer report | `runs/trunk_layers.rpt` | `make check-trunk` at `32b3e2c`, on the final database of `signoff-7` |
| integration notes | `doc/integration.rst` | committed |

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
makefile's threads with nothing else running.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make swap`, `make final`, `make gds` | flow stages; each rebuilds when the content of its inputs changes, and saves its database under `build/rtt/`; `make swap` is the threshold stage on the routed database's extraction |
| `make signoff` | every stage to the GDS, `signoff run signoff/rtt.toml` on all checks with `--record`, then the own checks; about two hours at eight threads |
| `make views` | the hand-off views from the final database, about 7 minutes |
| `make repair` | repair on extracted parasitics with incremental routing; not in the chain to the GDS (its first round took 35 minutes and gained no setup, `runs/closure-2.rst`) |
| `make own-checks` | Vt mix, clock-trunk layers, clock transitions at SS on the final database, four-state reset simulation, floorplan check and scan shift, each first failing on its bad input |
| `make bench`, `make bench-mesh`, `make bench-probe` | the testbench runs, the 2x2 mesh bench, and the parity and same-cycle runs with internal probes, in Verilator |
| `make model`, `make model-faults` | the Murphi models and their broken variants (needs the `rumur` package; not in CI) |
| `make images`, `make gds-image` | the layout picture of each stage's database, and a picture of the GDS's routing layers |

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
- `runs/`: the table of runs and the records of those that decided something; `closure-1.rst` covers the misses of `signoff-1` class by class and the review findings R-1 to R-4, `closure-2.rst` those of `signoff-3` and the closing run `signoff-7`, `closure-3.rst` the fourth clock-tree structure and why it is not released, `closure-4.rst` its closure for release 1.3 and why it is not released either
