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

![routed layout](runs/route-13.png)

The routed layout of route-13, the sign-off run of release 1.2.2: release
1.1's layout with the tone ECO and the count ECO.

Release 1.2.2 (commit 5d02001, sign-off run route-13 with the flow files
of commit 0fd784e) mends the crossing of the tile count: a read of
`tile_count` over the ring during a core reset now returns every `tile_done`
before the reset, where releases 1.1 to 1.2.1 could miss a tile that completed
up to about two ring cycles before it. It is a second functional ECO, on
release 1.2.1's routed layout: 22 named cells placed in free sites and one
hold buffer of the post-route stage, 17 pins of existing cells moved to new
nets, no placed cell moved or removed, and 72 nets routed again. It keeps
release 1.2.1's `tone` bit, which inverts every gray value for negative-tone
resist. The RTL and testbench changes are patches in `eco/` applied to a copy;
release 1.1's RTL, testbench and flow scripts are unchanged, so make rebuilds
its database, then release 1.2.1's, then release 1.2.2's. One run of the steps
of `make signoff` from an empty work folder read SIGNOFF PASS for release 1.1
and release 1.2.2 with every own check passing, and the release bars on the
ECO'd database (`signoff run signoff/rast_tone.toml --release`) read
SIGNOFF PASS, 31 passed, record 17 of 17. After route-13 the bench of
release 1.2.2 was narrowed, with no change to the design: every read of
`tile_count` is held to the five ring cycles of the interface manual, and the
count is read right after each ring reset. The bench, coverage, mutants and
gate simulation passed again on the release's RTL and route-13's netlists
(`runs/count-check.rst`). Release 1.2.1 (commit 617e361, run route-12) and
release 1.2 (commit f25b7b0, run route-11) are superseded.

Release 1.1 (commit 41d815b, sign-off run route-10 at commit b23b992)
takes back the area and power of release 1.0's hold repair: 2,577 hold cells
where there were 10,282, 9,296.2 um² of cells where there were 9,785, and
75.94 mW on the workload where there were 77.04, with hold at +9.4 ps at
the fast corner against the release target of +6 ps. One clean `make
signoff` read SIGNOFF PASS, with every own check passing, and the release
bars (`signoff run --release`) read SIGNOFF PASS on its database. An earlier
issue of release 1.1 (commit 1b3fe81, run route-8) missed the hold target at
+4.8 ps and is superseded. Release 1.1 has the `tile_count` fault that release
1.2.2 mends, and its bench does not check for it (`doc/release.rst`, Release
1.1: open items). Release 1.0 (commit 21276c7, run route-6) signed off with
SIGNOFF PASS. `doc/release.rst` has all six.

## Targets and results

Figures are those of the sign-off run route-13 (the steps of `make signoff`
from an empty work folder, with the flow files of commit 0fd784e), which
rebuilt release 1.1 (figures equal to route-10's) and release 1.2.1 and signed
off release 1.2.2 on the twice ECO'd database with `signoff/rast_tone.toml`,
and of the bench and CI on the patched RTL. The
release 1.1 and 1.2.2 targets are the project's own (`[[goal]]` entries in the
two configurations and the own checks `hold_cells`, `liberty` and
`coupling`). The bench, coverage, mutant and gate simulation figures of
release 1.2.2 are those of count-check (`runs/count-check.rst`), with the
bench of commit d92d82b.

| Target | Limit | Result, release 1.2.2 | From |
|---|---|---|---|
| Verdict of the release 1.2.2 configuration | SIGNOFF PASS, `frozen` included, every own check passing | SIGNOFF PASS, 30 passed; every own check passing, `coupling` among them | route-13 |
| `tile_count` reads | the count at most five ring cycles before the read, and the count at the reset during a core reset (interface manual, Ring registers) | met in every read of the bench, with core resets from 4 cycles before to 31 cycles after a `tile_done` and a read right after each ring reset; release 1.2.1's RTL fails both `core_reset` entries | bench, runs `core_reset` and `ring_reset`; `runs/route-13.rst`, `runs/count-check.rst` |
| Coupling between the `clk` and `ring_clk` trees | at most release 1.1's (1.66 fF) | 0.79 fF | route-13, own check `coupling` |
| `clk` pin capacitance of the timing models | within 1% of release 1.1's 17.22 fF (slow) and 17.68 fF (fast) | 17.29 and 17.75 fF (+0.45%) | route-13, own check `coupling` |
| Equivalence and RTL comparison | ECO'd netlist against the synthesized patched RTL | pass (110 of 28,406 RTL compare points on random cycles) | route-13, sign-off |
| Cells moved, cells removed | 0 | 0 and 0 (and none resized) | route-13, `frozen` |
| Cells added | what the change needs, its buffers and hold cells | 199 against release 1.1: the tone ECO's 160 and its post-route stage's 16, and the count ECO's 22 (2 scan flip-flops, 16 AO21 holds, 4 gates) and its post-route stage's 1 | route-13, `runs/route-13.rst` |
| Nets routed again | at most 641 (1% of 64,187) | 507 (0.79%) against release 1.1 | route-13, `frozen` |
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 941 ps, WNS ≥ 0 | +27.4 ps, every mode and corner | route-13, sign-off |
| Hold at FF, every mode | ≥ +6 ps | +9.7 ps, `func` and `shift` | route-13, sign-off |
| Hold cells | ≤ 3,000 | 2,592 (262.7 um²) | route-13, `check_hold_cells.tcl` |
| Standard-cell area | ≤ 9,400 um² | 9,328.3 um² | route-13, sign-off |
| Power on the workload | below 77.0 mW | 75.96 mW: clock tree 7.45, registers 10.74, logic 11.82, SRAMs 45.95 (an estimate) | route-13, sign-off |
| Static IR drop | ≤ 3% per rail | 1.35% on the worse rail (an estimate: SRAMs at their stated full-rate power) | route-13, sign-off |
| DRC, LVS, routing | clean | clean (DRC on the windows that signoff draws) | route-13, sign-off |
| Gate simulation, coverage | pass, ≥ 90% | pass; 99.6% lines, 99.3% branches | count-check; CI |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 in the default draw and those of seeds 2 and 3 | count-check; route-13 for release 1.1; CI |
| Throughput, workload tile (6,144 edges) | ≤ 6,200 cycles between `tile_done` | 6,156 cycles, at tone 0 and tone 1 | bench, runs `workload` and `tone_workload` |
| Passthrough latency | exactly 2 cycles | 2 cycles | same runs |
| Edge-bin read to tile-buffer write | ≤ 11 cycles | 11 cycles: the XOR sits before the word register, and no stage is added | `handoff/latency_record.csv`, RTL assertion |
| Hand-off LEF | equal to release 1.1's | equal, byte for byte | route-13, `rebuilt` |
| Timing models | rebuilt, never optimistic | `handoff/release-1.2.2/`; all 4,398 arcs 0.005 to 0.015 ps on the safe side of STA | route-13, own check `liberty` |
| ECO stage time | measured from the start database | count ECO 12.7 minutes, post-route stage 13.7, finish 3.1 (30 minutes, beside a sign-off run at 4 threads); the tone ECO before it 33 minutes; release 1.1's build with its views 79 minutes; 12 threads on a 15-core machine | route-13 |
| Cells | about 52,000 planned | 59,643 synthesized for the patched RTL (the specification plans about 59,000); 63,971 routed | route-13 |
| Outline | 2:1, long side west–east | 226.80 x 113.40 um, unchanged | route-13, `frozen` |
| Row strips beside macros | ≥ 14 um | 14.28 um, 8 of 8 floorplan targets | route-13, `check_floorplan.tcl` |
| SLVT share | ≤ 28% of cells | 0.4% (225 of 63,971 cells) | route-13 |
| Largest functional fanout | ≤ 24 sinks | 24 | route-13 |
| Replicas | listed in the clone record, ≤ 24 sinks a copy | 7 groups, the 8 tone copies at 16 sinks each | route-13, `clones` |
| Scan shift | every chain flushes | 9,138 flip-flops in 8 chains, lengths equal to the ECO's chain list | route-13, `scan_shift` |
| Clock port skew, `clk` | ≤ 47 ps over the port registers | 24.2 ps at SS | route-13, sign-off |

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
- Release 1.2, the `tone` bit as a functional ECO: the patch and its bench
  runs (`eco/`, `tests/cases/tone_*`), the ECO stage (`flow/tone_eco.tcl`),
  its configuration (`signoff/rast_tone.toml`) and one clean `make signoff`
  (route-11) that read SIGNOFF PASS for it with every own check passing
  (`runs/tone-eco.rst`, `runs/route-11.rst`).
- Release 1.2.1: the ECO routes with the clock tree's spacing rules, the own
  check `coupling` holds the coupling between the clock trees and the models'
  clock pins to release 1.1's (`scripts/clock_nets.tcl`,
  `scripts/clock_coupling.py`, `scripts/clock_wire_diff.tcl`), the bench
  catches every survivor of the mutant draws of seeds 2 and 3, and one clean
  `make signoff` (route-12) read SIGNOFF PASS for releases 1.1 and 1.2.1 with
  every own check passing (`runs/eco-9.rst`, `runs/route-12.rst`).
- Release 1.2.2: the crossing of `tile_count` mended in the patched RTL
  (`eco/rtl.patch`), the bench's check of every `tile_count` read narrowed
  to the five ring cycles of the interface manual, with a sweep of core
  resets around a `tile_done` and a read at the first edge after each ring
  reset (`eco/tb.patch`, `runs/count-check.rst`), the count ECO on release 1.2.1's routed database
  (`flow/count_eco.tcl`, with the procedures both ECOs share in
  `flow/eco_lib.tcl`), and one run of the steps of `make signoff` (route-13)
  that read SIGNOFF PASS for releases 1.1 and 1.2.2 with every own check
  passing (`runs/route-13.rst`).

Open, and known weaknesses:
- The post-route stage is release 1.1's script and takes every clock tree
  rule off before its routing, so the clock nets that its router moves after
  each ECO (12 `clk` nets by at most 4.8 um after the tone ECO, route-12) are
  routed without one. The shadow bit's `ring_clk` leaf still runs beside the `clk`
  root for 4.5 um, three M4 tracks from it (0.27 fF). Crosstalk between the
  two clocks is not analysed; the targets are on capacitance.
- The scan chains are stitched by clock leaf, and the 679 links that cross
  from one leaf to another (route-6's count, `runs/hold-1.rst`) take a delay
  cell each. Ordering the leaves by clock arrival, so that no link starts from
  a register clocked earlier than the one that captures it, would stretch the
  chains across the die and was not tried.
- The post-route stage routes its few delay cells only with the clock tree's
  spacing rule taken off the clock nets, whose wires keep the spacing that
  the full routing gave them. Both ECOs give the clock nets that they route
  again the tree's rule and the two clock port nets its spacing on M4 to M7
  (the tone ECO: 332 nets, seven passes to no violation, `runs/eco-9.rst`;
  the count ECO: 66 nets, six passes, `runs/route-13.rst`).
- The ECOs stitch each new flip-flop ahead of the nearest register of a
  chain of its clock, on a clock leaf that is not that register's, so the
  post-route stage adds 14 hold buffers on the tone ECO's scan links and 1
  on the count ECO's. The active tone's output reaches the inverter placed among the word
  registers through two buffers that the same stage adds.
- Release 1.2.2's timing models are held to STA on the ECO'd database by
  `scripts/liberty_compare.tcl` (own check `liberty`); signoff's `rebuilt`
  check of release 1.2.2 compares only the LEF abstract, with release 1.1's.
- Release 1.1 keeps the `tile_count` fault that release 1.2.2 mends, and its
  `core_reset` run accepts any count of the 12 ring cycles before a read, so
  it does not check the rule. The release 1.2.2 bench runs at 16 lanes only,
  and its synchronizers always settle at the second edge, so a ring copy one
  ring cycle later than the design still passes its five-cycle check of
  `tile_count` (`runs/count-check.rst`).
- The count ECO finds the Gray register's gates and the ring copy's enable by
  their structure in release 1.1's netlist and stops where it differs. It has
  run on one database.
- Mutants: in the default draw no mutant falls in the tone logic; the tone
  runs were instead seen failing on seven broken copies of the patched RTL
  (`runs/tone-eco.rst`, Bench), which are not kept. A few mutants are caught
  as hung runs rather than failing ones, and which depends on the machine's
  load (`runs/route-12.rst`).
- signoff's RTL comparison rests 199 of 28,370 compare points (110 of 28,406
  in release 1.2.2; lane stage registers and profile coverage bits) on 20,000
  random cycles rather than a proof, and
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
| `handoff/rast.lef` | LEF abstract of the routed block, releases 1.1 and 1.2.2 | `make views` |
| `handoff/rast_slow.lib`, `handoff/rast_fast.lib` | release 1.1's timing models at SS and FF, each written in a run of its own | `make views` |
| `handoff/release-1.2.2/rast_slow.lib`, `rast_fast.lib` | release 1.2.2's timing models, from route-13 | `make count-views` |
| `handoff/rast_pin_order.csv` | west and east edge pins in order, releases 1.1 and 1.2.2 | `make handoff/rast_pin_order.csv` |
| `handoff/clone_record.csv` | each register copied to cut its fanout, release 1.1 | `make clone-record` |
| `handoff/release-1.2.2/clone_record.csv` | the same with the tone copies, from route-13's final database | `make count-clone-record` |
| `handoff/latency_record.csv` | measured latencies, releases 1.1 and 1.2.2 | `make latency-record` |
| `doc/integration.rst` | outline, pins, supplies, clocks, resets, scan, passthrough, drop, Liberty comparison | `make integration-figures` for its figures |

`make views` also writes the GDS, the netlist, the SPEF and the constraints
of both modes under `build/`, and `make count-views` the same of release
1.2.2 under `build/count/`. signoff holds the committed LEF and release 1.1's Liberty
equal to the rebuilt ones (`rebuilt`), release 1.2.2's configuration holds its
rebuilt LEF equal to release 1.1's, and CI holds the committed LEF to the pin
rules and the pin order (`scripts/check_pins.py`).

## Use

Tools: `signoff` (the sign-off command installed on the machine), OpenROAD
with the ORFS flow in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy. `build/` holds every generated file.

| Command | What it does |
|---|---|
| `make ci` | the test command (`scripts/ci.sh`), below |
| `make sim` | the bench runs on the RTL, through `signoff run --only design,bench` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each redone only when its inputs change |
| `make signoff` | every stage to GDS and the views, then `signoff run signoff/rast.toml` whole and the own checks; then the release 1.2.1 ECO on that database, the release 1.2.2 ECO on its result, release 1.2.2's views, and `signoff run signoff/rast_tone.toml` whole with its own checks. route-13 ran these steps at 12 threads on a 15-core, 47 GB machine with release 1.1's sign-off beside the ECOs: 79 minutes to release 1.1's views, 33 for the tone ECO to its finish, 30 for the count ECO to its finish, 9 for the views and 18 for the sign-off |
| `make eco-copy` | the release 1.2.2 copy of the RTL and testbench in `build/eco`, with the patches of `eco/` applied |
| `make tone` | the release 1.2.1 ECO and its finish in `build/tone`, from release 1.1's routed database |
| `make count` | the release 1.2.2 ECO and its finish in `build/count`, from release 1.2.1's routed database |
| `make count-views`, `make count-clone-record` | the release 1.2.2 timing models and clone record in `handoff/release-1.2.2/` |
| `make views` | the hand-off views of the final layout |
| `make integration-figures` | clock latency and skew, and the Liberty models against STA, on the routed database |
| `make latency-record`, `make clone-record` | the hand-off records |
| `scripts/hold_split.tcl GRT.odb OUT` | the hold cells of a globally routed database, split by the pin each protects and by that pin's slack without them |
| `scripts/check_hold_cells.tcl DESIGN.odb` | the count of hold cells against the release limit of 3,000 (an own check of `make signoff`) |
| `python3 model/check_model.py` | the model's self-checks |
| `scripts/gds_compare.py A.gds B.gds` | two GDS streams compared record by record, time stamps apart |
| `scripts/eco_picture.py FINAL.def OUT.png PATTERN...` | a picture of the placed cells with those that match marked |
| `scripts/wire_picture.py FINAL.def OUT.png X0 Y0 X1 Y1 NET...` | a picture of the routed wires in a window, the nets named in colour |
| `scripts/clock_nets.tcl DESIGN.odb OUT.csv` | the nets of the `clk` and `ring_clk` trees, with sinks, rule and wire length |
| `scripts/clock_coupling.py DESIGN.spef NETS.csv` | the coupling between the two clock trees and their largest pairs, and with limits the own check `coupling` |
| `scripts/clock_wire_diff.tcl BEFORE.odb AFTER.odb OUT.csv` | the clock nets whose wires differ between two databases |

`make ci` runs two groups side by side, each with half the cores. A clean run
of commit 5d02001 from an empty home folder on this 15-core machine, with
nothing else running, took 12 minutes (712 s), every one of its 15 steps
passing; the table gives its step times.

| Group | Step | What it checks | Seconds |
|---|---|---|---|
| function | `function` | `signoff run --only lock,design,bench,coverage,mutants` | 92 |
| function | `model` | the reference model's self-checks | 2 |
| function | `xcheck` | four-state simulation of the RTL: outputs known from eight edges into reset, and a tile completes | 1 |
| function | `latency` | the latency record measured again and compared with `handoff/latency_record.csv` | 90 |
| function | `pins` | the pin check on `handoff/rast.lef`, and its bad cases | 1 |
| function | `eco_copy` | the release 1.2.2 copy of the RTL and testbench (`make eco-copy`) | 0 |
| function | `tone_function` | `signoff run signoff/rast_tone.toml --only design,bench,coverage,mutants` on that copy | 137 |
| function | `tone_xcheck` | the four-state simulation of the patched RTL | 1 |
| flow | `place` | synthesis, floorplan and placement (`make place`) | 654 |
| flow | `early` | `signoff run --early` on the placed database | 50 |
| flow | `floorplan` | the floorplan targets (`scripts/check_floorplan.tcl`) | 2 |
| flow | `fanout` | the largest functional fanout | 3 |
| flow | `clones` | the clone check on the placed database, and its bad cases | 2 |
| flow | `netlist` | the placed netlist written | 0 |
| flow | `vt` | the SLVT share | 1 |

Runs and their records are in `runs/` (`runs/runs.rst` is the table). The
figures above come from route-13 with the flow files of commit 0fd784e,
whose record is `runs/route-13.rst` (the tone ECO's runs are in
`runs/tone-eco.rst` and `runs/eco-9.rst`), and `runs/signoff.csv` holds the
sign-off figures of both configurations.
