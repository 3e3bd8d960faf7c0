# Octans-ENCAP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_BLOCK ?= octans_encap
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
OPT_WORDS ?= 16
OPENROAD ?= openroad
YOSYS ?= yosys

# RTL: the file list in design.json once it exists, else every rtl/*.sv
ifneq ($(wildcard design.json),)
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
endif

export FLOW_BLOCK FLOW_BUILD FLOW_THREADS FLOW_RTL OPT_WORDS

BLOCK_DIR := flow/$(FLOW_BLOCK)
STAMPS := $(FLOW_BUILD)/stamps
STAMP := flow/lib/stamp.sh
# Every OpenROAD session runs in the same environment on any machine (flow/lib/openroad.sh)
RUN_OPENROAD = OPENROAD=$(OPENROAD) flow/lib/openroad.sh -exit -no_init -threads $(FLOW_THREADS)

SETTINGS := flow/lib/platform.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/clock.tcl
SDC_FILES := $(wildcard flow/$(FLOW_BLOCK).*.sdc)
SESSION := flow/lib/common.tcl flow/lib/openroad.sh $(SETTINGS) $(BLOCK_DIR)/repair.sdc $(SDC_FILES) $(FLOW_THREADS)

.PHONY: all synth floorplan global_place place ci-flow ci-flow-bad check-floorplan check-floorplan-bad check-grid check-grid-bad \
  early picture clean-flow FORCE

all: place

# ---------------------------------------------------------------------------
# Flow: synthesis through detailed placement
# ---------------------------------------------------------------------------

# A make that the ECO starts on its own folder (ECO_SUBMAKE) keeps only the views and checks, so that no stage
# of the release is built there
ifndef ECO_SUBMAKE
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb

$(STAMPS)/synth.hash: FORCE
	@$(STAMP) $@ $(FLOW_RTL) flow/lib/synth.tcl flow/lib/abc_delay.script $(SETTINGS) OPT_WORDS=$(OPT_WORDS)

$(FLOW_BUILD)/synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(YOSYS) -c flow/lib/synth.tcl -l $(FLOW_BUILD)/logs/synth.log > /dev/null
	@cat $(FLOW_BUILD)/reports/synth_units.txt

$(STAMPS)/floorplan.hash: $(FLOW_BUILD)/synth.v FORCE
	@$(STAMP) $@ $< flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/geometry.tcl $(BLOCK_DIR)/floorplan.tcl $(SESSION)

$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(FLOW_BUILD)/logs
	$(RUN_OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log > /dev/null
	@cat $(FLOW_BUILD)/reports/floorplan.txt

$(STAMPS)/global_place.hash: $(FLOW_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/lib/global_place.tcl flow/lib/scan.tcl $(SESSION)

$(FLOW_BUILD)/global_place.odb: $(STAMPS)/global_place.hash
	$(RUN_OPENROAD) flow/lib/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/global_place.log > /dev/null
	@cat $(FLOW_BUILD)/reports/scan_chains.txt | cut -d' ' -f1-4

$(STAMPS)/place.hash: $(FLOW_BUILD)/global_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/place.tcl flow/lib/timing_report.tcl flow/lib/clock_tree.tcl $(BLOCK_DIR)/eco.tcl $(SESSION)

$(FLOW_BUILD)/place.odb: $(STAMPS)/place.hash
	$(RUN_OPENROAD) flow/lib/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/place.log > /dev/null
	@head -8 $(FLOW_BUILD)/reports/place_timing.txt

endif

# ---------------------------------------------------------------------------
# Flow checks for CI
# ---------------------------------------------------------------------------

# Through global placement; fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply, then holds the placement to the floorplan and scan targets
# and runs the early sign-off checks on it
ci-flow: $(FLOW_BUILD)/global_place.odb
	@for sdc in $(SDC_FILES); do \
	  echo "flow checks with $$sdc"; \
	  CI_SDC=$$sdc $(RUN_OPENROAD) flow/lib/ci_checks.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ci_checks.$$(basename $$sdc).log \
	    | grep -E '^(FAIL|flow checks)' | head -40; \
	  grep -q '^flow checks: 0 failures' $(FLOW_BUILD)/logs/ci_checks.$$(basename $$sdc).log || exit 1; \
	done
	CHECK_DB=$(FLOW_BUILD)/global_place.odb $(RUN_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/logs/check_floorplan.log | grep -E '^(FAIL|PASS|floorplan)'
	signoff run signoff/$(FLOW_BLOCK).toml --early $(FLOW_BUILD)/global_place.odb

# The constraint checks must fail on a shift SDC that holds scan_en at 1, which leaves every register behind a
# clock gate unclocked
CI_SDC_BAD := tests/cases/shift_sdc_bad/$(FLOW_BLOCK).shift.sdc
ci-flow-bad: $(FLOW_BUILD)/global_place.odb
	@if CI_SDC=$(CI_SDC_BAD) $(RUN_OPENROAD) flow/lib/ci_checks.tcl > $(FLOW_BUILD)/logs/ci_checks_bad.log 2>&1; then \
	  echo "the flow checks passed a shift SDC that leaves the gated registers unclocked"; exit 1; fi
	@grep -E '^FAIL' $(FLOW_BUILD)/logs/ci_checks_bad.log
	@grep -q '^FAIL check_setup .*unconstrained endpoints' $(FLOW_BUILD)/logs/ci_checks_bad.log \
	  || { echo "bad shift SDC: no unconstrained-endpoint failure"; exit 1; }
	@echo "the flow checks failed on the bad shift SDC, as they must"

# A check reads its files as they stand and has no prerequisite, so that it never rebuilds a stage.
# A missing file fails it.
check_inputs = for file in $(1); do test -f $$file || { echo "FAIL input: no $$file"; exit 1; }; done

# On the placed database, which holds the starting utilization
CHECK_FLOORPLAN_DB ?= $(FLOW_BUILD)/place.odb
check-floorplan:
	@$(call check_inputs,$(CHECK_FLOORPLAN_DB))
	CHECK_DB=$(CHECK_FLOORPLAN_DB) $(RUN_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/logs/check_floorplan.log | grep -E '^(FAIL|PASS|SKIP|floorplan)'

# The floorplan check must fail on a known bad floorplan
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/logs
	@if CHECK_DB=tests/cases/floorplan_bad/floorplan_bad.def $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -E '^FAIL' $(FLOW_BUILD)/logs/check_floorplan_bad.log
	@for item in orientation pin_side pin_layer channel keep_out scan_chains; do \
	  grep -q "^FAIL $$item" $(FLOW_BUILD)/logs/check_floorplan_bad.log \
	    || { echo "bad floorplan: no $$item failure"; exit 1; }; done
	@echo "check_floorplan failed on the bad floorplan, as it must"

# Whole-die rule check of M2 to V9 (scripts/check_grid.py): the kit's deck, sections M4 to V9, and the gaps at
# short edges on M2, M3, M8 and M9. On a stage before routing it reads the power grid; the database is written
# as DEF and streamed as final.gds is. CI's flow stops after global placement, whose grid is the final one.
CHECK_GRID_DB ?= $(FLOW_BUILD)/global_place.odb
GRID_BUILD = $(FLOW_BUILD)/grid
# Streams CHECK_DB with the grid of $(1) (none: the database's own) into $(2).gds
define grid_gds
@mkdir -p $(dir $(2)) $(FLOW_BUILD)/logs
@CHECK_DB=$(CHECK_GRID_DB) CHECK_DEF=$(2).def CHECK_GRID_TCL=$(1) $(RUN_OPENROAD) scripts/write_def.tcl \
  > $(2).def.log 2>&1 || { tail -3 $(2).def.log; exit 1; }
@$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def_file=$(2).def -rd gds_file=$(2).gds -rd top=$(FLOW_BLOCK) \
  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd allow_empty='fake.*' > $(2).gds.log 2>&1 || { tail -3 $(2).gds.log; exit 1; }
endef

check-grid:
	@$(call check_inputs,$(CHECK_GRID_DB))
	$(call grid_gds,,$(GRID_BUILD)/grid/$(notdir $(basename $(CHECK_GRID_DB))))
	$(KLAYOUT) -zz -r scripts/check_grid.py -rd gds_file=$(GRID_BUILD)/grid/$(notdir $(basename $(CHECK_GRID_DB))).gds \
	  -rd work=$(GRID_BUILD)/grid -rd threads=$(FLOW_THREADS) -rd mode=grid -rd top=$(FLOW_BLOCK)

# The check must fail on the grid whose macro stacks held arrays of cuts, on the same database, with each of the
# five rules that grid broke, and on the gap cases of every length class
GRID_BAD_RULES := M5.W.2 M6.AUX.3 M7.W.2 M8.L.1 M8.W.1
GRID_BAD_GAPS := M2.S.2 M2.S.3 M2.S.4-5 M8.S.1 M8.S.2 M8.S.3
check-grid-bad:
	@$(call check_inputs,$(CHECK_GRID_DB))
	$(call grid_gds,tests/cases/grid_bad/old_grid.tcl,$(GRID_BUILD)/bad/old_grid)
	@if $(KLAYOUT) -zz -r scripts/check_grid.py -rd gds_file=$(GRID_BUILD)/bad/old_grid.gds -rd work=$(GRID_BUILD)/bad \
	    -rd threads=$(FLOW_THREADS) -rd mode=grid -rd top=$(FLOW_BLOCK) > $(FLOW_BUILD)/logs/check_grid_bad.log 2>&1; then \
	  echo "check_grid passed the grid of arrayed macro stacks"; exit 1; fi
	@grep -E '^FAIL' $(FLOW_BUILD)/logs/check_grid_bad.log
	@for rule in $(GRID_BAD_RULES); do grep -q "^FAIL deck $$rule:" $(FLOW_BUILD)/logs/check_grid_bad.log \
	  || { echo "bad grid: no $$rule failure"; exit 1; }; done
	@if $(KLAYOUT) -zz -r scripts/check_grid.py -rd shapes=tests/cases/grid_bad/short_gaps.txt -rd work=$(GRID_BUILD)/gaps \
	    > $(FLOW_BUILD)/logs/check_grid_gaps.log 2>&1; then \
	  echo "check_grid passed the short gaps"; exit 1; fi
	@grep -E '^FAIL' $(FLOW_BUILD)/logs/check_grid_gaps.log
	@for key in $(GRID_BAD_GAPS); do grep -q "^FAIL gaps $$key: 1 gaps" $(FLOW_BUILD)/logs/check_grid_gaps.log \
	  || { echo "short gaps: no single $$key failure"; exit 1; }; done
	@test $$(grep -c '^FAIL gaps' $(FLOW_BUILD)/logs/check_grid_gaps.log) = $(words $(GRID_BAD_GAPS)) \
	  || { echo "short gaps: failures other than $(GRID_BAD_GAPS)"; exit 1; }
	@echo "check_grid failed on the arrayed macro stacks and on the short gaps, as it must"

# Constraints and taps before routing, on the placed database
early: $(FLOW_BUILD)/global_place.odb
	signoff run signoff/$(FLOW_BLOCK).toml --early $<

# Layout picture of the placed design for the run records
PICTURE_STAGE ?= place
picture: $(FLOW_BUILD)/$(PICTURE_STAGE).odb
	PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_BOXES=$(FLOW_BUILD)/reports/$(PICTURE_STAGE)_boxes.txt \
	  $(RUN_OPENROAD) flow/lib/layout_picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1
	klayout -zz -r flow/lib/layout_picture.py -rd boxes=$(FLOW_BUILD)/reports/$(PICTURE_STAGE)_boxes.txt \
	  -rd image=runs/$(FLOW_BLOCK)_placed.png

clean-flow:
	rm -rf $(FLOW_BUILD)/stamps $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.guide $(FLOW_BUILD)/synth.v \
	  $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs

# ---------------------------------------------------------------------------
# Verification: test, model and bench targets
# ---------------------------------------------------------------------------

include verify.mk
-include scan.mk

# Stages after placement, from build/flow/place.odb
-include flow/back.mk
include flow/views.mk

# Functional ECOs on the release's final database
include eco/eco.mk

FORCE:
