# Chindwin-HCU

Chindwin-HCU is the histogram and atomic counter unit of a GPU raster back end,
in ASAP7 at 850 MHz. It takes up to 16 atomic adds a cycle from the shader
lanes into 4,096 saturating 32-bit bins, streams and clears the bins on a 64-bit
readout port at a register command, and carries the raster output color bus
through two pipeline stations. The top level `hcu` holds the spine (lane
intake, 16-to-4 crossbar, readout merge, registers, color stations) and four
copies of the hardened partition `hcu_slice`, each with a 16-entry coalescing
cache, four read-modify-write pipelines and four 128x64 SRAMs with BIST collars.

![hcu placed cells by unit](runs/hcu_units.png)

Placed cells of the assembled unit (the final databases of both levels of
the build of commit 2ac039f, drawn by `make unit-picture`),
coloured by unit. The spine column runs between four copies of `hcu_slice`,
each drawn from the slice's own database at its instance's place and
orientation, the west pair mirrored (MY). Lane intake and color station A
sit at the south of the spine, the crossbar fills its middle, and the
readout merge and color station B sit at the north. Each slice has its four
SRAMs (grey) with their BIST collars along its north edge. A cell without a
unit in its name takes the unit of the nearest named cells that it feeds,
or else of those that drive it. The routed layout is in runs/hcu_final.png.

## Status

**Release 1.0 is commit fcce74a.** Its flow, constraints and RTL are those
of commit 2bbd035, on which its release build ran from an empty folder
(runs/release.rst, Sections 8 and 9): both levels SIGNOFF PASS, also with
`--release`, flat timing passing every mode at SS and FF, `make targets`
11 of 11, BIST, reset and hand-off runs passing on its netlists. It was
built again from an empty folder on commit 70d2d02 (same flow) on a new
machine in this work, with the same figures and every sign-off step
passing.

**The signed-off build is that of commit 2ac039f** (runs/release.rst,
Section 15). It carries the `STALLS` repair (commit 35cb2c2), flat timing
that stops on a driver without parasitics and gives the SRAM its 10%
derate, and `make signoff` with BIST and reset on the netlists (Section
14). One invocation of `make signoff THREADS=8` on commit 2ac039f laid
out both levels from an empty build folder, ran every sign-off step, and
exited 0 after 9,695 s, every step passing:

- both levels SIGNOFF PASS: slice setup +6.0 ps at SS, hold +5.4 ps at FF
  (also with `--release`); top setup +33.1 ps at SS, hold +8.0 ps at FF, 30
  checks with the record (also with `--record` and `--release`);
- flat timing in every mode at SS and FF with every loaded driver
  annotated: setup +6.1 ps at SS, hold +5.4 ps at FF, shift +4.86 ns and
  +5.4 ps, the lane inputs at +15.2 ps of setup and +23.2 ps of hold; both
  bad cases fail as they must;
- `make targets` 11 of 11, scan shift through all 60 chains, BIST of all 16
  macros on the netlists (21 runs, 1,296 cycles), and the four-state reset
  simulations on RTL and netlists, each with its bad case.

Its slice equals that of the build of commit 208a473 to the byte. Its top
does not: the detailed router's track assignment at 14 threads came out
otherwise on the same guides, so the top's figures differ a little from
that build's (Section 15.1).

**Release 1.1 is not declared.** The targets of release 1.1 against 1.0.
The 1.0 figures are those of its rebuild (commit 70d2d02); the others come
from the build of commit 2ac039f:

| Target of 1.1 | Aim | 1.0 | Build of commit 2ac039f |
| --- | --- | --- | --- |
| unit clock spread, every register and SRAM pin (`scripts/clock_spread.tcl`) | at most 100 ps at SS and FF | 128.2 ps SS, 93.1 ps FF | 80.2 ps SS, 77.7 ps FF (runs/clock_spread_2ac039f_SS.rpt and _FF.rpt) |
| top hold cells, as `make targets` counts them | at most 1,200 | 2,438 | 1,364, and 704 port buffers that are `HB4xp67` delay cells (288 color, 416 lane); not met |
| hold cells by startpoint | table | runs/tables/hold_groups_1_0.rst | runs/tables/hold_groups_2ac039f.rst |
| insertion by segment, SS and FF | table | runs/tables/clock_segments_1_0.rst (port to root 179.2 ps SS) | runs/tables/clock_segments_2ac039f.rst (port to root 179.9 ps SS) |
| top clock-network and standard-cell power, TT workload | table | 2.445 and 9.864 mW (runs/tables/power_1_0.rst) | 2.484 and 9.996 mW (runs/tables/power_2ac039f.rst) |
| top cell area, sign-off | | 4,213.96 um2 | 4,124.36 um2 |
| nothing of 1.0 given back | both levels SIGNOFF PASS, flat timing, `make targets` | met on 1.0 | met |

Open:

- `unit:top_hold_cells` (signoff/pending): 1,364 on the build of commit
  2ac039f against the aim of 1,200 (1,392 on the build of commit 208a473,
  1,155 on that of commit f749fa2). 425 of them delay paths that start at
  the lane intake's own registers, whose gated branch spans 63.9 ps at SS.
  The cause has not been traced (runs/release.rst, Section 15.4).
- Release 1.1 is not declared: the hold cells miss their aim.
- The generated tables of runs/tables and doc/tables come from the build of
  commit 2ac039f where that build's `make record-tables` and `make
  doc-tables` wrote them (runs/release.rst, Section 15.3); the clock tree
  record (runs/clock_tree.rst), the flat timing record (runs/flat_timing.rst)
  and the tables that name another build keep the figures of the builds
  they name.

Known weaknesses:

- The top's detailed route did not repeat at 14 threads: on the same global
  route, its track assignment differed from that of the build of commit
  208a473 (runs/release.rst, Section 15.1). Builds that repeated to the byte
  ran at 8 threads; the slice, at 8, repeated again.
- The top's gated lane and color branches come late on the routed wires
  (the lane register's 47.8 ps after its aim at SS on the 1.1 build), since
  the tree stage estimates every clock wire at M5's resistance while leaf
  nets run on M2 and M3 at 3.5 to 4.3 times it. Clock wires at the
  extracted figures made the tree stage worse, and were not taken
  (runs/clock_tree.rst, Sections 8 and 9).
- On the 1.1 flow the 288 `color_in_data` and the 416 `lane_bin` and
  `lane_inc` port buffers are `HB4xp67` delay cells, which carry hold delay
  that hold cells carried on 1.0; `make targets` counts them as port
  buffers, not as hold cells.
- The far-load clock split took its far registers about 25 ps ahead of
  their branch on the first 1.1 build, since the `BUFx2` ahead of the far
  buffer gives less than the driver's delay; the second attempt's clock
  trim swaps that branch's masters on the extracted wires instead.
- A session with SS and FF loaded picks another port reference than
  sign-off does at FF, so the top's input hold read +8 ps there and -4.0 ps
  in a session at FF alone. The routed ECO stage, which reads FF alone,
  repairs what is left.
- No run of the top's bench fills the last slot of a slice's input queue.
  The slice's own bench (`make slice-bench`) does, and counts for the
  slice's coverage and mutants, but sign-off binds only the top's bench at
  a release, and the slice bench has not run on the netlists
  (runs/function_checks.rst, Slice bench).
- One mutant survives at the top, a redundant term of the lane intake's
  ready logic that no reachable state exercises; the slice has none
  (runs/function_checks.rst).
- The four-state reset simulation does not cover a reset during a
  command's drain, in a command's acknowledge cycle, or with `test_mode`
  high (runs/reset_sim.rst). The collar fail flops have no reset, so a
  miscompare before a reset stays in the collar until the next BIST start;
  it never reaches the ports.
- The design review's cycle-model figure for a reserve of 5 (case R7,
  12.8 hot updates a cycle) is not borne out by the RTL, where a reserve
  of 5 keeps 16.000 hot and drops random traffic to 6.06 (doc/models.rst).
- Sign-off's power analysis counts each slice at its own run's power
  (34.4 mW), of which the SRAMs' Liberty view gives 18.8 mW and the
  specification's estimate of 1.5 mW a macro adds 6.0 mW; the SRAM figures
  are estimates.
- The slice's flow view gives a latest clock path shorter than its
  earliest (207.0 ps at SS on the rebuild of 1.0); the hand-off model,
  which the checks use, does not (runs/handoff.rst).

RTL freeze: the RTL of commit 3618736 was frozen. Since then `rtl/` has
changed once, at commit 35cb2c2, where `STALLS` missed the first cycle of
the clear after reset (139 where 140 cycles stalled), found by a failing
test that the bench's reset run now holds. An RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

The table below gives each target of the requirements against the figure
measured. Layout, timing, size, function and BIST figures come from the
build of commit 2ac039f (its `make signoff` with the sign-off runs of both
levels, `make targets`, `make flat-timing`, `make bist-sim` and the reset
simulations on its netlists; runs/release.rst, Section 15). Figures that
rest on the SRAM's typical-only view are estimates.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| clock, func and bist | 1.176 ns at SS with OCV | slice: setup +6.0 ps at SS, hold +5.4 ps at FF; top: setup +33.1 ps at SS, hold +8.0 ps at FF; flat unit: setup +6.1 ps at SS, hold +5.4 ps at FF | runs/release.rst, runs/flat_timing.rst |
| scan shift | 10 ns | flat unit: setup +4.86 ns at SS, hold +5.4 ps at FF; all 60 chains shift in netlist simulation | runs/flat_timing.rst, runs/release.rst |
| hot rate | 16 updates a cycle | 16.000 (RTL) | bench run `workload` |
| random rate | at least 6 updates a cycle for uniformly random bins, with a beat offered in every cycle and all 16 lanes valid | 7.62 | bench run `random` |
| BIST on all 16 macros | at most 3,000 cycles | 1,294 (RTL); 1,296 from start write to the `BIST_DONE` read on the build's netlists of both levels | bench run `bist`, runs/tables/bist_runs.rst |
| corrupted macro flagged alone | one bit of `BIST_FAIL` | on the build's netlists a stuck-at in each of the 16 macros and both coupling faults in an R0 and an MY slice, each flagged alone | runs/tables/bist_runs.rst |
| scan chain length | at most 400 flops | slice 328, top 372, all inside one level | runs/release.rst |
| SLVT share | at most 35% of cells | slice 3.6%, top 6.3% | runs/release.rst |
| slice utilization | 53% on the routed database | 53.2%, die 9,485 um2 (goal at most 9,700) | runs/release.rst |
| plain channel | at most 12 um | 5.4 um | runs/release.rst |
| routing layers | slice M1 to M5, top to M7, M8 and M9 power | slice M2 to M5, top M2 to M7 with M8 and M9 straps, no router marker | runs/release.rst, runs/top_route.rst |
| static IR drop | 3% per rail (slice 1%, top 2%) | slice 0.32%, top 1.54%, unit 1.86% | runs/release.rst |
| hold buffers | under 10% of cell area | slice 2.00%, top 3.37% (1,364 cells) | runs/release.rst, runs/tables/hold_groups_2ac039f.rst |
| size | about 107,000 cells (requirements); plan 122,000 (specification, Section 1) | 121,636 placed: -0.3% of the plan, +13.7% of the requirements' estimate | runs/release.rst |
| mutants | 85% of 30, 70% of 20 control | top 100% and 95%, slice 100% and 100% | sign-off reports of the build |
| coverage | 90% lines and branches | top 99.5% and 98.6%, slice 99.3% and 98.4% | sign-off reports of the build |
| reset, four-state | no unknown control output | none after four resets (power-up, mid-traffic, during a BIST, during a flush with the readout streaming), on RTL and on the build's netlists | runs/release.rst |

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
| `make signoff` | builds both levels, runs `signoff` on each (the slice's beside the top's layout), then flat timing, target checks, BIST and reset on the netlists, scan shift and reset on RTL, with their bad cases, in three groups side by side |
| `make handoff` | writes GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff` from sign-off's outputs (after `make signoff`) |
| `make handoff-check` | reads every hand-off view back and compares the `hcu` model with flat timing (`handoff-check-bad`: each check on a broken copy) |
| `make flat-timing` | times the assembled unit flat in `sta`, every mode at SS and FF, with every loaded driver annotated at both levels and the SRAM's 10% derate (`flat-timing-bad`: a tightened clock, and one slice copy's parasitics left out) |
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
| `make slice-bench` | builds the slice's own testbench, which drives `hcu_slice` at its ports and fills its input queue, and runs it at `CACHE_ENTRIES` 16 and 32 (`slice-bench-bad`: a queue that loses the write of its last slot) |
| `make model` | checks the two Murphi models (outside CI) |
| `make ci` | the test command of CI (`.ci/run`): function checks and coverage of both levels, the slice bench and its bad case, reset simulation, the slice flow through placement with its log checks and scan shift, `signoff run --early` on both levels and the floorplan check |

`build/` holds every result and is rebuilt by `make`. A stage reruns when the
content of its inputs changes, and its thread count (`THREADS`, 8, for the slice and `TOP_THREADS`, 14, for the top) is part of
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
