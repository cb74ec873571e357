# Equivalence check

EQCHECK_DIR ?= build/eqcheck
EQCHECK_NETLIST ?= $(EQCHECK_DIR)/netlist/4_place.v
EQCHECK_HINTS ?= $(FLOW_DIR)/hints
EQCHECK_THREADS ?= 4

.PHONY: eqcheck eqcheck-broken

# Write the netlist of the placed database
$(EQCHECK_DIR)/netlist/4_place.v: $(FLOW_DIR)/4_place.odb tools/eqcheck_netlist.tcl
	@mkdir -p $(dir $@)
	PLACED_DB=$< NETLIST=$@ laypnr -threads $(EQCHECK_THREADS) -exit tools/eqcheck_netlist.tcl > $(dir $@)write.log 2>&1 \
	  || { tail -n 20 $(dir $@)write.log; exit 1; }
	@grep '^eqcheck:' $(dir $@)write.log

# Prove the placed netlist equal to the RTL
eqcheck: $(EQCHECK_NETLIST)
	NETLIST=$(EQCHECK_NETLIST) HINTS=$(EQCHECK_HINTS) WORK=$(EQCHECK_DIR)/proof THREADS=$(EQCHECK_THREADS) tools/eqcheck.sh

# Change one AND gate into an OR gate and expect the proof to find the difference
eqcheck-broken: $(EQCHECK_NETLIST)
	@mkdir -p $(EQCHECK_DIR)/broken
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); text, count = re.subn(r"\bAND2x2_ASAP7_75t_R\b", "OR2x2_ASAP7_75t_R", text, count=1); open(sys.argv[2], "w").write(text); sys.exit(count != 1)' \
	  $(EQCHECK_NETLIST) $(EQCHECK_DIR)/broken/4_place.v
	@echo "eqcheck: one AND2x2 changed into OR2x2 in $(EQCHECK_DIR)/broken/4_place.v"
	NETLIST=$(EQCHECK_DIR)/broken/4_place.v HINTS=$(EQCHECK_HINTS) WORK=$(EQCHECK_DIR)/broken_proof THREADS=$(EQCHECK_THREADS) tools/eqcheck.sh; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "eqcheck: the changed netlist was refused, as it must be"; else echo "eqcheck: FAIL, the changed netlist gave exit $$status"; exit 1; fi
