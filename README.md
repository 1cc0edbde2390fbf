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

![routed layout](runs/route-5.png)

The routed layout of route-5, which the sign-off run route-6 repeated exactly.

The design is **signed off**: one clean `make signoff` at commit 276baf6
(run route-6) read SIGNOFF PASS, 29 checks passing and the rest not
applicable, with every own check passing, and `signoff run --release` on its
database read SIGNOFF PASS with 30. Release 1.0 is tag `v1.0`
(`doc/release.rst`).

## Targets and results

Figures are those of the sign-off run route-6 (`make signoff` in a clean
checkout of commit 276baf6, RTL of the frozen commit 8f9b79b), whose database
equals route-5's (`runs/route-5.rst`), and of the bench and CI on the same RTL.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps, WNS ≥ 0 | +19.2 ps, every mode and corner | route-6, sign-off |
| Hold, 8 ps uncertainty | ≥ 0 | +11.3 ps, every mode and corner | route-6, sign-off |
| Static IR drop | ≤ 3% per rail | 1.40% VDD, 1.35% VSS (an estimate: SRAMs at their stated full-rate power) | route-6, sign-off |
| DRC, LVS, routing | clean | clean (DRC on the 56 of 276 windows that signoff draws) | route-6, sign-off |
| Equivalence, RTL comparison, gate simulation | pass | pass | route-6, sign-off |
| Throughput, workload tile (6,144 edges) | ≤ 6,200 cycles between `tile_done` | 6,156 cycles | bench, run `workload` |
| Passthrough latency | exactly 2 cycles | 2 cycles | same run |
| Edge-bin read to tile-buffer write | ≤ 11 cycles | 11 cycles in every group, and an RTL assertion | `handoff/latency_record.csv` |
| Cells | about 52,000 planned | 59,391 synthesized (the specification now plans about 59,000); 71,477 routed, 9,606 of them hold buffers | route-6 |
| Starting utilization | 53% | 52.0% on the synthesized netlist | place-1, CI |
| Outline | 2:1, long side west–east | 226.80 x 113.40 um, frozen | route-6 |
| Row strips beside macros | ≥ 14 um | 14.28 um, 8 of 8 floorplan targets | route-6, `check_floorplan.tcl` |
| SLVT share | ≤ 28% of cells | 0.3% | route-6 |
| Largest functional fanout | ≤ 24 sinks | 24 | route-6 |
| Port budgets | fill 425, tile 470, fmt 510/470, pass 375 ps, ring 4 ns | met | route-6, sign-off |
| Clock port skew, `clk` | ≤ 47 ps over the port registers | 24.4 ps at SS | route-6, sign-off |
| Power on the workload | | 77.0 mW, an estimate | route-6, sign-off |
| Line and branch coverage | ≥ 90% | 99.6% lines, 98.6% branches | route-6, sign-off; CI |
| Mutants | 26 of 30, 14 of 20 | 50 of 50 caught | route-6, sign-off; CI |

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
  pin on a leaf buffer of its own, repair at both corners with hold to 20 ps
  before routing, and a post-route repair stage (`flow/eco.tcl`) on the
  routed database with extracted parasitics at both corners. Stages are
  redone when the content of their inputs changes (`scripts/stamp.sh`).
- Closure: route-3's static drop (5.22%) and row strips (11.88 um) are
  fixed, and hold at sign-off rose from +2.2 to +11.3 ps. One clean
  `make signoff` reads SIGNOFF PASS with every own check passing (route-6).
- Hand-off views and records in `handoff/`, the pin check in CI, and
  release 1.0 (tag `v1.0`).

Open, and known weaknesses:
- Hold buffers: 9,606 of the 71,477 cells, 5,696 of them on scan inputs. They
  are the price of repairing hold to 20 ps before routing, which keeps the
  post-route stage idle and leaves +11.3 ps for the chip's flat timing.
  Every one is a BUFx2 (700 um² in all, 7% of the cell area), about one to
  a repaired pin, so delay cells, which the platform's don't-use list bars and
  which were not tried, would save area rather than count
  (`runs/route-5.rst`).
- The Liberty models give clock to output 1.5 to 7.9 ps later than STA on the
  routed database, so a hold check at the top that starts at a `rast` output
  reads up to 3.8 ps better at the fast corner than flat timing
  (`doc/integration.rst`, Views).
- signoff's RTL comparison rests 151 of 28,370 compare points (the lanes'
  profile coverage bits) on 20,000 random cycles rather than a proof, and
  equivalence and RTL comparison hold `scan_en` and `test_mode` at 0. The own
  check `scan_shift` shifts a pattern through every chain of the routed
  netlist; capture in test mode is not simulated.
- signoff's DRC on ASAP7 runs the flow's deck on 56 of the die's 276
  windows and does not judge the rules that stock blocks break (25,650
  markers there).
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
| `make signoff` | every stage to GDS and the views, then `signoff run signoff/rast.toml` whole and the own checks (about 65 minutes at 12 threads) |
| `make views` | the hand-off views of the final layout |
| `make integration-figures` | clock latency and skew, and the Liberty models against STA, on the routed database |
| `make latency-record`, `make clone-record` | the hand-off records |
| `python3 model/check_model.py` | the model's self-checks |

`make ci` runs two groups side by side, each with half the cores. A clean run on this machine's 15 cores took 11 minutes (667 s,
at commit 36a26f6), the flow group setting the pace:

| Group | Step | What it checks | Seconds |
|---|---|---|---|
| function | `function` | `signoff run --only lock,design,bench,coverage,mutants` | 77 |
| function | `model` | the reference model's self-checks | 0 |
| function | `xcheck` | four-state simulation of the RTL: outputs known from eight edges into reset, and a tile completes | 1 |
| function | `latency` | the latency record measured again and compared with `handoff/latency_record.csv` | 54 |
| function | `pins` | the pin check on `handoff/rast.lef`, and its bad cases | 1 |
| flow | `place` | synthesis, floorplan and placement (`make place`) | 609 |
| flow | `early` | `signoff run --early` on the placed database | 50 |
| flow | `floorplan` | the floorplan targets (`scripts/check_floorplan.tcl`) | 2 |
| flow | `fanout` | the largest functional fanout | 3 |
| flow | `clones` | the clone check on the placed database, and its bad cases | 2 |
| flow | `netlist` | the placed netlist written | 1 |
| flow | `vt` | the SLVT share | 0 |

Runs and their records are in `runs/` (`runs/runs.rst` is the table). The
figures above come from route-6 at commit 276baf6, whose record is
`runs/route-6.rst`, and `runs/signoff.csv` holds its sign-off figures.
