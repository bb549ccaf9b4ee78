# Chindwin-HCU

Chindwin-HCU is the histogram and atomic counter unit of a GPU raster back end,
in ASAP7 at 850 MHz. It takes up to 16 atomic adds a cycle from the shader
lanes into 4,096 saturating 32-bit bins, streams and clears the bins on a 64-bit
readout port at a register command, and carries the raster output color bus
through two pipeline stations. The top level `hcu` holds the spine (lane
intake, 16-to-4 crossbar, readout merge, registers, color stations) and four
copies of the hardened partition `hcu_slice`, each with a 16-entry coalescing
cache, four read-modify-write pipelines and four 128x64 SRAMs with BIST collars.

![hcu routed](runs/hcu_final.png)

The assembled unit (release build, flow of commit 2bbd035), metals M2 to M7 with the M8 and
M9 straps: four slices with their SRAM rows along their north edges, the
west pair mirrored, around the spine column.

## Status

**Release 1.0 is commit fcce74a.** Its flow, constraints and
RTL are those of commit 2bbd035, on which the release build below ran from
an empty folder; fcce74a adds only run records, documents, pictures,
`runs/signoff.csv` (from the release build's `--record` run) and
`signoff/pending`. One item stays open (below).

- Release build: `make signoff THREADS=8` from an empty build folder on
  commit 2bbd035, in one uninterrupted invocation, exited 0 after 10,021 s
  (runs/release.rst, Section 8):
  - `hcu_slice`: SIGNOFF PASS, 29 checks (setup +7.9 ps at SS, hold +4.1
    ps at FF, die 9,618 um2 against the goal of 9,700), the slice of the
    earlier builds to the byte; `signoff run signoff/hcu_slice.toml
    --release` SIGNOFF PASS in 513 s.
  - `hcu`: SIGNOFF PASS, 30 checks (setup +24.0 ps at SS, hold +3.5 ps at
    FF, removal +2.3 ps in shift at FF, port skew 42.6 ps at SS against
    58.8, IR drop 1.53%); `--record` SIGNOFF PASS in 956 s, which renewed
    `runs/signoff.csv`; `signoff run signoff/hcu.toml --release` SIGNOFF
    PASS in 835 s.
  - `make flat-timing`: every mode passes at SS and FF (setup +7.9 ps at
    SS in func and bist, hold +3.5 ps at FF, shift hold +4.1 ps at FF).
  - `make targets` 11 of 11; scan shift of all 60 chains and the reset
    simulations pass.
- On the release build's netlists: BIST 21 of 21 runs (1,296 cycles, each
  corrupted macro flagged alone), the four-state reset simulation, and the
  hand-off views with their load checks and broken copies
  (runs/bist.rst, runs/reset_sim.rst, runs/handoff.rst).
- The top's finish and Vt-swap sessions count input setup from the flat
  unit's reference (commit 2bbd035): the first release build of commit
  62113fc had missed flat setup by 6.8 ps at SS on three lane inputs
  (runs/release.rst, Sections 6 and 7).
- Open, in `signoff/pending` as `unit:clock_spread`: the unit's registers
  span 128.2 ps at SS on the release build (93.1 ps at FF), over the aim of
  100 ps; the best figure was 80.5 ps at SS on the final build of commit
  68f590c (runs/clock_tree.rst, Sections 5 and 6).

Known weaknesses:

- The top's hold cells fell from 4,469 to 2,438 (5.90% of its cell area),
  not by the large factor aimed at. The input registers still need their
  reference's derates at FF, and the gated branches still come late on the
  routed wires.
- The flat reference's offset that the finish sessions use (16.8 ps at SS)
  is a figure measured on the first release build, set in
  `flow/hcu/final.tcl`, not computed by the flow. On the release build the
  two references lay 16.1 ps apart. A top whose tree changes needs it
  measured again; an estimate from the slices' own mean arrivals missed it
  by 9 ps (runs/release.rst, Section 7).
- A session with SS and FF loaded picks another port reference than
  sign-off does at FF, so the top's input hold read +8 ps there and -4.0 ps
  in a session at FF alone. The routed ECO stage, which reads FF alone,
  repairs what is left.
- The far-load clock split (flow/scripts/clock_split.tcl) moves the far
  registers by the whole wire delay it removes, not to their branch's aim;
  those registers set the early end of the unit's clock spread.
- The Murphi model of the cache starts evictions on a simpler rule than the
  specification's reserve rule.
- One mutant survives at the top, a redundant term of the lane intake's
  ready logic that no reachable state exercises; the slice has none
  (runs/function_checks.rst).
- The four-state reset simulation covers a reset from power-up and one in
  mid-traffic, not a reset during a flush or a BIST (runs/reset_sim.rst).
- Sign-off reports 137.8 mW for the unit's SRAMs from their view, against
  1.5 mW a macro in the specification's power estimate.
- The hand-off record's detailed tables (runs/handoff.rst, Sections 2 to
  4) and the integration notes' figures other than the clock, the port
  reference and the model limits (doc/integration.rst) still give the
  final build of commit 68f590c; the hand-off checks themselves ran again
  on the release build.

RTL freeze: the RTL of commit 3618736 is frozen (`rtl/` has not changed
since). From here on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

The table below gives each target of the requirements against the figure
measured. Layout, timing and size figures come from the release build (flow
of commit 2bbd035, `make signoff` from an empty folder) with its sign-off
runs, `make targets` and `make flat-timing`; BIST from the netlists of that
build; function figures from the RTL of commit 3618736 with the bench of
commit 2f4e4f8 (mutants with that of commit f116141, which gives the same
rates and coverage). Figures that rest on the SRAM's typical-only view are
estimates.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| clock, func and bist | 1.176 ns at SS with OCV | slice: setup +7.9 ps at SS, hold +4.1 ps at FF; top: setup +24.0 ps at SS, hold +3.5 ps at FF; flat unit: setup +7.9 ps at SS, hold +3.5 ps at FF | runs/release.rst, runs/flat_timing.rst |
| scan shift | 10 ns | flat unit: setup +4.86 ns at SS, hold +4.1 ps at FF; all 60 chains shift in netlist simulation | runs/flat_timing.rst, runs/release.rst |
| hot rate | 16 updates a cycle | 16.000 (RTL) | bench run `workload` |
| random rate | at least 6 updates a cycle | 7.62 | bench run `random` |
| BIST on all 16 macros | at most 3,000 cycles | 1,294 (RTL); 1,296 from start write to the `BIST_DONE` read on the release build's netlists of both levels | bench run `bist`, runs/bist.rst |
| corrupted macro flagged alone | one bit of `BIST_FAIL` | on the release build's netlists a stuck-at in each of the 16 macros and both coupling faults in an R0 and an MY slice, each flagged alone | runs/bist.rst |
| scan chain length | at most 400 flops | slice 328, top 372, all inside one level | runs/targets.rst |
| SLVT share | at most 35% of cells | slice 3.6%, top 6.1% | runs/release.rst |
| slice utilization | 53% on the routed database | 52.9%, die 9,618 um2 (goal at most 9,700) | runs/targets.rst |
| plain channel | at most 12 um | 5.4 um | runs/targets.rst |
| routing layers | slice M1 to M5, top to M7, M8 and M9 power | slice M2 to M5, top M2 to M7 with M8 and M9 straps, no router marker | runs/release.rst, runs/top_route.rst |
| static IR drop | 3% per rail (slice 1%, top 2%) | slice 0.37%, top 1.53%, unit 1.90% | runs/targets.rst |
| hold buffers | under 10% of cell area | slice 3.37%, top 5.90% (2,438 cells) | runs/release.rst, runs/clock_tree.rst |
| size | about 107,000 cells (requirements); plan 122,000 (specification, Section 1) | 125,057 placed: +2.5% of the plan, +16.9% of the requirements' estimate | runs/release.rst |
| mutants | 85% of 30, 70% of 20 control | top 100% and 95%, slice 100% and 100% | runs/function_checks.rst |
| coverage | 90% lines and branches | top 99.5% and 98.6%, slice 99.3% and 98.4% | runs/function_checks.rst |
| reset, four-state | no unknown control output | none after two resets, one in mid-traffic, on RTL and on the release build's netlists | runs/reset_sim.rst |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, read where it lies. `make model` needs Debian's
`rumur`.

## Use

| Command | What it does |
| --- | --- |
| `make` | builds both levels to GDS and views (`make slice`, `make top`) |
| `make signoff` | builds both levels, runs `signoff` on each, flat timing, scan shift, reset and target checks with their bad cases |
| `make handoff` | writes GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff` from sign-off's outputs (after `make signoff`) |
| `make handoff-check` | reads every hand-off view back and compares the `hcu` model with flat timing (`handoff-check-bad`: each check on a broken copy) |
| `make flat-timing` | times the assembled unit flat in `sta`, every mode at SS and FF |
| `make scan-sim` | shifts a pattern through every chain of the netlists at 100 MHz |
| `make reset-sim` | four-state reset simulation of the unit in Icarus |
| `make reset-sim-netlist` | the same on the final netlists of both levels |
| `make bist-sim` | BIST of the final netlists with a fault in each macro in turn, writes runs/tables/bist_runs.rst (`bist-sim-bad`: two wrong expectations) |
| `make targets` | the checks of the targets that `signoff` does not judge |
| `make flat-reference-check` | measures the flat unit's port reference on sign-off's exports and compares it with the one that the finish stage logged (within 1 ps) |
| `make hold-groups` | the top's hold cells by the startpoint group of the path each delays, totalled against `make targets` |
| `make clock-segments` | clock insertion by segment (port, trunk, slice, each top branch) at SS and FF on sign-off's exports |
| `make power-table` | sign-off's power at the workload's activity by group for both levels, the SRAM view apart |
| `make record-tables`, `make doc-tables` | write the generated tables of runs/tables and doc/tables from one build (`BUILD`, `BUILD_COMMIT`) |
| `make unit-picture` | the picture of the placed unit coloured by unit (runs/hcu_units.png) |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make model` | checks the two Murphi models (outside CI) |
| `make ci` | the test command of CI (`.ci/run`): function checks and coverage of both levels, reset simulation, the slice flow through placement with its log checks and scan shift, `signoff run --early` on both levels and the floorplan check |

`build/` holds every result and is rebuilt by `make`. A stage reruns when the
content of its inputs changes, and its thread count (`THREADS`, 8) is part of
that content, since routing repeats exactly only at a fixed count.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of every case where requests meet
- `doc/budgets.rst`: constraints by mode and port budgets
- `doc/models.rst`: the Murphi models of the cache and pipelines
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/integration.rst`: notes for chip integration: pins, budgets, clock insertion, supplies
- `doc/dft.rst`: scan chains, the test-mode protocol and the BIST sequence for the DFT team
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/tables` and `doc/tables` hold the tables that the generators write
