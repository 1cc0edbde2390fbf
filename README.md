# rast: distance-field coverage rasterizer slice

`rast` is one of eight slices of the data path of a multi-beam mask writer.
It renders 64 x 64-pixel tiles of 8-bit gray from a distance field: 16 pixel
lanes evaluate one edge record a cycle (`a·x + b·y + c`), keep each feature's
running minimum or maximum, map the distance through a fixed erfc profile to
coverage, and sum the coverages with saturation. Edge and feature records are
double-buffered in bin SRAMs, finished tiles in two tile buffers that the
beamlet formatter reads, and a 256-bit blanking bus of the west neighbour
crosses the block in two flop stages. The block is a flat hard macro in the
ASAP7 PDK at 1.0625 GHz (941 ps at the slow corner), with six SRAM macros.

![routed layout](runs/route-10.png)

The routed layout of route-10, the sign-off run of release 1.1.

Release 1.1 (commit 41d815b, sign-off run route-10 at commit b23b992)
takes back the area and power of release 1.0's hold repair: 2,577 hold cells
where there were 10,282, 9,296.2 um² of cells where there were 9,785, and
75.94 mW on the workload where there were 77.04, with hold at +9.4 ps at
the fast corner against the release target of +6 ps. One clean `make
signoff` read SIGNOFF PASS, with every own check passing, and the release
bars (`signoff run --release`) read SIGNOFF PASS on its database. An earlier
issue of release 1.1 (commit 1b3fe81, run route-8) missed the hold target at
+4.8 ps and is superseded. Release 1.0 (commit 21276c7, run route-6) signed
off with SIGNOFF PASS. `doc/release.rst` has all three.

## Targets and results

Figures are those of the sign-off run route-10 (`make signoff` in a clean
checkout of commit b23b992, RTL of the frozen commit 8f9b79b), and of the
bench and CI on the same RTL. The release 1.1 targets are the project's own
(`[[goal]]` entries in `signoff/rast.toml` and the own check `hold_cells`).

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps, WNS ≥ 0 | +26.7 ps, every mode and corner | route-10, sign-off |
| Hold, 8 ps uncertainty | ≥ 0 | +9.4 ps, every mode and corner | route-10, sign-off |
| Hold at sign-off, release 1.1 | ≥ +6 ps | +9.4 ps at FF, `func` and `shift` | route-10, sign-off |
| Hold cells, release 1.1 | ≤ 3,000 | 2,577 (2,513 `HB4xp67`, 64 `BUFx2`), 261.1 um² | route-10, `check_hold_cells.tcl` |
| Standard-cell area, release 1.1 | ≤ 9,400 um² | 9,296.2 um² | route-10, sign-off |
| Power on the workload, release 1.1 | below 77.0 mW | 75.94 mW: clock tree 7.45, registers 10.73, logic 11.81, SRAMs 45.95 (an estimate) | route-10, sign-off |
| Static IR drop | ≤ 3% per rail | 1.35% VDD, 1.33% VSS (an estimate: SRAMs at their stated full-rate power) | route-10, sign-off |
| DRC, LVS, routing | clean | clean (DRC on the windows that signoff draws) | route-10, sign-off |
| Equivalence, RTL comparison, gate simulation | pass | pass | route-10, sign-off |
| Throughput, workload tile (6,144 edges) | ≤ 6,200 cycles between `tile_done` | 6,156 cycles | bench, run `workload` |
| Passthrough latency | exactly 2 cycles | 2 cycles | same run |
| Edge-bin read to tile-buffer write | ≤ 11 cycles | 11 cycles in every group, and an RTL assertion | `handoff/latency_record.csv` |
| Cells | about 52,000 planned | 59,391 synthesized (the specification now plans about 59,000); 63,772 routed | route-10 |
| Starting utilization | 53% | 52.0% on the synthesized netlist | place-1, CI |
| Outline | 2:1, long side west–east | 226.80 x 113.40 um, frozen | route-10 |
| Row strips beside macros | ≥ 14 um | 14.28 um, 8 of 8 floorplan targets | route-10, `check_floorplan.tcl` |
| SLVT share | ≤ 28% of cells | 0.4% (225 of 63,772 cells) | route-10 |
| Largest functional fanout | ≤ 24 sinks | 24 | route-10 |
| Port budgets | fill 425, tile 470, fmt 510/470, pass 375 ps, ring 4 ns | met | route-10, sign-off |
| Clock port skew, `clk` | ≤ 47 ps over the port registers | 23.9 ps at SS | route-10, sign-off |
| Line and branch coverage | ≥ 90% | 99.6% lines, 98.6% branches | route-10, sign-off; CI |
| Mutants | 26 of 30, 14 of 20 | 50 of 50 caught | route-10, sign-off; CI |

Figures that rest on the SRAM macros' typical-only timing and power are
estimates.

## Status

Closed:
- Specification (`doc/specification.rst`), interface manual
  (`doc/interface.rst`), number formats from the error study
  (`doc/number_formats.rst`), the review table (`doc/design_review.rst`),
  the integration notes (`doc/integration.rst`) and the release note
  (`doc/release.rst`).
- Reference model and cases (`model/`, `tests/cases/`).
- Full RTL at 16 lanes (`rtl/`), frozen at commit 8f9b79b with the die
  outline.
- Self-checking testbench (`tb/`), twelve runs passing; coverage, mutants and
  the latency record run in CI.
- Constraints for `func` and `shift` (`constraints/`) and the crossing entries
  (`signoff/rast.toml`).
- The flow to GDS (`flow/`, `Makefile`): scan flip-flops swapped in after the
  floorplan and stitched by clock leaf after the tree, macros placed so that
  every row strip beside a macro holds 14 um of rows, an SRAM supply grid from
  the macros' M4 stripes straight up to M8, clock trees with each SRAM clock
  pin on a buffer of its own, repair at both corners with hold to 15 ps
  before routing by the PDK's hold cells (`flow/hold_repair.tcl`), and a
  post-route repair stage (`flow/eco.tcl`) on the routed database with
  extracted parasitics at both corners, which repairs hold to 8 ps with the
  same cells and routes them with the tree's spacing rule taken off the
  routed clock nets. Stages are redone when the content of
  their inputs changes (`scripts/stamp.sh`).
- Closure: one clean `make signoff` read SIGNOFF PASS with every own check
  passing for release 1.0 (route-6), and for release 1.1 (route-10), which
  cut the hold cells from 10,282 to 2,577 and the cell area from 9,785 to
  9,296.2 um², and holds +9.4 ps of hold for the chip's flat timing
  (`runs/hold-1.rst`, `runs/route-7.rst` to `runs/route-10.rst`).
- Timing models that are never optimistic: STA's early arrivals at FF and
  late arrivals at SS with the block's derates, held to STA by
  `scripts/liberty_compare.tcl` (`doc/integration.rst`, Views).
- Hand-off views and records in `handoff/`, the pin check in CI, releases 1.0
  and 1.1 (`doc/release.rst`).

Open, and known weaknesses:
- The scan chains are stitched by clock leaf, and the 679 links that cross
  from one leaf to another (route-6's count, `runs/hold-1.rst`) take a delay
  cell each. Ordering the leaves by clock arrival, so that no link starts from
  a register clocked earlier than the one that captures it, would stretch the
  chains across the die and was not tried.
- The post-route stage routes its few delay cells only with the clock tree's
  spacing rule taken off the clock nets, whose wires keep the spacing that
  the full routing gave them. A larger change after routing (a functional
  ECO) has not been tried with it.
- signoff's RTL comparison rests 199 of 28,370 compare points (lane stage
  registers and profile coverage bits) on 20,000 random cycles rather than a proof, and
  equivalence and RTL comparison hold `scan_en` and `test_mode` at 0. The own
  check `scan_shift` shifts a pattern through every chain of the routed
  netlist; capture in test mode is not simulated.
- signoff's DRC on ASAP7 runs the flow's deck on 56 of the die's 276 windows and does
  not judge the rules that stock blocks break (25,391 markers there).
- SRAM timing and power rest on typical-only models, so every figure that
  touches the macros is an estimate.

The block is flat, with no hierarchy and no hardened partitions, so the flat
timing across levels has nothing to check (signoff reads `levels` as not
applicable).

## Hand-off

| File | Contents | Built by |
|---|---|---|
| `handoff/rast.lef` | LEF abstract of the routed block | `make views` |
| `handoff/rast_slow.lib`, `handoff/rast_fast.lib` | timing models at SS and FF, each written in a run of its own | `make views` |
| `handoff/rast_pin_order.csv` | west and east edge pins in order | `make handoff/rast_pin_order.csv` |
| `handoff/clone_record.csv` | each register copied to cut its fanout | `make clone-record` |
| `handoff/latency_record.csv` | measured latencies | `make latency-record` |
| `doc/integration.rst` | outline, pins, supplies, clocks, resets, scan, passthrough, drop, Liberty comparison | `make integration-figures` for its figures |

`make views` also writes the GDS, the netlist, the SPEF and the constraints
of both modes under `build/`. signoff holds the committed LEF and Liberty
equal to the rebuilt ones (`rebuilt`), and CI holds the committed LEF to the
pin rules and the pin order (`scripts/check_pins.py`).

## Use

Tools: `signoff` (the sign-off command installed on the machine), OpenROAD
with the ORFS flow in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy. `build/` holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | the test command (`scripts/ci.sh`), below |
| `make sim` | the bench runs on the RTL, through `signoff run --only design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each redone only when its inputs change |
| `make signoff` | every stage to GDS and the views, then `signoff run signoff/rast.toml` whole and the own checks (93 minutes at 12 threads on a 15-core, 47 GB machine, route-10) |
| `make views` | the hand-off views of the final layout |
| `make integration-figures` | clock latency and skew, and the Liberty models against STA, on the routed database |
| `make latency-record`, `make clone-record` | the hand-off records |
| `scripts/hold_split.tcl GRT.odb OUT` | the hold cells of a globally routed database, split by the pin each protects and by that pin's slack without them |
| `scripts/check_hold_cells.tcl DESIGN.odb` | the count of hold cells against the release limit of 3,000 (an own check of `make signoff`) |
| `python3 model/check_model.py` | the model's self-checks |

`make ci` runs two groups side by side, each with half the cores. A clean run
from an empty home folder on this machine's 15 cores, with nothing else
running, took 12 minutes (691 s, at commit 193056b), the flow group setting
the pace:

| Group | Step | What it checks | Seconds |
|---|---|---|---|
| function | `function` | `signoff run --only lock,design,bench,coverage,mutants` | 104 |
| function | `model` | the reference model's self-checks | 2 |
| function | `xcheck` | four-state simulation of the RTL: outputs known from eight edges into reset, and a tile completes | 1 |
| function | `latency` | the latency record measured again and compared with `handoff/latency_record.csv` | 72 |
| function | `pins` | the pin check on `handoff/rast.lef`, and its bad cases | 2 |
| flow | `place` | synthesis, floorplan and placement (`make place`) | 643 |
| flow | `early` | `signoff run --early` on the placed database | 41 |
| flow | `floorplan` | the floorplan targets (`scripts/check_floorplan.tcl`) | 2 |
| flow | `fanout` | the largest functional fanout | 3 |
| flow | `clones` | the clone check on the placed database, and its bad cases | 1 |
| flow | `netlist` | the placed netlist written | 1 |
| flow | `vt` | the SLVT share | 0 |

Runs and their records are in `runs/` (`runs/runs.rst` is the table). The
figures above come from route-10 at commit b23b992, whose record is
`runs/route-10.rst`, and `runs/signoff.csv` holds its sign-off figures.
