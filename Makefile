# lidar_seg build

NUM_CORES ?= 8
FLOW_VARIANT ?= base
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/lidar_seg.toml

PROJECT := $(CURDIR)
FLOW_WORK := $(PROJECT)/build/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/lidar_seg/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/lidar_seg/$(FLOW_VARIANT)
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/lidar_seg/$(FLOW_VARIANT)
GRADE := $(PROJECT)/build/grade
# The ECO stage's own variant holds the final layout.
ECO_VARIANT ?= eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/lidar_seg/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/lidar_seg/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/lidar_seg/$(ECO_VARIANT)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES)
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES)
OPENROAD := LIDAR_GRADE_TCL=$(GRADE)/grade.tcl openroad -threads $(NUM_CORES) -no_init -no_splash -exit

# Yosys's abc hangs with a long TMPDIR
export TMPDIR := /tmp

.PHONY: grade synth floorplan place cts grt route final eco picture check-final signoff ci-flow early check-floorplan check-floorplan-bad

# grade setup
grade: $(GRADE)/grade.mk $(GRADE)/grade.tcl

$(GRADE)/grade.mk $(GRADE)/grade.tcl: flow/grade/grade.py
	python3 flow/grade/grade.py --out $(GRADE)

# synthesis and its cell count
synth: grade
	$(ORFS) synth
	$(MAKE) --no-print-directory $(REPORTS)/synth_cells.txt

$(REPORTS)/synth_cells.txt: $(RESULTS)/1_synth.odb
	LIDAR_ODB=$< LIDAR_REPORT=$@ $(OPENROAD) -log $(LOGS)/1_4_count_cells.log flow/report/count_cells.tcl </dev/null

floorplan: synth
	$(ORFS) floorplan

# through detailed placement and its setup repair, with timing at the slow and fast corners
place: synth
	$(ORFS) place
	$(MAKE) --no-print-directory $(REPORTS)/place_timing_slow.rpt $(REPORTS)/place_timing_fast.rpt \
	  $(REPORTS)/place_cells.txt $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def

$(REPORTS)/place_cells.txt: $(RESULTS)/3_place.odb
	LIDAR_ODB=$< LIDAR_REPORT=$@ $(OPENROAD) -log $(LOGS)/3_8_count_cells.log flow/report/count_cells.tcl </dev/null

$(REPORTS)/place_timing_%.rpt: $(RESULTS)/3_place.odb
	LIDAR_CORNER=$* LIDAR_ODB=$< LIDAR_REPORT=$@ \
	  $(OPENROAD) -log $(LOGS)/3_7_timing_$*.log flow/report/timing.tcl </dev/null

$(RESULTS)/%.def: $(RESULTS)/%.odb
	LIDAR_ODB=$< LIDAR_DEF=$@ $(OPENROAD) -log $(LOGS)/$*_def.log flow/report/write_def.tcl </dev/null

# clock trees, with the hold and setup repair against the built tree
cts: place
	$(ORFS) cts

# global and detailed routing
# The clock trunks are routed between the two, in a session of their own
# (flow/route/trunk_pass.tcl), which rewrites the global-route database.
grt: cts
	$(ORFS) grt
	$(MAKE) --no-print-directory $(LOGS)/5_1_trunk.log

$(LOGS)/5_1_trunk.log: $(RESULTS)/5_1_grt.odb flow/route/trunk_pass.tcl flow/route/trunk_route.tcl \
  flow/route/trunk_guides.tcl flow/route/trunk_diodes.tcl
	LIDAR_ODB=$< LIDAR_FLOW_DIR=$(PROJECT)/flow REPORTS_DIR=$(REPORTS) \
	  $(OPENROAD) -log $@.tmp flow/route/trunk_pass.tcl </dev/null
	grep -q "^trunk routing: 0 violations left by the trunk pass" $@.tmp
	grep -q "^trunk diodes: .*, 0 trunk nets with antenna violations left" $@.tmp
	mv $@.tmp $@

route: grt
	$(ORFS) route

# fill, final database, GDS and the layout picture
final: route
	$(ORFS) finish

# ECO rounds on the routed database (flow/eco/eco.tcl), each followed by the
# stock final report and GDS. The first round repairs the base layout against
# sign-off's parasitics of it, the second repairs the first round's layout
# against its own, since the nets that a round adds carry only an estimate
# (run r08: 28 slew pins over the limit, on such nets).
ECO_FIRST := eco1
eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

variant_results = $(FLOW_WORK)/results/ihp-sg13g2/lidar_seg/$(1)
variant_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(1) DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES)

# $(call eco_round,IN,OUT): sign-off's parasitics of the layout of variant IN,
# then the ECO round that writes variant OUT. The stock finish step merges the
# GDS again on every call, so IN's GDS is an order-only input: a new date alone
# would run the round again.
define eco_round
$(PROJECT)/build/eco_parasitics/$(1)/parasitics/slow_1p08V_125C.spef: $(call variant_results,$(1))/6_final.odb | $(call variant_results,$(1))/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(1) -j $(NUM_CORES) --out $(PROJECT)/build/eco_parasitics/$(1)
	test -s $$@

$(call variant_results,$(2))/6_1_fill.odb: $(call variant_results,$(1))/6_final.odb flow/eco/eco.tcl flow/eco/lane_cells.tcl \
  flow/eco/port_nets.tcl flow/route/trunk_guides.tcl flow/route/trunk_hold.tcl $(PROJECT)/build/eco_parasitics/$(1)/parasitics/slow_1p08V_125C.spef
	mkdir -p $(call variant_results,$(2)) $(FLOW_WORK)/logs/ihp-sg13g2/lidar_seg/$(2) $(FLOW_WORK)/reports/ihp-sg13g2/lidar_seg/$(2)
	cp $(call variant_results,$(1))/6_final.odb $(call variant_results,$(2))/eco_in.odb
	for name in eco_in 5_route 6_1_fill; do cp $(call variant_results,$(1))/6_final.sdc $(call variant_results,$(2))/$$$$name.sdc; done
	LIDAR_ECO_SPEF_DIR=$(PROJECT)/build/eco_parasitics/$(1)/parasitics \
	  $(call variant_orfs,$(2)) run RUN_SCRIPT=$(PROJECT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $$@

$(call variant_results,$(2))/6_final.odb $(call variant_results,$(2))/6_final.gds &: $(call variant_results,$(2))/6_1_fill.odb
	$(call variant_orfs,$(2)) do-6_final.sdc do-6_report
	$(call variant_orfs,$(2)) do-gds
endef
$(eval $(call eco_round,$(FLOW_VARIANT),$(ECO_FIRST)))
$(eval $(call eco_round,$(ECO_FIRST),$(ECO_VARIANT)))

# layout picture of a database
$(REPORTS)/%.png: $(RESULTS)/%.odb
	LIDAR_ODB=$< LIDAR_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -gui -no_splash -exit \
	  flow/report/picture.tcl > $(LOGS)/$*_picture.log 2>&1

$(ECO_REPORTS)/%.png: $(ECO_RESULTS)/%.odb
	LIDAR_ODB=$< LIDAR_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(NUM_CORES) -gui -no_splash -exit \
	  flow/report/picture.tcl > $(ECO_LOGS)/$*_picture.log 2>&1

$(ECO_RESULTS)/%.def: $(ECO_RESULTS)/%.odb
	LIDAR_ODB=$< LIDAR_DEF=$@ $(OPENROAD) -log $(ECO_LOGS)/$*_def.log flow/report/write_def.tcl </dev/null

# The final layout is the ECO stage's: sign-off, the picture and the own checks read it.
picture: eco
	$(MAKE) --no-print-directory $(ECO_REPORTS)/6_final.png

# floorplan, pin and scan targets on the final layout
check-final: eco
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def
	python3 scripts/check_floorplan.py --def $(ECO_RESULTS)/6_final.def \
	  --floorplan-def $(RESULTS)/2_floorplan.def --config flow/config.mk

# From a clean checkout to GDS, then the sign-off command and the project's own checks
signoff: picture
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh

-include scripts/checks/sim.mk scripts/checks/layout.mk scripts/handoff.mk scripts/checks/power.mk

# The flow in CI stops after global placement, which runs the flow's own checks.
ci-flow: grade
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.def $(RESULTS)/3_3_place_gp.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_3_place_gp.def \
	  --floorplan-def $(RESULTS)/2_floorplan.def --config flow/config.mk --global-placement

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff_early -j $(NUM_CORES)

# floorplan targets
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def \
	  --floorplan-def $(RESULTS)/2_floorplan.def --config flow/config.mk

# The bad case must fail, and for its two planted faults.
check-floorplan-bad:
	@mkdir -p $(FLOW_WORK)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan/rotated_macro.def \
	    --config tests/cases/floorplan/rotated_macro.mk > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
	  cat $(FLOW_WORK)/check_floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@cat $(FLOW_WORK)/check_floorplan_bad.log
	@grep -q "u_acc1.*R90" $(FLOW_WORK)/check_floorplan_bad.log || { echo "the rotated macro was not reported"; exit 1; }
	@grep -q "lbl_valid.*west of ret_" $(FLOW_WORK)/check_floorplan_bad.log || { echo "the pin order was not reported"; exit 1; }
	@echo "check_floorplan failed on the bad floorplan for both planted faults"

# CI: the README's test command
.PHONY: ci test-model bench
test-model:
	python3 -m pytest -q model

bench: grade
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff_ci

ci:
	bash scripts/ci.sh
