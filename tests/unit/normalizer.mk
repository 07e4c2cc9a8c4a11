NORMALIZER_BUILD ?= build/rtl_c/unit
NORMALIZER_THREADS ?= 2
PYTHON ?= python3

NORMALIZER_SOURCES = rtl/normalizer.sv rtl/reciprocal.sv rtl/bf16_round.sv rtl/output_buffer.sv rtl/clock_gate.sv \
	tests/unit/icg_model.sv
NORMALIZER_VECTORS = $(NORMALIZER_BUILD)/normalizer_counts.hex

.PHONY: unit-normalizer unit-normalizer-clean

unit-normalizer: $(NORMALIZER_BUILD)/normalizer_tb $(NORMALIZER_VECTORS)
	cd $(NORMALIZER_BUILD) && ./normalizer_tb | tee normalizer_run.log
	grep -q '^PASS normalizer' $(NORMALIZER_BUILD)/normalizer_run.log

$(NORMALIZER_VECTORS): tests/unit/normalizer_vectors.py model/attn_model.py model/vectors.py
	$(PYTHON) tests/unit/normalizer_vectors.py $(NORMALIZER_BUILD)

$(NORMALIZER_BUILD)/normalizer_tb: tests/unit/normalizer_tb.sv $(NORMALIZER_SOURCES)
	mkdir -p $(NORMALIZER_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(NORMALIZER_THREADS) --top-module normalizer_tb -Mdir $(NORMALIZER_BUILD)/obj -o ../normalizer_tb \
		$(filter %.sv,$^) > $(NORMALIZER_BUILD)/build.log 2>&1 || { tail -20 $(NORMALIZER_BUILD)/build.log; exit 1; }

unit-normalizer-clean:
	rm -rf $(NORMALIZER_BUILD)
