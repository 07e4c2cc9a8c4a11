UNIT_BUILD ?= build/rtl_a/unit
UNIT_THREADS ?= 3
PYTHON ?= python3

UNIT_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-j $(UNIT_THREADS)
UNIT_CELLS = tests/unit/icg_model.sv rtl/clock_gate.sv
LANE_SOURCES = rtl/attn_checks_pkg.sv rtl/lane.sv rtl/mul_array.sv rtl/score_tree.sv rtl/value_acc.sv rtl/softmax_unit.sv
SOFTMAX_SOURCES = rtl/attn_checks_pkg.sv rtl/softmax_unit.sv

.PHONY: unit unit-lane unit-softmax unit-clean

unit: unit-lane unit-softmax

$(UNIT_BUILD)/lane_counts.hex: tests/unit/lane_vectors.py model/attn_model.py model/vectors.py
	$(PYTHON) tests/unit/lane_vectors.py $(UNIT_BUILD)

$(UNIT_BUILD)/softmax_counts.hex: tests/unit/softmax_vectors.py model/attn_model.py
	$(PYTHON) tests/unit/softmax_vectors.py $(UNIT_BUILD)

$(UNIT_BUILD)/lane_tb: tests/unit/lane_tb.sv $(UNIT_CELLS) $(LANE_SOURCES)
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module lane_tb -Mdir $(UNIT_BUILD)/lane_obj -o ../lane_tb $(filter %.sv,$^) \
		> $(UNIT_BUILD)/lane_build.log 2>&1 || { tail -20 $(UNIT_BUILD)/lane_build.log; exit 1; }

$(UNIT_BUILD)/softmax_tb: tests/unit/softmax_tb.sv $(UNIT_CELLS) $(SOFTMAX_SOURCES)
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module softmax_tb -Mdir $(UNIT_BUILD)/softmax_obj -o ../softmax_tb $(filter %.sv,$^) \
		> $(UNIT_BUILD)/softmax_build.log 2>&1 || { tail -20 $(UNIT_BUILD)/softmax_build.log; exit 1; }

# a run passes only with its pass line
define unit_run
$(1) > $(2) 2>&1; grep "UNIT PASS" $(2) || { tail -20 $(2); exit 1; }
endef

unit-lane: $(UNIT_BUILD)/lane_tb $(UNIT_BUILD)/lane_counts.hex
	@$(call unit_run,$(UNIT_BUILD)/lane_tb +vectors=$(UNIT_BUILD),$(UNIT_BUILD)/lane_plain.log)
	@$(call unit_run,$(UNIT_BUILD)/lane_tb +vectors=$(UNIT_BUILD) +stall_percent=20 +verilator+seed+3,$(UNIT_BUILD)/lane_stall.log)
	@$(call unit_run,$(UNIT_BUILD)/lane_tb +vectors=$(UNIT_BUILD) +stall_percent=35 +reset_at=1500 +verilator+seed+5,$(UNIT_BUILD)/lane_reset.log)

unit-softmax: $(UNIT_BUILD)/softmax_tb $(UNIT_BUILD)/softmax_counts.hex
	@$(call unit_run,$(UNIT_BUILD)/softmax_tb +vectors=$(UNIT_BUILD),$(UNIT_BUILD)/softmax_plain.log)
	@$(call unit_run,$(UNIT_BUILD)/softmax_tb +vectors=$(UNIT_BUILD) +stall_percent=25 +gap_percent=30 +verilator+seed+7,$(UNIT_BUILD)/softmax_stall.log)

unit-clean:
	rm -rf $(UNIT_BUILD)
