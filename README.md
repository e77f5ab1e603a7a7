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

![Placed layout](runs/rtt_place.png)

The picture is the placed trial netlist (run `ci-2`): four stacks of four
banks, the two descriptor memories at the bottom left, the router and
trigger logic in the central strip, and the bank-side logic in the two
channels. Flops are red and other cells blue.

## Targets and results

Figures come from commit `bd5ccf8`, through run `ci-2` (the CI command on a
clean clone of that commit) unless the table names another run of
`runs/runs.rst`. Timing is at SS (0.63 V, 100 C) with the grade's derates:
late cell 1.09, early 0.95, nets 5%, the SRAM instances 1.20 and 0.90.

| target | limit | measured | run |
|---|---|---|---|
| setup at 1.0 GHz, SS, OCV, aging, 30 ps uncertainty | WNS >= 0 at sign-off; -50 ps for the placed trial netlist | 0.0 ps placed with the scan chains stitched (TNS 0.0); 0.0 after the clock tree; -10.9 ps at global route | `ci-2`; `cts-2`; `grt-3` |
| hold at SS and FF, 10 ps uncertainty | >= 0 | +9.3 ps placed (ideal clock); +4.5 ps after the tree, repaired at SS and FF in the flow; not yet judged by sign-off | `ci-2`; `cts-2` |
| wavelets per router port per cycle | >= 1.0 | 1.0 | bench `workload` in `ci-2` |
| local arrivals per cycle, to different banks | >= 2.0 | 2.0 | bench `workload` in `ci-2` |
| dispatches per cycle | >= 1.0 | 1.0 | bench `workload` in `ci-2` |
| router hop without contention | <= 4 cycles | 4 | bench `latency` in `ci-2` |
| local ramp to task without contention | <= 7 cycles | 7 | bench `latency` in `ci-2` |
| standard cells | about 50,000 (estimate); `HANDLERS` nearest to it | 33,853 cells and 18 macros at synthesis, `HANDLERS` = 64 | `ci-2` (`synth-1` chose `HANDLERS`) |
| utilization | 56% at RTL freeze | 56.0% synthesized, 58.6% after the scan swap, 62% placed, 67% after the tree, core 104.06 x 187.38 um (outline not yet frozen) | `ci-2` |
| pin edges, macro orientation, channel rows | as the plan | floorplan check passes (673 ports on their edges, 18 macros N or FN, channel rows 14.58 um) | `ci-2` |
| Vt mix | SLVT <= 32% of cells | 0.3% placed, 1.0% after the tree | `ci-2`; `make own-checks` on `cts-1` |
| maximum transition | 60 ps clock, 120 ps data | clock-gate and bank clock pins over the limit after the tree: open | `cts-2` |
| clock trunks | >= 90% of each non-leaf clock net on M5 to M7 | not measured, no routed database yet | none |
| routing layers | signals on M1 to M7 | global route within M2 to M7 with no overflow; detailed routing not finished | `grt-2`, `grt-3` |
| static IR drop | 2% per rail | not run yet | none |
| coverage | 90% of lines and branches | passes (100% of lines, 99.5% of branches) | `ci-2` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `ci-2` |

## Status

Closed: the full-size RTL (`HANDLERS` = 64) passes its eleven testbench
runs against the reference model with all five throughput and latency
figures at their goals, the placed trial netlist at 1.0 GHz is within 5% of
the period at SS, and CI runs the flow through placement, the flow's own
checks, `signoff run --early`, the floorplan check and the function sign-off
with coverage and mutants. The protocol models (`make model`) pass, and their
broken variants fail (`make model-faults`).

Open, and not signed off:

- The clock tree, routing, GDS and a whole `signoff run` in both modes are
  not finished. The tree of `cts-2` meets setup and, in the flow, hold, but
  leaves clock-gate and bank clock pins over the 60 ps clock slew limit.
  Global routing has no overflow; detailed routing was started and has not
  finished.
- The scan chains (16 on `clk` of 428 or 429 flops, one of 217 on
  `ring_clk`) are stitched by location in the placement stage and pass the
  shift simulation (`make scan-shift`), which fails on a copy with one chain
  broken. It is not yet in CI.
- The outline is not frozen, and the RTL is not frozen.
- Bench misses are listed in `signoff/pending`: the parity error path cannot
  be provoked from the ports, indices at or above `HANDLERS` cannot occur
  with 64 handlers, shift mode is left to the scan simulation, and ring
  accesses racing traffic on the same entry and same-cycle events on one
  resource are not provoked at a known cycle.
- Two control mutants of another draw (`--seed 2`) survive and cannot be
  seen at the ports under the specification: the enable of the ring's command
  index register (the held index cannot change while a command is in
  flight, within the crossing's clock-ratio bound) and a bank write enable
  stuck on after reset (it rewrites a slot that was just popped and is dead
  until the next store). The default draw, which CI runs, catches all 50.

## Using it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/rtt.toml --only lock,design,bench,coverage,mutants`
beside the flow to placement (synthesis, scan swap, floorplan, power grid,
timing-driven placement), the flow's own checks on the placed database
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections), `signoff run --early` on the placed database, the
floorplan check with its negative case, the grade script's refusal of a looser
grade, and the `HANDLERS` elaboration check.

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts` | flow stages; each rebuilds when the content of its inputs changes, and saves its database under `build/rtt/` |
| `make route`, `make final`, `make gds` | routing, fill and GDS stages; written, with routing started but not yet run to the end |
| `make bench` | the testbench runs in Verilator, outside sign-off |
| `make model`, `make model-faults` | the Murphi models and their broken variants (needs the `rumur` package; not in CI) |
| `make scan-shift` | shift simulation of the stitched netlist through every chain, with a broken-chain case |
| `make own-checks` | Vt mix, clock-trunk layers and the four-state reset simulation |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model`
also needs rumur. No kit file is kept in the repository: the grade script
(`scripts/grade_setup.tcl`) writes run-time copies under `build/kit/`.

The block is flat, so the check of flat timing across a hierarchy does not
apply to it.

## Documents

- `doc/plan.rst`: the design, its sizes and margins, floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: the review of the plan and what covers each fault
- `doc/integration.rst`: notes for chip integration
- `model/findings.rst`: what the protocol models check and found
- `runs/`: the table of runs and the records of those that decided something
