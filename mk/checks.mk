include tools/checks.mk

CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_SRAM_MODELS := models/fakeram7_256x32.sv models/fakeram7_64x28.sv models/fakeram_256x64.sv
CHECK_RTL_MODELS := $(CHECK_SRAM_MODELS) models/ICGx1_ASAP7_75t_R.sv
check_abs = $(foreach file,$(1),$(abspath $(file)))

# REVISION
# make checks REVISION=eco judges the ECO revision from its own sign-off
# runs, configurations and patched RTL, into a folder of its own.
REVISION ?= base
ifeq ($(REVISION),base)
CHECK_SUFFIX :=
CHECK_DIR := $(BUILD)/checks
CHECK_DESIGN ?= design.json
else ifeq ($(REVISION),eco)
CHECK_SUFFIX := _eco
CHECK_DIR := $(BUILD)/checks/eco
CHECK_DESIGN ?= designs/blic_eco.json
else
$(error REVISION is base or eco, not $(REVISION))
endif
CHECK_LANE_CONFIG ?= signoff/blic_lane$(GRADE_SUFFIX)$(CHECK_SUFFIX).toml
CHECK_TOP_CONFIG ?= signoff/blic$(GRADE_SUFFIX)$(CHECK_SUFFIX).toml
CHECK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN) 2>/dev/null)

# DATA
# A level's final netlist, DEF and parasitics come from its sign-off run
# once there is one, and in the base the placed layout stands in until
# then. The revision's lane is edited after routing, so it has no placed
# stand-in. Parasitics are read only when both levels are final.
SIGNOFF_LANE := $(BUILD)/signoff/blic_lane$(GRADE_SUFFIX)$(CHECK_SUFFIX)
SIGNOFF_TOP := $(BUILD)/signoff/blic$(GRADE_SUFFIX)$(CHECK_SUFFIX)
CHECK_LANE_FINAL := $(wildcard $(SIGNOFF_LANE)/layout/final.v)
CHECK_TOP_FINAL := $(wildcard $(SIGNOFF_TOP)/layout/final.v)
ifeq ($(REVISION),eco)
CHECK_LANE_FINAL := $(SIGNOFF_LANE)/layout/final.v
CHECK_TOP_FINAL := $(SIGNOFF_TOP)/layout/final.v
endif
CHECK_LANE_NETLIST ?= $(or $(CHECK_LANE_FINAL),$(BUILD)/blic_lane/place/blic_lane.v)
CHECK_TOP_NETLIST ?= $(or $(CHECK_TOP_FINAL),$(BUILD)/blic/place/blic.v)
CHECK_LANE_DEF ?= $(if $(CHECK_LANE_FINAL),$(SIGNOFF_LANE)/layout/final.def,$(BUILD)/blic_lane/place/blic_lane.def)
CHECK_TOP_DEF ?= $(if $(CHECK_TOP_FINAL),$(SIGNOFF_TOP)/layout/final.def,$(BUILD)/blic/place/blic.def)
CHECK_SPEF ?= $(if $(and $(CHECK_LANE_FINAL),$(CHECK_TOP_FINAL)),yes)

# The lane's abstract is the one that the top's configuration names, with
# its [vars] filled in.
CHECK_LANE_LEF ?= $(shell python3 -c 'import re, sys, tomllib; \
  top = tomllib.load(open(sys.argv[1], "rb")); values = top.get("vars", {}); \
  lef = [m["lef"] for m in top["macro"] if m["name"] == "blic_lane"][0]; \
  print(re.sub(r"\$$(\w+)", lambda name: values.get(name.group(1), name.group(0)), lef))' \
  $(CHECK_TOP_CONFIG) 2>/dev/null)

# check_result NAME LOG
# Passes on a zero exit and the check's own PASS line, and prints its lines.
check_result = grep -h '^$(1) \(PASS\|FAIL\)' $(2) || echo "$(1) FAIL: no result, see $(2)"; \
  [ $$status -eq 0 ] && ! grep -q '^$(1) FAIL' $(2) && grep -q '^$(1) PASS' $(2)

.PHONY: checks checks-refuse check-flat check-port-clocks check-scan check-four-state check-latency \
  check-layout check-ir check-power-groups check-flat-sessions inserted-cells check-spares
checks: check-flat check-port-clocks check-scan check-four-state check-latency check-layout check-ir \
  check-power-groups check-spares coupling

# FLAT TIMING
# flat_session CORNER MODE TOP_NETLIST FOLDER [REFERENCE_SHIFT_PS]
flat_session = mkdir -p $(4) && CORNER=$(1) MODE=$(2) MODE_SDC=constraints/blic$(GRADE_SUFFIX)_$(2).sdc OUT=$(4) LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(3) \
  $(if $(5),REFERENCE_SHIFT_PS=$(5)) \
  TOP_SPEF=$(if $(CHECK_SPEF),$(SIGNOFF_TOP)/parasitics/$(1).spef) \
  LANE_SPEF=$(if $(CHECK_SPEF),$(SIGNOFF_LANE)/parasitics/$(1).spef) \
  $(CHECK_TIMER) scripts/checks/flat_timing.tcl >$(4).log 2>&1 || \
  { tail -5 $(4).log; echo "FLAT TIMING FAIL: the $(1) $(2) session stopped, see $(4).log"; exit 1; }

FLAT_SESSIONS := SS_func SS_shift FF_func FF_shift TT_func

check-flat-sessions:
	rm -rf $(CHECK_DIR)/flat
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),$(CHECK_TOP_NETLIST),$(CHECK_DIR)/flat/$(session)) &&) true

check-flat: check-flat-sessions
	python3 scripts/checks/flat_verdict.py timing --setup $(CHECK_DIR)/flat/SS_func $(CHECK_DIR)/flat/SS_shift \
	  --hold $(CHECK_DIR)/flat/FF_func $(CHECK_DIR)/flat/FF_shift

check-port-clocks: check-flat-sessions
	python3 scripts/checks/flat_verdict.py port-clocks --corners $(addprefix $(CHECK_DIR)/flat/,SS_func TT_func FF_func)

# SCAN SHIFT
# The kit models only the regular threshold, so the other two get renamed
# copies for the run. The empty models stand for taps and fill.
CHECK_CELLS := $(CHECK_DIR)/cells
CHECK_CELL_FILES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty

$(CHECK_CELLS)/cells.f:
	rm -rf $(@D)
	mkdir -p $(@D)
	$(foreach file,$(CHECK_CELL_FILES),cp $(CHECK_PLATFORM)/verilog/stdcell/$(file).v $(@D)/ && \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(@D)/$(file).v >$(@D)/L_$(file).v && \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(@D)/$(file).v >$(@D)/SL_$(file).v && ) true
	ls $(abspath $(@D))/*.v >$@

# scan_shift FOLDER LANE_NETLIST TOP_NETLIST
scan_shift = mkdir -p $(1)/lane $(1)/top && \
  python3 scripts/checks/scan_chains.py --netlist $(2) --chains 4 --out $(1)/lane/chains.txt && \
  { $(call check_gate_sim,$(1)/lane,scan_shift_tb,$$(cat $(CHECK_CELLS)/cells.f) $(call check_abs,$(CHECK_SRAM_MODELS) $(2) scripts/checks/scan_shift_tb.sv),LANE,+chains=$(abspath $(1))/lane/chains.txt); \
    status=$$?; $(call check_result,SCAN SHIFT,$(1)/lane/sim.log); } && \
  python3 scripts/checks/scan_chains.py --netlist $(3) --lane-netlist $(2) --chains 20 --out $(1)/top/chains.txt && \
  { $(call check_gate_sim,$(1)/top,scan_shift_tb,$$(cat $(CHECK_CELLS)/cells.f) $(call check_abs,$(CHECK_SRAM_MODELS) $(2) $(3) scripts/checks/scan_shift_tb.sv),,+chains=$(abspath $(1))/top/chains.txt); \
    status=$$?; $(call check_result,SCAN SHIFT,$(1)/top/sim.log); }

check-scan: $(CHECK_CELLS)/cells.f
	$(call scan_shift,$(CHECK_DIR)/scan,$(CHECK_LANE_NETLIST),$(CHECK_TOP_NETLIST))

# FOUR-STATE OUTPUTS AND LATENCY
# The netlists run behind the RTL, because a register that the RTL resets
# can still come out of synthesis without its reset. The revision's RTL is
# made by its own rule from the listed files.
check-four-state: $(CHECK_CELLS)/cells.f $(CHECK_DESIGN) $(CHECK_RTL)
	$(call check_sim,$(CHECK_DIR)/four_state/rtl,four_state_tb,$(call check_abs,$(CHECK_RTL_MODELS) $(CHECK_RTL) scripts/checks/four_state_tb.sv)); \
	  status=$$?; $(call check_result,FOUR STATE,$(CHECK_DIR)/four_state/rtl/sim.log)
	$(call check_gate_sim,$(CHECK_DIR)/four_state/netlist,four_state_tb,$$(cat $(CHECK_CELLS)/cells.f) $(call check_abs,$(CHECK_SRAM_MODELS) $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) scripts/checks/four_state_tb.sv),,+design=netlist); \
	  status=$$?; $(call check_result,FOUR STATE,$(CHECK_DIR)/four_state/netlist/sim.log)

check-latency: $(CHECK_DESIGN) $(CHECK_RTL)
	$(call check_sim,$(CHECK_DIR)/latency,latency_tb,$(call check_abs,$(CHECK_RTL_MODELS) $(CHECK_RTL) scripts/checks/latency_tb.sv)); \
	  status=$$?; $(call check_result,LATENCY,$(CHECK_DIR)/latency/sim.log)

# LAYOUT TARGETS AND IR DROP
CHECK_LEFS := $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_256x32 fakeram7_64x28 fakeram_256x64,$(CHECK_PLATFORM)/lef/$(sram).lef)

check-layout:
	python3 scripts/checks/layout_targets.py $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_LANE_LEF)) \
	  --lane-def $(CHECK_LANE_DEF) $(if $(wildcard $(CHECK_TOP_DEF)),--top-def $(CHECK_TOP_DEF))

check-ir:
	python3 scripts/checks/ir_split.py --lane-config $(CHECK_LANE_CONFIG) --top-config $(CHECK_TOP_CONFIG) \
	  --lane-run $(SIGNOFF_LANE) --top-run $(SIGNOFF_TOP) --clock-mhz $(shell expr 1000000 / $(CLK_PERIOD))

# POWER BY GROUP
# The lane abstract gives the directions of the lane pins on the top's clock
# nets. POWER_BEFORE_LANE and POWER_BEFORE_TOP, each a sign-off folder and a
# final DEF, add the change against earlier runs, and POWER_BEFORE_CONFIGS
# names their lane and top configurations where they differ, as for the
# other grade.
check-power-groups:
	mkdir -p $(CHECK_DIR)
	python3 scripts/power_groups.py $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_LANE_LEF)) \
	  --lane $(SIGNOFF_LANE) $(CHECK_LANE_DEF) --top $(SIGNOFF_TOP) $(CHECK_TOP_DEF) \
	  --lane-config $(CHECK_LANE_CONFIG) --top-config $(CHECK_TOP_CONFIG) --flops \
	  $(if $(POWER_BEFORE_LANE),--before-lane $(POWER_BEFORE_LANE) --before-top $(POWER_BEFORE_TOP)) \
	  $(if $(POWER_BEFORE_CONFIGS),--before-lane-config $(word 1,$(POWER_BEFORE_CONFIGS)) --before-top-config $(word 2,$(POWER_BEFORE_CONFIGS))) \
	  --rst $(CHECK_DIR)/power_groups.rst --csv $(CHECK_DIR)/power_groups.csv

# INSERTED CELLS
# The top's cells that the flow inserted, by kind and by the place of their
# nets, with the spares counted apart. The tables have no bar, but a cell
# whose name fits no kind stops them.
inserted-cells:
	mkdir -p $(CHECK_DIR)
	python3 scripts/inserted_cells.py $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_LANE_LEF)) \
	  --def blic$(GRADE_SUFFIX)$(CHECK_SUFFIX) $(CHECK_TOP_DEF) --out $(CHECK_DIR)/inserted_cells.rst
	sed -n '/^Inserted cells by kind/,/^Cells by/p' $(CHECK_DIR)/inserted_cells.rst

# SPARE CELLS
# The base's final DEFs of both levels are held to the spare stage's reports
# and the grade's t4 table, with the spares' leakage at TT. The revision's
# lane is judged against the base lane, whose spares it uses and whose cells
# it reties.
SPARE_GRADE := $(if $(GRADE_SUFFIX),1ghz,800mhz)
SPARE_LANE_DEF ?= $(LANE_FINAL)/blic_lane.def
SPARE_LANE_REPORT ?= $(LANE_ROUTE)/reports/spares.txt
SPARE_TOP_DEF ?= $(TOP_FINAL)/blic.def
SPARE_TOP_REPORT ?= $(TOP_ROUTE)/reports/spares.txt
SPARE_REVISION_DEF ?= $(ECO_LANE_FINAL)/blic_lane.def
SPARE_REVISION_BASE ?= $(ECO_BASE_LANE)/blic_lane.def
SPARE_T4 := flow/spares/t4$(GRADE_SUFFIX).txt
SPARE_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SIMPLE_$(vt)_TT_nldm_211120.lib.gz))

# check_spares LEVEL DEF [GRADE]
check_spares = python3 scripts/check_spares.py $(2) --level $(1) --grade $(or $(3),$(SPARE_GRADE)) \
  $(addprefix --lef ,$(CHECK_LEFS))

check-spares:
ifeq ($(REVISION),base)
	status=0; \
	$(call check_spares,lane,$(SPARE_LANE_DEF)) --report $(SPARE_LANE_REPORT) --t4 $(SPARE_T4) \
	  $(addprefix --liberty ,$(SPARE_LIBERTY)) || status=1; \
	$(call check_spares,top,$(SPARE_TOP_DEF)) --report $(SPARE_TOP_REPORT) \
	  $(addprefix --liberty ,$(SPARE_LIBERTY)) || status=1; \
	exit $$status
else
	$(call check_spares,lane,$(SPARE_REVISION_DEF)) --revision $(SPARE_REVISION_BASE)
endif

# REFUSALS
# Each check must fail on a known bad input.
.PHONY: check-flat-refuses check-flat-reference-refuses check-port-clocks-refuses check-scan-refuses \
  check-four-state-refuses check-latency-refuses check-layout-refuses check-ir-refuses check-power-groups-refuses \
  inserted-cells-refuses check-spares-refuses
checks-refuse: check-flat-refuses check-flat-reference-refuses check-port-clocks-refuses check-scan-refuses \
  check-four-state-refuses check-latency-refuses check-layout-refuses check-ir-refuses check-power-groups-refuses \
  inserted-cells-refuses check-spares-refuses coupling-refuses handoff-view-refuses handoff-sdc-refuses \
  handoff-sdc-output-refuses

BAD_DIR := $(CHECK_DIR)/bad

check-flat-refuses:
	rm -rf $(BAD_DIR)/flat && mkdir -p $(BAD_DIR)/flat
	python3 tests/checks/bad_netlist.py slow_lane_input $(CHECK_TOP_NETLIST) $(BAD_DIR)/flat/blic.v
	$(call flat_session,SS,func,$(BAD_DIR)/flat/blic.v,$(BAD_DIR)/flat/SS_func)
	python3 scripts/checks/flat_verdict.py timing --setup $(BAD_DIR)/flat/SS_func --hold $(BAD_DIR)/flat/SS_func \
	  >$(BAD_DIR)/flat/verdict.txt; status=$$?; cat $(BAD_DIR)/flat/verdict.txt; [ $$status -ne 0 ]
	grep -q '^FLAT TIMING FAIL: setup SS func -' $(BAD_DIR)/flat/verdict.txt

# The port delays count from 20 ps after the top's mean in the 1 GHz grade
# and 170 ps after it in the 800 MHz grade, each about 20 ps more than the
# rasterizer's setup window at SS, so setup must fail on a rasterizer input.
FLAT_LATE_REFERENCE_PS ?= $(if $(GRADE_SUFFIX),20,170)

check-flat-reference-refuses:
	rm -rf $(BAD_DIR)/flat_reference && mkdir -p $(BAD_DIR)/flat_reference
	$(call flat_session,SS,func,$(CHECK_TOP_NETLIST),$(BAD_DIR)/flat_reference/SS_func,$(FLAT_LATE_REFERENCE_PS))
	python3 scripts/checks/flat_verdict.py timing --setup $(BAD_DIR)/flat_reference/SS_func \
	  --hold $(BAD_DIR)/flat_reference/SS_func >$(BAD_DIR)/flat_reference/verdict.txt; \
	  status=$$?; cat $(BAD_DIR)/flat_reference/verdict.txt; [ $$status -ne 0 ]
	window=$$(sed -n 's/^flat timing: SS func rasterizer inputs, setup \(-[0-9.]*\) ps.*/\1/p' \
	  $(BAD_DIR)/flat_reference/verdict.txt | head -1); \
	  grep -q "^FLAT TIMING FAIL: setup SS func $$window ps" $(BAD_DIR)/flat_reference/verdict.txt

# The fixture's sessions give no level means, so they are added to a copy.
# The late lane register then lies 65.6 ps after its lane's mean at SS,
# which only the level's bar catches (48.0 ps from the shared mean), and
# 75.8 ps after it at FF, where both bars catch it. The limit is 62.5 ps.
port_clock_means = printf 'clk_top_mean_arrival_ps %s\nclk_u_lane0_mean_arrival_ps %s\nclk_u_lane3_mean_arrival_ps %s\napb_pclk_top_mean_arrival_ps 120.0\n' \
  $(2) $(3) $(4) >>$(BAD_DIR)/port_clocks/$(1)/result.txt

check-port-clocks-refuses:
	rm -rf $(BAD_DIR)/port_clocks && mkdir -p $(BAD_DIR)/port_clocks
	cp -r $(addprefix tests/checks/port_clocks/,SS TT FF) $(BAD_DIR)/port_clocks/
	$(call port_clock_means,SS,299.0,306.0,292.0)
	$(call port_clock_means,TT,229.0,236.0,240.0)
	$(call port_clock_means,FF,169.0,176.0,180.0)
	! python3 scripts/checks/flat_verdict.py port-clocks --corners $(addprefix $(BAD_DIR)/port_clocks/,SS TT FF) \
	  >$(BAD_DIR)/port_clocks.txt
	cat $(BAD_DIR)/port_clocks.txt
	grep -q '^PORT CLOCKS FAIL: .*clk SS 6 registers within 65.6 ps of their level.s mean and 48.0 ps of the shared mean' \
	  $(BAD_DIR)/port_clocks.txt
	grep -q '^PORT CLOCKS FAIL: .*clk FF 6 registers within 75.8 ps of their level.s mean and 71.5 ps of the shared mean' \
	  $(BAD_DIR)/port_clocks.txt
	grep -qF "farthest from its level's mean +75.8 ps, u_lane3/u_packer.code_data[0]\$$_SDFFE_PP0P_ (u_lane3 pins, inside)" \
	  $(BAD_DIR)/port_clocks.txt

check-scan-refuses: $(CHECK_CELLS)/cells.f
	rm -rf $(BAD_DIR)/scan && mkdir -p $(BAD_DIR)/scan
	python3 tests/checks/bad_netlist.py cut_scan_enable $(CHECK_LANE_NETLIST) $(BAD_DIR)/scan/blic_lane.v
	! { $(call scan_shift,$(BAD_DIR)/scan,$(BAD_DIR)/scan/blic_lane.v,$(CHECK_TOP_NETLIST)); }
	grep -q '^SCAN SHIFT FAIL: lane' $(BAD_DIR)/scan/lane/sim.log

check-four-state-refuses: $(CHECK_DESIGN) $(CHECK_RTL)
	python3 tests/checks/bad_rtl.py frame_end_reset --design $(CHECK_DESIGN) --out $(BAD_DIR)/frame_end_reset
	! { $(call check_sim,$(BAD_DIR)/frame_end_reset/sim,four_state_tb,$(call check_abs,$(CHECK_RTL_MODELS)) $$(cat $(BAD_DIR)/frame_end_reset/rtl.f) $(abspath scripts/checks/four_state_tb.sv)); \
	  status=$$?; $(call check_result,FOUR STATE,$(BAD_DIR)/frame_end_reset/sim/sim.log); }
	grep -q '^FOUR STATE FAIL: RTL, [0-9]* unknown' $(BAD_DIR)/frame_end_reset/sim/sim.log

check-latency-refuses: $(CHECK_DESIGN) $(CHECK_RTL)
	python3 tests/checks/bad_rtl.py late_pixel_words --design $(CHECK_DESIGN) --out $(BAD_DIR)/late_pixel_words
	! { $(call check_sim,$(BAD_DIR)/late_pixel_words/sim,latency_tb,$(call check_abs,$(CHECK_RTL_MODELS)) $$(cat $(BAD_DIR)/late_pixel_words/rtl.f) $(abspath scripts/checks/latency_tb.sv)); \
	  status=$$?; $(call check_result,LATENCY,$(BAD_DIR)/late_pixel_words/sim/sim.log); }
	grep -q '^LATENCY FAIL' $(BAD_DIR)/late_pixel_words/sim/sim.log

check-layout-refuses:
	! python3 scripts/checks/layout_targets.py $(addprefix --lef ,$(CHECK_LEFS) tests/checks/layout/lane_outline.lef) \
	  --lane-def tests/checks/layout/bad_lane.def --top-def tests/checks/layout/bad_top.def

check-ir-refuses:
	mkdir -p $(BAD_DIR)
	! python3 scripts/checks/ir_split.py --lane-config tests/checks/ir_split/lane.toml \
	  --top-config tests/checks/ir_split/top.toml --lane-run tests/checks/ir_split/lane \
	  --top-run tests/checks/ir_split/top >$(BAD_DIR)/ir_split.txt
	cat $(BAD_DIR)/ir_split.txt
	grep -q '^IR SPLIT FAIL: .*lane fakeram7_64x28 configured at 0.90 mW, below 1.00 mW' $(BAD_DIR)/ir_split.txt
	grep -q '^IR SPLIT FAIL: .*top VSS drop 1.31% over its 1%' $(BAD_DIR)/ir_split.txt

POWER_BAD := tests/checks/power_groups

check-power-groups-refuses:
	mkdir -p $(BAD_DIR)
	! python3 scripts/power_groups.py $(addprefix --lef ,$(CHECK_LEFS) tests/checks/layout/lane_outline.lef) \
	  --lane $(POWER_BAD)/lane $(POWER_BAD)/lane.def --top $(POWER_BAD)/top $(POWER_BAD)/top.def \
	  --lane-config $(POWER_BAD)/lane.toml --top-config $(POWER_BAD)/top.toml --flops \
	  --rst $(BAD_DIR)/power_groups.rst --csv $(BAD_DIR)/power_groups.csv >$(BAD_DIR)/power_groups.txt
	cat $(BAD_DIR)/power_groups.txt
	grep -q '^POWER GROUPS FAIL: lane: 1 instances match no group, first stray_cell_7' $(BAD_DIR)/power_groups.txt
	grep -q '^POWER GROUPS FAIL: lane: 1 instances are in the DEF but not the power table, first rebuffer3' \
	  $(BAD_DIR)/power_groups.txt
	grep -qF 'passes _100_ (AND2x2_ASAP7_75t_R), neither a buffer nor a gate' $(BAD_DIR)/power_groups.txt
	grep -q '^POWER GROUPS FAIL: top: groups add up to 9.712 mW and sign-off gives 9.810 mW' $(BAD_DIR)/power_groups.txt
	! test -e $(BAD_DIR)/power_groups.rst

inserted-cells-refuses:
	mkdir -p $(BAD_DIR)
	! python3 scripts/inserted_cells.py $(addprefix --lef ,$(CHECK_LEFS) tests/checks/layout/lane_outline.lef) \
	  --def bad tests/checks/inserted_cells/bad_top.def >$(BAD_DIR)/inserted_cells.txt
	cat $(BAD_DIR)/inserted_cells.txt
	grep -qx 'INSERTED CELLS FAIL: bad: 1 instances with a name that no kind knows, first stray_buffer_7 (BUFx2_ASAP7_75t_R)' \
	  $(BAD_DIR)/inserted_cells.txt

# The lane's copy has one spare input on a signal net, one spare output on a
# port net, a t4 cell 20 um from its table place and a report line missing. Judged
# as a revision, its untied spare is one that is not in use, and a second
# copy reties 301 cells. The small top has one spare in the 1 GHz capture
# region and one 2.44 um from a spaced net.
SPARE_BAD := $(BAD_DIR)/spares

check-spares-refuses:
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	python3 tests/checks/bad_spares.py $(SPARE_LANE_DEF) $(SPARE_LANE_REPORT) $(SPARE_T4) $(SPARE_BAD)
	! $(call check_spares,lane,$(SPARE_BAD)/blic_lane.def) --report $(SPARE_BAD)/spares.txt --t4 $(SPARE_T4) \
	  >$(SPARE_BAD)/base.txt
	cat $(SPARE_BAD)/base.txt
	grep -qx 'SPARE CELLS FAIL: spare_00_inv A is on net sts_idle, not a tie net of spare_00' $(SPARE_BAD)/base.txt
	grep -qx 'SPARE CELLS FAIL: spare_00_nand2 Y drives net ctl_enable' $(SPARE_BAD)/base.txt
	grep -q '^SPARE CELLS FAIL: spare_t4_3 stands 20.00 um from its place in the table' $(SPARE_BAD)/base.txt
	grep -qx 'SPARE CELLS FAIL: spare_01_xor2 is in the DEF but not the report' $(SPARE_BAD)/base.txt
	! $(call check_spares,lane,$(SPARE_BAD)/blic_lane.def) --revision $(SPARE_LANE_DEF) >$(SPARE_BAD)/revision.txt
	cat $(SPARE_BAD)/revision.txt
	grep -qx '  spare_00_nand2 (NAND2x1_ASAP7_75t_R) Y on ctl_enable' $(SPARE_BAD)/revision.txt
	grep -qx 'SPARE CELLS FAIL: spare_00_inv A is on net sts_idle, not a tie net of spare_00, though it is not in use' \
	  $(SPARE_BAD)/revision.txt
	! $(call check_spares,lane,$(SPARE_BAD)/retied.def) --revision $(SPARE_LANE_DEF) >$(SPARE_BAD)/retied.txt
	grep -v '^  ' $(SPARE_BAD)/retied.txt
	grep -qx 'SPARE CELLS FAIL: 0 spares used and 301 cells retied make 301, over 300' $(SPARE_BAD)/retied.txt
	! $(call check_spares,top,tests/cases/spares/top.def,1ghz) --report tests/cases/spares/top_spares.txt \
	  >$(SPARE_BAD)/top.txt
	cat $(SPARE_BAD)/top.txt
	grep -qxF 'SPARE CELLS FAIL: spare_00_inv stands in the capture region (60.0, 2.0, 100.0, 48.0)' $(SPARE_BAD)/top.txt
	grep -qx 'SPARE CELLS FAIL: spare_00_buf4 stands 2.44 um from a wire of the spaced net rast_valid' $(SPARE_BAD)/top.txt
