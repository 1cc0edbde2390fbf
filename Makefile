FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= build/flow
NUM_CORES ?= 4
DESIGN_CONFIG ?= flow/config.mk

RESULTS = $(WORK_HOME)/results/asap7/rast/base
REPORTS = $(WORK_HOME)/reports/asap7/rast/base

# The platform sets DONT_USE_CELLS with '=', so it is given on the command line. DFFHQx4
# has no scan twin. Synthesis maps to LVT plain flip-flops, and RVT, SLVT and the sizes
# of the scan flip-flops that replace them are left to repair.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) SDF* *_ASAP7_75t_R *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

RTL = $(wildcard rtl/*.sv)
SDC = flow/rast_flow.sdc constraints/rast_func.sdc

.PHONY: synth floorplan place cts grt droute route final signoff signoff-tone clean
.DELETE_ON_ERROR:

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(REPORTS)/place_timing.rpt $(REPORTS)/place_drop.rpt
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
droute: $(RESULTS)/5_3_fillcell.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Each stage is cleared and redone when the content of its sources or scripts changes
# (scripts/stamp.sh keeps one SHA-256 for each stage in STAMPS), or when the stage before
# it was redone. Only synthesis goes through the flow's own dependencies, since a later
# stage that found the netlist stale would synthesize again with the placement cell list.
STAMPS = $(WORK_HOME)/stamps
STAMP_synth = $(RTL) $(SDC) $(DESIGN_CONFIG) flow/synth.mk flow/cell_count.tcl
STAMP_floorplan = flow/floorplan.mk flow/setup.tcl flow/die.tcl flow/scan_swap.tcl flow/hierarchy.tcl \
	flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/pin_order.tcl
STAMP_place = flow/place.mk flow/scan_lib.tcl flow/scan_stitch.tcl flow/place.tcl
STAMP_place_report = flow/place_report.tcl constraints/rast_func.sdc
STAMP_place_drop = flow/pdn_drop.tcl
STAMP_cts = flow/cts.mk flow/cts_macros.tcl flow/cts.tcl flow/scan_lib.tcl flow/scan_restitch.tcl \
	flow/slack_report.tcl flow/hold_repair.tcl
STAMP_grt = flow/grt.mk flow/global_route.tcl flow/hold_repair.tcl
STAMP_route =
STAMP_eco = flow/eco.mk flow/eco.tcl flow/slack_report.tcl flow/hold_repair.tcl $(SDC)
STAMP_final = flow/final.mk flow/final_report.tcl flow/slack_report.tcl

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.sha
$(STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ '$(FLOW_HOME) $(DONT_USE) $(SYNTH_DONT_USE)' $(STAMP_$*)

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	tclsh flow/cell_count.tcl $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_units.txt

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_floorplan
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/pin_order.tcl RUN_LOG_NAME_STEM=2_pin_order run

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_place
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place

$(REPORTS)/place_timing.rpt: $(RESULTS)/3_place.odb $(STAMPS)/place_report.sha
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report run

$(REPORTS)/place_drop.rpt: $(RESULTS)/3_place.odb $(STAMPS)/place_drop.sha
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/pdn_drop.tcl RUN_LOG_NAME_STEM=3_place_drop run

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_cts
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_route
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_finish
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds

# hand-off views, each timing corner in a run of its own
VIEWS = $(RESULTS)/views
.PHONY: views
views: handoff/rast.lef handoff/rast_slow.lib handoff/rast_fast.lib handoff/rast_pin_order.csv

$(VIEWS)/rast_%.lib: $(RESULTS)/6_final.gds flow/views.tcl
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' VIEW_CORNER=$* RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=6_views_$* run

$(VIEWS)/rast.lef: $(VIEWS)/rast_slow.lib

handoff/rast.lef handoff/rast_slow.lib handoff/rast_fast.lib: handoff/%: $(VIEWS)/%
	cp $< $@

handoff/rast_pin_order.csv: $(RESULTS)/2_floorplan.odb
	cp $(RESULTS)/rast_pin_order.csv $@

# Signoff runs whole on the layout and the views, then the project's own checks. It
# compares the views with the committed copies in handoff/, which only make views
# replaces. A failing item that signoff/pending lists leaves the verdict open.
SIGNOFF_OUT ?= build/signoff/rast
SIGNOFF_CORES ?= 6

# Both releases are judged, release 1.1 on its database and release 1.2 on the ECO's, and
# the target fails if either does.
signoff: $(RESULTS)/6_final.gds $(VIEWS)/rast_slow.lib $(VIEWS)/rast_fast.lib $(VIEWS)/rast.lef
	FLOW_HOME=$(FLOW_HOME) flow/signoff.sh $(WORK_HOME) $(SIGNOFF_OUT) $(SIGNOFF_CORES); \
	base=$$?; \
	$(MAKE) --no-print-directory signoff-tone; \
	tone=$$?; \
	test $$base -eq 0 -a $$tone -eq 0

clean:
	rm -rf $(WORK_HOME)

# clock latency and skew, and the Liberty models against the routed database
.PHONY: integration-figures
integration-figures: $(VIEWS)/rast_slow.lib $(VIEWS)/rast_fast.lib
	WORK_HOME=$(WORK_HOME) scripts/clock_report.tcl $(REPORTS)/rast_clock_report.csv \
		$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef
	WORK_HOME=$(WORK_HOME) scripts/liberty_compare.tcl $(REPORTS)/rast_liberty_compare.csv

# hand-off latency record from the bench with its probe
.PHONY: latency-record
latency-record:
	python3 scripts/latency_record.py --out handoff/latency_record.csv

# hand-off clone record from the placed database of the run named
RUN_NAME ?= route-5
.PHONY: clone-record
clone-record: $(RESULTS)/3_place.odb
	scripts/clone_record.tcl $< $(RUN_NAME) handoff/clone_record.csv

# release 1.2: tone reversal, a functional ECO on release 1.1's routed database
# Release 1.1's RTL, testbench and stages stay as they are. The patched RTL is synthesized
# only to name the new registers and their clocks and to be compared with the layout.
ECO_COPY = build/eco
TONE_HOME = build/tone
TONE_RESULTS = $(TONE_HOME)/results/asap7/rast/base
TONE_RTL = $(patsubst rtl/%,$(ECO_COPY)/rtl/%,rtl/rast_pkg.sv $(filter-out rtl/rast_pkg.sv,$(sort $(RTL))))
ORFS_TONE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(TONE_HOME) NUM_CORES=$(NUM_CORES)

STAMP_eco_copy = $(RTL) $(wildcard tb/*.sv) eco/rtl.patch eco/tb.patch scripts/eco_copy.sh
STAMP_tone_synth = $(STAMP_synth)
STAMP_tone_eco = flow/tone_eco.tcl flow/eco_lib.tcl $(SDC)
STAMP_tone_post = $(STAMP_eco)
STAMP_tone_final = $(STAMP_final)

.PHONY: eco-copy tone
eco-copy: $(ECO_COPY)/copied
tone: $(TONE_RESULTS)/6_final.gds

$(ECO_COPY)/copied: $(STAMPS)/eco_copy.sha
	scripts/eco_copy.sh $(ECO_COPY)
	touch $@

$(TONE_RESULTS)/1_2_yosys.v: $(ECO_COPY)/copied $(STAMPS)/tone_synth.sha
	$(ORFS_TONE) clean_synth
	$(ORFS_TONE) VERILOG_FILES='$(TONE_RTL)' DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

$(TONE_RESULTS)/5_3_fillcell.odb: $(RESULTS)/6_final.gds $(TONE_RESULTS)/1_2_yosys.v $(STAMPS)/tone_eco.sha
	cp $(RESULTS)/5_1_grt.sdc $(TONE_RESULTS)/5_1_grt.sdc
	$(ORFS_TONE) DONT_USE_CELLS='$(DONT_USE)' TONE_START=$(RESULTS)/6_final.odb \
		TONE_START_CHAINS=$(RESULTS)/rast_scan_chains.txt TONE_SYNTH_NETLIST=$(TONE_RESULTS)/1_2_yosys.v \
		RUN_SCRIPT=flow/tone_eco.tcl RUN_LOG_NAME_STEM=5_5_tone_eco run

# the post-route hold repair of release 1.1, run as it is on the ECO's database
$(TONE_RESULTS)/5_route.odb: $(TONE_RESULTS)/5_3_fillcell.odb $(STAMPS)/tone_post.sha
	$(ORFS_TONE) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS_TONE) DONT_USE_CELLS='$(DONT_USE)' do-5_route.sdc

# the finish of release 1.1, the new paths at both corners and the ECO's clone record
$(TONE_RESULTS)/6_final.gds: $(TONE_RESULTS)/5_route.odb $(STAMPS)/tone_final.sha flow/tone_paths.tcl \
		eco/clone_groups.csv
	$(ORFS_TONE) DONT_USE_CELLS='$(DONT_USE)' clean_finish
	$(ORFS_TONE) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds
	$(ORFS_TONE) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/tone_paths.tcl RUN_LOG_NAME_STEM=6_tone_paths run
	scripts/clone_record.tcl $(TONE_RESULTS)/6_final.odb release-1.2.1 $(TONE_RESULTS)/clone_record.csv \
		eco/clone_groups.csv

# release 1.2.2: the tile count crossing mended, a functional ECO on release 1.2.1's
# routed database, with release 1.1's post-route stage and finish after it
COUNT_HOME = build/count
COUNT_RESULTS = $(COUNT_HOME)/results/asap7/rast/base
COUNT_VIEWS = $(COUNT_RESULTS)/views
ORFS_COUNT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(COUNT_HOME) NUM_CORES=$(NUM_CORES)

STAMP_count_eco = flow/count_eco.tcl flow/eco_lib.tcl $(SDC)
STAMP_count_post = $(STAMP_eco)
STAMP_count_final = $(STAMP_final)

.PHONY: count count-views
count: $(COUNT_RESULTS)/6_final.gds
count-views: handoff/release-1.2.2/rast.lef handoff/release-1.2.2/rast_slow.lib handoff/release-1.2.2/rast_fast.lib

# the patched synthesis, which names the new registers, is signoff's netlist of the release
$(COUNT_RESULTS)/5_3_fillcell.odb: $(TONE_RESULTS)/6_final.gds $(STAMPS)/count_eco.sha
	mkdir -p $(COUNT_RESULTS)
	cp $(TONE_RESULTS)/1_2_yosys.v $(TONE_RESULTS)/5_1_grt.sdc $(COUNT_RESULTS)/
	$(ORFS_COUNT) DONT_USE_CELLS='$(DONT_USE)' COUNT_START=$(TONE_RESULTS)/6_final.odb \
		COUNT_START_CHAINS=$(TONE_RESULTS)/rast_scan_chains.txt COUNT_SYNTH_NETLIST=$(TONE_RESULTS)/1_2_yosys.v \
		RUN_SCRIPT=flow/count_eco.tcl RUN_LOG_NAME_STEM=5_5_count_eco run

$(COUNT_RESULTS)/5_route.odb: $(COUNT_RESULTS)/5_3_fillcell.odb $(STAMPS)/count_post.sha
	$(ORFS_COUNT) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS_COUNT) DONT_USE_CELLS='$(DONT_USE)' do-5_route.sdc

$(COUNT_RESULTS)/6_final.gds: $(COUNT_RESULTS)/5_route.odb $(STAMPS)/count_final.sha flow/tone_paths.tcl \
		eco/clone_groups.csv
	$(ORFS_COUNT) DONT_USE_CELLS='$(DONT_USE)' clean_finish
	$(ORFS_COUNT) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds
	$(ORFS_COUNT) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=flow/tone_paths.tcl RUN_LOG_NAME_STEM=6_tone_paths run
	scripts/clone_record.tcl $(COUNT_RESULTS)/6_final.odb release-1.2.2 $(COUNT_RESULTS)/clone_record.csv \
		eco/clone_groups.csv

$(COUNT_VIEWS)/rast_%.lib: $(COUNT_RESULTS)/6_final.gds flow/views.tcl
	$(ORFS_COUNT) DONT_USE_CELLS='$(DONT_USE)' VIEW_CORNER=$* RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=6_views_$* run

$(COUNT_VIEWS)/rast.lef: $(COUNT_VIEWS)/rast_slow.lib

handoff/release-1.2.2/%: $(COUNT_VIEWS)/%
	mkdir -p $(dir $@)
	cp $< $@

# hand-off clone record of release 1.2.2, from the ECO's final database
.PHONY: count-clone-record
count-clone-record: $(COUNT_RESULTS)/6_final.gds
	scripts/clone_record.tcl $(COUNT_RESULTS)/6_final.odb $(RUN_NAME) handoff/release-1.2.2/clone_record.csv \
		eco/clone_groups.csv

TONE_SIGNOFF_OUT ?= build/signoff/rast_tone

# release 1.2.2 on its ECO'd database, against release 1.1's as the frozen start
signoff-tone: $(COUNT_RESULTS)/6_final.gds $(COUNT_VIEWS)/rast_slow.lib $(COUNT_VIEWS)/rast_fast.lib $(COUNT_VIEWS)/rast.lef
	FLOW_HOME=$(FLOW_HOME) SIGNOFF_CONFIG=signoff/rast_tone.toml flow/signoff.sh $(COUNT_HOME) $(TONE_SIGNOFF_OUT) $(SIGNOFF_CORES)

# checks
.PHONY: ci sim placed-netlist
ci:
	scripts/ci.sh

sim:
	signoff run signoff/rast.toml --only design,bench -j $(NUM_CORES) --out build/signoff/sim

placed-netlist: $(RESULTS)/3_place.v

$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb
	echo 'read_db $<; write_verilog $@' | openroad -exit -no_init -no_splash -threads 1
