# CROSSTALK EXPOSURE
# make coupling tables the coupling share of the nets on each level's worst
# setup paths at SS and hold paths at FF, and of the top's long nets, from
# the sign-off runs' extraction. The top is timed with the lane views that
# its configuration names, or those in COUPLING_LANE_VIEWS. The same top
# sessions time every net of the rasterizer's paths, and make coupling fails
# when one of them misses share x stage < slack.
COUPLING_DIR = $(CHECK_DIR)/coupling
COUPLING_CPUS ?= 0-1
COUPLING_PATHS ?= 100
COUPLING_LENGTH ?= 100
COUPLING_SHARE ?= 0.40
COUPLING_WINDOW ?= 20
COUPLING_LANE_VIEWS ?= $(patsubst %/,%,$(dir $(CHECK_LANE_LEF)))
COUPLING_SOURCE ?= the sign-off runs $(SIGNOFF_LANE) and $(SIGNOFF_TOP)
COUPLING_RULE_INPUTS ?= rast_data[*] rast_valid
COUPLING_RULE_OUTPUTS ?= rast_ready
COUPLING_RULE_ENDPOINTS ?= 129

.PHONY: coupling coupling-refuses
coupling coupling-refuses: CPUS = $(COUPLING_CPUS)

# coupling_session LEVEL DESIGN SDC CORNER CHECK FOLDER [LANE_LIB NETS RULE]
# RULE set to yes adds the rasterizer's nets to a top session.
coupling_session = DESIGN=$(2) NETLIST=$(6)/layout/final.v SDC=$(3) CORNER=$(4) CHECK=$(5) \
  SPEF=$(6)/parasitics/$(4).spef BLOCK_LIB=$(7) NETS=$(8) PATHS=$(COUPLING_PATHS) OUT=$(COUPLING_DIR)/$(1)_$(5).txt \
  RULE_INPUTS='$(if $(9),$(COUPLING_RULE_INPUTS))' RULE_OUTPUTS='$(if $(9),$(COUPLING_RULE_OUTPUTS))' \
  $(CHECK_TIMER) scripts/coupling_paths.tcl >$(COUPLING_DIR)/$(1)_$(5).log 2>&1 || \
  { tail -5 $(COUPLING_DIR)/$(1)_$(5).log; echo "COUPLING FAIL: the $(1) $(5) session stopped"; exit 1; }

# coupling_files LEVEL FOLDER
coupling_files = $(2)/layout/final.def $(2)/parasitics/SS.spef $(2)/parasitics/FF.spef \
  $(COUPLING_DIR)/$(1)_setup.txt $(COUPLING_DIR)/$(1)_hold.txt

# coupling_top_sessions NETS RULE
coupling_top_sessions = \
  $(call coupling_session,top,blic,constraints/blic$(GRADE_SUFFIX)_func.sdc,SS,setup,$(SIGNOFF_TOP),$(COUPLING_LANE_VIEWS)/blic_lane_SS.lib,$(1),$(2)) && \
  $(call coupling_session,top,blic,constraints/blic$(GRADE_SUFFIX)_func.sdc,FF,hold,$(SIGNOFF_TOP),$(COUPLING_LANE_VIEWS)/blic_lane_FF.lib,$(1),$(2))

# coupling_rule "SS_SPEF SETUP_PATHS" "FF_SPEF HOLD_PATHS" SOURCE OUT [SHOW]
coupling_rule = python3 scripts/coupling.py rule --setup $(1) --hold $(2) --design blic \
  --endpoints $(COUPLING_RULE_ENDPOINTS) --source "$(3)" --rst $(4).rst --csv $(4).csv $(if $(5),--show $(5))

coupling:
	rm -rf $(COUPLING_DIR)
	mkdir -p $(COUPLING_DIR)
	python3 scripts/coupling.py long-nets --def $(SIGNOFF_TOP)/layout/final.def --min-length $(COUPLING_LENGTH) \
	  --out $(COUPLING_DIR)/top_long_nets.txt
	$(call coupling_session,lane,blic_lane,constraints/blic_lane$(GRADE_SUFFIX)_func.sdc,SS,setup,$(SIGNOFF_LANE))
	$(call coupling_session,lane,blic_lane,constraints/blic_lane$(GRADE_SUFFIX)_func.sdc,FF,hold,$(SIGNOFF_LANE))
	$(call coupling_top_sessions,$(COUPLING_DIR)/top_long_nets.txt,yes)
	python3 scripts/coupling.py table --lane $(call coupling_files,lane,$(SIGNOFF_LANE)) \
	  --top $(call coupling_files,top,$(SIGNOFF_TOP)) --long-nets $(COUPLING_DIR)/top_long_nets.txt \
	  --share $(COUPLING_SHARE) --window $(COUPLING_WINDOW) --source "$(COUPLING_SOURCE)" \
	  --rst $(COUPLING_DIR)/coupling.rst --csv $(COUPLING_DIR)/coupling.csv
	$(call coupling_rule,$(SIGNOFF_TOP)/parasitics/SS.spef $(COUPLING_DIR)/top_setup.txt,$(SIGNOFF_TOP)/parasitics/FF.spef \
	  $(COUPLING_DIR)/top_hold.txt,$(COUPLING_SOURCE),$(COUPLING_DIR)/coupling_rule)

# The small lane in tests/checks/coupling is tabled once as it stands, and
# then must be refused with its parasitics missing, with parasitics that
# carry no coupling, with a path through a net that the parasitics lack and
# with an empty path list.
COUPLING_BAD := tests/checks/coupling
coupling_bad = python3 scripts/coupling.py table --lane $(COUPLING_BAD)/lane.def $(1) $(2) \
  --share 0.40 --window 20 --source "the small test lane" --rst $(BAD_DIR)/coupling/$(3).rst \
  --csv $(BAD_DIR)/coupling/$(3).csv >$(BAD_DIR)/coupling/$(3).txt

# RULE REFUSALS
# The rule is judged once on the grade's own top sessions. A hold net that
# meets it with a stage longer than its slack, so that a full share must
# fail it, is then given a zero slack, a path without its launch time, no
# FF section and FF coupling capacitors a thousand times larger, each of
# which must fail. A missing FF extraction must fail as well.
COUPLING_RULE_BAD = $(BAD_DIR)/coupling/rule
coupling-refuses: COUPLING_DIR = $(COUPLING_RULE_BAD)

# rule_bad FF_SPEF HOLD_PATHS NAME
rule_bad = $(call coupling_rule,$(rule_setup),$(1) $(2),a bad input,$(COUPLING_RULE_BAD)/$(3),100000) \
  >$(COUPLING_RULE_BAD)/$(3).txt; status=$$?; cat $(COUPLING_RULE_BAD)/$(3).txt; [ $$status -ne 0 ]
rule_net = "$$(cat $(COUPLING_RULE_BAD)/net.txt)"
rule_setup = $(SIGNOFF_TOP)/parasitics/SS.spef $(COUPLING_RULE_BAD)/top_setup.txt

define pick_net
awk -F, 'NR > 1 && $$4 == "hold" && $$11 == "yes" && $$7 > $$9 && $$9 > 0 { \
  ratio = $$9 / $$7; if (net == "" || ratio < best) { best = ratio; net = $$1 } } END { print net }'
endef
define zero_slack
awk -v net=$(rule_net) '$$1 == "rule_net" { hit = ($$3 == net) } hit && $$1 == "path" { $$2 = "0.00"; hit = 0 } { print }'
endef
define drop_launch
awk -v net=$(rule_net) '$$1 == "rule_net" { hit = ($$3 == net) } hit && $$1 == "launch" { hit = 0; next } { print }'
endef
define drop_section
awk -v net=$(rule_net) '{ name = $$2; gsub(/\\/, "", name) } \
  NF == 2 && index_ == "" && name == net { index_ = $$1 } \
  $$1 == "*D_NET" { skip = ($$2 == index_) } skip { if ($$1 == "*END") skip = 0; next } { print }'
endef
define raise_coupling
awk -v net=$(rule_net) -v factor=1000 '{ name = $$2; gsub(/\\/, "", name) } \
  FNR == NR && NF == 2 && index_ == "" && name == net { index_ = $$1 } \
  $$1 == "*D_NET" { own = ($$2 == index_) } $$1 ~ /^\*/ { cap = ($$1 == "*CAP") } \
  FNR == NR { if (own && cap && NF == 4) added += $$4 * (factor - 1); next } \
  own && $$1 == "*D_NET" { $$3 += added } own && cap && NF == 4 { $$4 *= factor } { print }'
endef

coupling-refuses:
	rm -rf $(BAD_DIR)/coupling
	mkdir -p $(BAD_DIR)/coupling
	$(call coupling_bad,$(addprefix $(COUPLING_BAD)/,lane.spef lane.spef),$(addprefix $(COUPLING_BAD)/,setup.txt hold.txt),good)
	cat $(BAD_DIR)/coupling/good.txt
	! $(call coupling_bad,$(COUPLING_BAD)/absent.spef $(COUPLING_BAD)/lane.spef,$(addprefix $(COUPLING_BAD)/,setup.txt hold.txt),absent)
	! $(call coupling_bad,$(addprefix $(COUPLING_BAD)/,ground_only.spef lane.spef),$(addprefix $(COUPLING_BAD)/,setup.txt hold.txt),ground_only)
	! $(call coupling_bad,$(addprefix $(COUPLING_BAD)/,lane.spef lane.spef),$(addprefix $(COUPLING_BAD)/,unknown_net.txt hold.txt),unknown_net)
	! $(call coupling_bad,$(addprefix $(COUPLING_BAD)/,lane.spef lane.spef),$(addprefix $(COUPLING_BAD)/,setup.txt empty.txt),empty)
	cat $(addprefix $(BAD_DIR)/coupling/,absent.txt ground_only.txt unknown_net.txt empty.txt)
	grep -q '^COUPLING FAIL: no parasitics at $(COUPLING_BAD)/absent.spef' $(BAD_DIR)/coupling/absent.txt
	grep -q '^COUPLING FAIL: .*ground_only.spef holds no coupling capacitors' $(BAD_DIR)/coupling/ground_only.txt
	grep -q '^COUPLING FAIL: lane setup: 1 nets of the paths are not in .*, first u_coder.lost_net' \
	  $(BAD_DIR)/coupling/unknown_net.txt
	grep -q '^COUPLING FAIL: .*empty.txt lists no hold paths' $(BAD_DIR)/coupling/empty.txt

	mkdir -p $(COUPLING_RULE_BAD)
	$(call coupling_top_sessions,,yes)
	$(call coupling_rule,$(rule_setup),$(SIGNOFF_TOP)/parasitics/FF.spef $(COUPLING_RULE_BAD)/top_hold.txt,$(COUPLING_SOURCE),$(COUPLING_RULE_BAD)/real) \
	  >$(COUPLING_RULE_BAD)/real.txt; tail -1 $(COUPLING_RULE_BAD)/real.txt
	grep -q '^COUPLING RULE \(PASS\|FAIL\): ' $(COUPLING_RULE_BAD)/real.txt
	$(pick_net) $(COUPLING_RULE_BAD)/real.csv >$(COUPLING_RULE_BAD)/net.txt
	grep -q . $(COUPLING_RULE_BAD)/net.txt
	echo "hold net of the refusals: $(rule_net)"
	$(zero_slack) $(COUPLING_RULE_BAD)/top_hold.txt >$(COUPLING_RULE_BAD)/hold_zero_slack.txt
	$(drop_launch) $(COUPLING_RULE_BAD)/top_hold.txt >$(COUPLING_RULE_BAD)/hold_no_launch.txt
	$(drop_section) $(SIGNOFF_TOP)/parasitics/FF.spef >$(COUPLING_RULE_BAD)/FF_no_section.spef
	$(raise_coupling) $(SIGNOFF_TOP)/parasitics/FF.spef $(SIGNOFF_TOP)/parasitics/FF.spef \
	  >$(COUPLING_RULE_BAD)/FF_raised.spef
	$(call rule_bad,$(SIGNOFF_TOP)/parasitics/FF.spef,$(COUPLING_RULE_BAD)/hold_zero_slack.txt,zero_slack)
	$(call rule_bad,$(SIGNOFF_TOP)/parasitics/FF.spef,$(COUPLING_RULE_BAD)/hold_no_launch.txt,no_launch)
	$(call rule_bad,$(COUPLING_RULE_BAD)/FF_no_section.spef,$(COUPLING_RULE_BAD)/top_hold.txt,no_section)
	$(call rule_bad,$(COUPLING_RULE_BAD)/FF_raised.spef,$(COUPLING_RULE_BAD)/top_hold.txt,raised)
	$(call rule_bad,$(COUPLING_RULE_BAD)/absent.spef,$(COUPLING_RULE_BAD)/top_hold.txt,absent)
	grep -qF "COUPLING RULE:   hold $(rule_net) (" $(COUPLING_RULE_BAD)/zero_slack.txt
	grep -q '^COUPLING RULE FAIL: .* rasterizer nets meet' $(COUPLING_RULE_BAD)/zero_slack.txt
	grep -q '^COUPLING RULE FAIL: the path to .* has no launch time' $(COUPLING_RULE_BAD)/no_launch.txt
	grep -q '^COUPLING RULE FAIL: .*FF_no_section.spef: net .* couples to a node of no net' $(COUPLING_RULE_BAD)/no_section.txt
	grep -qF "COUPLING RULE:   hold $(rule_net) (" $(COUPLING_RULE_BAD)/raised.txt
	grep -q '^COUPLING RULE FAIL: .* rasterizer nets meet' $(COUPLING_RULE_BAD)/raised.txt
	grep -q '^COUPLING RULE FAIL: no parasitics at $(COUPLING_RULE_BAD)/absent.spef' $(COUPLING_RULE_BAD)/absent.txt
