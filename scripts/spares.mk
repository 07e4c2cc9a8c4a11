SPARES_BUILD = $(CHECKS_BUILD)/spares
SPARES_RECORD ?= $(FLOW_BUILD)/spare_clusters.txt
check_spares = env SPARES_ODB=$(1) SPARES_RECORD=$(SPARES_RECORD) $(CHECKS_OPENROAD) scripts/check_spares.tcl > $(2) 2>&1

.PHONY: check-spares check-spares-negative

# spare cells against the plan in flow/spare_plan.tcl
check-spares: $(CHECKS_ODB) $(SPARES_RECORD)
	mkdir -p $(SPARES_BUILD)
	$(call check_spares,$(CHECKS_ODB),$(SPARES_BUILD)/check.log); status=$$?; \
	grep "^database\|^PASS\|^FAIL\|^SPARES" $(SPARES_BUILD)/check.log; \
	[ $$status -eq 0 ] && tail -1 $(SPARES_BUILD)/check.log | grep -q "^SPARES PASS"

# the check must fail on a database with one spare input open and the ring_1 cluster removed
check-spares-negative: $(CHECKS_ODB) $(SPARES_RECORD)
	mkdir -p $(SPARES_BUILD)/negative
	env GOOD_ODB=$(CHECKS_ODB) BAD_ODB=$(SPARES_BUILD)/negative/broken.odb $(CHECKS_OPENROAD) \
		tests/checks/broken_spares.tcl > $(SPARES_BUILD)/negative/broken.log 2>&1 \
		|| { tail -20 $(SPARES_BUILD)/negative/broken.log; exit 1; }
	if $(call check_spares,$(SPARES_BUILD)/negative/broken.odb,$(SPARES_BUILD)/negative/check.log); then \
		echo "the spare check passed a database with an open spare input and a cluster removed"; exit 1; fi
	grep '^FAIL recorded spare cells present with their recorded master: .* missing: spare_ring_1_' \
		$(SPARES_BUILD)/negative/check.log
	grep '^FAIL spare inputs .*: spare_channel_1_NAND2x1_0/A open$$' $(SPARES_BUILD)/negative/check.log
	tail -1 $(SPARES_BUILD)/negative/check.log | grep -q "^SPARES FAIL"
