# Octans-ENCAP flow after placement: clock trees, routing, final database, GDS, hand-off views and checks.
# Included by the Makefile, which sets FLOW_BUILD, STAMPS, STAMP, SESSION, SDC_FILES and RUN_OPENROAD.
ifndef BACK_MK
BACK_MK := flow/back.mk

KLAYOUT ?= klayout
BACK_SESSION := $(SESSION) flow/lib/corners.tcl flow/lib/corner_report.tcl $(BLOCK_DIR)/back.tcl
VIEWS := $(FLOW_BUILD)/views
CORNERS := SS TT FF

.PHONY: cts global_route detail_route route_fix route_eco final gds routed-picture views check-clock-tree check-hold-buffers check-slvt \
  check-back check-back-bad check-layout-grid signoff stage-checksums spine-places

ifndef ECO_SUBMAKE
cts: $(FLOW_BUILD)/cts.odb
global_route: $(FLOW_BUILD)/global_route.odb
detail_route: $(FLOW_BUILD)/route.odb
route_fix: $(FLOW_BUILD)/route_fix.odb
route_eco: $(FLOW_BUILD)/route_eco.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# ---------------------------------------------------------------------------
# Clock spine placed and routed, clock trees below it, the shift clock to their multiplexers, then hold repair
# in shift and setup and hold repair in func
# ---------------------------------------------------------------------------

$(STAMPS)/cts.hash: $(FLOW_BUILD)/place.odb FORCE
	@$(STAMP) $@ $< flow/lib/spine.tcl flow/lib/spine_fixed.py flow/lib/spine_extract.tcl flow/lib/cts.tcl flow/lib/clock_tree.tcl \
	  flow/lib/clock_spine.tcl flow/lib/scan_clock.tcl flow/lib/repair.tcl $(BACK_SESSION)

$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts.hash
	$(RUN_OPENROAD) flow/lib/spine.tcl 2>&1 | tee $(FLOW_BUILD)/logs/spine.log > /dev/null
	FLOW_SPINE_DB=$(FLOW_BUILD)/cts_spine.odb $(RUN_OPENROAD) -python flow/lib/spine_fixed.py 2>&1 \
	  | tee $(FLOW_BUILD)/logs/spine_fixed.log > /dev/null
	$(RUN_OPENROAD) flow/lib/spine_extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/spine_extract.log > /dev/null
	@cat $(FLOW_BUILD)/reports/cts_spine.txt
	$(RUN_OPENROAD) flow/lib/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts.log > /dev/null
	$(RUN_OPENROAD) flow/lib/scan_clock.tcl 2>&1 | tee $(FLOW_BUILD)/logs/scan_clock.log > /dev/null
	REPAIR_MODE=shift REPAIR_FROM=cts_tree REPAIR_TO=cts_shift $(RUN_OPENROAD) flow/lib/repair.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/logs/cts_shift.log > /dev/null
	REPAIR_MODE=func REPAIR_FROM=cts_shift REPAIR_TO=cts $(RUN_OPENROAD) flow/lib/repair.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/logs/cts_func.log > /dev/null
	@cat $(FLOW_BUILD)/reports/cts_tree_match.txt $(FLOW_BUILD)/reports/cts_macro_clocks.txt $(FLOW_BUILD)/reports/cts.txt

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

$(STAMPS)/global_route.hash: $(FLOW_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $< flow/lib/global_route.tcl flow/lib/route_repair.tcl $(BACK_SESSION)

$(FLOW_BUILD)/global_route.odb: $(STAMPS)/global_route.hash
	$(RUN_OPENROAD) flow/lib/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/global_route.log > /dev/null
	$(RUN_OPENROAD) flow/lib/route_repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_repair.log > /dev/null
	FLOW_SPINE_STAGE=global_route FLOW_SPINE_REPORT=$(FLOW_BUILD)/reports/global_route_spine.txt \
	  $(RUN_OPENROAD) flow/lib/spine_report.tcl > $(FLOW_BUILD)/logs/global_route_spine.log 2>&1
	@cat $(FLOW_BUILD)/reports/congestion.txt $(FLOW_BUILD)/reports/global_route_spine.txt \
	  $(FLOW_BUILD)/reports/global_route_read.txt $(FLOW_BUILD)/reports/global_route.txt \
	  $(FLOW_BUILD)/reports/global_route_shift.txt

$(STAMPS)/route.hash: $(FLOW_BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $< flow/lib/detail_route.tcl $(BACK_SESSION)

$(FLOW_BUILD)/route.odb: $(STAMPS)/route.hash
	$(RUN_OPENROAD) flow/lib/detail_route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/detail_route.log > /dev/null
	FLOW_SPINE_STAGE=route FLOW_SPINE_REPORT=$(FLOW_BUILD)/reports/route_spine.txt \
	  $(RUN_OPENROAD) flow/lib/spine_report.tcl > $(FLOW_BUILD)/logs/route_spine.log 2>&1
	@tail -3 $(FLOW_BUILD)/reports/route_drc.txt
	@cat $(FLOW_BUILD)/reports/route_spine.txt

# Routed repair by new cells: slew, and hold at FF in func and in shift, with hold cells and buffers that are legalized
# alone and routed on their own nets, every other wire kept
$(STAMPS)/route_fix.hash: $(FLOW_BUILD)/route.odb FORCE
	@$(STAMP) $@ $< flow/lib/route_fix.tcl flow/lib/routed_slew.tcl $(BLOCK_DIR)/fix.tcl $(BACK_SESSION)

# A step whose detailed route stops on a pin without access point (DRT-1231) is run again with that pin's
# instance's nets routed again too, up to four times
$(FLOW_BUILD)/route_fix.odb: $(STAMPS)/route_fix.hash
	@for step in extract:route report:func report:shift func extract:route_fix shift; do \
	  log=$(FLOW_BUILD)/logs/route_fix_$${step/:/_}.log; \
	  access=$(FLOW_BUILD)/reports/route_fix_access_$$step.txt; \
	  rm -f $$access; \
	  for attempt in 1 2 3 4; do \
	    FIX_STEP=$$step $(RUN_OPENROAD) flow/lib/route_fix.tcl > $$log 2>&1 && break; \
	    pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
	    if [ -z "$$pin" ] || [ $$attempt = 4 ] || grep -qxF "$$pin" $$access 2>/dev/null; then tail -3 $$log; exit 1; fi; \
	    echo "route_fix $$step: no access point for $$pin, attempt $$((attempt + 1)) routes its instance's nets again"; \
	    cp $$log $$log.$$attempt; \
	    echo "$$pin" >> $$access; \
	  done; \
	done
	@cat $(FLOW_BUILD)/reports/route_func.txt $(FLOW_BUILD)/reports/route_shift.txt $(FLOW_BUILD)/reports/route_fix.txt

# Routed ECO: setup at SS and hold at FF in both modes by flavour swaps, with the routed wires extracted
$(STAMPS)/route_eco.hash: $(FLOW_BUILD)/route_fix.odb FORCE
	@$(STAMP) $@ $< flow/lib/route_eco.tcl flow/lib/routed_slew.tcl $(BLOCK_DIR)/eco.tcl $(BACK_SESSION)

$(FLOW_BUILD)/route_eco.odb: $(STAMPS)/route_eco.hash
	@for step in extract slew setup hold_func hold_shift check; do \
	  ECO_STEP=$$step $(RUN_OPENROAD) flow/lib/route_eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route_eco_$$step.log > /dev/null \
	    || exit 1; \
	done
	@cat $(FLOW_BUILD)/reports/route_eco.txt

# Fill, the final database and DEF, then extraction and the routed timing at every corner and mode
$(STAMPS)/final.hash: $(FLOW_BUILD)/route_eco.odb FORCE
	@$(STAMP) $@ $< flow/lib/finish.tcl $(BACK_SESSION)

$(FLOW_BUILD)/final.odb: $(STAMPS)/final.hash
	$(RUN_OPENROAD) flow/lib/finish.tcl 2>&1 | tee $(FLOW_BUILD)/logs/finish.log > /dev/null
	@for corner in $(CORNERS); do for mode in func shift; do \
	  FINAL_CORNER=$$corner FINAL_MODE=$$mode $(RUN_OPENROAD) flow/lib/final_timing.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/logs/final_timing_$${mode}_$$corner.log > /dev/null || exit 1; \
	done; done
	@cat $(FLOW_BUILD)/reports/final_timing_*.txt | grep -v '^ *$$' | head -40

# GDS by KLayout from the final DEF, with the platform's layer map. The technology file names every LEF by
# its absolute path, since KLayout reads them relative to the DEF. The macros have no layout.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/lib/stream_gds.py
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@.tmp \
	  -rd top=$(FLOW_BLOCK) -rd platform=$(FLOW_HOME)/platforms/asap7 -rd allow_empty='fake.*' \
	  2>&1 | tee $(FLOW_BUILD)/logs/gds.log
	@mv $@.tmp $@

# Picture of the routed signal layers for the run records
routed-picture: $(FLOW_BUILD)/final.gds flow/lib/routed_picture.py
	$(KLAYOUT) -zz -r flow/lib/routed_picture.py -rd gds=$< -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd image=runs/$(FLOW_BLOCK)_routed.png

endif

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

views: $(FLOW_BUILD)/final.gds $(VIEWS)/$(FLOW_BLOCK).lef \
  $(foreach corner,$(CORNERS),$(VIEWS)/$(FLOW_BLOCK)_$(corner)_late.lib $(VIEWS)/$(FLOW_BLOCK)_$(corner)_early.lib) \
  $(VIEWS)/$(FLOW_BLOCK).func.sdc $(VIEWS)/$(FLOW_BLOCK).shift.sdc $(VIEWS)/$(FLOW_BLOCK).scan_chains $(VIEWS)/hold_repair.txt
	cp $(FLOW_BUILD)/final.gds $(VIEWS)/$(FLOW_BLOCK).gds
	cp $(FLOW_BUILD)/final.spef $(VIEWS)/$(FLOW_BLOCK).spef
	@ls -l $(VIEWS)

# Abstract LEF and netlist
$(VIEWS)/$(FLOW_BLOCK).lef: $(FLOW_BUILD)/final.odb flow/lib/views.tcl
	@mkdir -p $(VIEWS)
	$(RUN_OPENROAD) flow/lib/views.tcl 2>&1 | tee $(FLOW_BUILD)/logs/views.log > /dev/null

# One session a corner: with several corners loaded the fast view takes the slow clock-to-output
$(FLOW_BUILD)/reports/timing_view_%.lib: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef flow/lib/timing_view.tcl
	VIEW_CORNER=$* VIEW_BOUNDED_PORTS='$(VIEW_MAX_DELAY_PORTS)' $(RUN_OPENROAD) flow/lib/timing_view.tcl \
	  > $(FLOW_BUILD)/logs/timing_view_$*.log 2>&1 \
	  || { tail -3 $(FLOW_BUILD)/logs/timing_view_$*.log; exit 1; }

# Late and early views with 5% OCV, shifted to the flat port slack
$(VIEWS)/$(FLOW_BLOCK)_%_late.lib $(VIEWS)/$(FLOW_BLOCK)_%_early.lib: $(FLOW_BUILD)/reports/timing_view_%.lib \
  $(VIEWS)/$(FLOW_BLOCK).lef flow/lib/timing_view_ocv.tcl
	VIEW_CORNER=$* VIEW_BOUNDED_PORTS='$(VIEW_MAX_DELAY_PORTS)' $(RUN_OPENROAD) flow/lib/timing_view_ocv.tcl \
	  > $(FLOW_BUILD)/logs/timing_view_ocv_$*.log 2>&1 || { tail -3 $(FLOW_BUILD)/logs/timing_view_ocv_$*.log; exit 1; }
	@grep -E 'offsets|clock tree' $(FLOW_BUILD)/logs/timing_view_ocv_$*.log

$(VIEWS)/$(FLOW_BLOCK).scan_chains: $(FLOW_BUILD)/final.odb scripts/write_scan_chains.tcl
	@mkdir -p $(VIEWS)
	SCAN_DB=$< SCAN_CHAINS=$@ $(RUN_OPENROAD) scripts/write_scan_chains.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/logs/scan_view.log | grep -E '^(FAIL|scan chains)'

$(VIEWS)/hold_repair.txt: $(FLOW_BUILD)/final.odb scripts/check_hold_buffers.tcl
	@mkdir -p $(VIEWS)
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_REPORT=$@ $(RUN_OPENROAD) scripts/check_hold_buffers.tcl \
	  > $(FLOW_BUILD)/logs/hold_repair.log 2>&1 || { grep '^FAIL' $(FLOW_BUILD)/logs/hold_repair.log; exit 1; }

# ---------------------------------------------------------------------------
# Project checks on the final layout, and each on its bad case
# ---------------------------------------------------------------------------

check-clock-tree:
	@$(call check_inputs,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef)
	@status=0; for corner in $(CORNERS); do \
	  CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_SDC=flow/$(FLOW_BLOCK).func.sdc CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(FLOW_BUILD)/final.spef $(RUN_OPENROAD) scripts/check_clock_tree.tcl \
	    > $(FLOW_BUILD)/logs/check_clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E '^(SS|TT|FF|corner|FAIL|clock tree)' $(FLOW_BUILD)/logs/check_clock_tree_$$corner.log; \
	done; exit $$status

check-hold-buffers:
	@$(call check_inputs,$(FLOW_BUILD)/final.odb)
	CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_REPORT=$(FLOW_BUILD)/logs/hold_repair.txt $(RUN_OPENROAD) \
	  scripts/check_hold_buffers.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_hold_buffers.log | grep -E '^(hold buffers|PASS|FAIL)'

check-slvt:
	@$(call check_inputs,$(FLOW_BUILD)/final.odb)
	CHECK_DB=$(FLOW_BUILD)/final.odb $(RUN_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_slvt.log \
	  | grep -E '^(cells|PASS|FAIL)'
	@grep -q '^PASS' $(FLOW_BUILD)/logs/check_slvt.log

check-back: check-clock-tree check-hold-buffers check-slvt

# The whole-die rule check of M2 to V9 (scripts/check_grid.py) on final.gds. The routed layout leaves M4 to M7's
# tip-to-tip and run-length rules unjudged, since the technology LEF does not give them to the router.
check-layout-grid:
	@$(call check_inputs,$(FLOW_BUILD)/final.gds)
	$(KLAYOUT) -zz -r scripts/check_grid.py -rd gds_file=$(FLOW_BUILD)/final.gds -rd work=$(FLOW_BUILD)/grid/final \
	  -rd threads=$(FLOW_THREADS) -rd mode=layout -rd top=$(FLOW_BLOCK) 2>&1 | tee $(FLOW_BUILD)/logs/check_layout_grid.log

# Each check must fail on its bad case and name the miss
check-back-bad:
	@mkdir -p $(FLOW_BUILD)/logs
	@if CHECK_DB=tests/cases/clock_tree_bad/clock_tree_bad.def CHECK_SDC=tests/cases/clock_tree_bad/clock_tree_bad.sdc \
	    CHECK_CORNER=SS $(RUN_OPENROAD) scripts/check_clock_tree.tcl > $(FLOW_BUILD)/logs/check_clock_tree_bad.log 2>&1; then \
	  echo "check_clock_tree passed a bad tree"; exit 1; fi
	@for item in insertion skew crossing reach; do grep -q "^FAIL $$item" $(FLOW_BUILD)/logs/check_clock_tree_bad.log \
	  || { echo "bad clock tree: no $$item failure"; exit 1; }; done
	@if CHECK_DB=tests/cases/hold_buffers_bad/hold_buffers_bad.def CHECK_REPORT=$(FLOW_BUILD)/logs/hold_repair_bad.txt \
	    $(RUN_OPENROAD) scripts/check_hold_buffers.tcl > $(FLOW_BUILD)/logs/check_hold_buffers_bad.log 2>&1; then \
	  echo "check_hold_buffers passed a bad layout"; exit 1; fi
	@grep -q '^FAIL share' $(FLOW_BUILD)/logs/check_hold_buffers_bad.log || { echo "bad hold buffers: no share failure"; exit 1; }
	@if CHECK_DB=tests/cases/slvt_bad/slvt_bad.def $(RUN_OPENROAD) scripts/check_slvt.tcl \
	    > $(FLOW_BUILD)/logs/check_slvt_bad.log 2>&1; then \
	  echo "check_slvt passed a bad layout"; exit 1; fi
	@grep -q '^FAIL slvt' $(FLOW_BUILD)/logs/check_slvt_bad.log || { echo "bad slvt: no slvt failure"; exit 1; }
	@grep -h '^FAIL' $(FLOW_BUILD)/logs/check_clock_tree_bad.log $(FLOW_BUILD)/logs/check_hold_buffers_bad.log \
	  $(FLOW_BUILD)/logs/check_slvt_bad.log
	@echo "each back-end check failed on its bad case, as it must"

# ---------------------------------------------------------------------------
# Sign-off: everything from a clean checkout to GDS and the views, then the command and the project checks
# ---------------------------------------------------------------------------

# The checks run in makes of their own, which do not inherit the -o of a resumed run. Each is given
# final.odb as old, so that the scan targets copy it as it stands and no stage is remade. The scan copy
# is removed first, because make keeps a copy of a file that it takes as old.
STAGE_FILES := synth.v floorplan.odb global_place.odb place.odb cts_spine.odb cts_tree.odb cts.odb cts_shift.odb global_route.def \
  global_route.guide \
  route.odb route_fix.odb route_eco.odb final.odb final.gds views/$(FLOW_BLOCK).v

# Places of the clock spine's cells in every stage from the spine stage on: each must stay where the spine
# stage put it
SPINE_STAGES := cts_spine cts_tree cts_shift cts global_route route route_fix route_eco final
spine-places:
	@$(call check_inputs,$(foreach stage,$(SPINE_STAGES),$(FLOW_BUILD)/$(stage).odb))
	@FLOW_SPINE_STAGES='$(SPINE_STAGES)' FLOW_SPINE_REPORT=$(FLOW_BUILD)/reports/spine_places.txt \
	  $(RUN_OPENROAD) -python flow/lib/spine_places.py > $(FLOW_BUILD)/logs/spine_places.log 2>&1 \
	  || { tail -4 $(FLOW_BUILD)/logs/spine_places.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/reports/spine_places.txt

# Checksums of every stage's result, for the run record
stage-checksums:
	@$(call check_inputs,$(addprefix $(FLOW_BUILD)/,$(STAGE_FILES)))
	@cd $(FLOW_BUILD) && for file in $(STAGE_FILES); do \
	  echo "$$(md5sum < $$file | cut -c1-32) $$(sha256sum < $$file | cut -c1-64) $$(stat -c %s $$file) $$file"; \
	done | tee reports/stage_checksums.txt

# The release first, then each functional ECO on its final database
signoff: views
	@$(MAKE) --no-print-directory -o $(FLOW_BUILD)/final.odb stage-checksums
	@status=0; signoff run signoff/$(FLOW_BLOCK).toml $(SIGNOFF_ARGS) || status=1; \
	rm -f $(SCAN_BUILD)/final.odb; \
	for target in check-back check-back-bad check-floorplan check-layout-grid check-scan four-state check-views check-views-bad; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory -k -o $(FLOW_BUILD)/final.odb $$target SCAN_DB=$(FLOW_BUILD)/final.odb \
	    || { echo "FAILED: $$target"; status=1; }; \
	done; \
	echo "=== eco-signoff"; \
	$(MAKE) --no-print-directory -o $(FLOW_BUILD)/final.odb -o $(FLOW_BUILD)/final.v eco-signoff \
	  || { echo "FAILED: eco-signoff"; status=1; }; \
	exit $$status

endif
