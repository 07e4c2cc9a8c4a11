HANDSHAKE_BUILD = $(CHECKS_BUILD)/handshake

# The bench's sequences compile into one large C++ file that takes over ten minutes at the default optimisation
# and about one at -O0, and the runs here last seconds either way.
HANDSHAKE_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
HANDSHAKE_BENCH = tb/attn_tile_tb.sv tb/handshake_check.sv sim/models/clock_gate_cell.sv sim/models/fakeram_256x128.sv
HANDSHAKE_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	design.json)
HANDSHAKE_RANDOM_RTL = $(patsubst rtl/sync_bit.sv,sim/models/sync_bit_random.sv,$(HANDSHAKE_RTL))
HANDSHAKE_RUNS = bash scripts/bench_runs.sh

.PHONY: sync-random sync-random-negative size-hold size-hold-negative bench-cases-negative

# bench with the size hold check, from the design files given
define handshake_bench
mkdir -p $(dir $(1))
$(HANDSHAKE_VERILATOR) -Mdir $(dir $(1))obj -o ../$(notdir $(1)) $(HANDSHAKE_BENCH) $(2) > $(dir $(1))build.log 2>&1 \
	|| { tail -20 $(dir $(1))build.log; exit 1; }
endef

# ring node with a patch from tests/cases. GNU patch 2.8 will not write its output through a path that holds a
# symbolic link, and build/ may be one, so the patched file comes on standard output and the shell writes it.
define patched_ring_node
mkdir -p $(dir $(1))
patch --quiet --fuzz=0 --output=- rtl/ring_node.sv $(2) > $(1).tmp
mv $(1).tmp $(1)
endef

# synchronisers of random latency, STATUS read every ring cycle over back-to-back heads
$(HANDSHAKE_BUILD)/random/bench: $(HANDSHAKE_BENCH) $(HANDSHAKE_RANDOM_RTL) design.json
	$(call handshake_bench,$@,$(HANDSHAKE_RANDOM_RTL))

sync-random: $(HANDSHAKE_BUILD)/random/bench
	printf '+test=status_race +seed=%d +status_gap_required\n' 1 2 3 4 | $(HANDSHAKE_RUNS) $< $(HANDSHAKE_BUILD)/random

# the run must fail when pending stops counting as busy as soon as the acknowledge is seen
$(HANDSHAKE_BUILD)/race/ring_node.sv: tests/cases/ring_pending_on_ack.patch rtl/ring_node.sv
	$(call patched_ring_node,$@,$<)

$(HANDSHAKE_BUILD)/race/bench: $(HANDSHAKE_BENCH) $(HANDSHAKE_RANDOM_RTL) $(HANDSHAKE_BUILD)/race/ring_node.sv \
		design.json
	$(call handshake_bench,$@,$(patsubst rtl/ring_node.sv,$(HANDSHAKE_BUILD)/race/ring_node.sv,$(HANDSHAKE_RANDOM_RTL)))

sync-random-negative: $(HANDSHAKE_BUILD)/race/bench
	$< +test=status_race +seed=1 +handshake_trace > $(HANDSHAKE_BUILD)/race/run.log 2>&1 || true
	if grep -q "^BENCH PASS" $(HANDSHAKE_BUILD)/race/run.log; then \
		echo "the status race passed a ring node whose pending ends at the acknowledge"; exit 1; fi
	grep -m 1 -B 4 "STATUS .* ring cycles after the START" $(HANDSHAKE_BUILD)/race/run.log
	grep "^BENCH FAIL" $(HANDSHAKE_BUILD)/race/run.log

# every run of the bench with the size hold check, and the status race
$(HANDSHAKE_BUILD)/standard/bench: $(HANDSHAKE_BENCH) $(HANDSHAKE_RTL) design.json
	$(call handshake_bench,$@,$(HANDSHAKE_RTL))

size-hold: $(HANDSHAKE_BUILD)/standard/bench
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json \
		> $(HANDSHAKE_BUILD)/standard/runs.txt
	echo "+test=status_race +seed=1" >> $(HANDSHAKE_BUILD)/standard/runs.txt
	$(HANDSHAKE_RUNS) $< $(HANDSHAKE_BUILD)/standard < $(HANDSHAKE_BUILD)/standard/runs.txt

# the check must fail when the ring node takes size writes while busy
$(HANDSHAKE_BUILD)/unheld/ring_node.sv: tests/cases/ring_sizes_unheld.patch rtl/ring_node.sv
	$(call patched_ring_node,$@,$<)

$(HANDSHAKE_BUILD)/unheld/bench: $(HANDSHAKE_BENCH) $(HANDSHAKE_RTL) $(HANDSHAKE_BUILD)/unheld/ring_node.sv \
		design.json
	$(call handshake_bench,$@,$(patsubst rtl/ring_node.sv,$(HANDSHAKE_BUILD)/unheld/ring_node.sv,$(HANDSHAKE_RTL)))

size-hold-negative: $(HANDSHAKE_BUILD)/unheld/bench
	$< +test=status_race +seed=1 > $(HANDSHAKE_BUILD)/unheld/run.log 2>&1 || true
	if grep -q "^BENCH PASS" $(HANDSHAKE_BUILD)/unheld/run.log; then \
		echo "the status race passed a ring node that takes size writes while busy"; exit 1; fi
	grep "size hold:" $(HANDSHAKE_BUILD)/unheld/run.log
	grep "^BENCH FAIL" $(HANDSHAKE_BUILD)/unheld/run.log

# Each check of the cases where requests meet must fail when its expected outcome is turned around (+break), and the
# status race must fail to find a read of busy 0 and done 0 with the standard synchroniser.
BENCH_BREAKS = \
	"standard|+test=back_to_back +break=load_start|single row 0 beat 0: got" \
	"standard|+test=status +break=load_error_start|load error fell" \
	"standard|+test=core_reset +break=reset_beat|single row 0 beat 0: got" \
	"standard|+test=status +break=size_before_start|short row 0 beat 0: got" \
	"standard|+test=core_reset +break=size_in_reset|HEAD_SIZE read 0007, expected 10" \
	"standard|+test=ring_reset +break=ring_reset_start|output beat offered with none expected" \
	"standard|+test=ring_reset +break=both_resets|HEAD_SIZE read 0040, expected 10" \
	"standard|+test=status_race +seed=1 +status_gap_required|no STATUS read fell between busy and done" \
	"random|+test=status_race +seed=1 +break=status_gap|STATUS read busy 0 and done 0 in 1 reads in a row"

bench-cases-negative: $(HANDSHAKE_BUILD)/standard/bench $(HANDSHAKE_BUILD)/random/bench
	mkdir -p $(HANDSHAKE_BUILD)/breaks
	status=0; \
	for entry in $(BENCH_BREAKS); do \
		bench=$${entry%%|*}; rest=$${entry#*|}; run=$${rest%%|*}; pattern=$${rest#*|}; \
		log=$(HANDSHAKE_BUILD)/breaks/$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; \
		$(HANDSHAKE_BUILD)/$$bench/bench $$run > $$log 2>&1; \
		if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
			echo "PASSED $$run on the $$bench bench (log $$log)"; status=1; \
		elif ! grep -m 1 "^ERROR.*$$pattern" $$log; then \
			echo "FAILED $$run without the expected error: $$pattern (log $$log)"; status=1; \
		fi; \
	done; \
	exit $$status
