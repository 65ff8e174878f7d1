# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis reads the shared constraints at the grade's period, in one file.
synth_sdc = { echo 'set clk_period $(CLK_PERIOD)'; cat $(1); } >$(@D)/constraints.sdc

synth_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call synth_files,designs/blic_lane.json)
TOP_RTL := $(call synth_files,design.json)

$(BUILD)/blic_lane/synth/blic_lane.v: tools/synth.tcl $(LANE_SDC_FILES) designs/blic_lane.json $(LANE_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synth_sdc,constraints/blic_lane.sdc)
	SDC=$(@D)/constraints.sdc gatesyn tools/synth.tcl blic_lane $(@D) $(SYNTH_THREADS) $(LANE_RTL) >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep FLOW-040 $(@D)/synth.log
	head -7 $(@D)/cells.txt

$(BUILD)/blic/synth/blic.v: tools/synth.tcl $(TOP_SDC_FILES) design.json $(TOP_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synth_sdc,constraints/blic.sdc)
	SDC=$(@D)/constraints.sdc gatesyn tools/synth.tcl blic $(@D) $(SYNTH_THREADS) $(TOP_RTL) >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep FLOW-040 $(@D)/synth.log
	head -7 $(@D)/cells.txt

.PHONY: synth-lane synth-top
synth-lane: $(BUILD)/blic_lane/synth/blic_lane.v
synth-top: $(BUILD)/blic/synth/blic.v

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved build folder with every input one folder below.
comma := ,
space := $() $()
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQ_LANE_LIBS := $(EQ_LIBS) $(SYNTH_LIB_DIR)/fakeram7_256x32.lib $(SYNTH_LIB_DIR)/fakeram7_64x28.lib
EQ_LANE_LIST := $(subst $(space),$(comma),$(foreach lib,$(EQ_LANE_LIBS),'$(lib)'))

.PHONY: equiv-lane equiv-lane-placed
equiv-lane: $(BUILD)/blic_lane/synth/blic_lane.v
	mkdir -p $(BUILD)/blic_lane/eqcheck
	cd $$(readlink -f $(BUILD)/blic_lane/eqcheck) && rm -rf in && mkdir in
	gatesyn ref --top blic_lane $(addprefix --lib ,$(EQ_LANE_LIBS)) --findings $(BUILD)/blic_lane/eqcheck/in/findings.txt -o $(BUILD)/blic_lane/eqcheck/in/ref.v $(LANE_RTL) >$(BUILD)/blic_lane/eqcheck/ref.log 2>&1 || { tail -20 $(BUILD)/blic_lane/eqcheck/ref.log; exit 1; }
	cp $(BUILD)/blic_lane/synth/blic_lane.v $(BUILD)/blic_lane/eqcheck/in/
	cp -r $(BUILD)/blic_lane/synth/hints $(BUILD)/blic_lane/eqcheck/in/hints
	{ cat tools/eqcheck/blic_lane.yaml; echo "liberty_files: [$(EQ_LANE_LIST)]"; } >$(BUILD)/blic_lane/eqcheck/in/job.yaml
	cd $$(readlink -f $(BUILD)/blic_lane/eqcheck) && eqcheck --config in/job.yaml >eqcheck.out 2>&1; status=$$?; grep Verdict eqcheck.out; exit $$status

# The placed lane carries scan. Its chains are held still by scan_en at 0, and
# scan_out, which the RTL ties low, is taken off both designs.
LANE_PLACED_NETLIST ?= $(BUILD)/blic_lane/place/blic_lane.v

equiv-lane-placed: $(LANE_PLACED_NETLIST)
	mkdir -p $(BUILD)/blic_lane/eqcheck_placed
	cd $$(readlink -f $(BUILD)/blic_lane/eqcheck_placed) && rm -rf in && mkdir in
	gatesyn ref --top blic_lane $(addprefix --lib ,$(EQ_LANE_LIBS)) --remove-port scan_out --findings $(BUILD)/blic_lane/eqcheck_placed/in/findings.txt -o $(BUILD)/blic_lane/eqcheck_placed/in/ref.v $(LANE_RTL) >$(BUILD)/blic_lane/eqcheck_placed/ref.log 2>&1 || { tail -20 $(BUILD)/blic_lane/eqcheck_placed/ref.log; exit 1; }
	perl -0pe 's{^(module blic_lane\b.*?\);)}{my $$h = $$1; $$h =~ s/,\s*scan_out\b// or $$h =~ s/\bscan_out\s*,\s*//; $$h}sme; s/^(\s*)output(\s.*?)\bscan_out;/$$1wire$$2scan_out;/m' $(LANE_PLACED_NETLIST) >$(BUILD)/blic_lane/eqcheck_placed/in/blic_lane.v
	{ cat tools/eqcheck/blic_lane_placed.yaml; echo "liberty_files: [$(EQ_LANE_LIST)]"; } >$(BUILD)/blic_lane/eqcheck_placed/in/job.yaml
	cd $$(readlink -f $(BUILD)/blic_lane/eqcheck_placed) && eqcheck --config in/job.yaml >eqcheck.out 2>&1; status=$$?; grep Verdict eqcheck.out; exit $$status

# REVISION
# The revision's lane is synthesized from the patched copy with the same
# script, at the grade's period, into the grade's own ECO folder. Its cones
# are copied into the routed base, and the edited netlist is proved equal to
# the patched RTL with scan held still.
ECO_LANE_DESIGN := designs/blic_lane_eco.json
ECO_SYNTH_RTL := $(if $(wildcard $(ECO_LANE_DESIGN)),$(call synth_files,$(ECO_LANE_DESIGN)))
ECO_LANE_SYNTH := $(ECO_DIR)/blic_lane/synth
ECO_LANE_NETLIST ?= $(ECO_DIR)/blic_lane/final/blic_lane.v
ECO_EQUIV := $(ECO_DIR)/blic_lane/eqcheck

$(ECO_LANE_SYNTH)/blic_lane.v: tools/synth.tcl $(LANE_SDC_FILES) $(ECO_LANE_DESIGN) $(ECO_SYNTH_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synth_sdc,constraints/blic_lane.sdc)
	SDC=$(@D)/constraints.sdc gatesyn tools/synth.tcl blic_lane $(@D) $(SYNTH_THREADS) $(ECO_SYNTH_RTL) >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep FLOW-040 $(@D)/synth.log
	head -7 $(@D)/cells.txt

.PHONY: synth-lane-eco equiv-lane-eco
synth-lane-eco: $(ECO_LANE_SYNTH)/blic_lane.v

equiv-lane-eco: $(ECO_LANE_NETLIST)
	mkdir -p $(ECO_EQUIV)
	cd $$(readlink -f $(ECO_EQUIV)) && rm -rf in && mkdir in
	gatesyn ref --top blic_lane $(addprefix --lib ,$(EQ_LANE_LIBS)) --remove-port scan_out --findings $(ECO_EQUIV)/in/findings.txt -o $(ECO_EQUIV)/in/ref.v $(ECO_SYNTH_RTL) >$(ECO_EQUIV)/ref.log 2>&1 || { tail -20 $(ECO_EQUIV)/ref.log; exit 1; }
	perl -0pe 's{^(module blic_lane\b.*?\);)}{my $$h = $$1; $$h =~ s/,\s*scan_out\b// or $$h =~ s/\bscan_out\s*,\s*//; $$h}sme; s/^(\s*)output(\s.*?)\bscan_out;/$$1wire$$2scan_out;/m' $(ECO_LANE_NETLIST) >$(ECO_EQUIV)/in/blic_lane.v
	{ cat tools/eqcheck/blic_lane_placed.yaml; echo "liberty_files: [$(EQ_LANE_LIST)]"; } >$(ECO_EQUIV)/in/job.yaml
	cd $$(readlink -f $(ECO_EQUIV)) && eqcheck --config in/job.yaml >eqcheck.out 2>&1; status=$$?; grep Verdict eqcheck.out; exit $$status
