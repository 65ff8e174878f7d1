THREADS ?= 4
CPUS ?= 0-$(shell expr $(THREADS) - 1)
CORNER ?= SS

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_256x32 fakeram7_64x28 fakeram_256x64,$(PLATFORM_LEF)/$(sram).lef)
FLOW_COMMON := flow/settings.tcl flow/common.tcl

LANE := build/blic_lane/place
TOP := build/blic/place
LANE_ABSTRACT := build/blic_lane/abstract

.PHONY: all lane-place lane-gpl lane-abstract top-place picture floorplan-check floorplan-check-refuses ci FORCE
all: lane-place

# CONTENT SUMS
# A stage depends on the sum of its inputs' contents, and the sum file is
# only rewritten when that sum changes, so a stage is redone when an input's
# content changes and never for its date alone.
%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run_stage DESIGN SCRIPT STAGE [VARIABLES]
run_stage = cd $(CURDIR) && mkdir -p $(dir $<)logs && \
  DESIGN=$(1) RESULTS=$(dir $<) CORNER=$(CORNER) $(4) \
  $(PNR) -log $(dir $<)logs/$(3).log flow/$(2).tcl >$(dir $<)logs/$(3).out 2>&1 || \
  { tail -30 $(dir $<)logs/$(3).out; exit 1; }

# LANE
LANE_VARS = NETLIST=build/blic_lane/synth/blic_lane.v SDC=constraints/blic_lane.sdc

$(LANE)/1_floorplan.sum: $(FLOW_COMMON) flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/check_macros.tcl \
  build/blic_lane/synth/blic_lane.v constraints/blic_lane.sdc
$(LANE)/1_floorplan.odb: $(LANE)/1_floorplan.sum
	$(call run_stage,blic_lane,lane/floorplan,1_floorplan,$(LANE_VARS))

$(LANE)/2_scan.sum: $(FLOW_COMMON) flow/scan.tcl flow/scan_swap.tcl $(LANE)/1_floorplan.odb
$(LANE)/2_scan.odb: $(LANE)/2_scan.sum
	$(call run_stage,blic_lane,scan_swap,2_scan,$(LANE_VARS))

$(LANE)/3_gpl.sum: $(FLOW_COMMON) flow/scan_stitch.tcl flow/global_place.tcl $(LANE)/2_scan.odb
$(LANE)/3_gpl.odb $(LANE)/3_gpl.def $(LANE)/reports/summary_gpl.txt &: $(LANE)/3_gpl.sum
	$(call run_stage,blic_lane,global_place,3_gpl,$(LANE_VARS))

$(LANE)/4_place.sum: $(FLOW_COMMON) flow/place.tcl flow/check_macros.tcl $(LANE)/3_gpl.odb
$(LANE)/4_place.odb $(LANE)/blic_lane.def $(LANE)/blic_lane.v &: $(LANE)/4_place.sum
	$(call run_stage,blic_lane,place,4_place,$(LANE_VARS))

$(LANE)/report.sum: $(FLOW_COMMON) flow/report.tcl $(LANE)/4_place.odb
$(LANE)/reports/summary.txt: $(LANE)/report.sum
	$(call run_stage,blic_lane,report,report,$(LANE_VARS))

lane-gpl: $(LANE)/3_gpl.odb
lane-place: $(LANE)/reports/summary.txt
	cat $<

# LANE ABSTRACT
# Each corner's timing view is written in a session with that corner alone,
# from the SDC without its driving cells, which would otherwise be counted
# into every arc.
$(LANE_ABSTRACT)/views.sdc: constraints/blic_lane.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< >$@

ABSTRACT_VARS = SDC=$(LANE_ABSTRACT)/views.sdc SOURCE_DB=$(LANE)/4_place.odb

$(LANE_ABSTRACT)/SS.sum $(LANE_ABSTRACT)/TT.sum $(LANE_ABSTRACT)/FF.sum: \
  $(FLOW_COMMON) flow/abstract.tcl $(LANE)/4_place.odb $(LANE_ABSTRACT)/views.sdc
$(LANE_ABSTRACT)/blic_lane_SS.lib $(LANE_ABSTRACT)/blic_lane.lef &: $(LANE_ABSTRACT)/SS.sum
	$(call run_stage,blic_lane,abstract,abstract_SS,$(ABSTRACT_VARS) CORNER=SS)
$(LANE_ABSTRACT)/blic_lane_TT.lib: $(LANE_ABSTRACT)/TT.sum
	$(call run_stage,blic_lane,abstract,abstract_TT,$(ABSTRACT_VARS) CORNER=TT)
$(LANE_ABSTRACT)/blic_lane_FF.lib: $(LANE_ABSTRACT)/FF.sum
	$(call run_stage,blic_lane,abstract,abstract_FF,$(ABSTRACT_VARS) CORNER=FF)

lane-abstract: $(LANE_ABSTRACT)/blic_lane.lef $(foreach corner,SS TT FF,$(LANE_ABSTRACT)/blic_lane_$(corner).lib)

# TOP
TOP_VARS = NETLIST=build/blic/synth/blic.v SDC=constraints/blic.sdc \
  BLOCK_LEFS=$(LANE_ABSTRACT)/blic_lane.lef BLOCK_LIBS=$(LANE_ABSTRACT)/blic_lane_$(CORNER).lib

$(TOP)/1_floorplan.sum: $(FLOW_COMMON) flow/top/floorplan.tcl flow/top/pdn.tcl flow/check_macros.tcl \
  build/blic/synth/blic.v constraints/blic.sdc $(LANE_ABSTRACT)/blic_lane.lef $(LANE_ABSTRACT)/blic_lane_$(CORNER).lib
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sum
	$(call run_stage,blic,top/floorplan,1_floorplan,$(TOP_VARS))

$(TOP)/2_scan.sum: $(FLOW_COMMON) flow/scan.tcl flow/scan_swap.tcl $(TOP)/1_floorplan.odb
$(TOP)/2_scan.odb: $(TOP)/2_scan.sum
	$(call run_stage,blic,scan_swap,2_scan,$(TOP_VARS))

$(TOP)/3_gpl.sum: $(FLOW_COMMON) flow/scan_stitch.tcl flow/global_place.tcl $(TOP)/2_scan.odb
$(TOP)/3_gpl.odb $(TOP)/3_gpl.def &: $(TOP)/3_gpl.sum
	$(call run_stage,blic,global_place,3_gpl,$(TOP_VARS))

$(TOP)/4_place.sum: $(FLOW_COMMON) flow/place.tcl flow/check_macros.tcl $(TOP)/3_gpl.odb
$(TOP)/4_place.odb $(TOP)/blic.def $(TOP)/blic.v &: $(TOP)/4_place.sum
	$(call run_stage,blic,place,4_place,$(TOP_VARS))

$(TOP)/report.sum: $(FLOW_COMMON) flow/report.tcl $(TOP)/4_place.odb
$(TOP)/reports/summary.txt: $(TOP)/report.sum
	$(call run_stage,blic,report,report,$(TOP_VARS))

top-place: $(TOP)/reports/summary.txt
	cat $<

# PICTURES
draw = DEF=$< PNG=$@ WIDTH=$(2) LEFS="$(1)" QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit scripts/layout_picture.tcl >$@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(LANE)/blic_lane.png: $(LANE)/blic_lane.def scripts/layout_picture.tcl
	$(call draw,$(CELL_LEFS),600)

$(TOP)/blic.png: $(TOP)/blic.def scripts/layout_picture.tcl $(LANE_ABSTRACT)/blic_lane.lef
	$(call draw,$(CELL_LEFS) $(LANE_ABSTRACT)/blic_lane.lef,1400)

picture: $(LANE)/blic_lane.png $(if $(wildcard $(TOP)/blic.def),$(TOP)/blic.png)

# FLOORPLAN AND SCAN TARGETS
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(PLATFORM_LEF) --settings flow/settings.tcl

floorplan-check: $(LANE)/reports/summary.txt
	$(CHECK_FLOORPLAN) --lane $(LANE) \
	  $(if $(wildcard $(TOP)/reports/summary.txt),--top $(TOP) --block-lef $(LANE_ABSTRACT)/blic_lane.lef)

# The check must refuse a layout that breaks every target.
floorplan-check-refuses:
	! $(CHECK_FLOORPLAN) --lane tests/cases/floorplan/bad_lane

# CI
# The lane is taken through global placement, where the stages stop on a
# constraint gap, an SDC line that matches nothing, an illegal macro or a
# supply that is not joined.
ci:
	python3 -m pytest -q model
	signoff run signoff/blic.toml --only lock,design,bench --out build/ci/bench
	$(MAKE) lane-gpl
	$(MAKE) eqcheck-lane
	signoff run signoff/blic_lane.toml --early $(LANE)/3_gpl.def --out build/ci/early_lane
	$(MAKE) build/blic/synth/blic.v
	signoff run signoff/blic.toml --early build/blic/synth/blic.v --out build/ci/early_top
	$(CHECK_FLOORPLAN) --lane $(LANE) --stage gpl
	$(MAKE) floorplan-check-refuses
