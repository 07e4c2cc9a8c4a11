BACKEND_THREADS ?= 8
BACKEND_OPENROAD = $(OPENROAD_LAUNCH) -exit -no_init -no_splash -threads $(BACKEND_THREADS)
FINAL_DIR = $(FLOW_BUILD)/final
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BACKEND_TCL = flow/corners.tcl flow/stage_report.tcl flow/clock_balance.tcl flow/clock_trim.tcl $(FLOW_SDC)

# one openroad stage after placement: script, log name, extra environment
define backend_stage
mkdir -p $(FLOW_LOG)
$(STAGE_TIME) '$(2) %e s %M kB' env FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) $(3) \
	$(BACKEND_OPENROAD) $(1) > $(FLOW_LOG)/$(2).log 2>&1 || { tail -40 $(FLOW_LOG)/$(2).log; exit 1; }
endef

.PHONY: cts route eco final views layout

# clock tree
$(FLOW_BUILD)/11_tree.odb: $(FLOW_BUILD)/10_placed.odb flow/cts.tcl $(BACKEND_TCL)
	$(call backend_stage,flow/cts.tcl,11_tree)

# scan chains stitched again on the built tree (flow/scan_restitch.tcl); the chains' record is written with them
$(FLOW_BUILD)/11_restitched.odb: $(FLOW_BUILD)/11_tree.odb flow/scan_restitch.tcl flow/scan_common.tcl flow/spare_plan.tcl \
		$(BACKEND_TCL)
	$(call backend_stage,flow/scan_restitch.tcl,11_restitch)

$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/11_restitched.odb

# repair and legalisation on the tree
$(FLOW_BUILD)/11_cts.odb: $(FLOW_BUILD)/11_restitched.odb flow/cts_repair.tcl flow/mirror.tcl $(BACKEND_TCL)
	$(call backend_stage,flow/cts_repair.tcl,11_cts)
	$(call mirror_stage,$(FLOW_BUILD)/11_legal.odb,$@,11_mirror)

cts: $(FLOW_BUILD)/11_cts.odb

# routing
$(FLOW_BUILD)/12_groute.odb: $(FLOW_BUILD)/11_cts.odb flow/global_route.tcl $(BACKEND_TCL)
	$(call backend_stage,flow/global_route.tcl,12_groute)

$(FLOW_BUILD)/13_route.odb: $(FLOW_BUILD)/12_groute.odb flow/detail_route.tcl $(BACKEND_TCL)
	$(call backend_stage,flow/detail_route.tcl,13_route)

route: $(FLOW_BUILD)/13_route.odb

# timing and slew repair on the extracted parasitics of the routed tile
$(FLOW_BUILD)/14_eco.odb: $(FLOW_BUILD)/13_route.odb flow/eco.tcl $(BACKEND_TCL)
	$(call backend_stage,flow/eco.tcl,14_eco)

eco: $(FLOW_BUILD)/14_eco.odb

# setup slack and net parasitics of the routed tile against its global-route estimate
.PHONY: route-correlation
route-correlation: $(FLOW_BUILD)/13_route.odb
	env FLOW_SDC=$(FLOW_SDC) CORRELATION_ODB=$(FLOW_BUILD)/13_route.odb CORRELATION_SPEF=$(FLOW_BUILD)/13_route.spef \
		CORRELATION_OUT=$(FLOW_BUILD)/reports/13_route_correlation.txt $(OPENROAD) scripts/route_correlation.tcl

# fill, final database, DEF, netlist and parasitics
$(FINAL_DIR)/attn_tile.def: $(FLOW_BUILD)/14_eco.odb flow/finish.tcl $(BACKEND_TCL)
	$(call backend_stage,flow/finish.tcl,15_final)

# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written beside the DEF. A lost LEF
# only warns, and leaves the GDS without vias or cells, so those warnings fail the step.
$(FINAL_DIR)/attn_tile.gds: $(FINAL_DIR)/attn_tile.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FINAL_DIR)/klayout.lyt --reference-dir $(FINAL_DIR) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef
	$(STAGE_TIME) '15_gds %e s %M kB' env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=attn_tile \
		-rd in_def=$(FINAL_DIR)/attn_tile.def \
		-rd in_files="$(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOG)/15_gds.log 2>&1 || { tail -40 $(FLOW_LOG)/15_gds.log; exit 1; }
	! grep -E "Cannot determine routing layers|Macro not found in LEF" $(FLOW_LOG)/15_gds.log

final: $(FINAL_DIR)/attn_tile.gds

layout: final views

# cell counts per unit and added cells by kind, for each stage database that exists
CELL_REPORT_STAGES = 9_spares 10_placed 11_tree 11_restitched 11_cts 12_groute 13_route 14_eco 15_final
.PHONY: cell-report
cell-report:
	mkdir -p $(FLOW_BUILD)/reports
	for stage in $(CELL_REPORT_STAGES); do \
		if [ -f $(FLOW_BUILD)/$$stage.odb ]; then \
			env CELLS_ODB=$(FLOW_BUILD)/$$stage.odb openroad -exit -no_init -no_splash -threads 1 flow/cell_report.tcl \
				> $(FLOW_BUILD)/reports/$${stage}_cells.txt 2>&1 || exit 1; \
			grep "placed cells\|^added\|SRAM inputs\|ending on\|^hold cell\|west strip" $(FLOW_BUILD)/reports/$${stage}_cells.txt | sed "s/^/$$stage: /"; \
		fi; \
	done

# routed track use per tile of the final DEF, the whole die and the strip west of the SRAMs
.PHONY: congestion-map
congestion-map: $(FINAL_DIR)/attn_tile.def flow/congestion_map.py
	$(PYTHON_EXE) flow/congestion_map.py $(FINAL_DIR)/attn_tile.def $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
		$(FLOW_BUILD)/congestion | tee $(FLOW_BUILD)/congestion.txt

# picture of the routed layout from the GDS, with the spare clusters marked
.PHONY: layout-picture
layout-picture: $(FINAL_DIR)/attn_tile.gds flow/layout_picture.py $(FLOW_BUILD)/spare_clusters.txt
	$(PYTHON_EXE) flow/layout_picture.py $(FINAL_DIR)/attn_tile.gds $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
		$(PLATFORM_DIR)/KLayout/asap7.lyp $(FLOW_BUILD)/layout.png $(FLOW_BUILD)/spare_clusters.txt

# picture of the clk tree on the floorplan: nets by depth below the pin, sinks by leaf
.PHONY: clock-picture
clock-picture: $(FINAL_DIR)/attn_tile.def flow/clock_picture.tcl flow/clock_picture.py
	env PICTURE_ODB=$(FINAL_DIR)/attn_tile.odb PICTURE_LINES=$(FLOW_BUILD)/clock_lines.txt $(OPENROAD) \
		flow/clock_picture.tcl > $(FLOW_LOG)/clock_picture.log 2>&1 || { tail -20 $(FLOW_LOG)/clock_picture.log; exit 1; }
	$(PYTHON_EXE) flow/clock_picture.py $(FLOW_BUILD)/clock_lines.txt $(FLOW_BUILD)/clock_tree.png
