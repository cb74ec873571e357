# Tool commands of the layout flow

SYNTH := gatesyn
LAYOUT := laypnr
VIEWER := openroad
THREADS := 8

# Stop a layout stage on a constraint whose name matches nothing
define check_names
	@if grep -E '(WARNING|ERROR) STA-[0-9]+\] .*not found' $(1); then echo "flow: a constraint matches nothing, see $(1)"; exit 1; fi
endef

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	@echo "flow: synthesis of $(words $(RTL_FILES)) files"
	@$(SYNTH) tools/synth.tcl $(FLOW_DIR) reggiano $(RTL_FILES) > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	@python3 scripts/unit_cells.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/1_synth_units.rpt
	@grep -E 'FLOW-040|FLOW-042' $(FLOW_DIR)/1_synth.log || true

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	@echo "flow: $*"
	@RESULTS_DIR=$(FLOW_DIR) LAYOUT_TOOL=$(LAYOUT) $(LAYOUT) -threads $(THREADS) -exit flow/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl > $(FLOW_DIR)/$*.log 2>&1 || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
	$(call check_names,$(FLOW_DIR)/$*.log)
	@grep -E '^flow:|^worst slack|^tns|Design area' $(FLOW_DIR)/$*.log

runs/layout.png: $(FLOW_DIR)/7_spares.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/7_spares.def LAYOUT_IMAGE=$(abspath $@) \
	  $(VIEWER) -gui -exit scripts/layout_image.tcl > $(FLOW_DIR)/layout_image.log 2>&1
	@echo "flow: wrote $@"

runs/layout_routed.png: $(FLOW_DIR)/8_final.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/final/reggiano.def LAYOUT_WIRES=1 LAYOUT_IMAGE=$(abspath $@) \
	  $(VIEWER) -gui -exit scripts/layout_image.tcl > $(FLOW_DIR)/layout_routed_image.log 2>&1
	@echo "flow: wrote $@"

runs/layout_spares.png: $(FLOW_DIR)/7_spares.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/7_spares.def LAYOUT_HIGHLIGHT='spare_*' LAYOUT_IMAGE=$(abspath $@) \
	  $(VIEWER) -gui -exit scripts/layout_image.tcl > $(FLOW_DIR)/layout_spares_image.log 2>&1
	@echo "flow: wrote $@"
