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

The assembled unit (flow of commit bdcea17), metals M2 to M7: four slices
with their SRAM rows along their north edges, the west pair mirrored, around
the spine column.

## Status

The unit was rebuilt on the 53% slice with a top clock tree designed from
the floorplan (*Chindwin-HCU specification*, Section 8.1; runs/clock_tree.rst).

- `hcu_slice` is **signed off** at 53.0% utilization: `signoff run
  signoff/hcu_slice.toml --record` ends SIGNOFF PASS, 28 checks (flow of
  commit a705354; setup +9.3 ps at SS, hold +3.8 ps at FF, die 9,618 um2
  against the goal of 9,700). A build of the same commit from an empty build
  folder gave the same netlist, DEF, LEF and Liberty.
- Flat timing of the unit **passes** in func, bist and shift at SS and FF
  with the unit's own port reference (setup +9.3 ps at SS, hold +0.6 ps at
  FF), on the top from before its routed ECO stage (runs/flat_timing.rst,
  Section 5).
- Every register of the unit, SRAM clock pins included, lies within 96.0 ps
  of every other at SS and 76.4 ps at FF (115.0 and 69.2 before). The top
  has 2,345 hold cells before its ECO stage, against 4,469 hold buffers
  before, and 27,739 placed cells against 29,958.
- `hcu` is **not signed off**: `signoff run signoff/hcu.toml` passes 27
  checks and fails hold at FF by 2.8 ps on 57 inputs of the first color
  station, 15 slew pins at SS, and the record (runs/signoff_top.rst). The
  routed ECO stage that reads each corner alone was written for these, but
  its hold step did not route clean in time (runs/top_route.rst, Section 7).
  The figures of the signed-off top of the flow of commit bdcea17 on the
  51.2% slice remain in `runs/signoff.csv` for the top.

Open, each in `signoff/pending` with its figure: the top's hold and slew
misses and its record. `make signoff` was not run from an empty build
folder on this flow, and release 1.0 is not declared.

Hand-off: `make handoff`, `make handoff-check` and `make handoff-check-bad`
pass on the build of the flow of commit bdcea17 (runs/handoff.rst). The
`hcu` timing model matches flat timing at every input to 0.025 ps without
derates, but carries no on-chip variation, which puts its input checks up to
45 ps on the optimistic side (doc/integration.rst, Section 1).

Other known weaknesses:

- The flow's finish and Vt-swap sessions read the SDC before the
  parasitics, so the port reference is chosen on unannotated wires: at FF
  it came 13 ps early and input hold read 10 ps off sign-off's. Read in the
  other order with FF alone, a session gives sign-off's figure exactly
  (-2.797 ps, 57 misses). The ECO stage reads them so (commit 5cec962); the
  finish and swap stages do not yet. Its hold step (198 buffers) had not
  routed clean when the work stopped (18 to 97 markers at the lane pins).
- The gated branches missed their aims on the routed wires (lane register
  27 ps late at FF against 18 ps early planned), since the tree stage's wire
  estimate runs faster than the lower metals.
- The session set-up code is still repeated across the flow's scripts.
- The Murphi model of the cache starts evictions on a simpler rule than the
  specification's reserve rule.
- One mutant survives at the top, a redundant term of the lane intake's
  ready logic that no reachable state exercises; the slice has none
  (runs/function_checks.rst).
- The four-state reset simulation covers a reset from power-up and one in
  mid-traffic, not a reset during a flush or a BIST (runs/reset_sim.rst).

RTL freeze: the RTL of commit 3618736 is frozen (`rtl/` has not changed
since). From here on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

The table below gives each target of the requirements against the figure
measured. Layout, timing and size figures come from the build of the flow of
commit a705354 on the 53% slice (`make targets` of commit dbfc57c), the rest
as named. Slice figures come from its sign-off run, function figures from
the RTL of commit 3618736 with the bench of commit 2f4e4f8 (mutants with
that of commit f116141, which gives the same rates and coverage), and top, flat
and unit figures from the top's sign-off run and flat timing of the third
pass (flow of commit bdcea17). Figures that rest on the SRAM's typical-only
view are estimates.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| clock, func and bist | 1.176 ns at SS with OCV | slice signed off: setup +9.3 ps at SS, hold +3.8 ps at FF; top before its ECO stage: setup +20.2 ps at SS, **hold -2.8 ps at FF** (57 inputs); flat unit: setup +9.3 ps at SS, hold +0.6 ps at FF | runs/signoff_slice.rst, runs/signoff_top.rst, runs/flat_timing.rst |
| scan shift | 10 ns | flat unit: setup +4.88 ns at SS, hold +3.8 ps at FF; all 60 chains shift in netlist simulation (flow of commit bdcea17) | runs/flat_timing.rst, runs/scan_shift.rst |
| hot rate | 16 updates a cycle | 16.000 (RTL) | bench run `workload` |
| random rate | at least 6 updates a cycle | 7.62 | bench run `random` |
| BIST on all 16 macros | at most 3,000 cycles | 1,294 (RTL); 1,296 from start write to the `BIST_DONE` read on the final netlists of both levels (flow of commit bdcea17) | bench run `bist`, runs/bist.rst |
| corrupted macro flagged alone | one bit of `BIST_FAIL` | stuck-at and two coupling faults, each flagged alone on RTL; on the final netlists a stuck-at in each of the 16 macros and both coupling faults in an R0 and an MY slice, each flagged alone | bench runs `bist_fault`, `bist_coupling`, `bist_coupling_down`, runs/bist.rst |
| scan chain length | at most 400 flops | slice 328, top 372, all inside one level | runs/targets.rst |
| SLVT share | at most 35% of cells | slice 3.5%, top 5.7% | runs/targets.rst |
| slice utilization | 53% on the routed database | 53.0%, die 9,618 um2 (goal at most 9,700) | runs/targets.rst, runs/slice_utilization.rst |
| plain channel | at most 12 um | 5.4 um | runs/targets.rst |
| routing layers | slice M1 to M5, top to M7, M8 and M9 power | slice M2 to M5, top M2 to M7 with M8 and M9 straps, no router marker | runs/signoff_slice.rst, runs/top_route.rst |
| static IR drop | 3% per rail (slice 1%, top 2%) | slice 0.37%, top 1.53%, unit 1.90% | runs/targets.rst |
| hold buffers | under 10% of cell area | slice 3.6%, top 5.7% (before its ECO stage) | runs/targets.rst, runs/clock_tree.rst |
| size | about 107,000 cells (requirements); plan 122,000 (specification, Section 1) | 125,447 placed: +2.8% of the plan, +17.2% of the requirements' estimate | runs/targets.rst |
| mutants | 85% of 30, 70% of 20 control | top 100% and 95%, slice 100% and 100% | runs/function_checks.rst |
| coverage | 90% lines and branches | top 99.5% and 98.6%, slice 99.3% and 98.4% | runs/function_checks.rst |
| reset, four-state | no unknown control output | none in 5,599 cycles after two resets, one in mid-traffic, on RTL and on the final netlists | runs/reset_sim.rst |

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
| `make bist-sim` | BIST of the final netlists with a fault in each macro in turn, writes runs/bist_table.rst |
| `make targets` | the checks of the targets that `signoff` does not judge |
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
- `doc/integration.rst`: notes for chip integration, scan and BIST
- `runs/`: the table of runs and a record of each run that decided something
