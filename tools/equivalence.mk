# Equivalence check

EQCHECK_DIR ?= build/eqcheck
EQCHECK_NETLIST ?= $(EQCHECK_DIR)/netlist/4_place.v
EQCHECK_HINTS ?= $(FLOW_DIR)/hints
EQUIVALENCE_THREADS ?= 4

.PHONY: equivalence equivalence-broken

# Write the netlist of the placed database
$(EQCHECK_DIR)/netlist/4_place.v: $(FLOW_DIR)/4_place.odb tools/eqcheck_netlist.tcl
	@mkdir -p $(dir $@)
	PLACED_DB=$< NETLIST=$@ laypnr -threads $(EQUIVALENCE_THREADS) -exit tools/eqcheck_netlist.tcl > $(dir $@)write.log 2>&1 \
	  || { tail -n 20 $(dir $@)write.log; exit 1; }
	@grep '^eqcheck:' $(dir $@)write.log

# Prove the placed netlist equal to the RTL
equivalence: $(EQCHECK_NETLIST)
	NETLIST=$(EQCHECK_NETLIST) HINTS=$(EQCHECK_HINTS) WORK=$(EQCHECK_DIR)/proof THREADS=$(EQUIVALENCE_THREADS) tools/eqcheck.sh

# Invert the driver of out_valid and expect the proof to refuse the netlist
equivalence-broken: $(EQCHECK_NETLIST)
	@mkdir -p $(EQCHECK_DIR)/broken
	python3 tools/eqcheck_break.py $(EQCHECK_NETLIST) $(EQCHECK_DIR)/broken/4_place.v out_valid
	NETLIST=$(EQCHECK_DIR)/broken/4_place.v HINTS=$(EQCHECK_HINTS) WORK=$(EQCHECK_DIR)/broken_proof THREADS=$(EQUIVALENCE_THREADS) tools/eqcheck.sh; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "eqcheck: the changed netlist was refused, as it must be"; else echo "eqcheck: FAIL, the changed netlist gave exit $$status"; exit 1; fi
