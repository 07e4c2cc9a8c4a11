FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_SDC ?= constraints/func.sdc
FLOW_RTL ?= design.json $(wildcard rtl/*.sv)

ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/attn_tile/base
SYNTH_ODB = $(ORFS_RESULTS)/1_synth.odb
SYNTH_NETLIST = $(FLOW_BUILD)/synth/attn_tile.v
FLOW_LOG = $(FLOW_BUILD)/logs

# DFFHQx4 has no scan twin, and the platform overwrites a list set in the configuration
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
# optimize_mirroring orders its work by the addresses of the database's nets (flow/mirror.tcl), and the kernel
# places each process at random addresses. Every openroad stage therefore runs with address randomization off, and
# the mirroring runs in a process of its own that only reads the database, so that a stage repeats exactly from its
# input (runs/release_1_1.rst). setarch refuses where the system does not allow it, and the stage then fails.
OPENROAD_LAUNCH = setarch $(shell uname -m) -R openroad
OPENROAD = $(OPENROAD_LAUNCH) -exit -no_init -no_splash -threads $(FLOW_THREADS)
STAGE_TIME = /usr/bin/time -a -o $(FLOW_LOG)/stage_times.txt -f

# mirroring of a legal placement in a process of its own (flow/mirror.tcl): database in, database out, log name
define mirror_stage
$(STAGE_TIME) '$(3) %e s %M kB' env MIRROR_IN=$(1) MIRROR_OUT=$(2) $(OPENROAD) flow/mirror.tcl \
	> $(FLOW_LOG)/$(3).log 2>&1 || { tail -40 $(FLOW_LOG)/$(3).log; exit 1; }
endef

# one openroad stage: script, database name
define openroad_stage
$(STAGE_TIME) '$(2) %e s %M kB' env FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) SYNTH_ODB=$(SYNTH_ODB) \
	$(OPENROAD) $(1) > $(FLOW_LOG)/$(2).log 2>&1 || { tail -40 $(FLOW_LOG)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan global-place place check-floorplan check-floorplan-negative flow-ci placement-picture

# synthesis
synth: $(SYNTH_NETLIST)
	env SYNTH_ODB=$(SYNTH_ODB) $(OPENROAD) flow/unit_cells.tcl | tee $(FLOW_BUILD)/unit_cells.txt

$(SYNTH_ODB): $(FLOW_RTL) flow/config.mk constraints/func.sdc
	mkdir -p $(FLOW_LOG)
	$(STAGE_TIME) '1_synth %e s %M kB' $(ORFS_MAKE) synth > $(FLOW_LOG)/1_synth.log 2>&1 \
		|| { tail -40 $(FLOW_LOG)/1_synth.log; exit 1; }

# copied with a new time: a copy that kept the netlist's time, which is older than the database's, stayed out of date
# and sent every later stage round again at the next make
$(SYNTH_NETLIST): $(SYNTH_ODB)
	mkdir -p $(dir $@)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan
$(FLOW_BUILD)/2_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_macros.odb: $(FLOW_BUILD)/2_floorplan.odb flow/macros.tcl
	$(call openroad_stage,flow/macros.tcl,3_macros)

$(FLOW_BUILD)/4_pins.odb: $(FLOW_BUILD)/3_macros.odb flow/pins.tcl
	$(call openroad_stage,flow/pins.tcl,4_pins)

$(FLOW_BUILD)/5_grid.odb: $(FLOW_BUILD)/4_pins.odb flow/grid.tcl
	$(call openroad_stage,flow/grid.tcl,5_grid)

$(FLOW_BUILD)/6_taps.odb: $(FLOW_BUILD)/5_grid.odb flow/taps.tcl
	$(call openroad_stage,flow/taps.tcl,6_taps)

floorplan: $(FLOW_BUILD)/6_taps.odb

# placement
$(FLOW_BUILD)/7_scan.odb: $(FLOW_BUILD)/6_taps.odb flow/scan_replace.tcl
	$(call openroad_stage,flow/scan_replace.tcl,7_scan)

$(FLOW_BUILD)/8_global.odb: $(FLOW_BUILD)/7_scan.odb flow/global_place.tcl flow/libraries.tcl $(FLOW_SDC)
	$(call openroad_stage,flow/global_place.tcl,8_global)

$(FLOW_BUILD)/9_stitched.odb: $(FLOW_BUILD)/8_global.odb flow/scan_stitch.tcl flow/scan_common.tcl flow/spare_plan.tcl \
		flow/libraries.tcl $(FLOW_SDC)
	$(call openroad_stage,flow/scan_stitch.tcl,9_stitched)

# spare cells in clusters over the standard-cell regions, tied and kept out of repair
$(FLOW_BUILD)/9_spares.odb: $(FLOW_BUILD)/9_stitched.odb flow/spares.tcl flow/spare_plan.tcl
	$(call openroad_stage,flow/spares.tcl,9_spares)

$(FLOW_BUILD)/spare_clusters.txt: $(FLOW_BUILD)/9_spares.odb

$(FLOW_BUILD)/10_placed.odb: $(FLOW_BUILD)/9_spares.odb flow/detail_place.tcl flow/scan_enable_tree.tcl \
		flow/libraries.tcl flow/mirror.tcl $(FLOW_SDC)
	$(call openroad_stage,flow/detail_place.tcl,10_placed)
	$(call mirror_stage,$(FLOW_BUILD)/10_legal.odb,$@,10_mirror)

global-place: $(FLOW_BUILD)/9_stitched.odb

place: $(FLOW_BUILD)/10_placed.odb

placement-picture: $(FLOW_BUILD)/10_placed.odb
	env PICTURE_ODB=$< PICTURE_BOXES=$(FLOW_BUILD)/placement_boxes.txt $(OPENROAD) flow/picture.tcl > $(FLOW_LOG)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/placement_boxes.txt $(FLOW_BUILD)/placement.png

# checks
check-floorplan: $(FLOW_BUILD)/10_placed.odb
	env PLACED_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Keep-outs are judged on the legal placement, so CI goes on through detailed placement. A name in the SDC that
# matches nothing is only a warning to the timer, so the stage logs are searched for it.
flow-ci: check-floorplan check-floorplan-negative
	! grep -H 'WARNING STA-[0-9]*\] .*not found' $(FLOW_LOG)/9_stitched.log $(FLOW_LOG)/10_placed.log

# the floorplan check must fail on a database with one SRAM turned
check-floorplan-negative: $(FLOW_BUILD)/10_placed.odb
	mkdir -p $(FLOW_BUILD)/tests
	env PLACED_ODB=$< BAD_ODB=$(FLOW_BUILD)/tests/rotated_macro.odb $(OPENROAD) tests/cases/rotated_macro.tcl \
		> $(FLOW_BUILD)/tests/rotated_macro.log 2>&1
	if env PLACED_ODB=$(FLOW_BUILD)/tests/rotated_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/tests/check_rotated.log 2>&1; then \
		echo "the floorplan check passed a turned SRAM"; exit 1; fi
	grep "^FAIL u_sram_k0/u_macro orientation R0" $(FLOW_BUILD)/tests/check_rotated.log
