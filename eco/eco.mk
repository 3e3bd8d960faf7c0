# Functional ECOs on the release's final database. Included by the Makefile after flow/back.mk, which sets
# FLOW_BLOCK, FLOW_BUILD, STAMP, RUN_OPENROAD, CORNERS and check_inputs.
ifndef ECO_MK
ECO_MK := eco/eco.mk

# The release's build; the ECO's own makes set FLOW_BUILD to the ECO's folder and pass this on
ECO_RELEASE ?= $(FLOW_BUILD)
ECO_NAME := desc_framing
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_CONFIG := signoff/octans_encap_$(ECO_NAME).toml
ECO_SIGNOFF := build/signoff/eco_$(ECO_NAME)
ECO_PATCHED := rtl model tb tests doc/interface.rst scripts/four_state.sh scripts/bench_assertions.sh design.json
ECO_STEPS := netlist repair_func route extract routed_func routed_shift
# The new input ports' nets, at the pin and behind the port buffer
ECO_PORT_NETS := fp_desc_tlast fp_desc_tlast_buffered xp_desc_tlast xp_desc_tlast_buffered
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) FLOW_ECO_SETTINGS=$(ECO_DIR)/eco.tcl FLOW_ECO_START=$(ECO_RELEASE)/final.odb \
  FLOW_ECO_CONES=$(ECO_FLOW)/eco_cones.tcl FLOW_ECO_SPEF=$(ECO_RELEASE)/final.spef
# The ECO's views time desc_tlast, which the release's views leave out
ECO_VIEW_UNTIMED := scan_clk test_mode scan_en axil_araddr[0] axil_araddr[1] axil_awaddr[0] axil_awaddr[1] \
  axil_bresp[0] axil_rresp[0]
ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_BUILD=$(ECO_FLOW) ECO_RELEASE=$(ECO_RELEASE) FLOW_RTL='$(ECO_RTL)' \
  VIEW_UNTIMED='$(ECO_VIEW_UNTIMED)' SCAN_BUILD=$(ECO_BUILD)/scan -o $(ECO_RELEASE)/final.odb -o $(ECO_RELEASE)/final.v

.PHONY: eco-source eco-synth eco eco-final eco-gds eco-views eco-model-test eco-bench eco-bench-signoff eco-checks \
  eco-stage-checksums eco-signoff

# ---------------------------------------------------------------------------
# The patched copy: sources, bench and cases with the patch applied, and a design.json for sign-off from here
# ---------------------------------------------------------------------------

eco-source: $(ECO_BUILD)/design.json

$(ECO_STAMPS)/source.hash: FORCE
	@$(STAMP) $@ $(ECO_DIR)/$(ECO_NAME).patch scripts/eco_design.py $(shell find $(ECO_PATCHED) -type f | sort)

$(ECO_BUILD)/design.json: $(ECO_STAMPS)/source.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_PATCHED) $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < $(ECO_DIR)/$(ECO_NAME).patch
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.tmp
	@mv $@.tmp $@

ECO_RTL = $(if $(wildcard $(ECO_BUILD)/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))'))

# ---------------------------------------------------------------------------
# The ECO: synthesis of the patched RTL with the release's script, its cones, then the ECO steps
# ---------------------------------------------------------------------------

eco-synth: $(ECO_FLOW)/synth.v

$(ECO_STAMPS)/synth.hash: $(ECO_BUILD)/design.json FORCE
	@$(STAMP) $@ $(ECO_RTL) flow/lib/synth.tcl flow/lib/abc_delay.script $(SETTINGS) OPT_WORDS=$(OPT_WORDS)

$(ECO_FLOW)/synth.v: $(ECO_STAMPS)/synth.hash
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_BUILD=$(ECO_FLOW) FLOW_RTL='$(ECO_RTL)' $(YOSYS) -c flow/lib/synth.tcl -l $(ECO_FLOW)/logs/synth.log > /dev/null
	@tail -2 $(ECO_FLOW)/reports/synth_units.txt

$(ECO_FLOW)/eco_cones.tcl: $(ECO_FLOW)/synth.v $(ECO_RELEASE)/final.v $(ECO_DIR)/points.toml flow/lib/eco_cones.py
	python3 flow/lib/eco_cones.py --patched $(ECO_FLOW)/synth.v --release $(ECO_RELEASE)/final.v \
	  --points $(ECO_DIR)/points.toml --out $@.tmp \
	  --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  | tee $(ECO_FLOW)/reports/eco_cones.txt
	@mv $@.tmp $@

eco: $(ECO_FLOW)/route_eco.odb

$(ECO_STAMPS)/eco.hash: $(ECO_FLOW)/eco_cones.tcl $(ECO_RELEASE)/final.odb FORCE
	@$(STAMP) $@ $^ $(ECO_RELEASE)/final.spef flow/lib/functional_eco.tcl flow/lib/eco_setup.tcl $(ECO_DIR)/eco.tcl \
	  $(BACK_SESSION)

# A step whose detailed route stops on a pin without access point (DRT-1231) is run again from the reports as they
# were before it, with that pin's instance's nets routed again too, up to four times
$(ECO_FLOW)/route_eco.odb: $(ECO_STAMPS)/eco.hash
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@rm -f $(ECO_FLOW)/reports/eco_times.txt
	@for step in $(ECO_STEPS); do \
	  start=$$(date +%s); \
	  log=$(ECO_FLOW)/logs/eco_$$step.log; \
	  access=$(ECO_FLOW)/eco_access_$$step.txt; \
	  rm -f $$access; \
	  rm -rf $(ECO_FLOW)/reports.step && cp -a $(ECO_FLOW)/reports $(ECO_FLOW)/reports.step; \
	  for attempt in 1 2 3 4; do \
	    ECO_STEP=$$step $(ECO_ENV) $(RUN_OPENROAD) flow/lib/functional_eco.tcl > $$log 2>&1 && break; \
	    pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
	    if [ -z "$$pin" ] || [ $$attempt = 4 ] || grep -qxF "$$pin" $$access 2>/dev/null; then tail -3 $$log; exit 1; fi; \
	    echo "ECO $$step: no access point for $$pin, attempt $$((attempt + 1)) routes its instance's nets again"; \
	    cp $$log $$log.$$attempt; \
	    rm -rf $(ECO_FLOW)/reports && cp -a $(ECO_FLOW)/reports.step $(ECO_FLOW)/reports; \
	    echo "$$pin" >> $$access; \
	  done; \
	  echo "$$step $$(( $$(date +%s) - start )) s" >> $(ECO_FLOW)/reports/eco_times.txt; \
	done
	@for step in setup_extract setup_swap; do \
	  ECO_STEP=$$step $(ECO_ENV) $(RUN_OPENROAD) flow/lib/eco_setup.tcl > $(ECO_FLOW)/logs/eco_$$step.log 2>&1 \
	    || { tail -3 $(ECO_FLOW)/logs/eco_$$step.log; exit 1; }; \
	done
	@python3 -c 'import sys, tomllib; goals = tomllib.load(open(sys.argv[1], "rb"))["goal"]; \
	  print("goals: " + ", ".join("%s %s %s" % (goal["figure"], "at most" if "max" in goal else "at least", goal.get("max", goal.get("min"))) for goal in goals))' \
	  $(ECO_CONFIG) >> $(ECO_FLOW)/reports/functional_eco.txt
	@cat $(ECO_FLOW)/reports/functional_eco.txt

# Fill, final database and the routed timing, then the GDS, by the release's own scripts
eco-final: $(ECO_FLOW)/final.odb

$(ECO_STAMPS)/final.hash: $(ECO_FLOW)/route_eco.odb FORCE
	@$(STAMP) $@ $< flow/lib/finish.tcl flow/lib/final_timing.tcl flow/lib/eco_report.tcl flow/lib/eco_wires.py \
	  $(ECO_DIR)/eco.tcl $(BACK_SESSION)

$(ECO_FLOW)/final.odb: $(ECO_STAMPS)/final.hash
	FLOW_BUILD=$(ECO_FLOW) $(RUN_OPENROAD) flow/lib/finish.tcl 2>&1 | tee $(ECO_FLOW)/logs/finish.log > /dev/null
	@for corner in $(CORNERS); do for mode in func shift; do \
	  FLOW_BUILD=$(ECO_FLOW) FINAL_CORNER=$$corner FINAL_MODE=$$mode $(RUN_OPENROAD) flow/lib/final_timing.tcl 2>&1 \
	    | tee $(ECO_FLOW)/logs/final_timing_$${mode}_$$corner.log > /dev/null || exit 1; \
	done; done
	@for corner in $(CORNERS); do for mode in func shift; do \
	  FLOW_BUILD=$(ECO_FLOW) FLOW_ECO_SETTINGS=$(ECO_DIR)/eco.tcl FINAL_CORNER=$$corner FINAL_MODE=$$mode \
	    $(RUN_OPENROAD) flow/lib/eco_report.tcl 2>&1 \
	    | tee $(ECO_FLOW)/logs/eco_paths_$${mode}_$$corner.log > /dev/null || exit 1; \
	done; done
	python3 flow/lib/eco_wires.py $(ECO_FLOW)/final.def $(ECO_PORT_NETS) | tee $(ECO_FLOW)/reports/eco_wires.txt
	@cat $(ECO_FLOW)/reports/final_timing_*.txt | grep -v '^ *$$' | head -40
	@grep -h '^worst' $(ECO_FLOW)/reports/eco_paths_*.txt

eco-gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/lib/stream_gds.py
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def_file=$(ECO_FLOW)/final.def -rd gds_file=$@.tmp \
	  -rd top=$(FLOW_BLOCK) -rd platform=$(FLOW_HOME)/platforms/asap7 -rd allow_empty='fake.*' \
	  2>&1 | tee $(ECO_FLOW)/logs/gds.log
	@mv $@.tmp $@

# The release's view writer on the ECO's database, with the patched RTL's ports
eco-views: $(ECO_FLOW)/final.gds
	$(ECO_MAKE) views

# ---------------------------------------------------------------------------
# Checks of the ECO: bench, mutants and coverage of the patched RTL, then the project's checks on its layout
# ---------------------------------------------------------------------------

# The patched model's self-test and its cases, which must be what its generator writes
eco-model-test: $(ECO_BUILD)/design.json
	cd $(ECO_SRC) && python3 model/test_model.py
	rm -rf $(ECO_BUILD)/cases && mkdir -p $(ECO_BUILD)/cases
	cd $(ECO_SRC) && python3 model/gen_cases.py $(abspath $(ECO_BUILD))/cases
	for case in $$(ls $(ECO_BUILD)/cases); do diff -r $(ECO_SRC)/tests/cases/$$case $(ECO_BUILD)/cases/$$case || exit 1; done

eco-bench: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_SIGNOFF)/bench

eco-bench-signoff: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(ECO_SIGNOFF)/bench_signoff

# The checks read the ECO's database as it stands. The floorplan check's utilization band is the starting
# utilization at placement, which the release's own check measures; the ECO has no placement stage.
ECO_UTILIZATION_SKIP := the ECO adds cells to the routed layout of the release, whose own check measured the starting utilization on its placed database
eco-checks: $(ECO_BUILD)/design.json
	@status=0; rm -f $(ECO_BUILD)/scan/final.odb; \
	for target in check-back check-floorplan check-layout-grid check-scan check-views; do \
	  echo "=== eco $$target"; \
	  CHECK_UTILIZATION_SKIP='$(ECO_UTILIZATION_SKIP)' $(ECO_MAKE) -k -o $(ECO_FLOW)/final.odb $$target \
	    SCAN_DB=$(ECO_FLOW)/final.odb CHECK_FLOORPLAN_DB=$(ECO_FLOW)/final.odb \
	    || { echo "FAILED: eco $$target"; status=1; }; \
	done; \
	echo "=== eco four-state"; \
	(cd $(ECO_SRC) && sh scripts/four_state.sh) || { echo "FAILED: eco four-state"; status=1; }; \
	exit $$status

ECO_STAGE_FILES := synth.v eco_netlist.odb eco_func.odb eco_route.odb eco_routed_func.odb route_eco.odb final.odb final.gds \
  views/$(FLOW_BLOCK).v

eco-stage-checksums:
	@$(call check_inputs,$(addprefix $(ECO_FLOW)/,$(ECO_STAGE_FILES)))
	@cd $(ECO_FLOW) && for file in $(ECO_STAGE_FILES); do \
	  echo "$$(md5sum < $$file | cut -c1-32) $$(sha256sum < $$file | cut -c1-64) $$(stat -c %s $$file) $$file"; \
	done | tee reports/stage_checksums.txt

eco-signoff: eco-views
	@$(MAKE) --no-print-directory eco-stage-checksums
	@status=0; signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; exit $$status

endif
