# Reggiano-SIC build

FLOW_DIR ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all synth floorplan pdn place cts global_route route final gds image check-floorplan timing-by-unit FORCE
all: gds
FORCE:
.DELETE_ON_ERROR:

include tools/flow.mk

# Layout stages
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
global_route: $(FLOW_DIR)/6_global_route.odb
route: $(FLOW_DIR)/7_route.odb
final: $(FLOW_DIR)/8_final.odb
gds: $(FLOW_DIR)/final/reggiano.gds
image: runs/layout.png

# Record the content of a stage's inputs and of the settings sections it reads;
# the stage is redone only when this record changes
hash := \#
settings_sections = true; $(foreach section,$(1),awk -v want='$(section)' '/^$(hash) /{name = substr($$0, 3); gsub(/ /, "_", name); on = (name == want)} on' flow/settings.tcl;)
define inputs_record
	@mkdir -p $(FLOW_DIR)
	@{ md5sum $(filter-out FORCE,$^); { $(call settings_sections,$(1)) } | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

LAYOUT_INPUTS := flow/common.tcl constraints/func.sdc

$(FLOW_DIR)/1_synth.inputs: $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(call inputs_record)
$(FLOW_DIR)/2_floorplan.inputs: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Floorplan Scan)
$(FLOW_DIR)/3_pdn.inputs: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Floorplan Power_grid)
$(FLOW_DIR)/4_place.inputs: $(FLOW_DIR)/3_pdn.odb flow/place.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Scan Placement)
$(FLOW_DIR)/5_cts.inputs: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Floorplan Scan Clock_tree Timing_repair)
$(FLOW_DIR)/6_global_route.inputs: $(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Scan Timing_repair Routing)
$(FLOW_DIR)/7_route.inputs: $(FLOW_DIR)/6_global_route.odb flow/route.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Routing)
$(FLOW_DIR)/8_final.inputs: $(FLOW_DIR)/7_route.odb flow/final.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Fill)

# GDS merge
$(FLOW_DIR)/final/reggiano.gds: $(FLOW_DIR)/8_final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/final/reggiano.def -rd gds_file=$@ > $(FLOW_DIR)/8_merge.log 2>&1 || { tail -20 $(FLOW_DIR)/8_merge.log; exit 1; }
	@grep '^merge: wrote' $(FLOW_DIR)/8_merge.log

# Floorplan and scan check
check-floorplan: $(FLOW_DIR)/4_place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/4_place.def

# Failing setup endpoints of the placement by unit
timing-by-unit: $(FLOW_DIR)/4_place.odb
	python3 scripts/slack_by_unit.py $(FLOW_DIR)/4_place_endpoints.rpt

# Equivalence check
include tools/equivalence.mk

# Continuous integration
# Run and time every step, but skip the steps that read the layout once the layout has failed.
SIGNOFF_JOBS ?= 4
CI_STEPS := ci-function place equivalence ci-early check-floorplan

.PHONY: test ci ci-function ci-early

test:
	signoff run signoff/reggiano.toml --only bench -j $(SIGNOFF_JOBS) --out build/signoff_test

ci-function:
	signoff run signoff/reggiano.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_ci

ci-early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/reggiano.toml --early $(FLOW_DIR)/4_place.def -j $(SIGNOFF_JOBS) --out build/signoff_early

ci:
	@mkdir -p build; rm -f build/ci_times.txt; \
	passed=0; failed=0; skipped=0; layout=good; \
	for step in $(CI_STEPS); do \
	  if [ $$layout = failed ] && [ $$step != ci-function ]; then \
	    echo "ci: $$step skipped, because the layout failed" | tee -a build/ci_times.txt; skipped=$$((skipped + 1)); continue; \
	  fi; \
	  echo "ci: $$step started"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); [ $$step = place ] && layout=failed; fi; \
	  echo "ci: $$step $$result in $$(($$(date +%s) - start)) s" | tee -a build/ci_times.txt; \
	done; \
	echo "ci: summary"; cat build/ci_times.txt; \
	echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	[ $$failed -eq 0 ]

# Project sign-off scripts
REVISION ?= A
CHECKS_DIR ?= build/checks
START_DEF ?= $(FLOW_DIR)/2_floorplan.def
SCAN_DEF ?= $(FLOW_DIR)/4_place.def
FINAL_DEF ?= $(FLOW_DIR)/final/reggiano.def
FINAL_NETLIST ?= $(FLOW_DIR)/final/reggiano.v
FINAL_SPEF_SLOW ?= $(FLOW_DIR)/final/reggiano_slow.spef
FINAL_SPEF_FAST ?= $(FLOW_DIR)/final/reggiano_fast.spef

.PHONY: checks check-fourstate check-scan check-figures check-clock-slew check-port-skew

checks: check-fourstate check-scan check-figures check-clock-slew check-port-skew

check-fourstate:
	bash tools/fourstate.sh

check-scan: $(SCAN_DEF)
	@mkdir -p $(CHECKS_DIR)/scan
	NETLIST_DEF=$(SCAN_DEF) NETLIST_OUT=$(CHECKS_DIR)/scan/stitched.v openroad -exit -no_init scripts/write_netlist.tcl > $(CHECKS_DIR)/scan/netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/scan/netlist.log; exit 1; }
	python3 scripts/check_scan.py $(CHECKS_DIR)/scan/stitched.v --build $(CHECKS_DIR)/scan

check-figures: $(START_DEF) $(FINAL_DEF)
	FIGURES_DEF=$(START_DEF) FIGURES_STAGE=start openroad -exit -no_init scripts/check_figures.tcl
	FIGURES_DEF=$(FINAL_DEF) FIGURES_STAGE=final openroad -exit -no_init scripts/check_figures.tcl

check-clock-slew: $(FINAL_NETLIST)
	REVISION=$(REVISION) TIMING_CORNER=slow TIMING_NETLIST=$(FINAL_NETLIST) TIMING_SPEF=$(FINAL_SPEF_SLOW) sta -exit -no_init scripts/check_clock_slew.tcl
	REVISION=$(REVISION) TIMING_CORNER=fast TIMING_NETLIST=$(FINAL_NETLIST) TIMING_SPEF=$(FINAL_SPEF_FAST) sta -exit -no_init scripts/check_clock_slew.tcl

check-port-skew: $(FINAL_NETLIST)
	TIMING_CORNER=slow TIMING_NETLIST=$(FINAL_NETLIST) TIMING_SPEF=$(FINAL_SPEF_SLOW) sta -exit -no_init scripts/check_port_skew.tcl
	TIMING_CORNER=fast TIMING_NETLIST=$(FINAL_NETLIST) TIMING_SPEF=$(FINAL_SPEF_FAST) sta -exit -no_init scripts/check_port_skew.tcl

# Bump feed points for the drop analysis, from the routed layout
power-sources: $(FLOW_DIR)/final/reggiano.def
	python3 scripts/bump_sources.py $< signoff/power_sources.toml
