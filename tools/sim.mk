# UNIT SIMULATION
# Each unit testbench runs in the four-state simulator. A run passes only when
# the simulator exits 0 and the bench's last line is BENCH PASS, because a
# failed assertion ends the run without changing what the bench printed.
SIM_SEED ?= 1
UNIT_DIR := build/unit
SIM_MODELS := models/fakeram7_256x32.sv models/fakeram7_64x28.sv models/fakeram_256x64.sv models/ICGx1_ASAP7_75t_R.sv

# sim_unit NAME TOP FILES PLUSARGS
sim_unit = mkdir -p $(UNIT_DIR)/$(1) && \
  printf '%s\n' $(3) >$(UNIT_DIR)/$(1)/files.f && \
  ( cd $(UNIT_DIR)/$(1) && poppy sim -f files.f --top $(2) --seed $(SIM_SEED) $(4) >sim.log 2>&1 ); status=$$?; \
  tail -1 $(UNIT_DIR)/$(1)/sim.log; \
  [ $$status -eq 0 ] && [ "$$(tail -1 $(UNIT_DIR)/$(1)/sim.log)" = "BENCH PASS" ]

abs = $(foreach file,$(1),$(abspath $(file)))

.PHONY: unit unit-mq unit-lane unit-distributor unit-byte-buffer unit-framer unit-apb-cdc
unit: unit-mq unit-lane unit-distributor unit-byte-buffer unit-framer unit-apb-cdc

unit-mq:
	python3 tests/cases/unit/mq/gen_mq_vectors.py --out $(UNIT_DIR)/mq/vectors >/dev/null
	$(call sim_unit,mq,mq_coder_tb,$(call abs,$(SIM_MODELS) $(LANE_RTL) tests/unit/mq_coder_tb.sv),+vectors=$(abspath $(UNIT_DIR)/mq/vectors))

unit-lane:
	python3 tests/cases/unit/lane/make_vectors.py $(UNIT_DIR)/lane/vectors >/dev/null
	$(call sim_unit,lane,lane_tb,$(call abs,$(SIM_MODELS) $(LANE_RTL) tests/unit/lane_tb.sv),+vectors=$(abspath $(UNIT_DIR)/lane/vectors) +check_code)

unit-distributor:
	$(call sim_unit,distributor,blic_distributor_tb,$(call abs,$(SIM_MODELS) $(TOP_RTL) tests/unit/blic_distributor_tb.sv))

unit-byte-buffer:
	$(call sim_unit,byte_buffer,blic_byte_buffer_tb,$(call abs,$(SIM_MODELS) $(TOP_RTL) tests/unit/blic_byte_buffer_tb.sv))

unit-apb-cdc:
	$(call sim_unit,apb_cdc,blic_apb_cdc_tb,$(call abs,$(SIM_MODELS) $(TOP_RTL) tests/unit/blic_apb_cdc_tb.sv))

unit-framer:
	$(call sim_unit,framer,blic_framer_tb,$(call abs,$(SIM_MODELS) $(TOP_RTL) tests/unit/blic_framer_tb.sv),+link=$(abspath $(UNIT_DIR)/framer/link.txt) +segments=$(abspath $(UNIT_DIR)/framer/segments.txt))
	python3 tests/unit/check_framer_link.py $(UNIT_DIR)/framer/link.txt $(UNIT_DIR)/framer/segments.txt
