# HANDOFF
# Each revision is gathered into build/handoff/<revision>/, a folder per
# level, with a manifest of sha256 sums. Every input folder is a variable, so
# either revision can be taken from any build. The 1 GHz grade gathers its
# base revision into build/1ghz/handoff/base/, under the same file names.
HANDOFF := $(BUILD)/handoff
HANDOFF_CPUS ?= 6
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_FLOW := flow/settings.tcl flow/common.tcl

HANDOFF_BASE_LANE_FINAL ?= $(BUILD)/blic_lane/final
HANDOFF_BASE_LANE_ABSTRACT ?= $(BUILD)/blic_lane/abstract
HANDOFF_BASE_LANE_SIGNOFF ?= $(BUILD)/signoff/blic_lane$(GRADE_SUFFIX)
HANDOFF_BASE_TOP_FINAL ?= $(BUILD)/blic/final
HANDOFF_BASE_TOP_GDS ?= $(HANDOFF_BASE_TOP_FINAL)/blic.gds
HANDOFF_BASE_TOP_SIGNOFF ?= $(BUILD)/signoff/blic$(GRADE_SUFFIX)

# The revision patches the routed lane alone. Its top keeps the base's
# database, DEF and netlist, and its GDS streams them with the revision's lane.
HANDOFF_ECO_LANE_FINAL ?= build/eco/blic_lane/final
HANDOFF_ECO_LANE_ABSTRACT ?= build/eco/blic_lane/abstract
HANDOFF_ECO_LANE_SIGNOFF ?= build/signoff/blic_lane_eco
HANDOFF_ECO_TOP_FINAL ?= $(HANDOFF_BASE_TOP_FINAL)
HANDOFF_ECO_TOP_GDS ?= build/eco/blic/final/blic.gds
HANDOFF_ECO_TOP_SIGNOFF ?= build/signoff/blic_eco

# handoff_session SCRIPT LOG VARIABLES
handoff_session = mkdir -p $(dir $(2)) && $(3) $(PNR) $(1) >$(2) 2>&1 || { tail -20 $(2); exit 1; }

# handoff_revision NAME PREFIX
define handoff_revision
$(1)_out := $(HANDOFF)/$(1)
$(1)_work := $(HANDOFF)/work/$(1)
$(1)_lane := $(HANDOFF)/$(1)/blic_lane
$(1)_top := $(HANDOFF)/$(1)/blic
$(1)_lane_final := $(HANDOFF_$(2)_LANE_FINAL)
$(1)_lane_abstract := $(HANDOFF_$(2)_LANE_ABSTRACT)
$(1)_lane_signoff := $(HANDOFF_$(2)_LANE_SIGNOFF)
$(1)_top_final := $(HANDOFF_$(2)_TOP_FINAL)
$(1)_top_gds := $(HANDOFF_$(2)_TOP_GDS)
$(1)_top_signoff := $(HANDOFF_$(2)_TOP_SIGNOFF)

# LANE FILES
$$($(1)_lane)/blic_lane.v: $$($(1)_lane_final)/blic_lane.v
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_lane)/blic_lane.gds: $$($(1)_lane_final)/blic_lane.gds
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_lane)/blic_lane.lef: $$($(1)_lane_abstract)/blic_lane.lef
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_lane)/blic_lane_%.lib: $$($(1)_lane_abstract)/blic_lane_%.lib
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_lane)/blic_lane_%.spef: $$($(1)_lane_signoff)/parasitics/%.spef $$($(1)_lane)/blic_lane_signoff.txt
	cp $$< $$@

$$($(1)_lane)/blic_lane_signoff.txt: $$($(1)_lane_signoff)/report.json scripts/handoff/signoff_record.py \
  $$($(1)_lane_final)/blic_lane.def $$($(1)_lane_final)/blic_lane.gds
	mkdir -p $$(@D)
	python3 scripts/handoff/signoff_record.py --report $$< --out $$@ $$(filter-out $$< %.py,$$^)

$$($(1)_lane)/blic_lane_%.sdc: constraints/blic_lane$(GRADE_SUFFIX)_%.sdc constraints/blic_lane.sdc flow/handoff/constraints.tcl $$(HANDOFF_FLOW) \
  $$($(1)_lane_final)/blic_lane.odb $$($(1)_lane)/blic_lane_SS.spef
	$$(call handoff_session,flow/handoff/constraints.tcl,$$($(1)_work)/logs/blic_lane_$$*.log,\
	  DESIGN=blic_lane RESULTS=$$($(1)_work)/blic_lane CORNER=SS MODE=$$* SDC=$$< \
	  SOURCE_DB=$$($(1)_lane_final)/blic_lane.odb SPEF=$$($(1)_lane)/blic_lane_SS.spef)
	cp $$($(1)_work)/blic_lane/blic_lane_$$*.sdc $$@

# The table is written from the DEF and kept only when the LEF, which the
# router writes from the database, shows the same pins on the same sides.
$$($(1)_lane)/blic_lane_pins.csv: $$($(1)_lane_final)/blic_lane.def $$($(1)_lane)/blic_lane.lef \
  scripts/handoff/pin_table.py scripts/handoff/check_pins.py
	python3 scripts/handoff/pin_table.py --def $$< --out $$@.new
	python3 scripts/handoff/check_pins.py --table $$@.new --lef $$($(1)_lane)/blic_lane.lef --macro blic_lane
	mv $$@.new $$@

# TOP FILES
$$($(1)_top)/blic.v: $$($(1)_top_final)/blic.v
	mkdir -p $$(@D) && cp $$< $$@
$$($(1)_top)/blic_%.spef: $$($(1)_top_signoff)/parasitics/%.spef $$($(1)_top)/blic_signoff.txt
	cp $$< $$@

$$($(1)_top)/blic_signoff.txt: $$($(1)_top_signoff)/report.json scripts/handoff/signoff_record.py \
  $$($(1)_top_final)/blic.def $$($(1)_top_gds) $$($(1)_lane)/blic_lane.gds $$($(1)_lane)/blic_lane.lef \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_lane)/blic_lane_$$(corner).lib)
	mkdir -p $$(@D)
	python3 scripts/handoff/signoff_record.py --report $$< --out $$@ $$(filter-out $$< %.py,$$^)

# The top's GDS must hold this revision's lane, cell for cell.
$$($(1)_top)/blic.gds: $$($(1)_top_gds) $$($(1)_lane)/blic_lane.gds scripts/handoff/check_gds.py
	mkdir -p $$(@D)
	taskset -c $$(HANDOFF_CPUS) python3 scripts/handoff/check_gds.py --top $$< --top-cell blic \
	  --block $$($(1)_lane)/blic_lane.gds --block-cell blic_lane --copies 4
	cp $$< $$@

# TOP VIEWS
# As for the lane, each Liberty view is written in a session with its own
# corner alone, from the SDC without driving cells, on the lane's views of
# that corner and the top's extracted wires.
$$($(1)_work)/views.sdc: constraints/blic.sdc
	mkdir -p $$(@D)
	{ echo 'set clk_period $(CLK_PERIOD)'; grep -v '^ *set_driving_cell' $$<; } >$$@

$(1)_view_inputs := flow/handoff/views.tcl $$(HANDOFF_FLOW) $$($(1)_work)/views.sdc $$($(1)_top_final)/blic.odb \
  $$($(1)_lane)/blic_lane.lef
$(1)_view_vars = DESIGN=blic RESULTS=$$($(1)_work)/blic SDC=$$($(1)_work)/views.sdc \
  SOURCE_DB=$$($(1)_top_final)/blic.odb BLOCK_LEFS=$$($(1)_lane)/blic_lane.lef \
  BLOCK_LIBS=$$($(1)_lane)/blic_lane_{corner}.lib

$$($(1)_work)/blic/blic_SS.lib $$($(1)_work)/blic/blic.lef &: $$($(1)_view_inputs) \
  $$($(1)_lane)/blic_lane_SS.lib $$($(1)_top)/blic_SS.spef
	$$(call handoff_session,flow/handoff/views.tcl,$$($(1)_work)/logs/blic_SS.log,\
	  $$($(1)_view_vars) CORNER=SS SPEF=$$($(1)_top)/blic_SS.spef)
$$($(1)_work)/blic/blic_TT.lib: $$($(1)_view_inputs) $$($(1)_lane)/blic_lane_TT.lib $$($(1)_top)/blic_TT.spef
	$$(call handoff_session,flow/handoff/views.tcl,$$($(1)_work)/logs/blic_TT.log,\
	  $$($(1)_view_vars) CORNER=TT SPEF=$$($(1)_top)/blic_TT.spef)
$$($(1)_work)/blic/blic_FF.lib: $$($(1)_view_inputs) $$($(1)_lane)/blic_lane_FF.lib $$($(1)_top)/blic_FF.spef
	$$(call handoff_session,flow/handoff/views.tcl,$$($(1)_work)/logs/blic_FF.log,\
	  $$($(1)_view_vars) CORNER=FF SPEF=$$($(1)_top)/blic_FF.spef)

$$($(1)_top)/blic.lef: $$($(1)_work)/blic/blic.lef
	cp $$< $$@
$$($(1)_top)/blic_%.lib: $$($(1)_work)/blic/blic_%.lib
	cp $$< $$@

$$($(1)_top)/blic_%.sdc: constraints/blic$(GRADE_SUFFIX)_%.sdc constraints/blic.sdc flow/handoff/constraints.tcl $$(HANDOFF_FLOW) \
  $$($(1)_top_final)/blic.odb $$($(1)_lane)/blic_lane.lef $$($(1)_lane)/blic_lane_SS.lib $$($(1)_top)/blic_SS.spef
	$$(call handoff_session,flow/handoff/constraints.tcl,$$($(1)_work)/logs/blic_$$*.log,\
	  DESIGN=blic RESULTS=$$($(1)_work)/blic CORNER=SS MODE=$$* SDC=$$< \
	  SOURCE_DB=$$($(1)_top_final)/blic.odb SPEF=$$($(1)_top)/blic_SS.spef \
	  BLOCK_LEFS=$$($(1)_lane)/blic_lane.lef BLOCK_LIBS=$$($(1)_lane)/blic_lane_{corner}.lib)
	cp $$($(1)_work)/blic/blic_$$*.sdc $$@

$$($(1)_top)/blic_pins.csv: $$($(1)_top_final)/blic.def $$($(1)_top)/blic.lef \
  scripts/handoff/pin_table.py scripts/handoff/check_pins.py
	python3 scripts/handoff/pin_table.py --def $$< --out $$@.new
	python3 scripts/handoff/check_pins.py --table $$@.new --lef $$($(1)_top)/blic.lef --macro blic
	mv $$@.new $$@

# MANIFEST
$(1)_files := $$(foreach level,blic_lane blic,$$(addprefix $$($(1)_out)/$$(level)/$$(level), \
  .gds .lef .v _pins.csv _signoff.txt \
  $$(foreach corner,$$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),_$$(mode).sdc)))

$$($(1)_out)/manifest.sha256: $$($(1)_files)
	cd $$($(1)_out) && sha256sum $$(patsubst $$($(1)_out)/%,%,$$^) >manifest.sha256

$(1)_pinned := $$($(1)_files) $$($(1)_work)/blic/blic.lef \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_work)/blic/blic_$$(corner).lib)
$$($(1)_pinned): private CPUS = $$(HANDOFF_CPUS)
$$($(1)_pinned): private THREADS = $$(HANDOFF_THREADS)

handoff-$(1): $$($(1)_out)/manifest.sha256
	cat $$<
endef

$(eval $(call handoff_revision,base,BASE))
$(eval $(call handoff_revision,eco,ECO))

.PHONY: handoff handoff-base handoff-eco handoff-check-refuses
handoff: handoff-base $(if $(GRADE),,handoff-eco)

# The pin check must refuse a table in which two pins have traded places,
# and name them.
handoff-check-refuses: $(base_top)/blic_pins.csv $(base_top)/blic.lef
	sed -e 's/,rast_data\[1\],/,swap,/' -e 's/,rast_data\[2\],/,rast_data[1],/' -e 's/,swap,/,rast_data[2],/' \
	  $< >$(base_work)/swapped_pins.csv
	python3 scripts/handoff/check_pins.py --table $(base_work)/swapped_pins.csv --lef $(base_top)/blic.lef --macro blic \
	  >$(base_work)/swapped_pins.log; status=$$?; cat $(base_work)/swapped_pins.log; \
	  test $$status -eq 1 && grep -q '^  rast_data\[1\]: M4 at' $(base_work)/swapped_pins.log
