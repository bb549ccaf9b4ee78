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

The assembled unit (flow of commit 928221d), metals M2 to M7: four slices
with their SRAM rows along their north edges, the west pair mirrored, around
the spine column.

## Status

`hcu_slice` is **signed off**: `signoff run signoff/hcu_slice.toml` ends with
SIGNOFF PASS in func, bist and shift at SS, TT and FF (flow of commit 7182d4e,
runs/signoff_slice.rst).

The top `hcu` and the unit are **not signed off**. The second pass (flow of
commit 928221d) changed the top's power grid, clock tree and routing. Its full
sign-off (runs/signoff_top.rst) ends SIGNOFF OPEN with 26 checks passed, among
them DRC, LVS, IR (1.49% on VDD and 1.68% on VSS against the top's 2%), clock
slew, and setup in every mode (+6.6 ps at SS). Hold misses by up to 50 ps at
FF, slew at 132 pins, and the lane registers' clock comes 61 ps after the mean
arrival, against 58.8 ps allowed for port registers. The finish ECO that
would repair hold and slew is off, because its hold buffers at the spine's
south edge left the route with 2,197 overflows (runs/top_route.rst). Each
miss stands in `signoff/pending`. The first pass (flow of commit 25f3d1e)
missed hold by 32 ps at FF, slew at 142 pins, one register's clock slew and
the IR share (2.11%).

RTL freeze: the RTL of commit 3618736 is frozen (`rtl/` has not changed
since). From here on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

The table below gives each target of the requirements against the figure
measured so far. Slice figures come from its sign-off run on the flow of commit
7182d4e, function figures from the RTL of commit 3618736 with the bench of
commit 2f4e4f8, and top and flat figures from the top's full sign-off run and
flat timing of the second pass (flow of commit 928221d). Figures that rest on
the SRAM's typical-only view are estimates.

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| clock, func and bist | 1.176 ns at SS with OCV | slice signed off: setup +8.7 ps at SS, hold +5.7 ps at FF; top: setup +6.6 ps at SS, **hold -50 ps at FF**; flat unit: setup +7.6 ps at SS, **hold -49.2 ps at FF** (top paths) | runs/signoff_slice.rst, runs/signoff_top.rst, runs/flat_timing.rst |
| scan shift | 10 ns | flat: setup +4.87 ns at SS, **hold -19.6 ps** (rst_n removal at SS); all 60 chains shift in netlist simulation | runs/flat_timing.rst, runs/scan_shift.rst |
| hot rate | 16 updates a cycle | 16.000 (RTL) | bench run `workload` |
| random rate | at least 6 updates a cycle | 7.62 | bench run `random` |
| BIST on all 16 macros | at most 3,000 cycles | 1,294 (RTL); the run passes on the slice netlists in gate simulation | bench run `bist` |
| corrupted macro flagged alone | one bit of `BIST_FAIL` | stuck-at and two coupling faults, each flagged alone, RTL and netlist | bench runs `bist_fault`, `bist_coupling`, `bist_coupling_down` |
| scan chain length | at most 400 flops | slice 328, top 372, all inside one level | runs/targets.rst |
| SLVT share | at most 35% of cells | slice 3.5%, top 5.8% | runs/targets.rst |
| slice utilization | 53% on the routed database | **51.2%** (miss) | runs/targets.rst |
| plain channel | at most 12 um | 5.4 um | runs/targets.rst |
| routing layers | slice M1 to M5, top to M7, M8 and M9 power | slice M2 to M5, top M2 to M7 with M8 and M9 straps, no router marker | runs/signoff_slice.rst, runs/top_route.rst |
| static IR drop | 3% per rail (slice 1%, top 2%) | slice 0.55%, top 1.68%, unit 2.23% | runs/signoff_top.rst, runs/targets.rst |
| hold buffers | under 10% of cell area | slice 3.7%, top 7.1% | runs/targets.rst |
| size | about 107,000 cells | **127,456** placed (+19%, miss) | runs/targets.rst |
| mutants | 85% of 30, 70% of 20 control | top 100% and 90%, slice 96.7% and 100% | runs/function_checks.rst |
| coverage | 90% lines and branches | top 99.5% and 98.6%, slice 99.3% and 98.4% | runs/function_checks.rst |
| reset, four-state | no unknown control output | none in 2,864 cycles (RTL) | runs/reset_sim.rst |

Open items, each also in `signoff/pending` or the run records:

- The top's hold (-50 ps at FF), slew at 132 pins and the lane registers'
  port skew (61.4 ps against 58.8 ps at SS). The top's finish ECO is off.
- The top's `record` check, which follows once the rest passes.
- The slice's utilization is 51.2% against 53% (`targets:slice_utilization`).
- The unit is 127,456 placed cells against about 107,000
  (`targets:unit_cells`). The top alone is 29,592 cells against an estimate of
  15,000 for the spine, mostly the 16-to-4 crossbar and 4,134 hold buffers.
  An input with a minimum delay of 0 from the mean clock arrival needs about
  two hold buffers at FF, because 5% OCV on some 550 ps of insertion delay
  separates its register's late clock from the early reference.
- On the routed top, the lane and crossbar registers' clock comes 20 to 45 ps
  later than the tree stage estimates, in the crowded south of the spine, and
  the lane inputs miss hold by up to 24 ps at FF before the finish ECO.
- Three mutants at the top and one in the slice survive, each a change that no
  specified behaviour shows (runs/function_checks.rst).
- The four-state reset simulation runs on RTL, which is X-optimistic, and from
  power-up only (runs/reset_sim.rst).
- Flat timing of the unit misses hold in shift at the removal check of
  `rst_n` (-19.6 ps at SS), since its reference is the mean over the slices'
  registers too (runs/flat_timing.rst).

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
| `make handoff` | collects GDS, LEF, Liberty, netlists, SPEF and SDC in `build/handoff` |
| `make flat-timing` | times the assembled unit flat in `sta`, every mode at SS and FF |
| `make scan-sim` | shifts a pattern through every chain of the netlists at 100 MHz |
| `make reset-sim` | four-state reset simulation of the unit in Icarus |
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
