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

The assembled unit (release build, flow of commit 75e3dbe), metals M2 to M7 with the M8 and
M9 straps: four slices with their SRAM rows along their north edges, the
west pair mirrored, around the spine column.

## Status

The flow of commit 75e3dbe builds both levels from an empty folder, and
both sign off on that build; flat timing of the unit does not yet pass on
it, so release 1.0 is not declared (runs/release.rst, Sections 6 and 7).

- Release build (`make signoff THREADS=8` from an empty folder on commit
  62113fc, carried on in the same folder on 75e3dbe after the ECO stage
  stopped on an open net; every stage but the two ECO stages up to date
  by its inputs' hashes, the slice's ECO stage again byte for byte):
  - `hcu_slice`: SIGNOFF PASS, 29 checks, byte for byte the signed-off
    slice (setup +7.9 ps at SS, hold +4.1 ps at FF, die 9,618 um2 against
    the goal of 9,700); `signoff run signoff/hcu_slice.toml --release`
    SIGNOFF PASS in 613 s.
  - `hcu`: SIGNOFF PASS, 30 checks (setup +10.0 ps at SS, hold +3.1 ps at
    FF, removal +0.8 ps in shift at FF, port skew 42.3 ps at SS, IR drop
    1.53%); `runs/signoff.csv` renewed from its `--record` run.
  - `make flat-timing`: **fails**, setup -6.8 ps at SS in func and bist on
    three `lane_bin` to `beat_slice` paths (hold +3.1 ps at FF, shift
    passes). The finish stage's clock split, which brought port skew under
    its bound, took those registers about 45 ps earlier. Listed as
    `unit:flat_timing` in `signoff/pending`.
  - `make targets` 11 of 11 (top hold buffers 2,438, 5.90% of its cell
    area; unit 125,058 placed cells); scan and reset simulations pass.
- The finish stage routes the router's markers in a session of its own
  (commit c40cc8e), which cleared the 210 and later 102 markers that had
  stopped every build of the top since cell mirroring became repeatable.
- The earlier signed-off build (top of the flow of commit b255303, slice
  of 98cb850) passed flat timing in every mode (setup +7.3 ps at SS, hold
  +4.1 ps at FF; runs/flat_timing.rst), with every register of the unit
  within 80.5 ps of every other at SS (runs/clock_tree.rst). BIST (21 of
  21 runs, 1,296 cycles), reset and hand-off results stand on the
  netlists of commit 68f590c and were not run again on the release build
  (runs/bist.rst, runs/reset_sim.rst, runs/handoff.rst).
- `signoff/pending` holds `unit:flat_timing` and `unit:empty_build` (no
  single uninterrupted `make signoff` on one commit has yet run from an
  empty folder to exit 0).

Known weaknesses:

- The top's hold cells fell from 4,469 to 2,887 (2,438 in the release
  build), not by the large factor aimed at. The input registers still need their reference's derates at
  FF, and the lane and first color station branches come 18 and 13 ps after
  the free registers at FF, where they aim 25 ps before them.
- A session with SS and FF loaded picks another port reference than
  sign-off does at FF, so the top's input hold read +8 ps there and -4.0 ps
  in a session at FF alone. The routed ECO stage, which reads FF alone,
  repairs what is left.
- The top's figures in the table come from the flow of commit b255303. The
  flow has changed since (cell mirroring, router retries, the markers'
  session, the clock split, the ECO's open-net repair), which leaves the
  slice byte for byte as it was but gives another top, whose figures are
  in runs/release.rst, Section 6.
- The far-load clock split (flow/scripts/clock_split.tcl) moves the far
  registers by the whole wire delay it removes, not to their branch's aim,
  which costs the lane inputs flat setup.
- The Murphi model of the cache starts evictions on a simpler rule than the
  specification's reserve rule.
- One mutant survives at the top, a redundant term of the lane intake's
  ready logic that no reachable state exercises; the slice has none
  (runs/function_checks.rst).
- The four-state reset simulation covers a reset from power-up and one in
  mid-traffic, not a reset during a flush or a BIST (runs/reset_sim.rst).
- Sign-off reports 137.8 mW for the unit's SRAMs from their view, against
  1.5 mW a macro in the specification's power estimate.

RTL freeze: the RTL of commit 3618736 is frozen (`rtl/` has not changed
since). From here on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

The table below gives each target of the requirements against the figure
measured. Layout, timing and size figures come from the final build (top of
the flow of commit 68f590c, slice of commit 98cb850) with its sign-off runs,
`make targets` and `make flat-timing`; function figures from the RTL of
commit 3618736 with the bench of commit 2f4e4f8 (mutants with that of commit
f116141, which gives the same rates and coverage). Figures that rest on the
SRAM's typical-only view are estimates.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| clock, func and bist | 1.176 ns at SS with OCV | slice: setup +7.9 ps at SS, hold +4.1 ps at FF; top: setup +10.0 ps at SS, hold +7.8 ps at FF; flat unit: setup +7.3 ps at SS, hold +4.1 ps at FF | runs/signoff_slice.rst, runs/signoff_top.rst, runs/flat_timing.rst |
| scan shift | 10 ns | flat unit: setup +4.88 ns at SS, hold +4.1 ps at FF; all 60 chains shift in netlist simulation (flow of commit bdcea17, not rerun) | runs/flat_timing.rst, runs/scan_shift.rst |
| hot rate | 16 updates a cycle | 16.000 (RTL) | bench run `workload` |
| random rate | at least 6 updates a cycle | 7.62 | bench run `random` |
| BIST on all 16 macros | at most 3,000 cycles | 1,294 (RTL); 1,296 from start write to the `BIST_DONE` read on the final netlists of both levels | bench run `bist`, runs/bist.rst |
| corrupted macro flagged alone | one bit of `BIST_FAIL` | on the final netlists a stuck-at in each of the 16 macros and both coupling faults in an R0 and an MY slice, each flagged alone | runs/bist.rst |
| scan chain length | at most 400 flops | slice 328, top 372, all inside one level | runs/targets.rst |
| SLVT share | at most 35% of cells | slice 3.6%, top 6.0% | runs/targets.rst |
| slice utilization | 53% on the routed database | 52.9%, die 9,618 um2 (goal at most 9,700) | runs/targets.rst |
| plain channel | at most 12 um | 5.4 um | runs/targets.rst |
| routing layers | slice M1 to M5, top to M7, M8 and M9 power | slice M2 to M5, top M2 to M7 with M8 and M9 straps, no router marker | runs/signoff_slice.rst, runs/top_route.rst |
| static IR drop | 3% per rail (slice 1%, top 2%) | slice 0.37%, top 1.53%, unit 1.90% | runs/targets.rst |
| hold buffers | under 10% of cell area | slice 3.37%, top 6.92% (2,887 cells) | runs/targets.rst, runs/clock_tree.rst |
| size | about 107,000 cells (requirements); plan 122,000 (specification, Section 1) | 125,502 placed: +2.9% of the plan, +17.3% of the requirements' estimate | runs/targets.rst |
| mutants | 85% of 30, 70% of 20 control | top 100% and 95%, slice 100% and 100% | runs/function_checks.rst |
| coverage | 90% lines and branches | top 99.5% and 98.6%, slice 99.3% and 98.4% | runs/function_checks.rst |
| reset, four-state | no unknown control output | none after two resets, one in mid-traffic, on RTL and on the final netlists | runs/reset_sim.rst |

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
- `doc/integration.rst`: notes for chip integration: pins, budgets, clock insertion, supplies
- `doc/dft.rst`: scan chains, the test-mode protocol and the BIST sequence for the DFT team
- `runs/`: the table of runs and a record of each run that decided something
