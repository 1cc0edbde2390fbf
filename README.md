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

![routed layout](runs/route-3.png)

The design is **not signed off**. The whole sign-off run on the routed layout
of run route-3 passed 26 checks, DRC, LVS and timing among them, and failed
one: the static IR drop is 4.95% on VDD and 5.22% on VSS against 3%, inside
the SRAM macros, whose supply straps are too sparse for their full-rate power.
With the open items of `signoff/pending`, `make signoff` reads SIGNOFF OPEN at
best, never PASS, until the SRAM grid is reworked.

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps, WNS ≥ 0 | +25.6 ps, every mode and corner | route-3, sign-off |
| Hold, 8 ps uncertainty | ≥ 0 | +2.2 ps, every mode and corner | route-3, sign-off |
| Static IR drop | ≤ 3% per rail | **4.95% VDD, 5.22% VSS (fails)** | route-3, sign-off |
| DRC, LVS, routing | clean | clean | route-3, sign-off |
| Equivalence, RTL comparison, gate simulation | pass | pass | route-3, sign-off |
| Throughput, workload tile (6,144 edges) | ≤ 6,200 cycles between `tile_done` | 6,156 cycles | bench, run `workload` |
| Passthrough latency | exactly 2 cycles | 2 cycles | same run |
| Edge-bin read to tile-buffer write | ≤ 11 cycles | 11 cycles in every group, and an RTL assertion | `handoff/latency_record.csv` |
| Cells | about 52,000 planned | 59,391 synthesized, 65,235 routed (14% over the plan at synthesis) | route-3 |
| Starting utilization | 53% | 52.0% on the synthesized netlist, 54.5% after placement | place-1, CI |
| Outline | 2:1, long side west–east | 226.80 x 113.40 um, frozen | route-3 |
| Row strips beside macros | ≥ 14 um | **11.88 um (fails the own check)** | route-3, `check_floorplan.tcl` |
| SLVT share | ≤ 28% of cells | 0.5% | route-3 |
| Largest functional fanout | ≤ 24 sinks | 24 | route-3 |
| Port budgets | fill 425, tile 470, fmt 510/470, pass 375 ps, ring 4 ns | met | route-3, sign-off |
| Power on the workload | | 76.0 mW, an estimate | route-3, sign-off |
| Line and branch coverage | ≥ 90% | 99.6% lines, 98.6% branches | CI |
| Mutants | 26 of 30, 14 of 20 | 50 of 50 caught | CI |

Figures that rest on the SRAM macros' typical-only timing are estimates.

## Status

Closed:
- Specification (`doc/specification.rst`), interface manual
  (`doc/interface.rst`), number formats from the error study
  (`doc/number_formats.rst`), the review table (`doc/design_review.rst`) and
  the integration notes (`doc/integration.rst`).
- Reference model and cases (`model/`, `tests/cases/`).
- Full RTL at 16 lanes (`rtl/`), frozen at commit 8f9b79b with the die
  outline (226.80 x 113.40 um, set in `flow/floorplan.mk`). A later RTL
  change needs a reason from a report, a review or a failing test.
- Self-checking testbench (`tb/`), twelve runs passing; coverage, mutants and
  the latency record run in CI.
- Constraints for `func` and `shift` (`constraints/`) and the crossing entries
  of both resets, the commit handshake, the status and Gray count
  synchronizers and the shadow copy (`signoff/rast.toml`).
- The flow to GDS (`flow/`, `Makefile`): scan flip-flops swapped in after the
  floorplan, eight chains stitched by location after placement and again by
  clock leaf after the tree, clock trees with each SRAM clock pin on a leaf
  buffer of its own, repair at both corners, routing on M2 to M7 with M8 and
  M9 for the supplies. Stages are redone when the content of their inputs
  changes (`scripts/stamp.sh`).
- `make signoff`: signoff whole on the layout, then the own checks (scan
  shift through every chain, four-state simulation, SLVT share, largest
  fanout, floorplan targets).
- Hand-off: `make views` (Liberty at SS and FF, each corner in a run of its
  own, LEF abstract, netlist, SPEF, GDS, constraints) and the records in
  `handoff/` (clone record, latency record rebuilt by `make latency-record`,
  pin order).

Open:
- Static IR drop (`signoff/pending`, rows `rast:ir:*`). The SRAMs' full-rate
  power reaches their M4 supply stripes through 0.12 um M5 straps at a 5.4 um
  pitch. The SRAM grid needs wider or denser straps, and the flow's drop
  estimate must add the macros' power, which it leaves out (it read 2.2%).
  This needs a new floorplan run.
- Row strips beside the macros (`signoff/pending`, row `floorplan`). Once
  the 2.16 um row halos are counted, the west column and the tile-buffer
  channel leave 11.88 to 11.90 um of rows against the specification's 14 um.
  The floorplan check could not see the halos before. signoff's placement
  check finds every cell within 30 um of a tap. Either the floorplan or the
  rule changes with the next floorplan run.
- Hold slack at sign-off is +2.2 ps. The flow repairs to 10 ps at both
  corners, and the margin shrinks in detailed routing.
- The route-3 placement was made at commit 0bb3969 and the tree stage onward
  at ea1d8db. `make signoff` from a clean checkout of the current commit
  has not run end to end (about 2.5 hours at 12 threads).
- The lock check was not applicable in route-3's clean checkout, which lies
  outside the project's folder. `signoff lock` in the project passes.

## Use

Tools: `signoff` (the sign-off command installed on the machine), OpenROAD
with the ORFS flow in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy. `build/` holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the model's own checks, the four-state check, the latency record measured again, the flow through placement, `signoff run --early` on the placed database, and the floorplan, fanout and SLVT checks |
| `make sim` | the bench runs on the RTL, through `signoff run --only design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each redone only when its inputs change |
| `make signoff` | every stage to GDS, then `signoff run signoff/rast.toml` whole and the own checks |
| `make views` | the hand-off views of the final layout |
| `make latency-record` | `handoff/latency_record.csv` from the bench with its probe |
| `python3 model/check_model.py` | the model's self-checks |

Runs and their records are in `runs/`. The figures above come from run route-3 (RTL of the frozen commit 8f9b79b, flow of commit ea1d8db, `runs/route-3.rst`, `runs/signoff.csv`), from the bench and CI on the same RTL, and from place-1 for the starting utilization.
