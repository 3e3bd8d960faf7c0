# Scan chains: the chain description, the rule check and the shift simulation, each also on its bad case.
# Included by the Makefile, which sets FLOW_BLOCK, FLOW_BUILD, FLOW_THREADS and RUN_OPENROAD.
ifndef SCAN_MK
SCAN_MK := scan.mk

SCAN_BUILD := build/scan
SCAN_DB ?= $(FLOW_BUILD)/place.odb
SCAN_THREADS ?= 4
SCAN_COPY := $(SCAN_BUILD)/$(notdir $(SCAN_DB))
SCAN_CHAINS := $(SCAN_BUILD)/$(FLOW_BLOCK).scan_chains
SCAN_BAD := tests/cases/scan_bad

.PHONY: scan-chains check-scan-rules check-scan-shift check-scan check-scan-bad

scan-chains: $(SCAN_CHAINS)

# The flow may rewrite its database at any time, so every scan target works on a copy
$(SCAN_COPY): $(SCAN_DB)
	@mkdir -p $(SCAN_BUILD)
	cp $< $@

$(SCAN_CHAINS): $(SCAN_COPY) scripts/write_scan_chains.tcl
	SCAN_DB=$< SCAN_CHAINS=$@ $(RUN_OPENROAD) scripts/write_scan_chains.tcl 2>&1 \
	  | tee $(SCAN_BUILD)/write_scan_chains.log | grep -E '^(FAIL|scan chains)'
	@test -s $@

check-scan-rules: $(SCAN_CHAINS)
	python3 scripts/check_scan_chains.py $< | tee $(SCAN_BUILD)/check_scan_chains.log

check-scan-shift: $(SCAN_CHAINS)
	python3 scripts/scan_shift_sim.py $(SCAN_COPY) --chains $< --work $(SCAN_BUILD)/shift \
	  --threads $(SCAN_THREADS) | tee $(SCAN_BUILD)/shift.log

check-scan: check-scan-rules check-scan-shift

# Two broken copies of the database. Swapped scan inputs between chains 3 and 9 must stop the description
# and fail the shift simulation against the good description. Three broken rules must each fail the rule check.
check-scan-bad: $(SCAN_CHAINS)
	SCAN_DB=$(SCAN_COPY) SCAN_CHAINS=$< SCAN_BAD_DB=$(SCAN_BUILD)/swap_bad.odb \
	  $(RUN_OPENROAD) $(SCAN_BAD)/swap_scan_in.tcl > $(SCAN_BUILD)/swap_bad.log 2>&1
	@if SCAN_DB=$(SCAN_BUILD)/swap_bad.odb SCAN_CHAINS=$(SCAN_BUILD)/swap_bad.scan_chains \
	    $(RUN_OPENROAD) scripts/write_scan_chains.tcl > $(SCAN_BUILD)/swap_bad_chains.log 2>&1; then \
	  echo "write_scan_chains traced the swapped chains"; exit 1; fi
	@grep '^FAIL trace' $(SCAN_BUILD)/swap_bad_chains.log
	@if python3 scripts/scan_shift_sim.py $(SCAN_BUILD)/swap_bad.odb --chains $< --work $(SCAN_BUILD)/shift_bad \
	    --threads $(SCAN_THREADS) > $(SCAN_BUILD)/shift_bad.log 2>&1; then \
	  echo "scan_shift_sim passed the swapped chains"; exit 1; fi
	@grep -E '^(chain (3|9) |FAIL|scan shift)' $(SCAN_BUILD)/shift_bad.log
	@for chain in 3 9; do grep -Eq "^chain $$chain .* [1-9][0-9]* mismatches" $(SCAN_BUILD)/shift_bad.log \
	  || { echo "swapped chains: no mismatch on chain $$chain"; exit 1; }; done
	SCAN_DB=$(SCAN_COPY) SCAN_CHAINS=$< SCAN_BAD_DB=$(SCAN_BUILD)/rules_bad.odb \
	  $(RUN_OPENROAD) $(SCAN_BAD)/break_scan_rules.tcl > $(SCAN_BUILD)/rules_bad.log 2>&1
	SCAN_DB=$(SCAN_BUILD)/rules_bad.odb SCAN_CHAINS=$(SCAN_BUILD)/rules_bad.scan_chains \
	  $(RUN_OPENROAD) scripts/write_scan_chains.tcl > $(SCAN_BUILD)/rules_bad_chains.log 2>&1
	@if python3 scripts/check_scan_chains.py $(SCAN_BUILD)/rules_bad.scan_chains > $(SCAN_BUILD)/rules_bad_check.log; then \
	  echo "check_scan_chains passed the broken rules"; exit 1; fi
	@grep '^FAIL' $(SCAN_BUILD)/rules_bad_check.log
	@for item in domain end coverage balance; do grep -q "^FAIL $$item" $(SCAN_BUILD)/rules_bad_check.log \
	  || { echo "broken rules: no $$item failure"; exit 1; }; done
	@echo "the scan description, rule check and shift simulation failed on their bad cases, as they must"

endif
