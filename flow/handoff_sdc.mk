# Hand-off SDC, one per mode, resolved from the flow's SDC on the final database, and its check against the flow's.
# Included by flow/views.mk, which sets VIEWS and VIEW_CHECK; the Makefile sets FLOW_BLOCK, FLOW_BUILD, OPENROAD,
# RUN_OPENROAD and check_inputs.
ifndef HANDOFF_SDC_MK
HANDOFF_SDC_MK := flow/handoff_sdc.mk

HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := SS FF
HANDOFF_SDC_LIMIT_PS := 1
HANDOFF_SDC_SPEF ?= $(VIEWS)/$(FLOW_BLOCK).spef
HANDOFF_SDC_BAD := tests/cases/views_bad
HANDOFF_SDC_THREADS ?= 4
RUN_HANDOFF_SDC = OPENROAD=$(OPENROAD) flow/lib/openroad.sh -exit -no_init -threads $(HANDOFF_SDC_THREADS)

.PHONY: handoff-sdc check-view-sdc check-view-sdc-bad

handoff-sdc: $(foreach mode,$(HANDOFF_SDC_MODES),$(FLOW_BUILD)/views/$(FLOW_BLOCK).$(mode).sdc)

# One session a mode, with every corner loaded so that each reference pin is chosen at all three
$(FLOW_BUILD)/views/$(FLOW_BLOCK).%.sdc: $(FLOW_BUILD)/final.odb flow/$(FLOW_BLOCK).%.sdc flow/lib/handoff_sdc.tcl
	@$(call check_inputs,$(FLOW_BUILD)/final.spef)
	@mkdir -p $(FLOW_BUILD)/views $(FLOW_BUILD)/logs
	HANDOFF_MODE=$* $(RUN_OPENROAD) flow/lib/handoff_sdc.tcl > $(FLOW_BUILD)/logs/handoff_sdc_$*.log 2>&1 \
	  || { tail -n 5 $(FLOW_BUILD)/logs/handoff_sdc_$*.log; exit 1; }
	@grep '^hand-off SDC' $(FLOW_BUILD)/logs/handoff_sdc_$*.log

# One mode at one corner: the flow SDC and the hand-off SDC, each in a session of its own on the same netlist and
# parasitics, then their port slacks compared. The shell sets mode, corner, flow_sdc, handoff_sdc, netlist, spef,
# views and stem. A name that matches nothing fails, on either side.
define handoff_sdc_check
rm -f $$stem.flow.txt $$stem.handoff.txt; \
CHECK_SIDE=flow CHECK_SDC=$$flow_sdc CHECK_CORNER=$$corner CHECK_NETLIST=$$netlist CHECK_SPEF=$$spef CHECK_VIEWS=$$views \
  CHECK_OUT=$$stem.flow.txt $(RUN_HANDOFF_SDC) scripts/check_handoff_sdc.tcl > $$stem.flow.log 2>&1 & flow_session=$$!; \
CHECK_SIDE=handoff CHECK_SDC=$$handoff_sdc CHECK_CORNER=$$corner CHECK_NETLIST=$$netlist CHECK_SPEF=$$spef \
  CHECK_VIEWS=$$views CHECK_OUT=$$stem.handoff.txt $(RUN_HANDOFF_SDC) scripts/check_handoff_sdc.tcl \
  > $$stem.handoff.log 2>&1 & handoff_session=$$!; \
wait $$flow_session || { echo "FAIL run: the flow SDC session for $$mode at $$corner failed"; tail -n 3 $$stem.flow.log; \
  status=1; }; \
wait $$handoff_session || { echo "FAIL run: the hand-off SDC session for $$mode at $$corner failed"; status=1; }; \
grep -hE '^(FAIL|Error|flow reference)' $$stem.flow.log $$stem.handoff.log; \
if grep -hE '^\[WARNING .* not found' $$stem.flow.log $$stem.handoff.log | sed 's/^/FAIL name: /' | grep .; then \
  status=1; fi; \
if test -f $$stem.flow.txt && test -f $$stem.handoff.txt; then \
  CHECK_SIDE=compare CHECK_FLOW_FIGURES=$$stem.flow.txt CHECK_HANDOFF_FIGURES=$$stem.handoff.txt \
    CHECK_LIMIT_PS=$(HANDOFF_SDC_LIMIT_PS) CHECK_LABEL="$$mode $$corner" $(RUN_HANDOFF_SDC) scripts/check_handoff_sdc.tcl \
    > $$stem.compare.log 2>&1 || status=1; \
  grep '^FAIL' $$stem.compare.log | head -20; \
  grep -E "^(PASS|Error|hand-off SDC check|$$mode )" $$stem.compare.log; \
else echo "FAIL run: no port slacks for $$mode at $$corner"; status=1; fi
endef

# Each mode at the slow and the fast corner, one corner a session
check-view-sdc:
	@$(call check_inputs,$(foreach mode,$(HANDOFF_SDC_MODES),$(VIEWS)/$(FLOW_BLOCK).$(mode).sdc) \
	  $(VIEWS)/$(FLOW_BLOCK).v $(HANDOFF_SDC_SPEF))
	@mkdir -p $(VIEW_CHECK)
	@status=0; netlist=$(VIEWS)/$(FLOW_BLOCK).v; spef=$(HANDOFF_SDC_SPEF); views=$(VIEWS); \
	for mode in $(HANDOFF_SDC_MODES); do for corner in $(HANDOFF_SDC_CORNERS); do \
	  flow_sdc=flow/$(FLOW_BLOCK).$$mode.sdc; handoff_sdc=$(VIEWS)/$(FLOW_BLOCK).$$mode.sdc; \
	  stem=$(VIEW_CHECK)/sdc_$${mode}_$$corner; \
	  $(handoff_sdc_check); \
	done; done; exit $$status

# The bad case sources the sign-off installation, carries a wrong budget and names a missing port: the check must
# fail and name each miss
check-view-sdc-bad:
	@mkdir -p $(VIEW_CHECK)
	@status=0; mode=bad; corner=SS; flow_sdc=$(HANDOFF_SDC_BAD)/handoff_flow.sdc; handoff_sdc=$(HANDOFF_SDC_BAD)/handoff.sdc; \
	netlist=$(HANDOFF_SDC_BAD)/handoff.v; spef=; views=$(HANDOFF_SDC_BAD); stem=$(VIEW_CHECK)/sdc_bad; \
	{ $(handoff_sdc_check); } > $(VIEW_CHECK)/sdc_bad.log 2>&1; \
	cat $(VIEW_CHECK)/sdc_bad.log; \
	if test $$status = 0; then echo "check_handoff_sdc passed a bad SDC"; exit 1; fi; \
	for item in command variable path read signoff name slack; do grep -q "^FAIL $$item" $(VIEW_CHECK)/sdc_bad.log \
	  || { echo "bad SDC: no $$item failure"; exit 1; }; done; \
	echo "check_handoff_sdc failed on the bad SDC, as it must"

endif
