CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 3
FLOW_BUILD ?= build/flow
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/attn_tile.v
PYTHON ?= python3

CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)
CHECKS_IVERILOG = iverilog -g2012

# the final database once the back end has written it, else the placed one
CHECKS_ODB ?= $(firstword $(wildcard $(FLOW_BUILD)/15_final.odb) $(FLOW_BUILD)/10_placed.odb)

.PHONY: check-targets check-targets-negative scan-shift scan-shift-negative scan-record-negative four-state four-state-negative

# targets that sign-off does not measure
TARGETS_BUILD = $(CHECKS_BUILD)/targets
check_targets = env TARGETS_ODB=$(1) TARGETS_SYNTH=$(SYNTH_NETLIST) TARGETS_BUILD=$(TARGETS_BUILD) \
	TARGETS_CORNER=$(2) $(CHECKS_OPENROAD) scripts/check_targets.tcl > $(3) 2>&1

check-targets: $(CHECKS_ODB) $(SYNTH_NETLIST)
	mkdir -p $(TARGETS_BUILD)
	$(call check_targets,$(CHECKS_ODB),slow,$(TARGETS_BUILD)/slow.log); slow=$$?; \
	$(call check_targets,$(CHECKS_ODB),fast,$(TARGETS_BUILD)/fast.log); fast=$$?; \
	grep -h "^database\|^PASS\|^FAIL\|insertion delay\|passed, " $(TARGETS_BUILD)/slow.log $(TARGETS_BUILD)/fast.log; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ]

# the check must fail on a database with an M7 strap and wire on a band, every cell SLVT and a narrower core
check-targets-negative: $(CHECKS_ODB) $(SYNTH_NETLIST)
	mkdir -p $(TARGETS_BUILD)/negative
	env GOOD_ODB=$(CHECKS_ODB) BAD_ODB=$(TARGETS_BUILD)/negative/broken.odb $(CHECKS_OPENROAD) \
		tests/checks/broken_targets.tcl > $(TARGETS_BUILD)/negative/broken.log 2>&1 \
		|| { tail -20 $(TARGETS_BUILD)/negative/broken.log; exit 1; }
	if $(call check_targets,$(TARGETS_BUILD)/negative/broken.odb,slow,$(TARGETS_BUILD)/negative/check.log); then \
		echo "the target check passed a broken database"; exit 1; fi
	grep "^FAIL SLVT" $(TARGETS_BUILD)/negative/check.log
	grep "^FAIL starting utilization" $(TARGETS_BUILD)/negative/check.log
	grep "^FAIL core aspect ratio" $(TARGETS_BUILD)/negative/check.log
	grep "^FAIL no M7 shape on a reserved track" $(TARGETS_BUILD)/negative/check.log

# scan shift through every chain of the stitched netlist, against the record of the chains in that database: those
# stitched on the clock tree in a routed build, those stitched at placement before the tree
SCAN_BUILD = $(CHECKS_BUILD)/scan_shift
SCAN_RECORD ?= $(if $(filter %/15_final.odb,$(CHECKS_ODB)),$(FLOW_BUILD)/scan_chains.txt,$(FLOW_BUILD)/scan_chains_placed.txt)
SCAN_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))
SCAN_SOURCES = sim/scan_shift/scan_shift_tb.sv sim/models/fakeram_256x128.sv

$(SCAN_BUILD)/attn_tile.v: $(CHECKS_ODB) sim/scan_shift/write_netlist.tcl
	mkdir -p $(SCAN_BUILD)
	env SCAN_ODB=$(CHECKS_ODB) SCAN_BUILD=$(SCAN_BUILD) SCAN_RECORD=$(SCAN_RECORD) \
		$(CHECKS_OPENROAD) sim/scan_shift/write_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 \
		|| { tail -20 $(SCAN_BUILD)/netlist.log; rm -f $@; exit 1; }

$(SCAN_BUILD)/cells.v: $(SCAN_BUILD)/attn_tile.v sim/scan_shift/cell_models.py
	$(PYTHON) sim/scan_shift/cell_models.py $< $@ $(SCAN_LIBERTY) --given fakeram_256x128

$(SCAN_BUILD)/shift.vvp: $(SCAN_BUILD)/attn_tile.v $(SCAN_BUILD)/cells.v $(SCAN_SOURCES)
	$(CHECKS_IVERILOG) -o $@ -s scan_shift_tb $^ > $(SCAN_BUILD)/compile.log 2>&1 \
		|| { tail -20 $(SCAN_BUILD)/compile.log; exit 1; }

scan-shift: $(SCAN_BUILD)/shift.vvp
	cat $(SCAN_BUILD)/chains.txt
	vvp -n $< $$(cat $(SCAN_BUILD)/chains.args) > $(SCAN_BUILD)/shift.log 2>&1; \
	grep "^chain\|^FAIL\|^SCAN SHIFT" $(SCAN_BUILD)/shift.log; \
	tail -2 $(SCAN_BUILD)/shift.log | grep -q "^SCAN SHIFT PASS"

# the simulation must fail when one scan flop has its enable tied low
scan-shift-negative: $(SCAN_BUILD)/attn_tile.v $(SCAN_BUILD)/cells.v $(SCAN_SOURCES)
	mkdir -p $(SCAN_BUILD)/negative
	$(PYTHON) tests/checks/open_scan_enable.py $< $(SCAN_BUILD)/negative/attn_tile.v
	$(CHECKS_IVERILOG) -o $(SCAN_BUILD)/negative/shift.vvp -s scan_shift_tb $(SCAN_BUILD)/negative/attn_tile.v \
		$(SCAN_BUILD)/cells.v $(SCAN_SOURCES) > $(SCAN_BUILD)/negative/compile.log 2>&1 \
		|| { tail -20 $(SCAN_BUILD)/negative/compile.log; exit 1; }
	vvp -n $(SCAN_BUILD)/negative/shift.vvp $$(cat $(SCAN_BUILD)/chains.args) > $(SCAN_BUILD)/negative/shift.log 2>&1
	if grep -q "^SCAN SHIFT PASS" $(SCAN_BUILD)/negative/shift.log; then \
		echo "the scan shift passed a flop without scan enable"; exit 1; fi
	grep "wrong\|^SCAN SHIFT" $(SCAN_BUILD)/negative/shift.log
	grep -q "^SCAN SHIFT FAIL" $(SCAN_BUILD)/negative/shift.log

# the netlist writer must fail on a record of the chains with two flip-flops of one chain in each other's place
scan-record-negative: $(SCAN_BUILD)/attn_tile.v tests/checks/swap_scan_record.py
	mkdir -p $(SCAN_BUILD)/record_negative
	$(PYTHON) tests/checks/swap_scan_record.py $(SCAN_RECORD) $(SCAN_BUILD)/record_negative/scan_chains.txt
	if env SCAN_ODB=$(CHECKS_ODB) SCAN_BUILD=$(SCAN_BUILD)/record_negative \
		SCAN_RECORD=$(SCAN_BUILD)/record_negative/scan_chains.txt $(CHECKS_OPENROAD) sim/scan_shift/write_netlist.tcl \
		> $(SCAN_BUILD)/record_negative/netlist.log 2>&1; then \
		echo "the netlist writer passed a record with two flip-flops swapped"; exit 1; fi
	grep "^FAIL chain 3: the record and the netlist part at flop 99" $(SCAN_BUILD)/record_negative/netlist.log

# four-state simulation of the RTL
FOUR_BUILD = $(CHECKS_BUILD)/four_state
FOUR_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
FOUR_SOURCES = sim/four_state/four_state_tb.sv sim/models/clock_gate_cell.sv sim/models/fakeram_256x128.sv

$(FOUR_BUILD)/four_state.vvp: $(FOUR_SOURCES) $(FOUR_RTL) design.json
	mkdir -p $(FOUR_BUILD)
	$(CHECKS_IVERILOG) -o $@ -s four_state_tb $(FOUR_SOURCES) $(FOUR_RTL) > $(FOUR_BUILD)/compile.log 2>&1 \
		|| { tail -20 $(FOUR_BUILD)/compile.log; exit 1; }

four-state: $(FOUR_BUILD)/four_state.vvp
	vvp -n $< > $(FOUR_BUILD)/four_state.log 2>&1; \
	grep "^control\|^output\|^FOUR STATE\| ns: " $(FOUR_BUILD)/four_state.log; \
	tail -2 $(FOUR_BUILD)/four_state.log | grep -q "^FOUR STATE PASS"

# the simulation must fail when out_last has no reset
four-state-negative: $(FOUR_SOURCES) $(FOUR_RTL) design.json
	mkdir -p $(FOUR_BUILD)/negative
	$(PYTHON) tests/checks/unreset_out_last.py rtl/output_buffer.sv $(FOUR_BUILD)/negative/output_buffer.sv
	$(CHECKS_IVERILOG) -o $(FOUR_BUILD)/negative/four_state.vvp -s four_state_tb $(FOUR_SOURCES) \
		$(patsubst rtl/output_buffer.sv,$(FOUR_BUILD)/negative/output_buffer.sv,$(FOUR_RTL)) \
		> $(FOUR_BUILD)/negative/compile.log 2>&1 || { tail -20 $(FOUR_BUILD)/negative/compile.log; exit 1; }
	vvp -n $(FOUR_BUILD)/negative/four_state.vvp > $(FOUR_BUILD)/negative/four_state.log 2>&1
	if grep -q "^FOUR STATE PASS" $(FOUR_BUILD)/negative/four_state.log; then \
		echo "the four-state simulation passed an unknown out_last"; exit 1; fi
	grep "out_last x\|^control\|^FOUR STATE" $(FOUR_BUILD)/negative/four_state.log
	grep -q "out_last x" $(FOUR_BUILD)/negative/four_state.log
	grep -q "^FOUR STATE FAIL" $(FOUR_BUILD)/negative/four_state.log
