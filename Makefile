# CHAMOLI-PMU implementation flow, merge_lane first, then chamoli_pmu.
# A stage reruns when the content of its inputs changes: each stage leaves a
# stamp named after a hash of its scripts, sources and the stamp before it
# (the stamp's name, not its path, so that a build folder keeps its stages
# whatever path names it).

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

THREADS ?= 6
# The lane's stages run at a pinned thread count, whatever THREADS says: the
# lane that signed off (runs/route_eighth.rst) was built at eight, its route
# ends clean by a small margin, and whether the router gives the same route
# at another count was not measured. THREADS sets the top's stages.
LANE_THREADS := 8
PYTHON ?= $(or $(PYTHON_EXE),python3)
BUILD := build
openroad_at = openroad -exit -no_init -threads $(1)
OPENROAD := $(call openroad_at,$(THREADS))
stage_threads = $(if $(filter merge_lane,$(1)),$(LANE_THREADS),$(THREADS))
export FLOW_HOME THREADS

# Stage keys
TOOLS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)
key = $(shell (echo '$(2)'; echo '$(patsubst $(BUILD)/%,%,$(sort $(1)))'; cat $(sort $(wildcard $(1))) /dev/null) | sha256sum | cut -c1-16)

# RTL of a level from its design JSON, or all of rtl/ until that exists
json_list = $(shell $(PYTHON) -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); print(" ".join(f for p in (d.get(sys.argv[2]) or []) for f in sorted(glob.glob(p))))' $(1) $(2))
sources = $(if $(wildcard $(1)),$(call json_list,$(1),files),$(sort $(wildcard rtl/*.v)))
includes = $(if $(wildcard $(1)),$(call json_list,$(1),inc))

# Synthesis: $(1) level, $(2) scripts folder, $(3) RTL files, $(4) include folders
define yosys_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/stamps $(BUILD)/$(1)/reports
	@start=$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(2) BUILD_DIR=$(BUILD)/$(1) OUT_DIR=$(BUILD)/$(1)/reports \
	    NETLIST=$(BUILD)/$(1)/1_synth.v RTL_FILES="$(3)" RTL_INC="$(4)" PARAMS="" \
	    yosys -c flow/lib/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }; \
	echo "synth $(1): $$(( $$(date +%s) - start )) s"
endef

# OpenROAD stages: $(1) level, $(2) scripts folder, $(3) stage, $(4) SDC, $(5) corner, $(6) view source
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/stamps $(BUILD)/$(1)/reports
	@start=$$(date +%s); \
	LEVEL=$(1) LEVEL_DIR=$(2) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(4) NETLIST=$(BUILD)/$(1)/1_synth.v CORNER=$(5) VIEW_SOURCE=$(6) \
	    THREADS=$(call stage_threads,$(1)) $(call openroad_at,$(call stage_threads,$(1))) flow/lib/$(3).tcl > $(BUILD)/$(1)/logs/$(3)$(if $(6),_$(6))$(if $(5),_$(5)).log 2>&1 \
	    || { grep -v STA-1212 $(BUILD)/$(1)/logs/$(3)$(if $(6),_$(6))$(if $(5),_$(5)).log | tail -20; exit 1; }; \
	echo "$(3) $(1)$(if $(6), $(6))$(if $(5), $(5)): $$(( $$(date +%s) - start )) s"
endef

# GDS: the routed DEF streamed with the kit's cell layouts and any block's GDS
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEF := $(KIT)/lef
KIT_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# $(1) level, $(2) extra LEFs, $(3) extra GDS
define gds_stage
	@start=$$(date +%s); \
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(BUILD)/$(1)/klayout.lyt --lef-files $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEFS) $(2) \
	    --reference-dir $(BUILD)/$(1) > $(BUILD)/$(1)/logs/gds.log 2>&1; \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def \
	    -rd in_files="$(KIT_GDS) $(3)" -rd seal_file="" -rd out_file=$(BUILD)/$(1)/6_final.gds \
	    -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }; \
	test -s $(BUILD)/$(1)/6_final.gds; \
	echo "gds $(1): $$(( $$(date +%s) - start )) s"
endef

# A stamp whose database is gone is dropped, so that the stage runs again
forget = $(if $(wildcard $(2)),,$(shell rm -f $(BUILD)/$(1)/stamps/$(3).*))
$(foreach level,merge_lane chamoli_pmu, \
    $(call forget,$(level),$(BUILD)/$(level)/1_synth.v,synth) \
    $(call forget,$(level),$(BUILD)/$(level)/2_floorplan.odb,floorplan) \
    $(call forget,$(level),$(BUILD)/$(level)/3_place.odb,place) \
    $(call forget,$(level),$(BUILD)/$(level)/4_cts.odb,clock) \
    $(call forget,$(level),$(BUILD)/$(level)/5_1_grt.odb,global_route) \
    $(call forget,$(level),$(BUILD)/$(level)/5_2_route.odb,detail_route) \
    $(call forget,$(level),$(BUILD)/$(level)/5_3_eco.odb,eco) \
    $(call forget,$(level),$(BUILD)/$(level)/6_final.odb,finish) \
    $(call forget,$(level),$(BUILD)/$(level)/6_final.gds,gds))
$(call forget,merge_lane,$(BUILD)/merge_lane/views/merge_lane_fast.lib,views)
$(call forget,chamoli_pmu,$(BUILD)/chamoli_pmu/views/chamoli_pmu_fast.lib,views)
$(call forget,merge_lane,$(BUILD)/merge_lane/abstract/merge_lane_fast.lib,abstract)

define stamp_done
	@rm -f $(dir $(1))$(firstword $(subst ., ,$(notdir $(1)))).*
	@touch $(1)
endef

# merge_lane

LANE_SDC ?= constraints/merge_lane/flow.sdc
LANE_SDC_FILES := $(LANE_SDC) constraints/merge_lane/func.sdc
LANE_SCRIPTS ?= flow/merge_lane
LANE_RTL := $(call sources,designs/merge_lane.json)
LANE_INC := $(call includes,designs/merge_lane.json)
LANE_FLOW := $(LANE_SCRIPTS)/setup.tcl flow/lib/common.tcl flow/lib/scan.tcl $(LANE_SDC_FILES)

lane_synth := $(BUILD)/merge_lane/stamps/synth.$(call key,$(LANE_RTL) flow/lib/synth.tcl $(LANE_SCRIPTS)/setup.tcl,$(TOOLS))
lane_floorplan := $(BUILD)/merge_lane/stamps/floorplan.$(call key,$(LANE_FLOW) flow/lib/floorplan.tcl $(LANE_SCRIPTS)/floorplan.tcl $(LANE_SCRIPTS)/pdn.tcl,$(notdir $(lane_synth)))
lane_place := $(BUILD)/merge_lane/stamps/place.$(call key,$(LANE_FLOW) flow/lib/place.tcl,$(notdir $(lane_floorplan)))
lane_clock := $(BUILD)/merge_lane/stamps/clock.$(call key,$(LANE_FLOW) flow/lib/clock.tcl flow/lib/clock_tree.tcl $(LANE_SCRIPTS)/clock.tcl,$(notdir $(lane_place)))
lane_global_route := $(BUILD)/merge_lane/stamps/global_route.$(call key,$(LANE_FLOW) flow/lib/global_route.tcl $(wildcard $(LANE_SCRIPTS)/global_route.tcl),$(notdir $(lane_clock)))
lane_detail_route := $(BUILD)/merge_lane/stamps/detail_route.$(call key,$(LANE_FLOW) flow/lib/detail_route.tcl,$(notdir $(lane_global_route)))
lane_eco := $(BUILD)/merge_lane/stamps/eco.$(call key,$(LANE_FLOW) flow/lib/eco.tcl flow/lib/eco_common.tcl flow/lib/eco_swaps.tcl flow/lib/eco_route.tcl flow/lib/eco_check.tcl flow/lib/extract.tcl flow/lib/extract_rc.tcl flow/lib/eco_clock_swaps.tcl $(LANE_SCRIPTS)/eco.tcl,$(notdir $(lane_detail_route)))
lane_finish := $(BUILD)/merge_lane/stamps/finish.$(call key,$(LANE_FLOW) flow/lib/finish.tcl flow/lib/extract_rc.tcl,$(notdir $(lane_eco)))
lane_gds := $(BUILD)/merge_lane/stamps/gds.$(call key,$(KIT_GDS),$(notdir $(lane_finish)))
lane_views := $(BUILD)/merge_lane/stamps/views.$(call key,$(LANE_FLOW) flow/lib/views.tcl,$(notdir $(lane_finish)))
lane_abstract := $(BUILD)/merge_lane/stamps/abstract.$(call key,$(LANE_FLOW) flow/lib/views.tcl,$(notdir $(lane_place)))

$(lane_synth):
	$(call yosys_stage,merge_lane,$(LANE_SCRIPTS),$(LANE_RTL),$(LANE_INC))
	$(call stamp_done,$@)

$(lane_floorplan): | $(lane_synth)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),floorplan,$(LANE_SDC))
	$(call stamp_done,$@)

$(lane_place): | $(lane_floorplan)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),place,$(LANE_SDC))
	$(call stamp_done,$@)

$(lane_clock): | $(lane_place)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),clock,$(LANE_SDC))
	$(call stamp_done,$@)

$(lane_global_route): | $(lane_clock)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),global_route,$(LANE_SDC))
	$(call stamp_done,$@)

$(lane_detail_route): | $(lane_global_route)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),detail_route,$(LANE_SDC))
	$(call stamp_done,$@)

$(lane_eco): | $(lane_detail_route)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),eco,$(LANE_SDC))
	$(call stamp_done,$@)

$(lane_finish): | $(lane_eco)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),finish,$(LANE_SDC))
	$(call stamp_done,$@)

$(lane_gds): | $(lane_finish)
	$(call gds_stage,merge_lane,$(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram_256x128.lef,)
	$(call stamp_done,$@)

# One corner a session, so that each view keeps its own clock to output
$(lane_views): | $(lane_finish)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),views,$(LANE_SDC),SS,final)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),views,$(LANE_SDC),TT,final)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),views,$(LANE_SDC),FF,final)
	$(call stamp_done,$@)

$(lane_abstract): | $(lane_place)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),views,$(LANE_SDC),SS,place)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),views,$(LANE_SDC),TT,place)
	$(call openroad_stage,merge_lane,$(LANE_SCRIPTS),views,$(LANE_SDC),FF,place)
	$(call stamp_done,$@)

.PHONY: lane-synth lane-floorplan lane-place lane-clock lane-global-route lane-detail-route lane-eco lane-finish lane-gds lane-views lane-abstract check-lane lane-widths
lane-synth: $(lane_synth)
lane-floorplan: $(lane_floorplan)
lane-place: $(lane_place)
lane-clock: $(lane_clock)
lane-global-route: $(lane_global_route)
lane-detail-route: $(lane_detail_route)
lane-eco: $(lane_eco)
lane-finish: $(lane_finish)
lane-gds: $(lane_gds)
lane-views: $(lane_views)
lane-abstract: $(lane_abstract)

check-lane: $(lane_place)
	@LEVEL=merge_lane LEVEL_DIR=$(LANE_SCRIPTS) BUILD_DIR=$(BUILD)/merge_lane \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v STA-1212

# Cell and flop counts at each merge width the architecture accepts
LANE_WIDTHS := 2 3 4
lane-widths:
	@for width in $(LANE_WIDTHS); do \
	    out=$(BUILD)/merge_lane/width/$$width; mkdir -p $$out; \
	    LEVEL=merge_lane LEVEL_DIR=$(LANE_SCRIPTS) BUILD_DIR=$(BUILD)/merge_lane OUT_DIR=$$out \
	        NETLIST=$$out/1_synth.v RTL_FILES="$(LANE_RTL)" RTL_INC="$(LANE_INC)" PARAMS="MERGE_WIDTH=$$width" \
	        yosys -c flow/lib/synth.tcl > $$out/synth.log 2>&1 || { tail -20 $$out/synth.log; exit 1; }; \
	    $(PYTHON) -c 'import json, sys; s = json.load(open(sys.argv[1]))["design"]; \
	        cells = s["num_cells_by_type"]; \
	        macros = sum(n for c, n in cells.items() if c.startswith("fakeram")); \
	        flops = sum(n for c, n in cells.items() if "DFF" in c); \
	        print("MERGE_WIDTH %s: %d cells, %d flops, %d macros" % (sys.argv[2], s["num_cells"] - macros, flops, macros))' \
	        $$out/synth_stat.json $$width; \
	done

# chamoli_pmu, on the routed lane's views. The top's stages follow the
# content of the lane's views and final DEF, not the lane's scripts, so a
# lane stage that reruns to the same result leaves the top as it is. The DEF
# stands for the lane's GDS, whose header carries the time it was written.
# Those files are read when make starts, so make all builds the lane in a
# pass of its own first.

TOP_SDC ?= constraints/chamoli_pmu/flow.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/chamoli_pmu/func.sdc constraints/chamoli_pmu/reset_paths.sdc
TOP_SCRIPTS ?= flow/chamoli_pmu
TOP_RTL := $(call sources,design.json)
TOP_INC := $(call includes,design.json)
TOP_FLOW := $(TOP_SCRIPTS)/setup.tcl flow/lib/common.tcl flow/lib/scan.tcl $(TOP_SDC_FILES)
LANE_VIEWS := $(wildcard $(BUILD)/merge_lane/views/*)
LANE_DEF := $(wildcard $(BUILD)/merge_lane/6_final.def)

top_synth := $(BUILD)/chamoli_pmu/stamps/synth.$(call key,$(TOP_RTL) flow/lib/synth.tcl $(TOP_SCRIPTS)/setup.tcl,$(TOOLS))
top_floorplan := $(BUILD)/chamoli_pmu/stamps/floorplan.$(call key,$(TOP_FLOW) flow/lib/floorplan.tcl $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/pdn.tcl $(TOP_SCRIPTS)/hub_pins.txt $(LANE_VIEWS),$(notdir $(top_synth)))
top_place := $(BUILD)/chamoli_pmu/stamps/place.$(call key,$(TOP_FLOW) flow/lib/place.tcl,$(notdir $(top_floorplan)))
top_clock := $(BUILD)/chamoli_pmu/stamps/clock.$(call key,$(TOP_FLOW) flow/lib/clock.tcl flow/lib/clock_tree.tcl flow/lib/clock_balance.tcl $(TOP_SCRIPTS)/clock.tcl,$(notdir $(top_place)))
top_global_route := $(BUILD)/chamoli_pmu/stamps/global_route.$(call key,$(TOP_FLOW) flow/lib/global_route.tcl $(wildcard $(TOP_SCRIPTS)/global_route.tcl),$(notdir $(top_clock)))
top_detail_route := $(BUILD)/chamoli_pmu/stamps/detail_route.$(call key,$(TOP_FLOW) flow/lib/detail_route.tcl,$(notdir $(top_global_route)))
top_eco := $(BUILD)/chamoli_pmu/stamps/eco.$(call key,$(TOP_FLOW) flow/lib/eco.tcl flow/lib/eco_common.tcl flow/lib/eco_swaps.tcl flow/lib/eco_route.tcl flow/lib/eco_check.tcl flow/lib/eco_hold.tcl flow/lib/eco_hold_edit.tcl flow/lib/eco_clock_swaps.tcl flow/lib/eco_port_clock.tcl flow/lib/eco_setup_edits.tcl flow/lib/eco_gate_hold.tcl flow/lib/eco_passes.tcl flow/lib/extract.tcl flow/lib/extract_rc.tcl $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/eco_clock.tcl $(TOP_SCRIPTS)/eco_hold.tcl,$(notdir $(top_detail_route)))
top_finish := $(BUILD)/chamoli_pmu/stamps/finish.$(call key,$(TOP_FLOW) flow/lib/finish.tcl flow/lib/extract_rc.tcl,$(notdir $(top_eco)))
top_gds := $(BUILD)/chamoli_pmu/stamps/gds.$(call key,$(KIT_GDS) $(LANE_DEF) scripts/gds_prefix.py,$(notdir $(top_finish)))

top_views := $(BUILD)/chamoli_pmu/stamps/views.$(call key,$(TOP_FLOW) flow/lib/views.tcl,$(notdir $(top_finish)))

$(top_synth):
	$(call yosys_stage,chamoli_pmu,$(TOP_SCRIPTS),$(TOP_RTL),$(TOP_INC))
	$(call stamp_done,$@)

$(top_floorplan): | $(top_synth) $(lane_views)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),floorplan,$(TOP_SDC))
	$(call stamp_done,$@)

$(top_place): | $(top_floorplan)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),place,$(TOP_SDC))
	$(call stamp_done,$@)

$(top_clock): | $(top_place)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),clock,$(TOP_SDC))
	$(call stamp_done,$@)

$(top_global_route): | $(top_clock)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),global_route,$(TOP_SDC))
	$(call stamp_done,$@)

$(top_detail_route): | $(top_global_route)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),detail_route,$(TOP_SDC))
	$(call stamp_done,$@)

$(top_eco): | $(top_detail_route)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),eco,$(TOP_SDC))
	$(call stamp_done,$@)

$(top_finish): | $(top_eco)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),finish,$(TOP_SDC))
	$(call stamp_done,$@)

# The lane's GDS goes in with its via cells renamed (scripts/gds_prefix.py)
$(top_gds): | $(top_finish) $(lane_gds)
	@klayout -zz -r scripts/gds_prefix.py -rd in_gds=$(BUILD)/merge_lane/6_final.gds \
	    -rd out_gds=$(BUILD)/chamoli_pmu/merge_lane_vias_renamed.gds -rd prefix=merge_lane_
	$(call gds_stage,chamoli_pmu,$(KIT_LEF)/fakeram7_128x64.lef $(abspath $(BUILD)/merge_lane/views/merge_lane.lef),$(abspath $(BUILD)/chamoli_pmu/merge_lane_vias_renamed.gds))
	$(call stamp_done,$@)

$(top_views): | $(top_finish)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),views,$(TOP_SDC),SS,final)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),views,$(TOP_SDC),TT,final)
	$(call openroad_stage,chamoli_pmu,$(TOP_SCRIPTS),views,$(TOP_SDC),FF,final)
	$(call stamp_done,$@)

.PHONY: top-synth top-floorplan top-place top-clock top-global-route top-detail-route top-eco top-finish top-gds top-views check-top
top-synth: $(top_synth)
top-floorplan: $(top_floorplan)
top-place: $(top_place)
top-clock: $(top_clock)
top-global-route: $(top_global_route)
top-detail-route: $(top_detail_route)
top-eco: $(top_eco)
top-finish: $(top_finish)
top-gds: $(top_gds)
top-views: $(top_views)

check-top: $(top_place) $(lane_place)
	@LEVEL=chamoli_pmu LEVEL_DIR=$(TOP_SCRIPTS) BUILD_DIR=$(BUILD)/chamoli_pmu \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v STA-1212

# Both levels, and the pieces that CI calls

.PHONY: all ci ci-lane clean-lane clean-top views
all:
	@$(MAKE) --no-print-directory lane-gds lane-views
	@$(MAKE) --no-print-directory top-gds top-views

# Hand-off views of both levels: GDS, abstract LEF, Liberty by corner,
# netlist, parasitics and the constraints of every mode
HANDOFF := $(BUILD)/handoff
views: all
	@for level in merge_lane chamoli_pmu; do \
	    out=$(HANDOFF)/$$level; rm -rf $$out; mkdir -p $$out/sdc; \
	    cp $(BUILD)/$$level/6_final.gds $(BUILD)/$$level/6_final.v $(BUILD)/$$level/6_final.spef $$out/; \
	    cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $$out/; \
	    cp constraints/$$level/func.sdc constraints/$$level/shift.sdc constraints/$$level/capture.sdc $$out/sdc/; \
	    echo "views $$level: $$(ls $$out | tr '\n' ' ')"; \
	done

# CI: the model's tests, the four-state check, the bench and mutants at both
# levels, the lane through placement with its floorplan check, and the early
# sign-off of both levels. Each step stops the run when it fails.
SIGNOFF_CORES ?= 8
CI_OUT := $(BUILD)/ci

ci: model-test xcheck function-top function-lane ci-lane early-lane early-top

.PHONY: model-test xcheck function-top function-lane early-lane early-top
model-test:
	$(PYTHON) -m unittest discover -s model

xcheck:
	scripts/xcheck.sh

function-top:
	signoff run signoff/chamoli_pmu.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/chamoli_pmu

function-lane:
	signoff run signoff/merge_lane.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(CI_OUT)/merge_lane

early-lane: $(lane_place) $(lane_abstract)
	signoff run signoff/merge_lane.toml --early $(BUILD)/merge_lane/3_place.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/merge_lane.early

# Before the lane is routed, the top's early check reads the placed lane's abstract
early-top: $(top_synth) $(lane_abstract)
	signoff run signoff/chamoli_pmu.toml --early $(BUILD)/chamoli_pmu/1_synth.v -D lane_views=$(BUILD)/merge_lane/abstract \
	    -j $(SIGNOFF_CORES) --out $(CI_OUT)/chamoli_pmu.early

ci-lane:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory check-lane || status=$$?; \
	echo "ci-lane: $$(( $$(date +%s) - start )) s"; \
	exit $$status

clean-lane:
	rm -rf $(BUILD)/merge_lane/stamps $(BUILD)/merge_lane/*.odb $(BUILD)/merge_lane/1_synth.v $(BUILD)/merge_lane/views $(BUILD)/merge_lane/abstract

clean-top:
	rm -rf $(BUILD)/chamoli_pmu/stamps $(BUILD)/chamoli_pmu/*.odb $(BUILD)/chamoli_pmu/1_synth.v

# Layout pictures of both routed levels, committed under runs/
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEFS) \
    $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_128x64.lef

.PHONY: pictures picture-lane picture-top
pictures: picture-lane picture-top

picture-lane: $(lane_finish)
	klayout -zz -r scripts/layout_picture.py -rd def_path=$(BUILD)/merge_lane/6_final.def -rd png_path=runs/merge_lane_final.png \
	    -rd lefs="$(PICTURE_LEFS)" -rd width=320 -rd height=500

picture-top: $(top_finish)
	klayout -zz -r scripts/layout_picture.py -rd def_path=$(BUILD)/chamoli_pmu/6_final.def -rd png_path=runs/chamoli_pmu_final.png \
	    -rd lefs="$(PICTURE_LEFS) $(abspath $(BUILD)/merge_lane/views/merge_lane.lef)" -rd width=800 -rd height=410 \
	    -rd layers="M3 M4 M5 M6 OUTLINE"

# Sign-off: both levels rebuilt to GDS and views, the signoff command at each
# level, then the project's own scripts for what the command doesn't measure.
# It runs in three phases to save time: the lane's build; the top's build
# beside the lane's sign-off; the top's sign-off beside the own scripts. The
# parts beside a build or a sign-off run take $(SIDE_CORES) cores. Every part
# runs, and the target fails if any of them failed.
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS := flat-timing clock-report clock-slew cell-report shift-sim ir
SIDE_CORES ?= 4

.PHONY: signoff signoff-lane signoff-top own-checks top-build $(OWN_CHECKS)
signoff:
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory lane-gds lane-views || exit 1; \
	echo "signoff: lane built at $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory -j2 -k top-build signoff-lane SIGNOFF_CORES=$(SIDE_CORES) || status=1; \
	echo "signoff: top built and lane signed at $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory -j2 -k signoff-top own-checks THREADS=$(SIDE_CORES) || status=1; \
	echo "signoff: done at $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

top-build:
	@$(MAKE) --no-print-directory top-gds top-views

own-checks:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

signoff-lane:
	signoff run signoff/merge_lane.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/merge_lane

signoff-top:
	signoff run signoff/chamoli_pmu.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/chamoli_pmu

OWN_OUT := $(BUILD)/own
flat-timing:
	OUT_DIR=$(OWN_OUT)/timing scripts/flat_timing.sh timing

clock-report:
	OUT_DIR=$(OWN_OUT)/timing scripts/flat_timing.sh clocks

clock-slew:
	CORNERS="SS TT FF" OUT_DIR=$(OWN_OUT)/timing scripts/flat_timing.sh slew

cell-report:
	@mkdir -p $(OWN_OUT)
	$(OPENROAD) scripts/cell_report.tcl 2>&1 | tee $(OWN_OUT)/cell_report.log

# Staggered shift simulation of both final netlists through every chain, at
# zero delay and with SDF at SS and FF; the lane alone runs as lane 0's group
SHIFT_SIM_OUT := $(BUILD)/shift_sim
SHIFT_SIM_HANDOFF := $(HANDOFF)/shift_sim
.PHONY: shift-sim-lane
shift-sim: $(lane_finish) $(lane_views) $(top_finish)
	@status=0; \
	scripts/shift_sim.sh --lane-only --out $(BUILD)/shift_sim_lane --handoff $(SHIFT_SIM_HANDOFF) --jobs 3 || status=1; \
	scripts/shift_sim.sh --out $(SHIFT_SIM_OUT) --handoff $(SHIFT_SIM_HANDOFF) --jobs 3 || status=1; \
	exit $$status

shift-sim-lane: $(lane_finish) $(lane_views)
	scripts/shift_sim.sh --lane-only --out $(BUILD)/shift_sim_lane --jobs 3

# Layer capacitance and clock wire RC of each level, fitted to its extraction
# (runs/rc_fit.rst): the values in the top's clock and global-route scripts
.PHONY: rc-fit
rc-fit:
	for level in chamoli_pmu merge_lane; do \
	    scripts/rc_fit/rc_fit.sh $(BUILD) $$level $(BUILD)/rc_fit/$$level || exit 1; \
	done

# Static IR of both levels added: functional at 1.25 times the workload's
# steady-state power, and shift with half of every chain's flops toggling
ir: $(lane_finish) $(lane_views) $(top_finish)
	scripts/ir_drop.sh --lane-odb $(BUILD)/merge_lane/6_final.odb --lane-spef $(BUILD)/merge_lane/6_final.spef \
	    --top-odb $(BUILD)/chamoli_pmu/6_final.odb --top-spef $(BUILD)/chamoli_pmu/6_final.spef \
	    --lane-lib $(BUILD)/merge_lane/views/merge_lane_typical.lib --out $(OWN_OUT)/ir --threads $(THREADS)
