# Reggiano-SIC build

FLOW_DIR ?= build/flow
ECO_DIR ?= build/eco_b
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all synth floorplan pdn place cts global_route route hold spares final layout gds image check-floorplan timing-by-unit timing-gap FORCE
all: layout eco-b
FORCE:
.DELETE_ON_ERROR:

include tools/flow.mk

# Layout stages
FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLOW_DIR)/timing/$(mode)_$(corner).txt))
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
global_route: $(FLOW_DIR)/6_global_route.odb
route: $(FLOW_DIR)/7_route.odb
hold: $(FLOW_DIR)/7_hold.odb
spares: $(FLOW_DIR)/7_spares.odb
final: $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef $(FINAL_TIMING)
gds: $(FLOW_DIR)/final/reggiano.gds
layout: final gds
image: runs/layout.png runs/layout_routed.png runs/layout_spares.png

# Record the content of a stage's inputs and of the settings sections it reads;
# the stage is redone only when this record changes. A section's title is a
# comment after a blank line, so that comments inside a section stay in it.
hash := \#
settings_sections = true; $(foreach section,$(1),awk -v want='$(section)' '/^$(hash) / && previous == "" {name = substr($$0, 3); gsub(/ /, "_", name); on = (name == want)} {previous = $$0} on' flow/settings.tcl;)
define inputs_record
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); { $(call settings_sections,$(1)) } | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

LAYOUT_INPUTS := flow/common.tcl constraints/func.sdc

$(FLOW_DIR)/1_synth.inputs: $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(call inputs_record)
$(FLOW_DIR)/2_floorplan.inputs: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Floorplan Scan)
$(FLOW_DIR)/3_pdn.inputs: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Floorplan Power_grid)
$(FLOW_DIR)/4_place.inputs: $(FLOW_DIR)/3_pdn.odb flow/place.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Scan Placement Timing_repair)
$(FLOW_DIR)/5_cts.inputs: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Floorplan Scan Clock_tree Timing_repair)
$(FLOW_DIR)/6_global_route.inputs: $(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Scan Timing_repair Routing)
$(FLOW_DIR)/7_route.inputs: $(FLOW_DIR)/6_global_route.odb flow/route.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Routing)
$(FLOW_DIR)/7_hold.inputs: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.spef flow/hold.tcl flow/clock_cells.tcl scripts/extract_spef.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Scan Timing_repair Routed_clock_repair Routing)
$(FLOW_DIR)/7_spares.inputs: $(FLOW_DIR)/7_hold.odb flow/spares.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Floorplan Routing Spares)
$(FLOW_DIR)/8_final.inputs: $(FLOW_DIR)/7_spares.odb flow/final.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Fill)


# Parasitics of the routed layout, extracted as sign-off extracts them
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb scripts/extract_spef.tcl
	@echo "flow: extracting $*"
	@EXTRACT_DEF=$(FLOW_DIR)/$*.def EXTRACT_SPEF=$@ openroad -no_init -threads $(THREADS) -exit scripts/extract_spef.tcl > $(FLOW_DIR)/$*_spef.log 2>&1 || { tail -20 $(FLOW_DIR)/$*_spef.log; exit 1; }

# Timing of the final layout in each mode, one corner a session
timing_mode = $(firstword $(subst _, ,$(1)))
timing_corner = $(lastword $(subst _, ,$(1)))
$(FLOW_DIR)/timing/%.txt: $(FLOW_DIR)/8_final.spef scripts/layout_timing.tcl scripts/clock_network.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	@TIMING_CORNER=$(call timing_corner,$*) TIMING_NETLIST=$(FLOW_DIR)/final/reggiano.v TIMING_SPEF=$< \
	  TIMING_SDC=constraints/$(call timing_mode,$*).sdc TIMING_FIGURES=$@ TIMING_SLACK=$(@D)/$*_slack.txt \
	  $(LAYOUT) -threads 2 -exit scripts/layout_timing.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@grep '^timing: [a-z]* worst' $(@D)/$*.log | sed 's/^/$(call timing_mode,$*) $(call timing_corner,$*) /'

# Gap between the global-route estimate and the routed timing
timing-gap: $(FLOW_DIR)/6_global_route.odb $(FINAL_TIMING)
	python3 scripts/timing_gap.py $(FLOW_DIR)/6_global_route_slack.txt $(FLOW_DIR)/timing/func_slow_slack.txt $(FLOW_DIR)/timing/func_fast_slack.txt

# GDS merge
$(FLOW_DIR)/final/reggiano.gds: $(FLOW_DIR)/8_final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/final/reggiano.def -rd gds_file=$@ > $(FLOW_DIR)/8_merge.log 2>&1 || { tail -20 $(FLOW_DIR)/8_merge.log; exit 1; }
	@grep '^merge: wrote' $(FLOW_DIR)/8_merge.log

# Release 1.0
# Release 1.0's final layout is the start of revision A's frozen table, and its floorplan holds the
# pin places. It is built by release 1.0's own Makefile and scripts, taken from the repository's
# history into a folder of its own, and a routed DEF that differs from release 1.0's stops the build.
BASE_COMMIT := a76a68f5b855c3392ef86e05dfd0d4c7fffa6221
BASE_DEF_MD5 := cdc24692fea1d824e917c1b20fc84172
BASE_DIR ?= build/base
BASE_SOURCE := $(BASE_DIR)/source
BASE_FLOW := $(BASE_SOURCE)/build/flow

.PHONY: base
base: $(BASE_DIR)/base.md5

$(BASE_SOURCE)/commit.txt:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "base: FAIL, release 1.0 ($(BASE_COMMIT)) is not in this clone's history"; exit 1; }
	@rm -rf $(BASE_SOURCE)
	@mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	@echo $(BASE_COMMIT) > $@
	@echo "base: release 1.0 sources in $(BASE_SOURCE)"

# Build the base and check its routed DEF; the record changes only when the base does
$(BASE_DIR)/base.md5: $(BASE_SOURCE)/commit.txt FORCE
	@grep -qx $(BASE_COMMIT) $< || { echo "base: FAIL, $(BASE_SOURCE) holds another commit, remove $(BASE_DIR)"; exit 1; }
	@echo "base: building release 1.0 in $(BASE_SOURCE)"
	@$(MAKE) --no-print-directory -C $(BASE_SOURCE) gds final > $(BASE_DIR)/build.log 2>&1 || { tail -20 $(BASE_DIR)/build.log; exit 1; }
	@md5sum $(BASE_FLOW)/final/reggiano.def | cut -d' ' -f1 > $@.new
	@if [ "$$(cat $@.new)" != $(BASE_DEF_MD5) ]; then echo "base: FAIL, the routed DEF has MD5 $$(cat $@.new), release 1.0 has $(BASE_DEF_MD5)"; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "base: routed DEF equal to release 1.0's (MD5 $(BASE_DEF_MD5))"


# Spare cells
# Survey the free gaps of the routed layout before the spares, report the spares' coverage, and count them
# in both revisions
.PHONY: spare-survey spare-report spare-report-fault
spare-survey: $(FLOW_DIR)/7_hold.odb scripts/spare_report.py
	python3 scripts/spare_report.py survey --def $(FLOW_DIR)/7_hold.def --out $(FLOW_DIR)/spare_survey.txt

spare-report: $(FLOW_DIR)/8_final.odb $(ECO_DIR)/reggiano_b.odb scripts/spare_report.py
	python3 scripts/spare_report.py count --def $(FLOW_DIR)/final/reggiano.def --def $(ECO_DIR)/reggiano_b.def
	python3 scripts/spare_report.py coverage --def $(FLOW_DIR)/final/reggiano.def --out $(FLOW_DIR)/spare_coverage.txt
	python3 scripts/spare_report.py coverage --def $(ECO_DIR)/reggiano_b.def --out $(ECO_DIR)/spare_coverage.txt

# Show that the coverage report fails on a spare flop whose scan enable is taken off its tie net
spare-report-fault: $(FLOW_DIR)/8_final.odb scripts/spare_report.py
	sed -e 's/ ( spare_0_flop SE )//' $(FLOW_DIR)/final/reggiano.def > $(FLOW_DIR)/spare_fault.def
	@if python3 scripts/spare_report.py coverage --def $(FLOW_DIR)/spare_fault.def > $(FLOW_DIR)/spare_fault.txt; then \
	  echo "spares: FAIL, the report passed a spare flop with its scan enable open"; exit 1; fi
	@grep 'spare_0_flop' $(FLOW_DIR)/spare_fault.txt
	@echo "spares: the report fails on the faulty copy, as it must"

# Floorplan and scan check
check-floorplan: $(FLOW_DIR)/4_place.odb $(BASE_DIR)/base.md5 scripts/release_pins.py
	python3 scripts/check_floorplan.py $(FLOW_DIR)/4_place.def
	python3 scripts/release_pins.py $(BASE_FLOW)/2_floorplan.def --out $(FLOW_DIR)/release_pins.tcl --source "release 1.0's floorplan DEF (make base)"
	@if diff -q $(FLOW_DIR)/release_pins.tcl flow/pins.tcl > /dev/null; then echo "pins: flow/pins.tcl holds release 1.0's pin places"; \
	  else diff $(FLOW_DIR)/release_pins.tcl flow/pins.tcl | head -5; echo "pins: FAIL, flow/pins.tcl differs from release 1.0's floorplan"; exit 1; fi

# Failing setup endpoints of the placement by unit
timing-by-unit: $(FLOW_DIR)/4_place.odb
	python3 scripts/slack_by_unit.py $(FLOW_DIR)/4_place_endpoints.rpt

# Equivalence check
include tools/equivalence.mk

# Continuous integration
# Run and time every step, but skip the steps that read the layout once the layout has failed.
SIGNOFF_JOBS ?= 4
CI_STEPS := ci-function docs base place equivalence ci-early check-floorplan

.PHONY: test ci ci-function ci-early docs

test:
	signoff run signoff/reggiano.toml --only bench -j $(SIGNOFF_JOBS) --out build/signoff_test

ci-function:
	signoff run signoff/reggiano.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_ci

# Build every document and fail on any warning, such as a malformed table
docs:
	python3 scripts/check_docs.py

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
# ASAP7 has one RC set, so both corners read the same parasitics.
REVISION ?= A
START_DEF ?= $(FLOW_DIR)/2_floorplan.def
ifeq ($(REVISION),B)
CHECKS_DIR ?= build/checks_b
FINAL_DEF ?= $(ECO_DIR)/reggiano_b.def
FINAL_NETLIST ?= $(ECO_DIR)/reggiano_b.v
FINAL_SPEF ?= $(ECO_DIR)/reggiano_b.spef
else
CHECKS_DIR ?= build/checks
FINAL_DEF ?= $(FLOW_DIR)/final/reggiano.def
FINAL_NETLIST ?= $(FLOW_DIR)/final/reggiano.v
FINAL_SPEF ?= $(FLOW_DIR)/8_final.spef
endif
SCAN_DEF ?= $(FINAL_DEF)
FINAL_SPEF_SLOW ?= $(FINAL_SPEF)
FINAL_SPEF_FAST ?= $(FINAL_SPEF)

.PHONY: checks check-fourstate check-scan check-figures check-clock-slew check-clock-slew-fault check-port-skew

checks: check-fourstate check-scan check-figures check-clock-slew check-clock-slew-fault check-port-skew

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

# Show that the clock slew check fails on a copy whose first SRAM clock buffer hangs on a weakened driver,
# a pin inside the tree rather than at a register or macro
check-clock-slew-fault: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)/clock_slew_fault
	python3 scripts/clock_slew_fault.py $(FINAL_NETLIST) sram_clock_buffer_0 BUFx2_ASAP7_75t_R $(CHECKS_DIR)/clock_slew_fault/reggiano.v
	@REVISION=$(REVISION) TIMING_CORNER=slow TIMING_NETLIST=$(CHECKS_DIR)/clock_slew_fault/reggiano.v TIMING_SPEF=$(FINAL_SPEF_SLOW) \
	  sta -exit -no_init scripts/check_clock_slew.tcl > $(CHECKS_DIR)/clock_slew_fault/check.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^clock slew: FAIL at the slow corner' $(CHECKS_DIR)/clock_slew_fault/check.log; then \
	    tail -5 $(CHECKS_DIR)/clock_slew_fault/check.log; echo "clock slew: FAIL, the check did not fail on the weakened copy (exit $$status)"; exit 1; fi
	@grep -E '^clock slew: .* ps$$|pins over' $(CHECKS_DIR)/clock_slew_fault/check.log | head -4
	@echo "clock slew: the check fails on the weakened copy, as it must"

check-port-skew: $(FINAL_NETLIST)
	TIMING_CORNER=slow TIMING_NETLIST=$(FINAL_NETLIST) TIMING_SPEF=$(FINAL_SPEF_SLOW) sta -exit -no_init scripts/check_port_skew.tcl
	TIMING_CORNER=fast TIMING_NETLIST=$(FINAL_NETLIST) TIMING_SPEF=$(FINAL_SPEF_FAST) sta -exit -no_init scripts/check_port_skew.tcl

# Bump feed points for the drop analysis, from the routed layout
power-sources: $(FLOW_DIR)/final/reggiano.def
	python3 scripts/bump_sources.py $< signoff/power_sources.toml

# Revision B ECO
# Revision B is an ECO on revision A's routed database before fill, with its own limits and sign-off configuration.
ECO_START ?= $(FLOW_DIR)/7_spares.odb
ECO_START_DEF ?= $(FLOW_DIR)/final/reggiano.def
ECO_START_NETLIST ?= $(FLOW_DIR)/final/reggiano.v
ECO_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner).txt))

.PHONY: eco-b eco-report
eco-b: $(ECO_DIR)/reggiano_b.gds $(ECO_DIR)/reggiano_b.spef

# Revision A's parasitics, extracted from its final layout, whose wires the database before fill shares
$(ECO_DIR)/start.spef: $(FLOW_DIR)/8_final.spef
	@mkdir -p $(ECO_DIR)
	@ln -sfr $< $@

$(ECO_DIR)/reggiano_b.odb: $(FLOW_DIR)/8_final.odb $(ECO_DIR)/start.spef eco/revision_b.tcl flow/clock_cells.tcl constraints/func_b.sdc constraints/func.sdc flow/common.tcl flow/settings.tcl
	@echo "eco: revision B on $(ECO_START)"
	@RESULTS_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_SPEF=$(ECO_DIR)/start.spef \
	  $(LAYOUT) -threads $(THREADS) -exit eco/revision_b.tcl > $(ECO_DIR)/revision_b.log 2>&1 || { tail -20 $(ECO_DIR)/revision_b.log; exit 1; }
	$(call check_names,$(ECO_DIR)/revision_b.log)
	@grep -E '^eco:|^flow:' $(ECO_DIR)/revision_b.log

$(ECO_DIR)/reggiano_b.spef: $(ECO_DIR)/reggiano_b.odb scripts/extract_spef.tcl
	@echo "eco: extracting revision B"
	@EXTRACT_DEF=$(ECO_DIR)/reggiano_b.def EXTRACT_SPEF=$@ openroad -no_init -threads $(THREADS) -exit scripts/extract_spef.tcl > $(ECO_DIR)/reggiano_b_spef.log 2>&1 || { tail -20 $(ECO_DIR)/reggiano_b_spef.log; exit 1; }

$(ECO_DIR)/reggiano_b.gds: $(ECO_DIR)/reggiano_b.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO_DIR)/reggiano_b.def -rd gds_file=$@ > $(ECO_DIR)/merge.log 2>&1 || { tail -20 $(ECO_DIR)/merge.log; exit 1; }
	@grep '^merge: wrote' $(ECO_DIR)/merge.log

# Time each revision in each mode, one corner a session
eco_mode = $(firstword $(subst _, ,$(1)))
eco_corner = $(lastword $(subst _, ,$(1)))
$(ECO_DIR)/timing/before/%.txt: $(ECO_START_NETLIST) $(ECO_DIR)/start.spef scripts/layout_timing.tcl scripts/clock_network.tcl constraints/func_b.sdc constraints/shift_b.sdc
	@mkdir -p $(@D)
	@TIMING_CORNER=$(call eco_corner,$*) TIMING_NETLIST=$(ECO_START_NETLIST) TIMING_SPEF=$(ECO_DIR)/start.spef \
	  TIMING_SDC=constraints/$(call eco_mode,$*)_b.sdc TIMING_FIGURES=$@ \
	  $(LAYOUT) -threads 2 -exit scripts/layout_timing.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@echo "eco: revision A timed in $(call eco_mode,$*) mode at the $(call eco_corner,$*) corner"
$(ECO_DIR)/timing/after/%.txt: $(ECO_DIR)/reggiano_b.spef scripts/layout_timing.tcl scripts/clock_network.tcl constraints/func_b.sdc constraints/shift_b.sdc
	@mkdir -p $(@D)
	@TIMING_CORNER=$(call eco_corner,$*) TIMING_NETLIST=$(ECO_DIR)/reggiano_b.v TIMING_SPEF=$(ECO_DIR)/reggiano_b.spef \
	  TIMING_SDC=constraints/$(call eco_mode,$*)_b.sdc TIMING_FIGURES=$@ \
	  $(LAYOUT) -threads 2 -exit scripts/layout_timing.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@echo "eco: revision B timed in $(call eco_mode,$*) mode at the $(call eco_corner,$*) corner"

eco-report: $(addprefix $(ECO_DIR)/timing/before/,$(ECO_TIMING)) $(addprefix $(ECO_DIR)/timing/after/,$(ECO_TIMING))
	python3 scripts/eco_report.py --start-def $(ECO_START_DEF) --final-def $(ECO_DIR)/reggiano_b.def \
	  --before $(ECO_DIR)/timing/before --after $(ECO_DIR)/timing/after --cells-out $(ECO_DIR)/touched_cells.txt

# Hand-off views
# Each timing view is written in a session of its own corner, because with
# both corners loaded the fast view would carry the slow delays.
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_B_DIR ?= $(ECO_DIR)/views
VIEWS_A := $(addprefix $(VIEWS_DIR)/reggiano,.gds .v .spef .lef _func.sdc _shift.sdc _slow.lib _fast.lib)
VIEWS_B := $(addprefix $(VIEWS_B_DIR)/reggiano_b,.gds .v .spef .lef _func.sdc _shift.sdc _slow.lib _fast.lib)

.PHONY: views views-b

# Run one step of the views script: step, name, database, parasitics, constraints, folder
define view_step
	@mkdir -p $(6)
	@RESULTS_DIR=$(6) VIEWS_STEP=$(1) VIEWS_NAME=$(2) VIEWS_DB=$(3) VIEWS_SPEF=$(4) VIEWS_SDC=$(5) \
	  $(LAYOUT) -threads $(THREADS) -exit flow/views.tcl > $(6)/$(1).log 2>&1; \
	  status=$$?; grep '^views:' $(6)/$(1).log; [ $$status -eq 0 ] || { tail -5 $(6)/$(1).log; exit 1; }
	$(call check_names,$(6)/$(1).log)
endef

# Link a view that the flow has written already
define link_view
	@mkdir -p $(@D)
	@ln -sfr $(1) $@
	@echo "views: linked $@"
endef

views: $(VIEWS_A)
	$(call view_step,check,reggiano,$(FLOW_DIR)/final/reggiano.odb,,,$(VIEWS_DIR))

views-b: $(VIEWS_B)
	$(call view_step,check,reggiano_b,$(ECO_DIR)/reggiano_b.odb,,,$(VIEWS_B_DIR))

# Revision A
$(VIEWS_DIR)/reggiano.gds: $(FLOW_DIR)/final/reggiano.gds
	$(call link_view,$<)
$(VIEWS_DIR)/reggiano.v: $(FLOW_DIR)/8_final.odb
	$(call link_view,$(FLOW_DIR)/final/reggiano.v)
$(VIEWS_DIR)/reggiano.spef: $(FLOW_DIR)/8_final.spef
	$(call link_view,$<)
$(VIEWS_DIR)/reggiano.lef: $(FLOW_DIR)/8_final.spef flow/views.tcl constraints/func.sdc
	$(call view_step,abstract,reggiano,$(FLOW_DIR)/final/reggiano.odb,$(FLOW_DIR)/8_final.spef,constraints/func.sdc,$(@D))
$(VIEWS_DIR)/reggiano_%.sdc: $(FLOW_DIR)/8_final.spef flow/views.tcl constraints/%.sdc
	$(call view_step,$*,reggiano,$(FLOW_DIR)/final/reggiano.odb,$(FLOW_DIR)/8_final.spef,constraints/$*.sdc,$(@D))
$(VIEWS_DIR)/reggiano_%.lib: $(FLOW_DIR)/8_final.spef flow/views.tcl constraints/func.sdc
	$(call view_step,$*,reggiano,$(FLOW_DIR)/final/reggiano.odb,$(FLOW_DIR)/8_final.spef,constraints/func.sdc,$(@D))

# Revision B
$(VIEWS_B_DIR)/reggiano_b.gds: $(ECO_DIR)/reggiano_b.gds
	$(call link_view,$<)
$(VIEWS_B_DIR)/reggiano_b.v: $(ECO_DIR)/reggiano_b.odb
	$(call link_view,$(ECO_DIR)/reggiano_b.v)
$(VIEWS_B_DIR)/reggiano_b.spef: $(ECO_DIR)/reggiano_b.spef
	$(call link_view,$<)
$(VIEWS_B_DIR)/reggiano_b.lef: $(ECO_DIR)/reggiano_b.spef flow/views.tcl constraints/func_b.sdc
	$(call view_step,abstract,reggiano_b,$(ECO_DIR)/reggiano_b.odb,$(ECO_DIR)/reggiano_b.spef,constraints/func_b.sdc,$(@D))
$(VIEWS_B_DIR)/reggiano_b_func.sdc $(VIEWS_B_DIR)/reggiano_b_shift.sdc: $(VIEWS_B_DIR)/reggiano_b_%.sdc: $(ECO_DIR)/reggiano_b.spef flow/views.tcl constraints/%_b.sdc constraints/%.sdc
	$(call view_step,$*,reggiano_b,$(ECO_DIR)/reggiano_b.odb,$(ECO_DIR)/reggiano_b.spef,constraints/$*_b.sdc,$(@D))
$(VIEWS_B_DIR)/reggiano_b_%.lib: $(ECO_DIR)/reggiano_b.spef flow/views.tcl constraints/func_b.sdc
	$(call view_step,$*,reggiano_b,$(ECO_DIR)/reggiano_b.odb,$(ECO_DIR)/reggiano_b.spef,constraints/func_b.sdc,$(@D))

# Full sign-off
# Rebuild both revisions and sign them off one after the other, because each
# sign-off run takes about 36 GB. Every step runs unless the layout that it
# reads has failed, every check runs despite an earlier one failing (-k), and
# the summary lists them all.
SIGNOFF_STEPS := synth base layout eco-b views views-b signoff-a signoff-b checks checks-b check-floorplan eco-report spare-survey spare-report spare-report-fault

.PHONY: signoff signoff-a signoff-b checks-b

# Write a run's figures to runs/signoff.csv with SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?=

signoff-a:
	signoff run signoff/reggiano.toml --out build/signoff_a $(SIGNOFF_FLAGS)

signoff-b:
	signoff run signoff/reggiano_b.toml --out build/signoff_b $(SIGNOFF_FLAGS)

checks-b:
	$(MAKE) --no-print-directory checks REVISION=B

signoff:
	@mkdir -p build; rm -f build/signoff_steps.txt; \
	passed=0; failed=0; skipped=0; broken=" "; \
	for step in $(SIGNOFF_STEPS); do \
	  case $$step in \
	    layout) layout=synth;; \
	    eco-b|views|signoff-a|checks|check-floorplan|spare-survey|spare-report-fault) layout=layout;; \
	    views-b|signoff-b|checks-b|eco-report|spare-report) layout=eco-b;; \
	    *) layout=none;; \
	  esac; \
	  if [ "$${broken#* $$layout }" != "$$broken" ]; then \
	    echo "signoff: $$step skipped, because $$layout failed" | tee -a build/signoff_steps.txt; \
	    skipped=$$((skipped + 1)); broken="$$broken$$step "; continue; \
	  fi; \
	  echo "signoff: $$step started"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -k $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); broken="$$broken$$step "; fi; \
	  case $$step in \
	    signoff-a|signoff-b) verdict=$$(grep -o '"verdict": *"[A-Z]*"' build/signoff_$${step#signoff-}/report.json 2>/dev/null | head -1 | tr -d '"'); \
	      result="$$result, $${verdict:-no report}";; \
	  esac; \
	  echo "signoff: $$step $$result in $$(($$(date +%s) - start)) s" | tee -a build/signoff_steps.txt; \
	done; \
	echo "signoff: summary"; cat build/signoff_steps.txt; \
	echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	[ $$failed -eq 0 ] && [ $$skipped -eq 0 ]
