CHECKS_BUILD ?= build/checks
PYTHON ?= python3
DOC_FIGURES_BUILD = $(CHECKS_BUILD)/doc_figures

# the bench's build flags from scripts/handshake.mk
DOC_FIGURES_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
DOC_FIGURES_MODELS = sim/models/clock_gate_cell.sv sim/models/fakeram_256x128.sv
DOC_FIGURES_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	design.json)
DOC_FIGURES_LANES = 1 2

.PHONY: doc-figures

$(DOC_FIGURES_BUILD)/lanes%/probe: tests/probes/doc_figures_tb.sv $(DOC_FIGURES_MODELS) $(DOC_FIGURES_RTL) design.json
	mkdir -p $(dir $@)
	$(DOC_FIGURES_VERILATOR) --top-module doc_figures_tb -GLANES=$* -Mdir $(dir $@)obj -o ../probe \
		tests/probes/doc_figures_tb.sv $(DOC_FIGURES_MODELS) $(DOC_FIGURES_RTL) > $(dir $@)build.log 2>&1 \
		|| { tail -20 $(dir $@)build.log; exit 1; }

# Every figure line is printed. A run fails when it cannot measure a figure, and the target fails with it.
doc-figures: $(foreach lanes,$(DOC_FIGURES_LANES),$(DOC_FIGURES_BUILD)/lanes$(lanes)/probe)
	status=0; \
	for lanes in $(DOC_FIGURES_LANES); do \
		log=$(DOC_FIGURES_BUILD)/lanes$$lanes/run.log; \
		$(DOC_FIGURES_BUILD)/lanes$$lanes/probe > $$log 2>&1; code=$$?; \
		grep "^FIGURE\|^UNMEASURED" $$log; \
		if [ $$code -ne 0 ] || ! grep -q "^FIGURES COMPLETE lanes=$$lanes" $$log; then \
			echo "figures incomplete with LANES = $$lanes (exit $$code, log $$log)"; grep -m 4 "%Error\|%Fatal" $$log; \
			status=1; \
		fi; \
	done; \
	exit $$status
