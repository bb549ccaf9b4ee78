# Chindwin-HCU

Chindwin-HCU is the histogram and atomic counter unit of a GPU raster back end,
in ASAP7 at 850 MHz. It takes up to 16 atomic adds a cycle from the shader
lanes into 4,096 saturating 32-bit bins, streams and clears the bins on a 64-bit
readout port at a register command, and carries the raster output color bus
through two pipeline stations. The top level `hcu` holds the spine (lane
intake, 16-to-4 crossbar, readout merge, registers, color stations) and four
copies of the hardened partition `hcu_slice`, each with a 16-entry coalescing
cache, four read-modify-write pipelines and four 128x64 SRAMs with BIST collars.

![hcu placed](runs/hcu_place.png)

The unit after placement (flow of commit 6ce5dad): four slices, the west pair
mirrored, around the spine column.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
1.176 ns, and the slice has a first clock tree and a detailed route with no
router violation. The top's tree and routing, the GDS and the full sign-off
run are the next work, and every check that needs them stands in
`signoff/pending`.

The table below gives each target of the requirements against the figure
measured so far. Placement figures come from the flow of commit 6ce5dad, the
routed slice from commit cb4d053, and the function figures from the RTL and
bench of commit 042c783. Figures from
placement use ideal clocks and estimated wires, and figures that rest on the
SRAM's typical-only view are estimates.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| clock, func and bist | 1.176 ns at SS with OCV | placed: WNS +0.032 ns (slice), +0.107 ns (top, func); slice routed and extracted: setup 0.000 ns, hold at FF -0.020 ns before any ECO | runs/trial_placement.rst, runs/slice_route_trial.rst |
| scan shift | 10 ns | constrained, not yet timed | |
| hot rate | 16 updates a cycle | 16.000 (RTL) | bench run `workload` |
| random rate | at least 6 updates a cycle | 7.62 (RTL) | bench run `random` |
| BIST on all 16 macros | at most 3,000 cycles | 1,294 (RTL); netlist not yet run | bench run `bist` |
| corrupted macro flagged alone | one bit of `BIST_FAIL` | stuck-at and two coupling faults, each flagged alone (RTL) | bench runs `bist_fault`, `bist_coupling`, `bist_coupling_down` |
| scan chain length | at most 400 flops | slice 328, top 372 | build/*/scan_chains.txt |
| SLVT share | at most 35% of cells | slice 3.9%, top 6.9% (placed) | runs/trial_placement.rst |
| slice utilization | 53% on the routed database | 50.7% routed (48.6% placed) | runs/slice_route_trial.rst |
| plain channel | at most 12 um | 5.4 um | runs/trial_placement.rst |
| routing layers | slice M1 to M5, top to M7, M8 and M9 power | slice routed on M2 to M5; top not yet routed | runs/slice_route_trial.rst |
| static IR drop | 3% per rail (slice 1%, top 2%) | not yet run | |
| hold buffers | under 10% of cell area | slice 2.6%; top not yet built | runs/slice_route_trial.rst |
| size | about 107,000 cells | 113,085 placed (slice 22,066, spine 24,821) | runs/slice_sizing.rst |
| mutants | 85% of 30, 70% of 20 control | top 100% and 90%, slice 96.7% and 100% | runs/function_checks.rst |
| coverage | 90% lines and branches | top 99.5% and 98.6%, slice 99.3% and 98.4% | runs/function_checks.rst |

Open items, each also in `signoff/pending` or the run records:

- Clock trees, routing, GDS, views and the full sign-off of both levels in
  every mode, flat timing across both levels, and RTL freeze.
- The spine is 24,821 placed cells against an estimate of 15,000, mostly the
  16-to-4 crossbar (runs/slice_sizing.rst).
- Three mutants at the top and one in the slice survive, each a change that no
  specified behaviour shows (runs/function_checks.rst).
- The routed slice misses hold at FF by 20 ps and its utilization is 50.7%
  against 53%; the top has no clock tree yet.
- The scan shift simulation, the four-state reset simulation and the project's
  scripts for the targets that `signoff` does not measure are not written yet.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read where it
lies. `make model` needs Debian's `rumur`.

## Use

| Command | What it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make model` | checks the two Murphi models (outside CI) |
| `make place` | synthesizes, places and globally routes the slice, writes its views, then places the top |
| `make slice-route` | builds the slice's clock tree and routes it |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make ci` | the test command of CI (`.ci/run`): lock, design, bench and mutants of both levels, the slice flow with its log checks, `signoff run --early` on both levels and the floorplan check |

`build/` holds every result and is rebuilt by `make`. A stage reruns when the
content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of every case where requests meet
- `doc/budgets.rst`: constraints by mode and port budgets
- `doc/models.rst`: the Murphi models of the cache and pipelines
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/integration.rst`: notes for chip integration, scan and BIST
- `runs/`: the table of runs and a record of each run that decided something
