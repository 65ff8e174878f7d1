THREADS ?= 4
CPUS ?= 0-$(shell expr $(THREADS) - 1)
CORNER ?= SS

# SPEED GRADE
# The 800 MHz grade builds into build/. GRADE=1ghz builds the 1 GHz grade
# from the same sources into build/1ghz/, with its own constraints (the
# shared ones at a 1000 ps period), configurations and sign-off runs. Each
# grade edits its own ECO revision under its build folder.
GRADE ?=
ifeq ($(GRADE),)
BUILD := build
GRADE_SUFFIX :=
CLK_PERIOD := 1250
else ifeq ($(GRADE),1ghz)
BUILD := build/1ghz
GRADE_SUFFIX := _1ghz
CLK_PERIOD := 1000
else
$(error GRADE is empty (800 MHz) or 1ghz, not $(GRADE))
endif
export GRADE
ECO_DIR := $(BUILD)/eco
LANE_SDC := constraints/blic_lane$(GRADE_SUFFIX).sdc
LANE_SDC_FILES := $(sort $(LANE_SDC) constraints/blic_lane.sdc)
TOP_SDC := constraints/blic$(GRADE_SUFFIX).sdc
TOP_SDC_FILES := $(sort $(TOP_SDC) constraints/blic.sdc)

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include mk/checks.mk
include mk/coupling.mk
include mk/trace.mk
include mk/revision.mk
include mk/eco.mk
include mk/handoff.mk

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_256x32 fakeram7_64x28 fakeram_256x64,$(PLATFORM_LEF)/$(sram).lef)
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(PNR_COMMON_HOOKS)

LANE := $(BUILD)/blic_lane/place
LANE_ROUTE := $(BUILD)/blic_lane/route
LANE_FINAL := $(BUILD)/blic_lane/final
TOP := $(BUILD)/blic/place
TOP_ROUTE := $(BUILD)/blic/route
TOP_FINAL := $(BUILD)/blic/final
LANE_ABSTRACT := $(BUILD)/blic_lane/abstract

.PHONY: all lane-place lane-gpl lane-abstract top-place picture floorplan-check floorplan-check-refuses ci FORCE
.PHONY: lane-cts lane-route lane-gds lane-views top-cts top-route top-gds signoff-layout
all: lane-place

# LAYOUT THREADS
# Clock tree, routing and sign-off runs take eight cores of their own, clear
# of the low cores that other jobs are pinned to.
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 7-14
LAYOUT_TARGETS := lane-cts lane-route lane-gds lane-views top-cts top-route top-gds signoff-layout \
  eco-lane eco-views eco-gds eco-base-check signoff-eco
$(LAYOUT_TARGETS): THREADS = $(LAYOUT_THREADS)
$(LAYOUT_TARGETS): CPUS = $(LAYOUT_CPUS)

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
  DESIGN=$(1) RESULTS=$(dir $<) CORNER=$(CORNER) HOOKS=$(PNR_HOOKS) $(4) \
  $(PNR) -log $(dir $<)logs/$(3).log flow/$(2).tcl >$(dir $<)logs/$(3).out 2>&1 || \
  { tail -30 $(dir $<)logs/$(3).out; exit 1; }

# LANE
LANE_VARS = NETLIST=$(BUILD)/blic_lane/synth/blic_lane.v SDC=$(LANE_SDC)

$(LANE)/1_floorplan.sum: $(FLOW_COMMON) flow/lane/floorplan.tcl flow/lane/pdn.tcl flow/check_macros.tcl \
  $(BUILD)/blic_lane/synth/blic_lane.v $(LANE_SDC_FILES)
$(LANE)/1_floorplan.odb: $(LANE)/1_floorplan.sum
	$(call run_stage,blic_lane,lane/floorplan,1_floorplan,$(LANE_VARS))

$(LANE)/2_scan.sum: $(FLOW_COMMON) flow/scan.tcl flow/scan_swap.tcl $(LANE)/1_floorplan.odb $(LANE_SDC_FILES)
$(LANE)/2_scan.odb: $(LANE)/2_scan.sum
	$(call run_stage,blic_lane,scan_swap,2_scan,$(LANE_VARS))

$(LANE)/3_gpl.sum: $(FLOW_COMMON) flow/scan_stitch.tcl flow/global_place.tcl $(LANE)/2_scan.odb $(LANE_SDC_FILES)
$(LANE)/3_gpl.odb $(LANE)/3_gpl.def $(LANE)/3_gpl.v $(LANE)/reports/summary_gpl.txt &: $(LANE)/3_gpl.sum
	$(call run_stage,blic_lane,global_place,3_gpl,$(LANE_VARS))

$(LANE)/4_place.sum: $(FLOW_COMMON) flow/place.tcl flow/check_macros.tcl $(LANE)/3_gpl.odb $(LANE_SDC_FILES)
$(LANE)/4_place.odb $(LANE)/blic_lane.def $(LANE)/blic_lane.v &: $(LANE)/4_place.sum
	$(call run_stage,blic_lane,place,4_place,$(LANE_VARS))

$(LANE)/report.sum: $(FLOW_COMMON) flow/report.tcl $(LANE)/4_place.odb $(LANE_SDC_FILES)
$(LANE)/reports/summary.txt: $(LANE)/report.sum
	$(call run_stage,blic_lane,report,report,$(LANE_VARS))

lane-gpl: $(LANE)/3_gpl.odb
lane-place: $(LANE)/reports/summary.txt
	cat $<

# ROUTE STAGES
# route_stages DESIGN PLACE ROUTE FINAL VARIABLES SDC [TREE_INPUTS]: clock tree,
# global and detailed routing, the ECO on the routed database, the spare
# cells in its free sites, then fill and the final database, DEF, netlist and
# SPEF. The top's tree is balanced to the lane views, so they are inputs of
# its tree stage.
define route_stages
$(3)/5_cts.sum: $$(FLOW_COMMON) flow/cts.tcl $$(PNR_CTS_HOOKS) $(2)/4_place.odb $(6) $(7)
$(3)/5_cts.odb: $(3)/5_cts.sum
	$$(call run_stage,$(1),cts,5_cts,$(5) SOURCE_DB=$(2)/4_place.odb)

$(3)/6_grt.sum: $$(FLOW_COMMON) flow/global_route.tcl flow/scan_sizes.tcl $(3)/5_cts.odb $(6)
$(3)/6_grt.odb: $(3)/6_grt.sum
	$$(call run_stage,$(1),global_route,6_grt,$(5))

$(3)/7_route.sum: $$(FLOW_COMMON) flow/detail_route.tcl $$(PNR_HOOK_FILES) $(3)/6_grt.odb $(6)
$(3)/7_route.odb: $(3)/7_route.sum
	$$(call run_stage,$(1),detail_route,7_route,$(5))

$(3)/8_eco.sum: $$(FLOW_COMMON) flow/eco.tcl $$(PNR_HOOK_FILES) $(3)/7_route.odb $(6)
$(3)/8_eco.odb: $(3)/8_eco.sum
	$$(call run_stage,$(1),eco,8_eco,$(5))

$(3)/9_spares.sum: $$(FLOW_COMMON) flow/spares.tcl flow/held_route.tcl $$(SPARE_HOOK_FILES) $$(SPARE_TABLES) \
  $(3)/8_eco.odb $(6)
$(3)/9_spares.odb $(3)/8_eco.def $(3)/reports/spares.txt &: $(3)/9_spares.sum
	$$(call run_stage,$(1),spares,9_spares,$(5))

$(4)/final.sum: $$(FLOW_COMMON) flow/finish.tcl $(3)/9_spares.odb $(6)
$(4)/$(1).odb $(4)/$(1).def $(4)/$(1).v $(4)/$(1).spef &: $(4)/final.sum
	$$(call run_stage,$(1),finish,final,$(5) SOURCE_DB=$(3)/9_spares.odb)
endef

SPARE_TABLES := flow/spares/t4$(GRADE_SUFFIX).txt

$(eval $(call route_stages,blic_lane,$(LANE),$(LANE_ROUTE),$(LANE_FINAL),$(LANE_VARS),$(LANE_SDC_FILES)))

lane-cts: $(LANE_ROUTE)/5_cts.odb
	cat $(LANE_ROUTE)/reports/summary_cts.txt
lane-route: $(LANE_FINAL)/blic_lane.def
	cat $(LANE_FINAL)/reports/summary_final.txt

# LANE VIEWS
# The top sees the routed lane through its LEF and one Liberty view a
# corner. Each view is written in a session with that corner alone, from the
# SDC without its driving cells, which would otherwise be counted into every
# arc.
# lane_views FOLDER FINAL
define lane_views
$(1)/views.sdc: constraints/blic_lane.sdc
	mkdir -p $$(@D)
	{ echo 'set clk_period $$(CLK_PERIOD)'; grep -v '^ *set_driving_cell' $$<; } >$$@

$(1)/SS.sum $(1)/TT.sum $(1)/FF.sum: \
  $$(FLOW_COMMON) flow/abstract.tcl $(2)/blic_lane.odb $(2)/blic_lane.spef $(1)/views.sdc
$(1)/blic_lane_SS.lib $(1)/blic_lane.lef &: $(1)/SS.sum
	$$(call run_stage,blic_lane,abstract,abstract_SS,SDC=$(1)/views.sdc SOURCE_DB=$(2)/blic_lane.odb SPEF=$(2)/blic_lane.spef CORNER=SS)
$(1)/blic_lane_TT.lib: $(1)/TT.sum
	$$(call run_stage,blic_lane,abstract,abstract_TT,SDC=$(1)/views.sdc SOURCE_DB=$(2)/blic_lane.odb SPEF=$(2)/blic_lane.spef CORNER=TT)
$(1)/blic_lane_FF.lib: $(1)/FF.sum
	$$(call run_stage,blic_lane,abstract,abstract_FF,SDC=$(1)/views.sdc SOURCE_DB=$(2)/blic_lane.odb SPEF=$(2)/blic_lane.spef CORNER=FF)
endef

$(eval $(call lane_views,$(LANE_ABSTRACT),$(LANE_FINAL)))
LANE_VIEWS := $(LANE_ABSTRACT)/blic_lane.lef $(foreach corner,SS TT FF,$(LANE_ABSTRACT)/blic_lane_$(corner).lib)
lane-views lane-abstract: $(LANE_VIEWS)

# LANE WITHOUT SPARES
# The top is laid out against views of the routed lane filled without its
# spares, which are those of release 1.3. Views of the lane with spares
# would move the top's placement, tree and routes, which the spares must
# leave as they were. Sign-off and the hand-off read the lane with spares.
LANE_PLAIN := $(BUILD)/blic_lane/plain
LANE_PLAIN_ABSTRACT := $(LANE_PLAIN)/abstract

$(LANE_PLAIN)/final.sum: $(FLOW_COMMON) flow/finish.tcl $(LANE_ROUTE)/8_eco.odb $(LANE_SDC_FILES)
$(LANE_PLAIN)/blic_lane.odb $(LANE_PLAIN)/blic_lane.spef &: $(LANE_PLAIN)/final.sum
	$(call run_stage,blic_lane,finish,final,$(LANE_VARS) SOURCE_DB=$(LANE_ROUTE)/8_eco.odb)

$(eval $(call lane_views,$(LANE_PLAIN_ABSTRACT),$(LANE_PLAIN)))
TOP_LANE_VIEWS := $(LANE_PLAIN_ABSTRACT)/blic_lane.lef $(foreach corner,SS TT FF,$(LANE_PLAIN_ABSTRACT)/blic_lane_$(corner).lib)

# TOP
TOP_VARS = NETLIST=$(BUILD)/blic/synth/blic.v SDC=$(TOP_SDC) \
  BLOCK_LEFS=$(LANE_PLAIN_ABSTRACT)/blic_lane.lef BLOCK_LIBS=$(LANE_PLAIN_ABSTRACT)/blic_lane_{corner}.lib

$(TOP)/1_floorplan.sum: $(FLOW_COMMON) flow/top/floorplan.tcl flow/top/pdn.tcl flow/check_macros.tcl \
  $(BUILD)/blic/synth/blic.v $(TOP_SDC_FILES) $(TOP_LANE_VIEWS)
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sum
	$(call run_stage,blic,top/floorplan,1_floorplan,$(TOP_VARS))

$(TOP)/2_scan.sum: $(FLOW_COMMON) flow/scan.tcl flow/scan_swap.tcl $(TOP)/1_floorplan.odb $(TOP_SDC_FILES)
$(TOP)/2_scan.odb: $(TOP)/2_scan.sum
	$(call run_stage,blic,scan_swap,2_scan,$(TOP_VARS))

$(TOP)/3_gpl.sum: $(FLOW_COMMON) flow/scan_stitch.tcl flow/global_place.tcl $(TOP)/2_scan.odb $(TOP_SDC_FILES)
$(TOP)/3_gpl.odb $(TOP)/3_gpl.def &: $(TOP)/3_gpl.sum
	$(call run_stage,blic,global_place,3_gpl,$(TOP_VARS))

$(TOP)/4_place.sum: $(FLOW_COMMON) flow/place.tcl flow/check_macros.tcl $(TOP)/3_gpl.odb $(TOP_SDC_FILES)
$(TOP)/4_place.odb $(TOP)/blic.def $(TOP)/blic.v &: $(TOP)/4_place.sum
	$(call run_stage,blic,place,4_place,$(TOP_VARS))

$(TOP)/report.sum: $(FLOW_COMMON) flow/report.tcl $(TOP)/4_place.odb $(TOP_SDC_FILES)
$(TOP)/reports/summary.txt: $(TOP)/report.sum
	$(call run_stage,blic,report,report,$(TOP_VARS))

top-place: $(TOP)/reports/summary.txt
	cat $<

$(eval $(call route_stages,blic,$(TOP),$(TOP_ROUTE),$(TOP_FINAL),$(TOP_VARS),$(TOP_SDC_FILES),$(TOP_LANE_VIEWS)))

top-cts: $(TOP_ROUTE)/5_cts.odb
	cat $(TOP_ROUTE)/reports/summary_cts.txt
top-route: $(TOP_FINAL)/blic.def
	cat $(TOP_FINAL)/reports/summary_final.txt

# GDS
# Cells stay instances of the kit's layouts, and the lanes are merged in
# from their own GDS. The SRAMs have no layout in the kit and stay empty.
GDS_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream = klayout -zz -rd tech=$(GDS_TECH) -rd def=$< -rd lefs="$(1)" -rd gds="$(2)" -rd out=$@ -rd allow_empty='fakeram' \
  -r flow/stream_gds.py >$@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(LANE_FINAL)/blic_lane.gds: $(LANE_FINAL)/blic_lane.def flow/stream_gds.py
	$(call stream,$(CELL_LEFS),$(CELL_GDS))

$(TOP_FINAL)/blic.gds: $(TOP_FINAL)/blic.def flow/stream_gds.py $(LANE_FINAL)/blic_lane.gds
	$(call stream,$(CELL_LEFS) $(LANE_ABSTRACT)/blic_lane.lef,$(CELL_GDS) $(LANE_FINAL)/blic_lane.gds)

lane-gds: $(LANE_FINAL)/blic_lane.gds $(LANE_FINAL)/blic_lane.png
top-gds: $(TOP_FINAL)/blic.gds $(TOP_FINAL)/blic.png

# PICTURES
draw = DEF=$< PNG=$@ WIDTH=$(2) LEFS="$(1)" QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit scripts/layout_picture.tcl >$@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(LANE)/blic_lane.png: $(LANE)/blic_lane.def scripts/layout_picture.tcl
	$(call draw,$(CELL_LEFS),600)

$(TOP)/blic.png: $(TOP)/blic.def scripts/layout_picture.tcl $(LANE_ABSTRACT)/blic_lane.lef
	$(call draw,$(CELL_LEFS) $(LANE_ABSTRACT)/blic_lane.lef,1400)

$(LANE_FINAL)/blic_lane.png: $(LANE_FINAL)/blic_lane.def scripts/layout_picture.tcl
	$(call draw,$(CELL_LEFS),600)

$(TOP_FINAL)/blic.png: $(TOP_FINAL)/blic.def scripts/layout_picture.tcl $(LANE_ABSTRACT)/blic_lane.lef
	$(call draw,$(CELL_LEFS) $(LANE_ABSTRACT)/blic_lane.lef,1400)

picture: $(LANE)/blic_lane.png $(if $(wildcard $(TOP)/blic.def),$(TOP)/blic.png)

# SIGN-OFF
# Both revisions from a clean checkout to GDS, the sign-off command on each
# level, the project's own checks on each revision, the trace comparisons and
# the hand-off views. Every part runs to the end, and a miss in any fails the
# target. The base comes first, because the revision edits its routed lane.
# Whole sign-off runs take the cores given here, one run at a time. With
# RELEASE=1 each run applies the release bars in place of writing the
# record, because sign-off refuses both in one run.
SIGNOFF_CPUS ?= $(LAYOUT_CPUS)
SIGNOFF_JOBS ?= $(LAYOUT_THREADS)
SIGNOFF_FLAGS = $(if $(RELEASE),--release,--record)
signoff_run = taskset -c $(SIGNOFF_CPUS) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

# make signoff GRADE=1ghz does the same for the 1 GHz grade, all under
# build/1ghz/ but for the patched RTL that both grades share. The two grades
# can run side by side from one checkout.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) signoff-layout || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) eco-base-check || status=1; \
	$(MAKE) eco-except-check || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) -k checks REVISION=eco || status=1; \
	$(MAKE) traces || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff-layout: lane-gds lane-views top-gds
	status=0; \
	$(call signoff_run,blic_lane$(GRADE_SUFFIX)) || status=1; \
	$(call signoff_run,blic$(GRADE_SUFFIX)) || status=1; \
	exit $$status

# FLOORPLAN AND SCAN TARGETS
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(PLATFORM_LEF) --settings flow/settings.tcl

floorplan-check: $(LANE)/reports/summary.txt
	$(CHECK_FLOORPLAN) --lane $(LANE) \
	  $(if $(wildcard $(TOP)/reports/summary.txt),--top $(TOP) --block-lef $(LANE_ABSTRACT)/blic_lane.lef)

# The check must refuse a layout that breaks every target.
floorplan-check-refuses:
	! $(CHECK_FLOORPLAN) --lane tests/cases/floorplan/bad_lane

# CI
# Both revisions' benches run, the base's with coverage and mutants. The lane
# is taken through global placement, where the stages stop on a
# constraint gap, an SDC line that matches nothing, an illegal macro or a
# supply that is not joined. The 1 GHz grade is synthesized at both levels
# and its netlists get the early sign-off. The three parts write to folders
# of their own and run side by side.
.PHONY: ci ci-bench ci-layout ci-grade
ci:
	python3 -m pytest -q model
	python3 tests/gen_cases.py --check
	python3 tests/gen_lane_cases.py --check
	$(MAKE) -j3 --output-sync=target ci-bench ci-layout ci-grade

ci-bench:
	signoff run signoff/blic.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/bench

ci-layout:
	$(MAKE) unit
	$(MAKE) eco-unit
	signoff run signoff/blic_eco.toml --only lock,design,bench --out $(BUILD)/ci/bench_eco
	$(MAKE) lane-gpl
	$(MAKE) equiv-lane
	$(MAKE) equiv-lane-placed LANE_PLACED_NETLIST=$(LANE)/3_gpl.v
	signoff run signoff/blic_lane.toml --early $(LANE)/3_gpl.def --out $(BUILD)/ci/early_lane
	$(MAKE) $(BUILD)/blic/synth/blic.v
	signoff run signoff/blic.toml --early $(BUILD)/blic/synth/blic.v --out $(BUILD)/ci/early_top
	$(CHECK_FLOORPLAN) --lane $(LANE) --stage gpl
	$(MAKE) floorplan-check-refuses

ci-grade:
	$(MAKE) GRADE=1ghz synth-lane synth-top
	signoff run signoff/blic_lane_1ghz.toml --early build/1ghz/blic_lane/synth/blic_lane.v --out build/1ghz/ci/early_lane
	signoff run signoff/blic_1ghz.toml --early build/1ghz/blic/synth/blic.v --out build/1ghz/ci/early_top
