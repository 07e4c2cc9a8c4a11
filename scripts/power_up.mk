POWER_UP_BUILD = $(CHECKS_BUILD)/power_up

# Registers and the bench's uninitialised variables start from ones or from random values (--x-initial unique).
# The RTL's assertions are compiled in: they are judged once the core domain's reset has acted (attn_checks_pkg),
# so a power-up state before it is not judged, and any assertion that fails after it fails the run. The ports are
# judged by the bench.
POWER_UP_VERILATOR = $(HANDSHAKE_VERILATOR) --x-initial unique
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

# A reset that sets out_valid or ld_ready must fail first at cycle 3, the first edge that the bench judges after
# power-up (the fourth that samples rst_n low, the first after the reset has acted), from every start.
power-up-negative: $(POWER_UP_BUILD)/out_valid/bench $(POWER_UP_BUILD)/ld_ready/bench
	status=0; \
	for port in out_valid ld_ready; do \
		for start in $(POWER_UP_STARTS); do \
			name=$${start%%|*}; args=$${start#*|}; log=$(POWER_UP_BUILD)/$$port/$$name.log; \
			$(POWER_UP_BUILD)/$$port/bench +test=short $$args > $$log 2>&1; \
			if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
				echo "PASSED: the bench took a tile whose reset sets $$port, from $$name (log $$log)"; status=1; \
			elif ! grep -m 1 "^ERROR" $$log | grep "^ERROR.*, cycle 3, test .*: $$port high while the core is in reset"; then \
				echo "FAILED without the error at cycle 3 first for $$port, from $$name (log $$log)"; \
				grep -m 2 "^ERROR" $$log; status=1; \
			fi; \
		done; \
	done; \
	exit $$status

# The assertions judge from the reset on. Two bad inputs:
# - sram_word_unheld.patch passes the macro's word through without its hold register: the read-word assertion of
#   sram_wrap must fail after the reset has acted, from every start;
# - checks_judged_from_power_up.patch starts the package's flag at 1, so the assertions judge the power-up state:
#   from the random start of seed 1 an assertion must fail at time 0, before any reset has acted. This is what the
#   flag keeps out of make power-up.
$(POWER_UP_BUILD)/word_unheld/sram_wrap.sv: tests/cases/sram_word_unheld.patch rtl/sram_wrap.sv
	$(call power_up_patched,$@,rtl/sram_wrap.sv,$<)

$(POWER_UP_BUILD)/word_unheld/bench: $(POWER_UP_BENCH) $(HANDSHAKE_RTL) $(POWER_UP_BUILD)/word_unheld/sram_wrap.sv
	$(call power_up_bench,$@,$(patsubst rtl/sram_wrap.sv,$(POWER_UP_BUILD)/word_unheld/sram_wrap.sv,$(HANDSHAKE_RTL)))

$(POWER_UP_BUILD)/from_power_up/attn_checks_pkg.sv: tests/cases/checks_judged_from_power_up.patch \
		rtl/attn_checks_pkg.sv
	$(call power_up_patched,$@,rtl/attn_checks_pkg.sv,$<)

$(POWER_UP_BUILD)/from_power_up/bench: $(POWER_UP_BENCH) $(HANDSHAKE_RTL) \
		$(POWER_UP_BUILD)/from_power_up/attn_checks_pkg.sv
	$(call power_up_bench,$@,$(patsubst rtl/attn_checks_pkg.sv,$(POWER_UP_BUILD)/from_power_up/attn_checks_pkg.sv,\
		$(HANDSHAKE_RTL)))

# a run of a bad input must end without BENCH PASS and print the line that names its failure:
# log file, pattern of that line, what passed, what is missing (no commas in the arguments)
define power_up_expect_failure
if grep -q "^BENCH PASS" $(1); then \
	echo "PASSED: $(strip $(3)) (log $(1))"; status=1; \
elif ! grep -m 1 "$(2)" $(1); then \
	echo "FAILED without $(strip $(4)) (log $(1))"; grep -m 2 "Error" $(1); status=1; \
fi
endef

.PHONY: power-up-assert-negative
power-up-assert-negative: $(POWER_UP_BUILD)/word_unheld/bench $(POWER_UP_BUILD)/from_power_up/bench
	status=0; \
	line=$$(grep -n "assert (.*rd_data == word_read);" $(POWER_UP_BUILD)/word_unheld/sram_wrap.sv | cut -d: -f1); \
	if [ -z "$$line" ]; then echo "no read-word assertion in the patched sram_wrap.sv"; exit 1; fi; \
	for start in $(POWER_UP_STARTS); do \
		name=$${start%%|*}; args=$${start#*|}; log=$(POWER_UP_BUILD)/word_unheld/$$name.log; \
		$(POWER_UP_BUILD)/word_unheld/bench +test=short $$args > $$log 2>&1; \
		$(call power_up_expect_failure,$$log,^\[[1-9][0-9]*\] %Error: sram_wrap.sv:$$line: Assertion failed,\
			the bench took a read word without its hold register from $$name,\
			the read-word assertion after time 0 from $$name); \
	done; \
	log=$(POWER_UP_BUILD)/from_power_up/seed1.log; \
	$(POWER_UP_BUILD)/from_power_up/bench +test=short +verilator+rand+reset+2 +verilator+seed+1 > $$log 2>&1; \
	$(call power_up_expect_failure,$$log,^\[0\] %Error: .*Assertion failed,\
		assertions judged from power-up passed from seed 1,an assertion at time 0 when judged from power-up); \
	exit $$status
