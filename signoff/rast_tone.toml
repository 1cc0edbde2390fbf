include = "signoff/rast.limits.toml"
design = "eco/design.json"

# release 1.2: the ECO's work folder, which make signoff passes on, and release 1.1's
[vars]
flow = "build/tone"
start = "build/flow"

[files]
synth = "$flow/results/asap7/rast/base/1_2_yosys.v"
odb = "$flow/results/asap7/rast/base/6_final.odb"
gds = "$flow/results/asap7/rast/base/6_final.gds"

# hand-off views: the ECO keeps pins and outline, so its abstract must equal release 1.1's.
# Its timing models are written again and held to STA on the ECO's database by the own
# check liberty (scripts/liberty_compare.tcl).
[[rebuilt]]
committed = "handoff/rast.lef"
built = "$flow/results/asap7/rast/base/views/rast.lef"

# placement, pins and outline of release 1.1's routed database
[frozen]
start = "$start/results/asap7/rast/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/rast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_shift.sdc"]

# ports: drivers, and the project's budgets for scan and for shift mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after placement"

[power]
workload = "test=workload"

# clock-domain crossings (doc/specification.rst, section Clocks and resets; doc/interface.rst,
# section Ring commit handshake)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1"]
modes = ["func"]
reason = "the core reset is asynchronous to clk; its two-stage synchronizer asserts and releases it on clk edges"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync_stage1"]
modes = ["func"]
reason = "the ring reset is asynchronous to ring_clk; its two-stage synchronizer asserts and releases it on ring_clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_cfg_req", "u_cfg_cdc.core_ack"]
reason = "the commit request and its acknowledge are four-phase handshake levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.fill_overflow", "u_cfg_cdc.format_error", "u_cfg_cdc.start_overrun", "u_cfg_cdc.core_in_reset"]
reason = "sticky status flags and the core-reset level, each read by the ring as an independent level"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.tile_count_gray"]
reason = "Gray-coded tile count, one bit changing per completed tile and several as a core reset ends, which the ring takes only when two successive samples agree; every run holds every read to the counts of the five ring cycles before the edge that samples it, and accepts 0 in its place only during a core reset that a ring reset overlaps; core_reset reads it during and after resets from 4 cycles before to 31 cycles after a tile_done, at power-up and with a ring reset inside a core reset, and ring_reset reads it at the first edge that takes a packet after each ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_corr", "u_ring.ring_radius", "u_ring.ring_enable", "u_ring.ring_clear_status", "u_ring.ring_tone"]
to = ["u_cfg_cdc.cfg_corr", "u_cfg_cdc.cfg_radius", "u_cfg_cdc.cfg_enable", "u_cfg_cdc.clear_status_copy", "u_cfg_cdc.cfg_tone"]
gated_by = ["u_cfg_cdc.u_request_sync.sync_stage2"]
reason = "the ring holds the shadow bundle while its commit request is high; the core copies it through a clock gate opened only by the synchronized request"

# outline frozen with the RTL (doc/specification.rst, section Floorplan and clocking)
[[goal]]
figure = "die_width_um"
min = 226.8
max = 226.8

[[goal]]
figure = "die_height_um"
min = 113.4
max = 113.4

# release 1.1's targets kept (doc/release.rst); the count of hold cells is the own check
# hold_cells
[[goal]]
figure = "cell_area_um2"
max = 9400

[[goal]]
figure = "power_mw"
max = 77.0

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# release 1.2: an ECO that moves and removes no cell and routes few nets again; 1% of the
# start's 64,187 nets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 641
