# REVISION
# The revision is the frozen RTL with the patches in eco/ applied to a copy,
# so that rtl/ and every base rule stay as they are. The RTL is one for both
# grades, so they share one patched copy in build/eco/rtl/, which the
# revision's designs list. Everything else of a grade's revision stays under
# its own ECO_DIR.
ECO_RTL_DIR := build/eco/rtl
ECO_RTL_PATCH := eco/template_t4.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(wildcard rtl/*.sv))
ECO_LANE_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(LANE_RTL))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))

# apply_patch FOLDER PATCH
apply_patch = patch -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
  -i $(CURDIR)/$(2) || { echo "$(2) does not apply to the frozen sources"; exit 1; }

.PHONY: eco-rtl eco-unit eco-unit-lane
eco-rtl: $(ECO_RTL)

# Both grades may make the copy at once while the other reads it. Each
# patches in a private folder and renames into place only the files whose
# contents differ, so that a reader sees either the whole old file or the
# whole new one, and an unchanged file keeps its date.
$(ECO_RTL) &: $(wildcard rtl/*.sv) $(ECO_RTL_PATCH)
	mkdir -p $(ECO_RTL_DIR)
	stage=$$(mktemp -d $(ECO_RTL_DIR).XXXXXX) && trap 'rm -rf $$stage' EXIT && \
	mkdir $$stage/rtl && cp rtl/*.sv $$stage/rtl/ && \
	$(call apply_patch,$$stage,$(ECO_RTL_PATCH)) && \
	for file in $$stage/rtl/*.sv; do \
	  cmp -s $$file $(ECO_RTL_DIR)/$${file##*/} || mv -f $$file $(ECO_RTL_DIR)/ || exit 1; \
	done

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
