# ECO
# The revision edits the grade's routed base in folders of its own under
# ECO_DIR. It reads the base's routed lane, synthesized lane and final top by
# path, and no base target depends on anything here, so the patched RTL never
# rebuilds the base. No rule here writes outside the grade's build folder, so
# both grades can run side by side from one checkout.
ECO_BASE_LANE ?= $(BUILD)/blic_lane/final
ECO_BASE_SYNTH ?= $(BUILD)/blic_lane/synth
ECO_BASE_TOP ?= $(BUILD)/blic/final
ECO_LANE_FINAL := $(ECO_DIR)/blic_lane/final
ECO_LANE_ABSTRACT := $(ECO_DIR)/blic_lane/abstract
ECO_TOP_FINAL := $(ECO_DIR)/blic/final
ECO_LANE_CONFIG := signoff/blic_lane$(GRADE_SUFFIX)_eco.toml

.PHONY: eco-lane eco-views eco-gds eco-base-check eco-except-check eco-except-check-refuses signoff-eco eco-picture spare-picture

# LANE EDIT
# The edit is timed and repaired on the grade's constraints, and GRADE gives
# it the grade's repair margins.
ECO_LANE_VARS = SDC=$(LANE_SDC) BASE_DB=$(ECO_BASE_LANE)/blic_lane.odb \
  BASE_NETLIST=$(ECO_BASE_SYNTH)/blic_lane.v NETLIST=$(ECO_LANE_SYNTH)/blic_lane.v

# The Makefile sets its own list of common flow files after this include, so
# it is named again here.
ECO_FLOW_COMMON := flow/settings.tcl flow/common.tcl
ECO_LANE_SCRIPTS := flow/eco_lane/eco.tcl flow/eco_lane/cones.tcl flow/eco_lane/trim.tcl flow/held_route.tcl

$(ECO_LANE_FINAL)/eco.sum: $(ECO_FLOW_COMMON) $(ECO_LANE_SCRIPTS) $(ECO_LANE_HOOK_FILES) \
  $(ECO_LANE_SYNTH)/blic_lane.v $(ECO_BASE_SYNTH)/blic_lane.v $(ECO_BASE_LANE)/blic_lane.odb $(LANE_SDC_FILES)
$(ECO_LANE_FINAL)/blic_lane.odb $(ECO_LANE_FINAL)/blic_lane.def $(ECO_LANE_FINAL)/blic_lane.v \
  $(ECO_LANE_FINAL)/blic_lane.spef $(ECO_LANE_FINAL)/reports/eco_changes.txt &: $(ECO_LANE_FINAL)/eco.sum
	$(call run_stage,blic_lane,eco_lane/eco,eco,$(ECO_LANE_VARS))
	grep -E '^(cells_|spares_used|eco_figure|nets_)' $(ECO_LANE_FINAL)/reports/eco_changes.txt

eco-lane: $(ECO_LANE_FINAL)/blic_lane.def
	cat $(ECO_LANE_FINAL)/reports/summary_final.txt

# LANE VIEWS
# Written as for the base, one corner a session, from the SDC at the grade's
# period without its driving cells.
$(ECO_LANE_ABSTRACT)/views.sdc: constraints/blic_lane.sdc
	mkdir -p $(@D)
	{ echo 'set clk_period $(CLK_PERIOD)'; grep -v '^ *set_driving_cell' $<; } >$@

ECO_ABSTRACT_VARS = SDC=$(ECO_LANE_ABSTRACT)/views.sdc SOURCE_DB=$(ECO_LANE_FINAL)/blic_lane.odb \
  SPEF=$(ECO_LANE_FINAL)/blic_lane.spef

$(ECO_LANE_ABSTRACT)/SS.sum $(ECO_LANE_ABSTRACT)/TT.sum $(ECO_LANE_ABSTRACT)/FF.sum: \
  $(ECO_FLOW_COMMON) flow/abstract.tcl $(ECO_LANE_FINAL)/blic_lane.odb $(ECO_LANE_FINAL)/blic_lane.spef \
  $(ECO_LANE_ABSTRACT)/views.sdc
$(ECO_LANE_ABSTRACT)/blic_lane_SS.lib $(ECO_LANE_ABSTRACT)/blic_lane.lef &: $(ECO_LANE_ABSTRACT)/SS.sum
	$(call run_stage,blic_lane,abstract,abstract_SS,$(ECO_ABSTRACT_VARS) CORNER=SS)
$(ECO_LANE_ABSTRACT)/blic_lane_TT.lib: $(ECO_LANE_ABSTRACT)/TT.sum
	$(call run_stage,blic_lane,abstract,abstract_TT,$(ECO_ABSTRACT_VARS) CORNER=TT)
$(ECO_LANE_ABSTRACT)/blic_lane_FF.lib: $(ECO_LANE_ABSTRACT)/FF.sum
	$(call run_stage,blic_lane,abstract,abstract_FF,$(ECO_ABSTRACT_VARS) CORNER=FF)

ECO_LANE_VIEWS := $(ECO_LANE_ABSTRACT)/blic_lane.lef $(foreach corner,SS TT FF,$(ECO_LANE_ABSTRACT)/blic_lane_$(corner).lib)
eco-views: $(ECO_LANE_VIEWS)

# GDS
# The top is not laid out again. Its final DEF is a copy of the base's, so
# that sign-off can hold the copy to the base, and it is streamed with the
# revision's lane LEF and GDS in place of the base lane's.
$(ECO_LANE_FINAL)/blic_lane.gds: $(ECO_LANE_FINAL)/blic_lane.def flow/stream_gds.py
	$(call stream,$(CELL_LEFS),$(CELL_GDS))

$(ECO_TOP_FINAL)/blic.def: $(ECO_BASE_TOP)/blic.def
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_FINAL)/blic.gds: $(ECO_TOP_FINAL)/blic.def flow/stream_gds.py $(ECO_LANE_FINAL)/blic_lane.gds \
  $(ECO_LANE_ABSTRACT)/blic_lane.lef
	$(call stream,$(CELL_LEFS) $(ECO_LANE_ABSTRACT)/blic_lane.lef,$(CELL_GDS) $(ECO_LANE_FINAL)/blic_lane.gds)

eco-gds: $(ECO_LANE_FINAL)/blic_lane.gds $(ECO_TOP_FINAL)/blic.gds

# BASE UNTOUCHED
# The base's databases, DEFs and GDS must come out of the revision's stages
# with the same contents they went in with.
ECO_BASE_FILES = $(foreach file,blic_lane.odb blic_lane.def blic_lane.gds,$(ECO_BASE_LANE)/$(file)) \
  $(foreach file,blic.odb blic.def blic.gds,$(ECO_BASE_TOP)/$(file))

eco-base-check:
	mkdir -p $(ECO_DIR)
	sha256sum $(ECO_BASE_FILES) >$(ECO_DIR)/base.sha256
	$(MAKE) --no-print-directory eco-lane eco-views eco-gds
	sha256sum -c $(ECO_DIR)/base.sha256

# EXCEPTIONS OF THE FROZEN TABLE
# The grade's lane configuration names the cells that its edit adds, removes
# or moves. They must be exactly those in that edit's own report, since each
# grade's synthesis names its cells differently.
ECO_EXCEPT_CHECK = python3 flow/eco_lane/check_except.py

eco-except-check: $(ECO_LANE_FINAL)/reports/eco_changes.txt
	$(ECO_EXCEPT_CHECK) $(ECO_LANE_CONFIG) $<

# The check must refuse a report with one removed cell more than the table
# names.
eco-except-check-refuses: $(ECO_LANE_FINAL)/reports/eco_changes.txt
	{ cat $<; echo "removed eco_unlisted_cell BUFx2_ASAP7_75t_R"; } >$(ECO_DIR)/changes_extra_cell.txt
	! $(ECO_EXCEPT_CHECK) $(ECO_LANE_CONFIG) $(ECO_DIR)/changes_extra_cell.txt

# SIGN-OFF
# The lane first, because the top's levels check reads its report.
signoff-eco: eco-gds eco-views
	status=0; \
	$(call signoff_run,blic_lane$(GRADE_SUFFIX)_eco) || status=1; \
	$(call signoff_run,blic$(GRADE_SUFFIX)_eco) || status=1; \
	exit $$status

# PICTURE
$(ECO_LANE_FINAL)/blic_lane.png: $(ECO_LANE_FINAL)/blic_lane.def scripts/layout_picture.tcl
	$(call draw,$(CELL_LEFS),600)

eco-picture: $(ECO_LANE_FINAL)/blic_lane.png

# The revision's lane with its spares marked, those in use in red.
$(ECO_LANE_FINAL)/blic_lane_spares.png: $(ECO_LANE_FINAL)/blic_lane.def scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $< $@ 700 $(filter-out %fakeram_256x64.lef,$(CELL_LEFS)) >$@.log 2>&1 || { tail -5 $@.log; exit 1; }

spare-picture: $(ECO_LANE_FINAL)/blic_lane_spares.png
