# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

synth_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call synth_files,designs/blic_lane.json)
TOP_RTL := $(call synth_files,design.json)

build/blic_lane/synth/blic_lane.v: tools/synth.tcl constraints/blic_lane.sdc designs/blic_lane.json $(LANE_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl blic_lane $(@D) $(SYNTH_THREADS) $(LANE_RTL) >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep FLOW-040 $(@D)/synth.log
	head -7 $(@D)/cells.txt

build/blic/synth/blic.v: tools/synth.tcl constraints/blic.sdc design.json $(TOP_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl blic $(@D) $(SYNTH_THREADS) $(TOP_RTL) >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep FLOW-040 $(@D)/synth.log
	head -7 $(@D)/cells.txt

.PHONY: synth-lane synth-top
synth-lane: build/blic_lane/synth/blic_lane.v
synth-top: build/blic/synth/blic.v

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved build folder with every input one folder below.
comma := ,
space := $() $()
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQ_LANE_LIBS := $(EQ_LIBS) $(SYNTH_LIB_DIR)/fakeram7_256x32.lib $(SYNTH_LIB_DIR)/fakeram7_64x28.lib
EQ_LANE_LIST := $(subst $(space),$(comma),$(foreach lib,$(EQ_LANE_LIBS),'$(lib)'))

.PHONY: equiv-lane equiv-lane-placed
equiv-lane: build/blic_lane/synth/blic_lane.v
	mkdir -p build/blic_lane/eqcheck
	cd $$(readlink -f build/blic_lane/eqcheck) && rm -rf in && mkdir in
	gatesyn ref --top blic_lane $(addprefix --lib ,$(EQ_LANE_LIBS)) --findings build/blic_lane/eqcheck/in/findings.txt -o build/blic_lane/eqcheck/in/ref.v $(LANE_RTL) >build/blic_lane/eqcheck/ref.log 2>&1 || { tail -20 build/blic_lane/eqcheck/ref.log; exit 1; }
	cp build/blic_lane/synth/blic_lane.v build/blic_lane/eqcheck/in/
	cp -r build/blic_lane/synth/hints build/blic_lane/eqcheck/in/hints
	{ cat tools/eqcheck/blic_lane.yaml; echo "liberty_files: [$(EQ_LANE_LIST)]"; } >build/blic_lane/eqcheck/in/job.yaml
	cd $$(readlink -f build/blic_lane/eqcheck) && eqcheck --config in/job.yaml >eqcheck.out 2>&1; status=$$?; grep Verdict eqcheck.out; exit $$status

# The placed lane carries scan. Its chains are held still by scan_en at 0, and
# scan_out, which the RTL ties low, is taken off both designs.
LANE_PLACED_NETLIST ?= build/blic_lane/place/blic_lane.v

equiv-lane-placed: $(LANE_PLACED_NETLIST)
	mkdir -p build/blic_lane/eqcheck_placed
	cd $$(readlink -f build/blic_lane/eqcheck_placed) && rm -rf in && mkdir in
	gatesyn ref --top blic_lane $(addprefix --lib ,$(EQ_LANE_LIBS)) --remove-port scan_out --findings build/blic_lane/eqcheck_placed/in/findings.txt -o build/blic_lane/eqcheck_placed/in/ref.v $(LANE_RTL) >build/blic_lane/eqcheck_placed/ref.log 2>&1 || { tail -20 build/blic_lane/eqcheck_placed/ref.log; exit 1; }
	perl -0pe 's{^(module blic_lane\b.*?\);)}{my $$h = $$1; $$h =~ s/,\s*scan_out\b// or $$h =~ s/\bscan_out\s*,\s*//; $$h}sme; s/^(\s*)output(\s.*?)\bscan_out;/$$1wire$$2scan_out;/m' $(LANE_PLACED_NETLIST) >build/blic_lane/eqcheck_placed/in/blic_lane.v
	{ cat tools/eqcheck/blic_lane_placed.yaml; echo "liberty_files: [$(EQ_LANE_LIST)]"; } >build/blic_lane/eqcheck_placed/in/job.yaml
	cd $$(readlink -f build/blic_lane/eqcheck_placed) && eqcheck --config in/job.yaml >eqcheck.out 2>&1; status=$$?; grep Verdict eqcheck.out; exit $$status

# REVISION
# The revision's lane is synthesized from the patched copy with the same
# script, into its own folder. Its cones are copied into the routed base, and
# the edited netlist is proved equal to the patched RTL with scan held still.
ECO_LANE_DESIGN := designs/blic_lane_eco.json
ECO_SYNTH_RTL := $(if $(wildcard $(ECO_LANE_DESIGN)),$(call synth_files,$(ECO_LANE_DESIGN)))
ECO_LANE_SYNTH := build/eco/blic_lane/synth
ECO_LANE_NETLIST ?= build/eco/blic_lane/final/blic_lane.v
ECO_EQUIV := build/eco/blic_lane/eqcheck

$(ECO_LANE_SYNTH)/blic_lane.v: tools/synth.tcl constraints/blic_lane.sdc $(ECO_LANE_DESIGN) $(ECO_SYNTH_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl blic_lane $(@D) $(SYNTH_THREADS) $(ECO_SYNTH_RTL) >$(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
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
