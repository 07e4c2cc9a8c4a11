VIEWS_DIR ?= build/views
VIEWS_WORK = $(FLOW_BUILD)/views
VIEWS_OPENROAD = $(OPENROAD_LAUNCH) -exit -no_init -no_splash -threads $(FLOW_THREADS)
VIEWS_SDC = $(VIEWS_WORK)/func_views.sdc
VIEWS_MODEL = $(addprefix $(VIEWS_DIR)/model/,$(notdir $(wildcard model/*.py)) usage.rst)
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,attn_tile.gds attn_tile.lef attn_tile.v attn_tile_SS.lib attn_tile_FF.lib \
	attn_tile_SS.spef attn_tile_FF.spef func.sdc shift.sdc scan_chains.txt) $(VIEWS_MODEL)

.PHONY: views

# one session of flow/views.tcl: corner, log name
define views_session
mkdir -p $(VIEWS_DIR) $(FLOW_LOG)
$(STAGE_TIME) '$(2) %e s %M kB' env VIEWS_CORNER=$(1) VIEWS_FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_WORK=$(VIEWS_WORK) VIEWS_SDC=$(VIEWS_SDC) $(VIEWS_OPENROAD) flow/views.tcl > $(FLOW_LOG)/$(2).log 2>&1 \
	|| { tail -40 $(FLOW_LOG)/$(2).log; exit 1; }
endef

# constraints without a driver on the clock ports
$(VIEWS_SDC): $(FLOW_SDC)
	mkdir -p $(dir $@)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< > $@.part
	[ "$$(grep -c '^set_driving_cell' $@.part)" = 1 ] && grep -q '^set_driving_cell .* \[all_inputs -no_clocks\]$$' $@.part \
		|| { echo "$<: expected one set_driving_cell on [all_inputs]"; exit 1; }
	mv $@.part $@

# timing views, one corner a session; the slow corner's session also writes the abstract
$(VIEWS_DIR)/attn_tile_SS.lib $(VIEWS_DIR)/attn_tile_SS.spef $(VIEWS_DIR)/attn_tile.lef &: $(FINAL_DIR)/attn_tile.def \
		$(VIEWS_SDC) flow/views.tcl flow/corners.tcl
	$(call views_session,slow,16_views_SS)

$(VIEWS_DIR)/attn_tile_FF.lib $(VIEWS_DIR)/attn_tile_FF.spef &: $(FINAL_DIR)/attn_tile.def $(VIEWS_SDC) flow/views.tcl \
		flow/corners.tcl
	$(call views_session,fast,16_views_FF)

# copies
$(VIEWS_DIR)/attn_tile.gds: $(FINAL_DIR)/attn_tile.gds
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/attn_tile.v: $(FINAL_DIR)/attn_tile.def
	mkdir -p $(dir $@)
	cp $(FINAL_DIR)/attn_tile.v $@

$(VIEWS_DIR)/scan_chains.txt: $(FLOW_BUILD)/scan_chains.txt
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/model/%: model/%
	mkdir -p $(dir $@)
	cp $< $@

views: $(VIEWS_FILES)
