POWER_UP_BUILD = $(CHECKS_BUILD)/power_up

# Registers and the bench's uninitialised variables start from ones or from random values (--x-initial unique).
# The RTL's assertions are left out because they are not gated by the reset: from a random power-up state some of
# them fail at the first edge, before the reset has acted. The ports are judged by the bench alone.
POWER_UP_VERILATOR = $(subst --assert ,--no-assert ,$(HANDSHAKE_VERILATOR)) --x-initial unique
POWER_UP_BENCH = tb/attn_tile_tb.sv sim/models/clock_gate_cell.sv sim/models/fakeram_256x128.sv
POWER_UP_SEEDS = 1 2 3 4 5 6 7 8
POWER_UP_STARTS = "zeros|" "ones|+verilator+rand+reset+1" "seed1|+verilator+rand+reset+2 +verilator+seed+1"

.PHONY: power-up power-up-negative

define power_up_bench
mkdir -p $(dir $(1))
$(POWER_UP_VERILATOR) --top-module attn_tile_tb -Mdir $(dir $(1))obj -o ../$(notdir $(1)) $(POWER_UP_BENCH) $(2) \
	> $(dir $(1))build.log 2>&1 || { tail -20 $(dir $(1))build.log; exit 1; }
endef

# patched unit, through standard output since build/ may be a link
define power_up_patched
mkdir -p $(dir $(1))
patch --quiet --fuzz=0 --output=- $(2) $(3) > $(1).tmp
mv $(1).tmp $(1)
endef

$(POWER_UP_BUILD)/clean/bench: $(POWER_UP_BENCH) $(HANDSHAKE_RTL) design.json
	$(call power_up_bench,$@,$(HANDSHAKE_RTL))

$(POWER_UP_BUILD)/out_valid/output_buffer.sv: tests/cases/out_valid_set_in_reset.patch rtl/output_buffer.sv
	$(call power_up_patched,$@,rtl/output_buffer.sv,$<)

$(POWER_UP_BUILD)/out_valid/bench: $(POWER_UP_BENCH) $(HANDSHAKE_RTL) $(POWER_UP_BUILD)/out_valid/output_buffer.sv
	$(call power_up_bench,$@,$(patsubst rtl/output_buffer.sv,$(POWER_UP_BUILD)/out_valid/output_buffer.sv,$(HANDSHAKE_RTL)))

$(POWER_UP_BUILD)/ld_ready/load_unit.sv: tests/cases/ld_ready_set_in_reset.patch rtl/load_unit.sv
	$(call power_up_patched,$@,rtl/load_unit.sv,$<)

$(POWER_UP_BUILD)/ld_ready/bench: $(POWER_UP_BENCH) $(HANDSHAKE_RTL) $(POWER_UP_BUILD)/ld_ready/load_unit.sv
	$(call power_up_bench,$@,$(patsubst rtl/load_unit.sv,$(POWER_UP_BUILD)/ld_ready/load_unit.sv,$(HANDSHAKE_RTL)))

# test short from ones and from random seeds
power-up: $(POWER_UP_BUILD)/clean/bench
	{ echo "+test=short +verilator+rand+reset+1"; \
	  for seed in $(POWER_UP_SEEDS); do echo "+test=short +verilator+rand+reset+2 +verilator+seed+$$seed"; done; } \
		| $(HANDSHAKE_RUNS) $< $(POWER_UP_BUILD)/clean

# A reset that sets out_valid or ld_ready must fail at cycle 4, the first edge that the bench judges after power-up
# (the fifth that samples rst_n low), from every start.
power-up-negative: $(POWER_UP_BUILD)/out_valid/bench $(POWER_UP_BUILD)/ld_ready/bench
	status=0; \
	for port in out_valid ld_ready; do \
		for start in $(POWER_UP_STARTS); do \
			name=$${start%%|*}; args=$${start#*|}; log=$(POWER_UP_BUILD)/$$port/$$name.log; \
			$(POWER_UP_BUILD)/$$port/bench +test=short $$args > $$log 2>&1; \
			if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
				echo "PASSED: the bench took a tile whose reset sets $$port, from $$name (log $$log)"; status=1; \
			elif ! grep -m 1 "^ERROR.*, cycle 4, test .*: $$port high while the core is in reset" $$log; then \
				echo "FAILED without the error at cycle 4 for $$port, from $$name (log $$log)"; \
				grep -m 2 "^ERROR" $$log; status=1; \
			fi; \
		done; \
	done; \
	exit $$status
