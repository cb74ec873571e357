# Reggiano-SIC build

FLOW_DIR ?= build/flow
REV_A_DIR ?= build/rev_a
ECO_DIR ?= build/eco_b
HOLD_A_DIR ?= build/hold_a
HOLD_B_DIR ?= build/hold_b
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all synth floorplan pdn place cts global_route route hold final gds image check-floorplan timing-by-unit timing-gap FORCE
all: eco-a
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
final: $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef $(FINAL_TIMING)
gds: $(FLOW_DIR)/final/reggiano.gds
image: runs/layout.png runs/layout_routed.png runs/layout_spares.png runs/layout_hold.png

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
$(FLOW_DIR)/7_hold.inputs: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.spef flow/hold.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Scan Timing_repair Routing)
$(FLOW_DIR)/8_final.inputs: $(FLOW_DIR)/7_hold.odb flow/final.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Fill)

# Parasitics of the routed layout, extracted as sign-off extracts them
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb scripts/extract_spef.tcl
	@echo "flow: extracting $*"
	@EXTRACT_DEF=$(FLOW_DIR)/$*.def EXTRACT_SPEF=$@ openroad -no_init -threads $(THREADS) -exit scripts/extract_spef.tcl > $(FLOW_DIR)/$*_spef.log 2>&1 || { tail -20 $(FLOW_DIR)/$*_spef.log; exit 1; }

# Timing of the final layout in each mode, one corner a session
timing_mode = $(firstword $(subst _, ,$(1)))
timing_corner = $(lastword $(subst _, ,$(1)))
$(FLOW_DIR)/timing/%.txt: $(FLOW_DIR)/8_final.spef scripts/layout_timing.tcl constraints/func.sdc constraints/shift.sdc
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

# Release 1.0 base
# Revision A of release 1.1 is a functional ECO on release 1.0's routed layout. The base is
# built by release 1.0's own Makefile and scripts, taken from the repository's history into a
# folder of its own, and a routed DEF that differs from release 1.0's stops the build.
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

# Release 1.1's revision A: the term switch on the base
# The patch adds the switch's cells and routes them; the repair then times the routed wires,
# extracted as sign-off extracts them, and fill completes the layout. Its routed DEF must equal
# release 1.1's, and its database before fill is the start of release 1.2.
SWITCH_DIR ?= build/eco_a
SWITCH_DEF_MD5 := f28a94ae1fc56233ce3429b30f890176

.PHONY: eco-a term-switch eco-report-a eco-report-spares eco-survey spare-survey spare-report spare-report-fault
term-switch: $(SWITCH_DIR)/release.md5

$(SWITCH_DIR)/1_patch.inputs: $(BASE_DIR)/base.md5 eco/term_switch.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Scan Routing)
$(SWITCH_DIR)/2_repair.inputs: $(SWITCH_DIR)/1_patch.spef eco/routed_repair.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Scan Timing_repair Routing)
$(SWITCH_DIR)/8_final.inputs: $(SWITCH_DIR)/2_repair.odb flow/final.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Fill)

$(SWITCH_DIR)/1_patch.odb: $(SWITCH_DIR)/1_patch.inputs
	@echo "eco: term switch on release 1.0"
	@RESULTS_DIR=$(SWITCH_DIR) ECO_START=$(BASE_FLOW)/7_hold.odb ECO_SPEF=$(BASE_FLOW)/8_final.spef \
	  $(LAYOUT) -threads $(THREADS) -exit eco/term_switch.tcl > $(SWITCH_DIR)/1_patch.log 2>&1 || { tail -20 $(SWITCH_DIR)/1_patch.log; exit 1; }
	$(call check_names,$(SWITCH_DIR)/1_patch.log)
	@grep '^eco:' $(SWITCH_DIR)/1_patch.log

$(SWITCH_DIR)/2_repair.odb: $(SWITCH_DIR)/2_repair.inputs
	@RESULTS_DIR=$(SWITCH_DIR) $(LAYOUT) -threads $(THREADS) -exit eco/routed_repair.tcl > $(SWITCH_DIR)/2_repair.log 2>&1 || { tail -20 $(SWITCH_DIR)/2_repair.log; exit 1; }
	$(call check_names,$(SWITCH_DIR)/2_repair.log)
	@grep '^eco:' $(SWITCH_DIR)/2_repair.log

# Check the routed DEF against release 1.1's; the record changes only when the layout does
$(SWITCH_DIR)/release.md5: $(SWITCH_DIR)/8_final.odb
	@md5sum $(SWITCH_DIR)/final/reggiano.def | cut -d' ' -f1 > $@.new
	@if [ "$$(cat $@.new)" != $(SWITCH_DEF_MD5) ]; then echo "eco: FAIL, the term switch's routed DEF has MD5 $$(cat $@.new), release 1.1 has $(SWITCH_DEF_MD5)"; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "eco: routed DEF equal to release 1.1's revision A (MD5 $(SWITCH_DEF_MD5))"

# Revision A: spare cells on release 1.1's revision A before fill
# The spare script writes the database before fill, which is also the start of revision B.
REV_A_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(REV_A_DIR)/timing/$(mode)_$(corner).txt))
eco-a: $(REV_A_DIR)/final/reggiano.gds $(REV_A_DIR)/8_final.spef $(REV_A_TIMING)

$(REV_A_DIR)/3_spares.inputs: $(SWITCH_DIR)/release.md5 eco/spare_cells.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Floorplan Routing Spares)
$(REV_A_DIR)/8_final.inputs: $(REV_A_DIR)/3_spares.odb flow/final.tcl $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Fill)

$(REV_A_DIR)/3_spares.odb: $(REV_A_DIR)/3_spares.inputs
	@RESULTS_DIR=$(REV_A_DIR) ECO_START=$(SWITCH_DIR)/2_repair.odb \
	  $(LAYOUT) -threads $(THREADS) -exit eco/spare_cells.tcl > $(REV_A_DIR)/3_spares.log 2>&1 || { tail -20 $(REV_A_DIR)/3_spares.log; exit 1; }
	$(call check_names,$(REV_A_DIR)/3_spares.log)
	@grep '^eco:' $(REV_A_DIR)/3_spares.log

# Fill of a layout
# Arguments: folder, stage before fill
define finished_layout
$(1)/8_final.odb: $(1)/8_final.inputs
	@RESULTS_DIR=$(1) FINAL_START=$(2) $$(LAYOUT) -threads $$(THREADS) -exit flow/final.tcl > $(1)/8_final.log 2>&1 || { tail -20 $(1)/8_final.log; exit 1; }
	$$(call check_names,$(1)/8_final.log)
	@grep -E '^flow:|Design area' $(1)/8_final.log
endef

# Parasitics, timing in each mode and GDS of a finished layout
# Arguments: folder, suffix of the revision's constraints (empty for revision A, _b for B)
define layout_results
$(1)/%.spef: $(1)/%.odb scripts/extract_spef.tcl
	@echo "eco: extracting $$(notdir $(1)) $$*"
	@EXTRACT_DEF=$(1)/$$*.def EXTRACT_SPEF=$$@ openroad -no_init -threads $$(THREADS) -exit scripts/extract_spef.tcl > $(1)/$$*_spef.log 2>&1 || { tail -20 $(1)/$$*_spef.log; exit 1; }

$(1)/timing/%.txt: $(1)/8_final.spef scripts/layout_timing.tcl constraints/func$(2).sdc constraints/shift$(2).sdc constraints/func.sdc constraints/shift.sdc
	@mkdir -p $$(@D)
	@TIMING_CORNER=$$(call timing_corner,$$*) TIMING_NETLIST=$(1)/final/reggiano.v TIMING_SPEF=$$< \
	  TIMING_SDC=constraints/$$(call timing_mode,$$*)$(2).sdc TIMING_FIGURES=$$@ TIMING_SLACK=$$(@D)/$$*_slack.txt \
	  $$(LAYOUT) -threads 2 -exit scripts/layout_timing.tcl > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }
	@grep '^timing: [a-z]* worst' $$(@D)/$$*.log | sed 's/^/$$(notdir $(1)) $$(call timing_mode,$$*) $$(call timing_corner,$$*) /'

$(1)/final/reggiano.gds: $(1)/8_final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(1)/final/reggiano.def -rd gds_file=$$@ > $(1)/8_merge.log 2>&1 || { tail -20 $(1)/8_merge.log; exit 1; }
	@grep '^merge: wrote' $(1)/8_merge.log
endef
$(eval $(call finished_layout,$(SWITCH_DIR),2_repair))
$(eval $(call finished_layout,$(REV_A_DIR),3_spares))
$(eval $(call layout_results,$(SWITCH_DIR)))
$(eval $(call layout_results,$(REV_A_DIR)))

SWITCH_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(SWITCH_DIR)/timing/$(mode)_$(corner).txt))

# Time the endpoints that the term switch touches, and count the free sites around them, on the base and on release 1.1
eco-survey: $(BASE_DIR)/base.md5 $(SWITCH_DIR)/8_final.spef scripts/eco_survey.tcl
	@RESULTS_DIR=$(BASE_DIR) SURVEY_DB=$(BASE_FLOW)/7_hold.odb SURVEY_SPEF=$(BASE_FLOW)/8_final.spef SURVEY_REPORT=$(BASE_DIR)/survey.txt \
	  $(LAYOUT) -threads 4 -exit scripts/eco_survey.tcl > $(BASE_DIR)/survey.log 2>&1 || { tail -20 $(BASE_DIR)/survey.log; exit 1; }
	@RESULTS_DIR=$(SWITCH_DIR) SURVEY_DB=$(SWITCH_DIR)/2_repair.odb SURVEY_SPEF=$(SWITCH_DIR)/8_final.spef SURVEY_REPORT=$(SWITCH_DIR)/survey.txt \
	  $(LAYOUT) -threads 4 -exit scripts/eco_survey.tcl > $(SWITCH_DIR)/survey.log 2>&1 || { tail -20 $(SWITCH_DIR)/survey.log; exit 1; }
	@echo "Release 1.0:"; cat $(BASE_DIR)/survey.txt; echo "Revision A of release 1.1:"; cat $(SWITCH_DIR)/survey.txt

# Compare release 1.1's revision A with the base: instances added against the patch, at most 1% touched,
# and clock pins within revision A's limit of 80 ps
eco-report-a: $(SWITCH_TIMING) $(BASE_DIR)/base.md5
	python3 scripts/eco_report.py --title "Revision A of release 1.1 (term switch on release 1.0)" \
	  --start-def $(BASE_FLOW)/final/reggiano.def --final-def $(SWITCH_DIR)/final/reggiano.def \
	  --before $(BASE_FLOW)/timing --after $(SWITCH_DIR)/timing --max-share 1 --clock-limit 80 \
	  --patch-log $(SWITCH_DIR)/1_patch.log --cells-out $(SWITCH_DIR)/touched_cells.txt

# Compare revision A with release 1.1's: the spares are the only cells added, at most 2% of the instances
eco-report-spares: $(REV_A_TIMING) $(SWITCH_TIMING)
	python3 scripts/eco_report.py --title "Revision A of release 1.2 (spare cells on release 1.1)" \
	  --start-def $(SWITCH_DIR)/final/reggiano.def --final-def $(REV_A_DIR)/final/reggiano.def \
	  --before $(SWITCH_DIR)/timing --after $(REV_A_DIR)/timing --max-share 2 --clock-limit 80 \
	  --cells-out $(REV_A_DIR)/touched_cells.txt

# Survey the free gaps before the spares, report their coverage, and count them in both revisions
spare-survey: $(SWITCH_DIR)/2_repair.odb scripts/spare_report.py
	python3 scripts/spare_report.py survey --def $(SWITCH_DIR)/2_repair.def --out $(SWITCH_DIR)/spare_survey.txt

# After release 1.3 the report takes the list of spares that each revision used
spare-report: $(HOLD_A_DIR)/8_final.odb $(HOLD_B_DIR)/8_final.odb scripts/spare_report.py
	python3 scripts/spare_report.py count --def $(HOLD_A_DIR)/final/reggiano.def --def $(HOLD_B_DIR)/final/reggiano.def
	python3 scripts/spare_report.py coverage --def $(HOLD_A_DIR)/final/reggiano.def --used $(HOLD_A_DIR)/lms_hold_spares.txt \
	  --out $(HOLD_A_DIR)/spare_coverage.txt
	python3 scripts/spare_report.py coverage --def $(HOLD_B_DIR)/final/reggiano.def --used $(HOLD_B_DIR)/lms_hold_spares.txt \
	  --out $(HOLD_B_DIR)/spare_coverage.txt

# Show that the coverage report fails on an unused spare flop whose scan enable is taken off its tie net,
# and on a used spare flop whose scan enable is left on its group's tie net
spare-report-fault: $(HOLD_A_DIR)/8_final.odb scripts/spare_report.py
	sed -e 's/ ( spare_0_flop SE )//' $(HOLD_A_DIR)/final/reggiano.def > $(HOLD_A_DIR)/spare_fault.def
	@if python3 scripts/spare_report.py coverage --def $(HOLD_A_DIR)/spare_fault.def --used $(HOLD_A_DIR)/lms_hold_spares.txt \
	  > $(HOLD_A_DIR)/spare_fault.txt; then echo "spares: FAIL, the report passed a spare flop with its scan enable open"; exit 1; fi
	@grep 'spare_0_flop' $(HOLD_A_DIR)/spare_fault.txt
	@flop=$$(awk '$$2 ~ /^SDFH/ {print $$1; exit}' $(HOLD_A_DIR)/lms_hold_spares.txt); group=$${flop%_flop}; \
	  test -n "$$flop" || { echo "spares: FAIL, no used spare flop listed"; exit 1; }; \
	  sed -e "s/ ( $$flop SE )//" -e "s/^\( *- $${group}_low\) /\1 ( $$flop SE ) /" $(HOLD_A_DIR)/final/reggiano.def > $(HOLD_A_DIR)/spare_fault_used.def; \
	  if python3 scripts/spare_report.py coverage --def $(HOLD_A_DIR)/spare_fault_used.def --used $(HOLD_A_DIR)/lms_hold_spares.txt \
	    > $(HOLD_A_DIR)/spare_fault_used.txt; then echo "spares: FAIL, the report passed $$flop with its scan enable on its tie"; exit 1; fi; \
	  grep "$$flop" $(HOLD_A_DIR)/spare_fault_used.txt
	@echo "spares: the report fails on both faulty copies, as it must"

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
START_DEF ?= $(BASE_FLOW)/2_floorplan.def
ifeq ($(REVISION),B)
CHECKS_DIR ?= build/checks_b
FINAL_DIR ?= $(HOLD_B_DIR)
FINAL_SDC ?= constraints/func_b.sdc
else
CHECKS_DIR ?= build/checks
FINAL_DIR ?= $(HOLD_A_DIR)
FINAL_SDC ?= constraints/func.sdc
endif
FINAL_DEF ?= $(FINAL_DIR)/final/reggiano.def
FINAL_NETLIST ?= $(FINAL_DIR)/final/reggiano.v
FINAL_SPEF ?= $(FINAL_DIR)/8_final.spef
SCAN_DEF ?= $(FINAL_DEF)
FINAL_SPEF_SLOW ?= $(FINAL_SPEF)
FINAL_SPEF_FAST ?= $(FINAL_SPEF)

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
power-sources: $(REV_A_DIR)/final/reggiano.def
	python3 scripts/bump_sources.py $< signoff/power_sources.toml

# Revision B ECO
# Revision B is an ECO on revision A's routed database before fill, with its own limits and sign-off configuration.
ECO_DIR ?= build/eco_b
ECO_START ?= $(REV_A_DIR)/3_spares.odb
ECO_START_DEF ?= $(REV_A_DIR)/final/reggiano.def
ECO_START_NETLIST ?= $(REV_A_DIR)/final/reggiano.v
ECO_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner).txt))

.PHONY: eco-b eco-report
eco-b: $(ECO_DIR)/reggiano_b.gds $(ECO_DIR)/reggiano_b.spef

$(ECO_DIR)/start.spef: $(ECO_START_DEF) scripts/extract_spef.tcl
	@mkdir -p $(ECO_DIR)
	@echo "eco: extracting revision A"
	@EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -no_init -threads $(THREADS) -exit scripts/extract_spef.tcl > $(ECO_DIR)/start_spef.log 2>&1 || { tail -20 $(ECO_DIR)/start_spef.log; exit 1; }

$(ECO_DIR)/reggiano_b.odb: $(ECO_START) $(ECO_DIR)/start.spef eco/revision_b.tcl constraints/func_b.sdc constraints/func.sdc flow/common.tcl flow/settings.tcl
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
$(ECO_DIR)/timing/before/%.txt: $(ECO_START_NETLIST) $(ECO_DIR)/start.spef scripts/layout_timing.tcl constraints/func_b.sdc constraints/shift_b.sdc
	@mkdir -p $(@D)
	@TIMING_CORNER=$(call eco_corner,$*) TIMING_NETLIST=$(ECO_START_NETLIST) TIMING_SPEF=$(ECO_DIR)/start.spef \
	  TIMING_SDC=constraints/$(call eco_mode,$*)_b.sdc TIMING_FIGURES=$@ \
	  $(LAYOUT) -threads 2 -exit scripts/layout_timing.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@echo "eco: revision A timed in $(call eco_mode,$*) mode at the $(call eco_corner,$*) corner"
$(ECO_DIR)/timing/after/%.txt: $(ECO_DIR)/reggiano_b.spef scripts/layout_timing.tcl constraints/func_b.sdc constraints/shift_b.sdc
	@mkdir -p $(@D)
	@TIMING_CORNER=$(call eco_corner,$*) TIMING_NETLIST=$(ECO_DIR)/reggiano_b.v TIMING_SPEF=$(ECO_DIR)/reggiano_b.spef \
	  TIMING_SDC=constraints/$(call eco_mode,$*)_b.sdc TIMING_FIGURES=$@ \
	  $(LAYOUT) -threads 2 -exit scripts/layout_timing.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@echo "eco: revision B timed in $(call eco_mode,$*) mode at the $(call eco_corner,$*) corner"

eco-report: $(addprefix $(ECO_DIR)/timing/before/,$(ECO_TIMING)) $(addprefix $(ECO_DIR)/timing/after/,$(ECO_TIMING))
	python3 scripts/eco_report.py --start-def $(ECO_START_DEF) --final-def $(ECO_DIR)/reggiano_b.def \
	  --before $(ECO_DIR)/timing/before --after $(ECO_DIR)/timing/after --cells-out $(ECO_DIR)/touched_cells.txt

# Release 1.3: LMS hold in metal and vias on each revision's own 1.2 layout
# Each start is the released final layout of release 1.2, after fill, and a routed DEF that differs
# from the released one stops the build. eco/lms_hold.tcl changes no cell or fill cell.
REV_A_DEF_MD5 := a97a70f42149831196c23953c962d9ad
REV_B_DEF_MD5 := cb89d0e9bbcc2a61981dd0decd8ff88d
HOLD_A_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(HOLD_A_DIR)/timing/$(mode)_$(corner).txt))
HOLD_B_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(HOLD_B_DIR)/timing/$(mode)_$(corner).txt))

.PHONY: hold-a hold-b hold-report-a hold-report-b
hold-a: $(HOLD_A_DIR)/final/reggiano.gds $(HOLD_A_TIMING)
hold-b: $(HOLD_B_DIR)/final/reggiano.gds $(HOLD_B_TIMING)

# Check a released DEF against its hash: DEF, hash, record
define release_check
	@md5sum $(1) | cut -d' ' -f1 > $(3).new
	@if [ "$$(cat $(3).new)" != $(2) ]; then echo "eco: FAIL, $(1) has MD5 $$(cat $(3).new), the release has $(2)"; rm -f $(3).new; exit 1; fi
	@if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); fi
	@echo "eco: $(1) equal to the release (MD5 $(2))"
endef

$(REV_A_DIR)/release.md5: $(REV_A_DIR)/8_final.odb
	$(call release_check,$(REV_A_DIR)/final/reggiano.def,$(REV_A_DEF_MD5),$@)
$(ECO_DIR)/release.md5: $(ECO_DIR)/reggiano_b.odb
	$(call release_check,$(ECO_DIR)/reggiano_b.def,$(REV_B_DEF_MD5),$@)

# Run the change on a revision: folder, start database, its parasitics, constraints, data transition limit (ps)
define lms_hold_stage
$(1)/8_final.odb: $(1)/8_final.inputs
	@echo "eco: LMS hold on $(2)"
	@RESULTS_DIR=$(1) ECO_START=$(2) ECO_SPEF=$(3) ECO_SDC=$(4) ECO_SLEW_LIMIT=$(5) \
	  $$(LAYOUT) -threads $$(THREADS) -exit eco/lms_hold.tcl > $(1)/lms_hold.log 2>&1 || { tail -20 $(1)/lms_hold.log; exit 1; }
	$$(call check_names,$(1)/lms_hold.log)
	@grep -E '^eco:|^flow:' $(1)/lms_hold.log
endef

# The data transition limits are those of constraints/func.sdc (120 ps) and constraints/func_b.sdc (90 ps).
$(HOLD_A_DIR)/8_final.inputs: $(REV_A_DIR)/release.md5 $(REV_A_DIR)/8_final.spef eco/lms_hold.tcl constraints/func.sdc $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Routing Fill LMS_hold)
$(HOLD_B_DIR)/8_final.inputs: $(ECO_DIR)/release.md5 $(ECO_DIR)/reggiano_b.spef eco/lms_hold.tcl constraints/func_b.sdc $(LAYOUT_INPUTS) FORCE
	$(call inputs_record,Platform Layers Routing Fill LMS_hold)
$(eval $(call lms_hold_stage,$(HOLD_A_DIR),$(REV_A_DIR)/final/reggiano.odb,$(REV_A_DIR)/8_final.spef,constraints/func.sdc,120))
$(eval $(call lms_hold_stage,$(HOLD_B_DIR),$(ECO_DIR)/reggiano_b.odb,$(ECO_DIR)/reggiano_b.spef,constraints/func_b.sdc,90))
$(eval $(call layout_results,$(HOLD_A_DIR)))
$(eval $(call layout_results,$(HOLD_B_DIR),_b))

# Compare each revision with its own 1.2 layout: no cell added, timing per corner and mode before and after
hold-report-a: $(HOLD_A_TIMING) $(REV_A_TIMING)
	python3 scripts/eco_report.py --title "Revision A of release 1.3 (LMS hold on release 1.2)" \
	  --start-def $(REV_A_DIR)/final/reggiano.def --final-def $(HOLD_A_DIR)/final/reggiano.def \
	  --before $(REV_A_DIR)/timing --after $(HOLD_A_DIR)/timing --max-share 0 --clock-limit 80 \
	  --cells-out $(HOLD_A_DIR)/touched_cells.txt

hold-report-b: $(HOLD_B_TIMING) $(addprefix $(ECO_DIR)/timing/after/,$(ECO_TIMING))
	python3 scripts/eco_report.py --title "Revision B of release 1.3 (LMS hold on release 1.2)" \
	  --start-def $(ECO_DIR)/reggiano_b.def --final-def $(HOLD_B_DIR)/final/reggiano.def \
	  --before $(ECO_DIR)/timing/after --after $(HOLD_B_DIR)/timing --max-share 0 --clock-limit 60 \
	  --cells-out $(HOLD_B_DIR)/touched_cells.txt

# List the nets that the change connected or routed again, and the pins within 5% of a transition limit on
# them and their fan-out, before and after, at the slow corner of each revision
near-limit: $(HOLD_A_DIR)/8_final.spef $(HOLD_B_DIR)/8_final.spef $(REV_A_DIR)/8_final.spef $(ECO_DIR)/reggiano_b.spef scripts/changed_nets.py scripts/near_limit.tcl
	python3 scripts/changed_nets.py $(REV_A_DIR)/final/reggiano.def $(HOLD_A_DIR)/final/reggiano.def --out $(HOLD_A_DIR)/changed_nets.txt
	python3 scripts/changed_nets.py $(ECO_DIR)/reggiano_b.def $(HOLD_B_DIR)/final/reggiano.def --out $(HOLD_B_DIR)/changed_nets.txt
	$(call near_limit,A,$(REV_A_DIR)/final/reggiano.v,$(REV_A_DIR)/8_final.spef,constraints/func.sdc,$(HOLD_A_DIR)/changed_nets.txt,$(HOLD_A_DIR)/near_limit_before.txt)
	$(call near_limit,A,$(HOLD_A_DIR)/final/reggiano.v,$(HOLD_A_DIR)/8_final.spef,constraints/func.sdc,$(HOLD_A_DIR)/changed_nets.txt,$(HOLD_A_DIR)/near_limit_after.txt)
	$(call near_limit,B,$(ECO_DIR)/reggiano_b.v,$(ECO_DIR)/reggiano_b.spef,constraints/func_b.sdc,$(HOLD_B_DIR)/changed_nets.txt,$(HOLD_B_DIR)/near_limit_before.txt)
	$(call near_limit,B,$(HOLD_B_DIR)/final/reggiano.v,$(HOLD_B_DIR)/8_final.spef,constraints/func_b.sdc,$(HOLD_B_DIR)/changed_nets.txt,$(HOLD_B_DIR)/near_limit_after.txt)

# Arguments: revision, netlist, parasitics, constraints, net list, report
define near_limit
	@REVISION=$(1) TIMING_CORNER=slow TIMING_NETLIST=$(2) TIMING_SPEF=$(3) TIMING_SDC=$(4) NEAR_NETS=$(5) NEAR_OUT=$(6) \
	  sta -exit -no_init scripts/near_limit.tcl > $(6:.txt=.log) 2>&1 || { tail -5 $(6:.txt=.log); exit 1; }
	@grep '^near limit:' $(6:.txt=.log)
endef

# Hand-off views
# Each timing view is written in a session of its own corner, because with
# both corners loaded the fast view would carry the slow delays.
VIEWS_DIR ?= $(HOLD_A_DIR)/views
VIEWS_B_DIR ?= $(HOLD_B_DIR)/views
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
	$(call view_step,check,reggiano,$(HOLD_A_DIR)/final/reggiano.odb,,,$(VIEWS_DIR))

views-b: $(VIEWS_B)
	$(call view_step,check,reggiano_b,$(HOLD_B_DIR)/final/reggiano.odb,,,$(VIEWS_B_DIR))

# Revision A
$(VIEWS_DIR)/reggiano.gds: $(HOLD_A_DIR)/final/reggiano.gds
	$(call link_view,$<)
$(VIEWS_DIR)/reggiano.v: $(HOLD_A_DIR)/8_final.odb
	$(call link_view,$(HOLD_A_DIR)/final/reggiano.v)
$(VIEWS_DIR)/reggiano.spef: $(HOLD_A_DIR)/8_final.spef
	$(call link_view,$<)
$(VIEWS_DIR)/reggiano.lef: $(HOLD_A_DIR)/8_final.spef flow/views.tcl constraints/func.sdc
	$(call view_step,abstract,reggiano,$(HOLD_A_DIR)/final/reggiano.odb,$(HOLD_A_DIR)/8_final.spef,constraints/func.sdc,$(@D))
$(VIEWS_DIR)/reggiano_%.sdc: $(HOLD_A_DIR)/8_final.spef flow/views.tcl constraints/%.sdc
	$(call view_step,$*,reggiano,$(HOLD_A_DIR)/final/reggiano.odb,$(HOLD_A_DIR)/8_final.spef,constraints/$*.sdc,$(@D))
$(VIEWS_DIR)/reggiano_%.lib: $(HOLD_A_DIR)/8_final.spef flow/views.tcl constraints/func.sdc
	$(call view_step,$*,reggiano,$(HOLD_A_DIR)/final/reggiano.odb,$(HOLD_A_DIR)/8_final.spef,constraints/func.sdc,$(@D))

# Revision B
$(VIEWS_B_DIR)/reggiano_b.gds: $(HOLD_B_DIR)/final/reggiano.gds
	$(call link_view,$<)
$(VIEWS_B_DIR)/reggiano_b.v: $(HOLD_B_DIR)/8_final.odb
	$(call link_view,$(HOLD_B_DIR)/final/reggiano.v)
$(VIEWS_B_DIR)/reggiano_b.spef: $(HOLD_B_DIR)/8_final.spef
	$(call link_view,$<)
$(VIEWS_B_DIR)/reggiano_b.lef: $(HOLD_B_DIR)/8_final.spef flow/views.tcl constraints/func_b.sdc
	$(call view_step,abstract,reggiano_b,$(HOLD_B_DIR)/final/reggiano.odb,$(HOLD_B_DIR)/8_final.spef,constraints/func_b.sdc,$(@D))
$(VIEWS_B_DIR)/reggiano_b_func.sdc $(VIEWS_B_DIR)/reggiano_b_shift.sdc: $(VIEWS_B_DIR)/reggiano_b_%.sdc: $(HOLD_B_DIR)/8_final.spef flow/views.tcl constraints/%_b.sdc constraints/%.sdc
	$(call view_step,$*,reggiano_b,$(HOLD_B_DIR)/final/reggiano.odb,$(HOLD_B_DIR)/8_final.spef,constraints/$*_b.sdc,$(@D))
$(VIEWS_B_DIR)/reggiano_b_%.lib: $(HOLD_B_DIR)/8_final.spef flow/views.tcl constraints/func_b.sdc
	$(call view_step,$*,reggiano_b,$(HOLD_B_DIR)/final/reggiano.odb,$(HOLD_B_DIR)/8_final.spef,constraints/func_b.sdc,$(@D))

# Full sign-off
# Rebuild both revisions and sign them off one after the other, because each
# sign-off run takes about 36 GB. Every step runs unless the layout that it
# reads has failed, every check runs despite an earlier one failing (-k), and
# the summary lists them all.
SIGNOFF_STEPS := synth base eco-a eco-b hold-a hold-b views views-b signoff-a signoff-b checks checks-b eco-report-a eco-survey eco-report-spares eco-report hold-report-a hold-report-b near-limit spare-report spare-report-fault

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
	    eco-a) layout=base;; \
	    eco-b|hold-a|eco-report-a|eco-survey|eco-report-spares) layout=eco-a;; \
	    hold-b|eco-report) layout=eco-b;; \
	    views|signoff-a|checks|hold-report-a|spare-report-fault) layout=hold-a;; \
	    views-b|signoff-b|checks-b|hold-report-b|near-limit|spare-report) layout=hold-b;; \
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
