# Repeat tests: each stage after placement run twice from one input, side by side at the flow's thread count, and
# compared step by step (scripts/repeat_stage.sh, scripts/compare_checkpoints.py). The stage's input comes from the
# build; the runs go to build/repeat/STAGE.
REPEAT_BUILD = build/repeat

.PHONY: repeat-place repeat-cts repeat-restitch repeat-cts-repair repeat-groute repeat-route repeat-eco repeat-final repeat-compare-negative

repeat-place: $(FLOW_BUILD)/9_stitched.odb
	THREADS=$(FLOW_THREADS) OPENROAD_LAUNCH="$(OPENROAD_LAUNCH)" MIRROR_FROM=10_legal.odb bash scripts/repeat_stage.sh \
		flow/detail_place.tcl 10_placed.odb $(REPEAT_BUILD)/place $<

repeat-cts: $(FLOW_BUILD)/10_placed.odb
	THREADS=$(BACKEND_THREADS) OPENROAD_LAUNCH="$(OPENROAD_LAUNCH)" bash scripts/repeat_stage.sh \
		flow/cts.tcl 11_tree.odb $(REPEAT_BUILD)/cts $<

repeat-restitch: $(FLOW_BUILD)/11_tree.odb
	THREADS=$(BACKEND_THREADS) OPENROAD_LAUNCH="$(OPENROAD_LAUNCH)" bash scripts/repeat_stage.sh \
		flow/scan_restitch.tcl 11_restitched.odb $(REPEAT_BUILD)/restitch $<

repeat-cts-repair: $(FLOW_BUILD)/11_restitched.odb
	THREADS=$(BACKEND_THREADS) OPENROAD_LAUNCH="$(OPENROAD_LAUNCH)" MIRROR_FROM=11_legal.odb bash scripts/repeat_stage.sh \
		flow/cts_repair.tcl 11_cts.odb $(REPEAT_BUILD)/cts_repair $<

repeat-groute: $(FLOW_BUILD)/11_cts.odb
	THREADS=$(BACKEND_THREADS) OPENROAD_LAUNCH="$(OPENROAD_LAUNCH)" bash scripts/repeat_stage.sh flow/global_route.tcl 12_groute.odb \
		$(REPEAT_BUILD)/groute $<

repeat-route: $(FLOW_BUILD)/12_groute.odb
	THREADS=$(BACKEND_THREADS) OPENROAD_LAUNCH="$(OPENROAD_LAUNCH)" bash scripts/repeat_stage.sh flow/detail_route.tcl 13_route.odb \
		$(REPEAT_BUILD)/route $<

repeat-eco: $(FLOW_BUILD)/13_route.odb
	THREADS=$(BACKEND_THREADS) OPENROAD_LAUNCH="$(OPENROAD_LAUNCH)" bash scripts/repeat_stage.sh flow/eco.tcl 14_eco.odb $(REPEAT_BUILD)/eco \
		$< $(FLOW_BUILD)/13_route.spef

repeat-final: $(FLOW_BUILD)/14_eco.odb
	THREADS=$(BACKEND_THREADS) OPENROAD_LAUNCH="$(OPENROAD_LAUNCH)" bash scripts/repeat_stage.sh flow/finish.tcl 15_final.odb $(REPEAT_BUILD)/final $<

# the comparison must fail on two runs whose only difference is one cell moved by one site, and on a cut-off DEF
repeat-compare-negative:
	python3 scripts/compare_checkpoints.py tests/cases/repeat/run1 tests/cases/repeat/run1
	if python3 scripts/compare_checkpoints.py tests/cases/repeat/run1 tests/cases/repeat/moved \
		> $(REPEAT_BUILD)-moved.log 2>&1; then echo "the comparison passed a moved cell"; exit 1; fi
	grep -A 3 "^  COMPONENTS: 0 only in run 1, 0 only in run 2, 1 differ" $(REPEAT_BUILD)-moved.log
	mkdir -p $(REPEAT_BUILD)/cut
	head -12 tests/cases/repeat/run1/01_step.def > $(REPEAT_BUILD)/cut/01_step.def
	cp tests/cases/repeat/run1/01_step.guide tests/cases/repeat/run1/01_step.timing $(REPEAT_BUILD)/cut/
	if python3 scripts/compare_checkpoints.py tests/cases/repeat/run1 $(REPEAT_BUILD)/cut \
		> $(REPEAT_BUILD)-cut.log 2>&1; then echo "the comparison passed a cut-off DEF"; exit 1; fi
	grep "^FAIL 01_step.def" $(REPEAT_BUILD)-cut.log
