# HANDOFF
# Each revision is gathered into build/handoff/<revision>/, a folder per
# level, with a manifest of sha256 sums. Every input folder is a variable, so
# either revision can be taken from any build. The 1 GHz grade gathers its
# revisions into build/1ghz/handoff/, under the same file names.
HANDOFF := $(BUILD)/handoff
HANDOFF_CPUS ?= 6
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_FLOW := flow/settings.tcl flow/common.tcl

# The view check drives the block's clock pins with the cell that the
# constraints put on every input, as sign-off did when it measured the
# latency.
HANDOFF_DRIVER := $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*/\1/p' constraints/blic.sdc)

HANDOFF_BASE_LANE_FINAL ?= $(BUILD)/blic_lane/final
HANDOFF_BASE_LANE_ABSTRACT ?= $(BUILD)/blic_lane/abstract
HANDOFF_BASE_LANE_SIGNOFF ?= $(BUILD)/signoff/blic_lane$(GRADE_SUFFIX)
HANDOFF_BASE_TOP_FINAL ?= $(BUILD)/blic/final
HANDOFF_BASE_TOP_GDS ?= $(HANDOFF_BASE_TOP_FINAL)/blic.gds
HANDOFF_BASE_TOP_SIGNOFF ?= $(BUILD)/signoff/blic$(GRADE_SUFFIX)

# The revision patches the routed lane alone. Its top keeps the base's
# database, DEF and netlist, and its GDS streams them with the revision's lane.
HANDOFF_ECO_LANE_FINAL ?= $(BUILD)/eco/blic_lane/final
HANDOFF_ECO_LANE_ABSTRACT ?= $(BUILD)/eco/blic_lane/abstract
HANDOFF_ECO_LANE_SIGNOFF ?= $(BUILD)/signoff/blic_lane$(GRADE_SUFFIX)_eco
HANDOFF_ECO_TOP_FINAL ?= $(HANDOFF_BASE_TOP_FINAL)
HANDOFF_ECO_TOP_GDS ?= $(BUILD)/eco/blic/final/blic.gds
HANDOFF_ECO_TOP_SIGNOFF ?= $(BUILD)/signoff/blic$(GRADE_SUFFIX)_eco

# The SDC timing sessions take a hook that sets the timer as sign-off's.
HANDOFF_HOOKS ?= $(PNR_HOOKS)
HANDOFF_TIMING_SCRIPTS := scripts/handoff/sdc_timing.tcl scripts/handoff/check_sdc.py flow/settings.tcl \
  $(HANDOFF_HOOKS)/signoff_timing.tcl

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
# that corner and the top's extracted wires. The lanes and SRAMs are macros
# there, so the session's mean clock arrival is the top's own.
$$($(1)_work)/views.sdc: constraints/blic.sdc
	mkdir -p $$(@D)
	{ echo 'set clk_period $(CLK_PERIOD)'; grep -v '^ *set_driving_cell' $$<; } >$$@

$(1)_view_inputs := flow/handoff/views.tcl $$(HANDOFF_FLOW) $$($(1)_work)/views.sdc $$($(1)_top_final)/blic.odb \
  $$($(1)_lane)/blic_lane.lef
$(1)_view_vars = DESIGN=blic RESULTS=$$($(1)_work)/blic SDC=$$($(1)_work)/views.sdc \
  SOURCE_DB=$$($(1)_top_final)/blic.odb BLOCK_LEFS=$$($(1)_lane)/blic_lane.lef \
  BLOCK_LIBS=$$($(1)_lane)/blic_lane_{corner}.lib

$$($(1)_top)/blic.lef: $$($(1)_work)/blic/blic.lef
	cp $$< $$@

$$($(1)_top)/blic_pins.csv: $$($(1)_top_final)/blic.def $$($(1)_top)/blic.lef \
  scripts/handoff/pin_table.py scripts/handoff/check_pins.py
	python3 scripts/handoff/pin_table.py --def $$< --out $$@.new
	python3 scripts/handoff/check_pins.py --table $$@.new --lef $$($(1)_top)/blic.lef --macro blic
	mv $$@.new $$@

# CHECKS
# The top's view must read sign-off's clock latency at every corner, and
# each written SDC must give sign-off's slacks at its own corner, for the
# top and the lane alike.
$(1)_view_sessions := $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_work)/view_latency/$$(corner)/result.txt)
$$($(1)_work)/view_latency.txt: $$($(1)_view_sessions) $$($(1)_top_signoff)/report.json scripts/handoff/check_views.py
	python3 scripts/handoff/check_views.py --report $$($(1)_top_signoff)/report.json $$(dir $$($(1)_view_sessions)) \
	  >$$@.new; status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@

$(1)_sdc_sessions = $$(foreach corner,$$(HANDOFF_CORNERS),$$(foreach mode,$$(HANDOFF_MODES),\
  $$($(1)_work)/sdc_timing/$$(1)_$$(corner)_$$(mode)/result.txt))
$$($(1)_work)/sdc_timing/blic_lane.txt: $$(call $(1)_sdc_sessions,blic_lane) $$(HANDOFF_TIMING_SCRIPTS)
	python3 scripts/handoff/check_sdc.py verdict --report $$($(1)_lane_signoff)/report.json --timing $$($(1)_lane_signoff)/timing \
	  $$(dir $$(call $(1)_sdc_sessions,blic_lane)) >$$@.new; status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@
$$($(1)_work)/sdc_timing/blic.txt: $$(call $(1)_sdc_sessions,blic) $$(HANDOFF_TIMING_SCRIPTS)
	python3 scripts/handoff/check_sdc.py verdict --report $$($(1)_top_signoff)/report.json --timing $$($(1)_top_signoff)/timing \
	  $$(dir $$(call $(1)_sdc_sessions,blic)) >$$@.new; status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@

$(1)_checks := $$($(1)_work)/view_latency.txt $$($(1)_work)/sdc_timing/blic_lane.txt $$($(1)_work)/sdc_timing/blic.txt

# MANIFEST
$(1)_files := $$(foreach level,blic_lane blic,$$(addprefix $$($(1)_out)/$$(level)/$$(level), \
  .gds .lef .v _pins.csv _signoff.txt \
  $$(foreach corner,$$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef $$(foreach mode,$$(HANDOFF_MODES),_$$(corner)_$$(mode).sdc))))

$$($(1)_out)/manifest.sha256: $$($(1)_files) $$($(1)_checks)
	cd $$($(1)_out) && sha256sum $$(patsubst $$($(1)_out)/%,%,$$($(1)_files)) >manifest.sha256

$(1)_pinned := $$($(1)_files) $$($(1)_work)/blic/blic.lef $$($(1)_view_sessions) \
  $$(call $(1)_sdc_sessions,blic_lane) $$(call $(1)_sdc_sessions,blic) \
  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_work)/blic/blic_$$(corner)_model.lib)
$$($(1)_pinned): private CPUS = $$(HANDOFF_CPUS)
$$($(1)_pinned): private THREADS = $$(HANDOFF_THREADS)

handoff-$(1): $$($(1)_out)/manifest.sha256
	cat $$<
endef

# handoff_corner NAME CORNER
# The files and checks of one corner: each level's SDC of both modes, the
# top's Liberty view, and the sessions that time them.
define handoff_corner
$$($(1)_lane)/blic_lane_$(2)_%.sdc: constraints/blic_lane$(GRADE_SUFFIX)_%.sdc constraints/blic_lane.sdc \
  flow/handoff/constraints.tcl $$(HANDOFF_FLOW) $$($(1)_lane_final)/blic_lane.odb $$($(1)_lane)/blic_lane_$(2).spef
	$$(call handoff_session,flow/handoff/constraints.tcl,$$($(1)_work)/logs/blic_lane_$(2)_$$*.log,\
	  DESIGN=blic_lane RESULTS=$$($(1)_work)/blic_lane CORNER=$(2) MODE=$$* SDC=$$< \
	  SOURCE_DB=$$($(1)_lane_final)/blic_lane.odb SPEF=$$($(1)_lane)/blic_lane_$(2).spef)
	cp $$($(1)_work)/blic_lane/blic_lane_$(2)_$$*.sdc $$@

$$($(1)_top)/blic_$(2)_%.sdc: constraints/blic$(GRADE_SUFFIX)_%.sdc constraints/blic.sdc flow/handoff/constraints.tcl \
  $$(HANDOFF_FLOW) $$($(1)_top_final)/blic.odb $$($(1)_lane)/blic_lane.lef $$($(1)_lane)/blic_lane_$(2).lib $$($(1)_top)/blic_$(2).spef
	$$(call handoff_session,flow/handoff/constraints.tcl,$$($(1)_work)/logs/blic_$(2)_$$*.log,\
	  DESIGN=blic RESULTS=$$($(1)_work)/blic CORNER=$(2) MODE=$$* SDC=$$< \
	  SOURCE_DB=$$($(1)_top_final)/blic.odb SPEF=$$($(1)_top)/blic_$(2).spef \
	  BLOCK_LEFS=$$($(1)_lane)/blic_lane.lef BLOCK_LIBS=$$($(1)_lane)/blic_lane_{corner}.lib)
	cp $$($(1)_work)/blic/blic_$(2)_$$*.sdc $$@

# The view as written has the top's and the lanes' registers in one range.
# Its clock tree path tables are moved so that their rising middle at a sharp
# edge is the top's own mean arrival, which port budgets count from.
$$($(1)_work)/blic/blic_$(2)_model.lib $$($(1)_work)/blic/blic_$(2)_means.txt $(if $(filter SS,$(2)),$$($(1)_work)/blic/blic.lef) &: \
  $$($(1)_view_inputs) $$($(1)_lane)/blic_lane_$(2).lib $$($(1)_top)/blic_$(2).spef
	$$(call handoff_session,flow/handoff/views.tcl,$$($(1)_work)/logs/blic_$(2).log,\
	  $$($(1)_view_vars) CORNER=$(2) SPEF=$$($(1)_top)/blic_$(2).spef)

$$($(1)_top)/blic_$(2).lib: $$($(1)_work)/blic/blic_$(2)_model.lib $$($(1)_work)/blic/blic_$(2)_means.txt scripts/handoff/shift_view.py
	python3 scripts/handoff/shift_view.py --view $$< --means $$($(1)_work)/blic/blic_$(2)_means.txt --out $$@

$$($(1)_work)/view_latency/$(2)/result.txt: $$($(1)_top)/blic_$(2).lib scripts/handoff/view_latency.tcl flow/settings.tcl
	$$(call handoff_session,scripts/handoff/view_latency.tcl,$$($(1)_work)/logs/view_latency_$(2).log,\
	  DESIGN=blic CORNER=$(2) VIEW=$$< DRIVER=$$(HANDOFF_DRIVER) OUT=$$(@D))

# Each written SDC is timed on the routed database with the handed-off SPEF
# and lane view of its corner, at every endpoint where sign-off found a
# slack, output ports included.
$$($(1)_work)/sdc_timing/blic_lane_$(2)_%/result.txt: $$($(1)_lane)/blic_lane_$(2)_%.sdc $$($(1)_lane_final)/blic_lane.odb \
  $$($(1)_lane)/blic_lane_$(2).spef $$($(1)_lane_signoff)/report.json $$(HANDOFF_TIMING_SCRIPTS)
	mkdir -p $$(@D)
	python3 scripts/handoff/check_sdc.py endpoints --timing $$($(1)_lane_signoff)/timing/$$*/$(2) --out $$(@D)/signoff_endpoints.txt
	$$(call handoff_session,scripts/handoff/sdc_timing.tcl,$$(@D)/session.log,\
	  DESIGN=blic_lane CORNER=$(2) MODE=$$* SDC=$$< SOURCE_DB=$$($(1)_lane_final)/blic_lane.odb \
	  SPEF=$$($(1)_lane)/blic_lane_$(2).spef HOOKS=$$(HANDOFF_HOOKS) ENDPOINTS=$$(@D)/signoff_endpoints.txt OUT=$$(@D))

$$($(1)_work)/sdc_timing/blic_$(2)_%/result.txt: $$($(1)_top)/blic_$(2)_%.sdc $$($(1)_top_final)/blic.odb $$($(1)_top)/blic_$(2).spef \
  $$($(1)_lane)/blic_lane_$(2).lib $$($(1)_top_signoff)/report.json $$(HANDOFF_TIMING_SCRIPTS)
	mkdir -p $$(@D)
	python3 scripts/handoff/check_sdc.py endpoints --timing $$($(1)_top_signoff)/timing/$$*/$(2) --out $$(@D)/signoff_endpoints.txt
	$$(call handoff_session,scripts/handoff/sdc_timing.tcl,$$(@D)/session.log,\
	  DESIGN=blic CORNER=$(2) MODE=$$* SDC=$$< SOURCE_DB=$$($(1)_top_final)/blic.odb SPEF=$$($(1)_top)/blic_$(2).spef \
	  BLOCK_LIBS=$$($(1)_lane)/blic_lane_{corner}.lib HOOKS=$$(HANDOFF_HOOKS) ENDPOINTS=$$(@D)/signoff_endpoints.txt OUT=$$(@D))
endef

$(eval $(call handoff_revision,base,BASE))
$(eval $(call handoff_revision,eco,ECO))
$(foreach revision,base eco,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(revision),$(corner)))))

.PHONY: handoff handoff-base handoff-eco handoff-check-refuses handoff-view-refuses handoff-sdc-refuses \
  handoff-sdc-output-refuses
handoff: handoff-base handoff-eco

# The pin check must refuse a table in which two pins have traded places,
# and name them.
handoff-check-refuses: $(base_top)/blic_pins.csv $(base_top)/blic.lef
	sed -e 's/,rast_data\[1\],/,swap,/' -e 's/,rast_data\[2\],/,rast_data[1],/' -e 's/,swap,/,rast_data[2],/' \
	  $< >$(base_work)/swapped_pins.csv
	python3 scripts/handoff/check_pins.py --table $(base_work)/swapped_pins.csv --lef $(base_top)/blic.lef --macro blic \
	  >$(base_work)/swapped_pins.log; status=$$?; cat $(base_work)/swapped_pins.log; \
	  test $$status -eq 1 && grep -q '^  rast_data\[1\]: M4 at' $(base_work)/swapped_pins.log

# The view check must refuse a top view whose tables stand 5 ps late at SS.
handoff-view-refuses: private CPUS = $(HANDOFF_CPUS)
handoff-view-refuses: private THREADS = $(HANDOFF_THREADS)
handoff-view-refuses: $(base_work)/blic/blic_SS_model.lib $(base_work)/blic/blic_SS_means.txt $(HANDOFF_BASE_TOP_SIGNOFF)/report.json
	mkdir -p $(base_work)/refuse
	python3 scripts/handoff/shift_view.py --view $< --means $(base_work)/blic/blic_SS_means.txt --offset 5 \
	  --out $(base_work)/refuse/blic_SS.lib
	$(call handoff_session,scripts/handoff/view_latency.tcl,$(base_work)/refuse/view_latency.log,\
	  DESIGN=blic CORNER=SS VIEW=$(base_work)/refuse/blic_SS.lib DRIVER=$(HANDOFF_DRIVER) OUT=$(base_work)/refuse/view_latency)
	python3 scripts/handoff/check_views.py --report $(HANDOFF_BASE_TOP_SIGNOFF)/report.json $(base_work)/refuse/view_latency \
	  >$(base_work)/refuse/view_latency.txt; status=$$?; cat $(base_work)/refuse/view_latency.txt; \
	  test $$status -eq 1 && grep -q '^VIEW LATENCY FAIL (clk SS +' $(base_work)/refuse/view_latency.txt

# The SDC timing must refuse the top's FF file with its clk reference
# register swapped for one whose clock arrives 3 ps earlier.
handoff-sdc-refuses: private CPUS = $(HANDOFF_CPUS)
handoff-sdc-refuses: private THREADS = $(HANDOFF_THREADS)
handoff-sdc-refuses: $(base_top)/blic_FF_func.sdc $(base_top)/blic_FF.spef $(base_lane)/blic_lane_FF.lib \
  $(HANDOFF_BASE_TOP_SIGNOFF)/report.json
	mkdir -p $(base_work)/refuse/sdc_timing
	early=$$(python3 scripts/handoff/check_sdc.py early --timing $(HANDOFF_BASE_TOP_SIGNOFF)/timing/func/FF --clock clk --before 3) && \
	  sed -E "s|(-clock \[get_clocks \{clk\}\] .*-reference_pin \[get_pins \{)[^}]+|\1$$early|" $< \
	  >$(base_work)/refuse/blic_FF_func.sdc
	python3 scripts/handoff/check_sdc.py endpoints --timing $(HANDOFF_BASE_TOP_SIGNOFF)/timing/func/FF \
	  --out $(base_work)/refuse/sdc_timing/signoff_endpoints.txt
	$(call handoff_session,scripts/handoff/sdc_timing.tcl,$(base_work)/refuse/sdc_timing/session.log,\
	  DESIGN=blic CORNER=FF MODE=func SDC=$(base_work)/refuse/blic_FF_func.sdc SOURCE_DB=$(base_top_final)/blic.odb \
	  SPEF=$(base_top)/blic_FF.spef BLOCK_LIBS=$(base_lane)/blic_lane_{corner}.lib HOOKS=$(HANDOFF_HOOKS) \
	  ENDPOINTS=$(base_work)/refuse/sdc_timing/signoff_endpoints.txt OUT=$(base_work)/refuse/sdc_timing)
	python3 scripts/handoff/check_sdc.py verdict --report $(HANDOFF_BASE_TOP_SIGNOFF)/report.json \
	  --timing $(HANDOFF_BASE_TOP_SIGNOFF)/timing $(base_work)/refuse/sdc_timing >$(base_work)/refuse/sdc_timing.txt; \
	  status=$$?; cat $(base_work)/refuse/sdc_timing.txt; \
	  test $$status -eq 1 && grep -q '^    clk reference -' $(base_work)/refuse/sdc_timing.txt

# The SDC timing must refuse the top's SS functional file with the -max
# delay of rast_ready written 5 ps long, and name the port.
handoff-sdc-output-refuses: private CPUS = $(HANDOFF_CPUS)
handoff-sdc-output-refuses: private THREADS = $(HANDOFF_THREADS)
handoff-sdc-output-refuses: $(base_top)/blic_SS_func.sdc $(base_top)/blic_SS.spef $(base_lane)/blic_lane_SS.lib \
  $(HANDOFF_BASE_TOP_SIGNOFF)/report.json
	mkdir -p $(base_work)/refuse/sdc_output_timing
	sed -E 's/^set_output_delay 810\.0000 (.* -max .*\[get_ports \{rast_ready\}\])$$/set_output_delay 815.0000 \1/' $< \
	  >$(base_work)/refuse/blic_SS_func.sdc
	python3 scripts/handoff/check_sdc.py endpoints --timing $(HANDOFF_BASE_TOP_SIGNOFF)/timing/func/SS \
	  --out $(base_work)/refuse/sdc_output_timing/signoff_endpoints.txt
	$(call handoff_session,scripts/handoff/sdc_timing.tcl,$(base_work)/refuse/sdc_output_timing/session.log,\
	  DESIGN=blic CORNER=SS MODE=func SDC=$(base_work)/refuse/blic_SS_func.sdc SOURCE_DB=$(base_top_final)/blic.odb \
	  SPEF=$(base_top)/blic_SS.spef BLOCK_LIBS=$(base_lane)/blic_lane_{corner}.lib HOOKS=$(HANDOFF_HOOKS) \
	  ENDPOINTS=$(base_work)/refuse/sdc_output_timing/signoff_endpoints.txt OUT=$(base_work)/refuse/sdc_output_timing)
	python3 scripts/handoff/check_sdc.py verdict --report $(HANDOFF_BASE_TOP_SIGNOFF)/report.json \
	  --timing $(HANDOFF_BASE_TOP_SIGNOFF)/timing $(base_work)/refuse/sdc_output_timing >$(base_work)/refuse/sdc_output_timing.txt; \
	  status=$$?; cat $(base_work)/refuse/sdc_output_timing.txt; \
	  test $$status -eq 1 && grep -q '^    rast_ready setup ' $(base_work)/refuse/sdc_output_timing.txt
