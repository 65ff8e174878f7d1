# REVISION
# The revision is the frozen RTL with the patches in eco/ applied to a copy
# under build/eco/, so that rtl/ and every base rule stay as they are.
ECO_DIR := build/eco
ECO_RTL_PATCH := eco/template_t4.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(wildcard rtl/*.sv))
ECO_LANE_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(LANE_RTL))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(TOP_RTL))

# apply_patch FOLDER PATCH
apply_patch = patch -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
  -i $(CURDIR)/$(2) || { echo "$(2) does not apply to the frozen sources"; exit 1; }

.PHONY: eco-rtl eco-unit eco-unit-lane
eco-rtl: $(ECO_RTL)

$(ECO_RTL) &: $(wildcard rtl/*.sv) $(ECO_RTL_PATCH)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp rtl/*.sv $(ECO_DIR)/rtl/
	$(call apply_patch,$(ECO_DIR),$(ECO_RTL_PATCH))

# UNIT BENCHES ON THE REVISION
# The lane bench checks every context index, so its vectors come from a
# patched copy of their generator that asks the model for the revision.
ECO_VECTORS_PATCH := eco/lane_vectors.patch
ECO_VECTORS := $(ECO_DIR)/tests/cases/unit/lane/make_vectors.py

$(ECO_VECTORS): tests/cases/unit/lane/make_vectors.py $(ECO_VECTORS_PATCH)
	mkdir -p $(@D)
	cp $< $@
	$(call apply_patch,$(ECO_DIR),$(ECO_VECTORS_PATCH))

eco-unit-lane: UNIT_DIR = $(ECO_DIR)/unit
eco-unit-lane: $(ECO_RTL) $(ECO_VECTORS)
	PYTHONPATH=$(CURDIR) python3 $(ECO_VECTORS) $(UNIT_DIR)/lane/vectors >/dev/null
	$(call sim_unit,lane,lane_tb,$(call abs,$(SIM_MODELS) $(ECO_LANE_RTL) tests/unit/lane_tb.sv),+vectors=$(abspath $(UNIT_DIR)/lane/vectors) +check_code)

# The other unit benches take their stimulus from no template, so they run
# as in the base, on the revision's sources.
eco-unit: $(ECO_RTL) eco-unit-lane
	$(MAKE) --no-print-directory unit-mq unit-distributor unit-byte-buffer unit-framer unit-apb-cdc \
	  UNIT_DIR=$(ECO_DIR)/unit LANE_RTL="$(ECO_LANE_RTL)" TOP_RTL="$(ECO_TOP_RTL)"
