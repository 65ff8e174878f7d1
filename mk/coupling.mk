# CROSSTALK EXPOSURE
# make coupling tables the coupling share of the nets on each level's worst
# setup paths at SS and hold paths at FF, and of the top's long nets, from
# the sign-off runs' extraction. The top is timed with the lane views that
# its configuration names, or those in COUPLING_LANE_VIEWS.
COUPLING_DIR = $(CHECK_DIR)/coupling
COUPLING_CPUS ?= 0-1
COUPLING_PATHS ?= 100
COUPLING_LENGTH ?= 100
COUPLING_SHARE ?= 0.40
COUPLING_WINDOW ?= 20
COUPLING_LANE_VIEWS ?= $(patsubst %/,%,$(dir $(CHECK_LANE_LEF)))
COUPLING_SOURCE ?= the sign-off runs $(SIGNOFF_LANE) and $(SIGNOFF_TOP)

.PHONY: coupling coupling-refuses
coupling: CPUS = $(COUPLING_CPUS)

# coupling_session LEVEL DESIGN SDC CORNER CHECK FOLDER [LANE_LIB NETS]
coupling_session = DESIGN=$(2) NETLIST=$(6)/layout/final.v SDC=$(3) CORNER=$(4) CHECK=$(5) \
  SPEF=$(6)/parasitics/$(4).spef BLOCK_LIB=$(7) NETS=$(8) PATHS=$(COUPLING_PATHS) OUT=$(COUPLING_DIR)/$(1)_$(5).txt \
  $(CHECK_TIMER) scripts/coupling_paths.tcl >$(COUPLING_DIR)/$(1)_$(5).log 2>&1 || \
  { tail -5 $(COUPLING_DIR)/$(1)_$(5).log; echo "COUPLING FAIL: the $(1) $(5) session stopped"; exit 1; }

# coupling_files LEVEL FOLDER
coupling_files = $(2)/layout/final.def $(2)/parasitics/SS.spef $(2)/parasitics/FF.spef \
  $(COUPLING_DIR)/$(1)_setup.txt $(COUPLING_DIR)/$(1)_hold.txt

coupling:
	rm -rf $(COUPLING_DIR)
	mkdir -p $(COUPLING_DIR)
	python3 scripts/coupling.py long-nets --def $(SIGNOFF_TOP)/layout/final.def --min-length $(COUPLING_LENGTH) \
	  --out $(COUPLING_DIR)/top_long_nets.txt
	$(call coupling_session,lane,blic_lane,constraints/blic_lane$(GRADE_SUFFIX)_func.sdc,SS,setup,$(SIGNOFF_LANE))
	$(call coupling_session,lane,blic_lane,constraints/blic_lane$(GRADE_SUFFIX)_func.sdc,FF,hold,$(SIGNOFF_LANE))
	$(call coupling_session,top,blic,constraints/blic$(GRADE_SUFFIX)_func.sdc,SS,setup,$(SIGNOFF_TOP),$(COUPLING_LANE_VIEWS)/blic_lane_SS.lib,$(COUPLING_DIR)/top_long_nets.txt)
	$(call coupling_session,top,blic,constraints/blic$(GRADE_SUFFIX)_func.sdc,FF,hold,$(SIGNOFF_TOP),$(COUPLING_LANE_VIEWS)/blic_lane_FF.lib,$(COUPLING_DIR)/top_long_nets.txt)
	python3 scripts/coupling.py table --lane $(call coupling_files,lane,$(SIGNOFF_LANE)) \
	  --top $(call coupling_files,top,$(SIGNOFF_TOP)) --long-nets $(COUPLING_DIR)/top_long_nets.txt \
	  --share $(COUPLING_SHARE) --window $(COUPLING_WINDOW) --source "$(COUPLING_SOURCE)" \
	  --rst $(COUPLING_DIR)/coupling.rst --csv $(COUPLING_DIR)/coupling.csv

# The small lane in tests/checks/coupling is tabled once as it stands, and
# then must be refused with its parasitics missing, with parasitics that
# carry no coupling, with a path through a net that the parasitics lack and
# with an empty path list.
COUPLING_BAD := tests/checks/coupling
coupling_bad = python3 scripts/coupling.py table --lane $(COUPLING_BAD)/lane.def $(1) $(2) \
  --share 0.40 --window 20 --source "the small test lane" --rst $(BAD_DIR)/coupling/$(3).rst \
  --csv $(BAD_DIR)/coupling/$(3).csv >$(BAD_DIR)/coupling/$(3).txt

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
