# Hand-off views of the final layout

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
VIEWS := views
CHECKS ?= build/checks

# sign-off's name of each corner
HANDOFF_SCENES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
handoff_scene = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_SCENES)))

# Sign-off exports the layout flat, with its own names, and extracts that
# export, so the netlists, parasitics and timing models all come from one
# sign-off run folder. Where sign-off's last run is older than the layout, its
# parasitics check alone runs for the hand-off.
HANDOFF_SIGNOFF := build/signoff
HANDOFF_PARASITICS := build/handoff_parasitics
HANDOFF_SOURCE := $(HANDOFF)/signoff_folder.txt

HANDOFF_FILES := $(HANDOFF)/lidar_seg.gds $(HANDOFF)/lidar_seg.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/liberty/lidar_seg_$(corner).lib $(HANDOFF)/liberty/lidar_seg_$(corner)_min.lib \
    $(HANDOFF)/spef/lidar_seg_$(corner).spef \
    $(HANDOFF)/sdc/effective/func_$(corner).sdc $(HANDOFF)/sdc/effective/scan_shift_$(corner).sdc) \
  $(HANDOFF)/netlist/lidar_seg.v $(HANDOFF)/netlist/lidar_seg.pg.v \
  $(HANDOFF)/sdc/func.sdc $(HANDOFF)/sdc/scan_shift.sdc \
  $(HANDOFF)/grade/grade.py $(HANDOFF)/grade/grade.tcl $(HANDOFF)/grade/grade.mk \
  $(HANDOFF)/trunk_report.txt

.PHONY: handoff views handoff-read handoff-read-bad

handoff: eco
	$(MAKE) --no-print-directory -j 3 $(HANDOFF_FILES)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), layout and parasitics from $$(cat $(HANDOFF_SOURCE))"

# committed text views
views: handoff
	@mkdir -p $(VIEWS)
	cp $(HANDOFF)/lidar_seg.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/liberty/lidar_seg_$(corner).lib \
	  $(HANDOFF)/liberty/lidar_seg_$(corner)_min.lib) $(VIEWS)/

# layout
$(HANDOFF)/lidar_seg.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract
$(HANDOFF)/lidar_seg.lef: $(ECO_RESULTS)/6_final.odb $(HANDOFF)/lidar_seg_antennas.tsv \
  flow/handoff/abstract.tcl flow/handoff/abstract_lef.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	LIDAR_ODB=$< LIDAR_LEF=$@.raw $(OPENROAD) -log $(HANDOFF)/logs/abstract.log flow/handoff/abstract.tcl </dev/null >/dev/null \
	  || { tail -n 5 $(HANDOFF)/logs/abstract.log; exit 1; }
	python3 flow/handoff/abstract_lef.py --raw $@.raw --antennas $(HANDOFF)/lidar_seg_antennas.tsv --out $@
	rm -f $@.raw

# antenna areas of the abstract's signal pins
# odb returns a pin's gate and diffusion areas to Python but not to Tcl, so
# this step runs in OpenROAD's Python.
$(HANDOFF)/lidar_seg_antennas.tsv: $(ECO_RESULTS)/6_final.odb flow/handoff/antennas.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	LIDAR_ODB=$< LIDAR_ANTENNAS=$@ $(OPENROAD) -python -log $(HANDOFF)/logs/antennas.log flow/handoff/antennas.py </dev/null >/dev/null \
	  || { tail -n 5 $(HANDOFF)/logs/antennas.log; exit 1; }
	@grep -h "^antennas:" $(HANDOFF)/logs/antennas.log

# sign-off's export and parasitics
$(HANDOFF_SOURCE): $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	@rm -f $@; fresh=1; \
	for file in layout/final.odb layout/final.v layout/final.pg.v \
	    $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(call handoff_scene,$(corner)).spef); do \
	  [ $(HANDOFF_SIGNOFF)/$$file -nt $< ] || fresh=0; \
	done; \
	if [ $$fresh = 1 ]; then \
	  echo "sign-off's run in $(HANDOFF_SIGNOFF) is newer than the layout"; \
	  echo $(HANDOFF_SIGNOFF) > $@; \
	else \
	  echo "sign-off's run in $(HANDOFF_SIGNOFF) is older than the layout, so its parasitics check runs alone"; \
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(ECO_VARIANT) -j $(NUM_CORES) --out $(HANDOFF_PARASITICS) \
	    && echo $(HANDOFF_PARASITICS) > $@; \
	fi
	test -s $@

$(HANDOFF)/spef/lidar_seg_%.spef: $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $$(cat $<)/parasitics/$(call handoff_scene,$*).spef $@

$(HANDOFF)/netlist/lidar_seg.v: $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $$(cat $<)/layout/final.v $@

$(HANDOFF)/netlist/lidar_seg.pg.v: $(HANDOFF_SOURCE)
	@mkdir -p $(@D)
	cp $$(cat $<)/layout/final.pg.v $@

# timing models in functional mode, late and early
# A model takes about 12 minutes a corner, most of it in reading the
# parasitics again for each load of its output tables.
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/liberty/lidar_seg_$(corner).lib)

$(HANDOFF_MODELS): $(HANDOFF)/liberty/lidar_seg_%.lib: $(HANDOFF)/spef/lidar_seg_%.spef \
  flow/handoff/model.tcl flow/handoff/port_arcs.py flow/sdc/func.sdc $(GRADE)/grade.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	LIDAR_CORNER=$* LIDAR_ODB=$$(cat $(HANDOFF_SOURCE))/layout/final.odb LIDAR_SPEF=$< \
	  LIDAR_LIBERTY=$@ LIDAR_LIBERTY_MIN=$(HANDOFF)/liberty/lidar_seg_$*_min.lib \
	  $(OPENROAD) -log $(HANDOFF)/logs/model_$*.log flow/handoff/model.tcl </dev/null >/dev/null \
	  || { tail -n 5 $(HANDOFF)/logs/model_$*.log; exit 1; }
	@grep -h "^port_arcs: lidar" $(HANDOFF)/logs/model_$*.log

$(HANDOFF)/liberty/lidar_seg_%_min.lib: $(HANDOFF)/liberty/lidar_seg_%.lib
	test -f $@

# constraints as sign-off reads them, in each mode
$(HANDOFF)/sdc/effective/func_%.sdc: $(HANDOFF)/spef/lidar_seg_%.spef \
  flow/handoff/timing.tcl flow/sdc/func.sdc $(GRADE)/grade.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	LIDAR_CORNER=$* LIDAR_MODE=func LIDAR_ODB=$$(cat $(HANDOFF_SOURCE))/layout/final.odb LIDAR_SPEF=$< \
	  LIDAR_SDC=$@ $(OPENROAD) -log $(HANDOFF)/logs/timing_func_$*.log flow/handoff/timing.tcl </dev/null >/dev/null \
	  || { tail -n 5 $(HANDOFF)/logs/timing_func_$*.log; exit 1; }
	@grep -h "^worst slack" $(HANDOFF)/logs/timing_func_$*.log | sed "s/^/func $*: /"

$(HANDOFF)/sdc/effective/scan_shift_%.sdc: $(HANDOFF)/spef/lidar_seg_%.spef \
  flow/handoff/timing.tcl flow/sdc/scan_shift.sdc $(GRADE)/grade.tcl
	@mkdir -p $(@D) $(HANDOFF)/logs
	LIDAR_CORNER=$* LIDAR_MODE=scan_shift LIDAR_ODB=$$(cat $(HANDOFF_SOURCE))/layout/final.odb LIDAR_SPEF=$< \
	  LIDAR_SDC=$@ $(OPENROAD) -log $(HANDOFF)/logs/timing_scan_shift_$*.log flow/handoff/timing.tcl </dev/null >/dev/null \
	  || { tail -n 5 $(HANDOFF)/logs/timing_scan_shift_$*.log; exit 1; }
	@grep -h "^worst slack" $(HANDOFF)/logs/timing_scan_shift_$*.log | sed "s/^/scan_shift $*: /"

# constraints and grade setup as committed
$(HANDOFF)/sdc/func.sdc $(HANDOFF)/sdc/scan_shift.sdc: $(HANDOFF)/sdc/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/grade/grade.py: flow/grade/grade.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/grade/grade.tcl $(HANDOFF)/grade/grade.mk: $(HANDOFF)/grade/%: $(GRADE)/%
	@mkdir -p $(@D)
	cp $< $@

# The trunk report fails while trunk nets are off their layers, and the hand-off
# carries it with that verdict. It must be newer than the layout and end on one.
$(CHECKS)/trunk_report.txt: $(ECO_RESULTS)/6_final.odb
	-$(MAKE) --no-print-directory trunk-report

$(HANDOFF)/trunk_report.txt: $(CHECKS)/trunk_report.txt
	@mkdir -p $(@D)
	test $< -nt $(ECO_RESULTS)/6_final.odb
	tail -n 1 $< | grep -E "^trunk report: (PASS|FAIL)"
	cp $< $@

# Each view read once by the tool that consumes it. A view that does not load fails.
handoff-read:
	@mkdir -p $(HANDOFF)/logs
	@LIDAR_LEF=$(VIEWS)/lidar_seg.lef $(OPENROAD) flow/handoff/read_lef.tcl </dev/null > $(HANDOFF)/logs/read_lef.log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/logs/read_lef.log; exit 1; }
	@grep -E "^(\[INFO ODB-0227\]|read_lef:)" $(HANDOFF)/logs/read_lef.log
	@LIDAR_CORNERS="$(HANDOFF_CORNERS)" LIDAR_VIEWS=$(VIEWS) sta -no_init -no_splash -exit flow/handoff/read_liberty.tcl \
	  </dev/null > $(HANDOFF)/logs/read_liberty.log 2>&1 || { tail -n 5 $(HANDOFF)/logs/read_liberty.log; exit 1; }
	@grep -E "^read_liberty:" $(HANDOFF)/logs/read_liberty.log

# The committed abstract with the antenna areas of rst_n taken out must fail to read.
handoff-read-bad:
	@mkdir -p $(HANDOFF)/bad
	awk '/^  PIN rst_n$$/ {pin = 1} pin && /^    ANTENNA/ {next} /^  END rst_n$$/ {pin = 0} {print}' \
	  $(VIEWS)/lidar_seg.lef > $(HANDOFF)/bad/lidar_seg.lef
	@if LIDAR_LEF=$(HANDOFF)/bad/lidar_seg.lef $(OPENROAD) flow/handoff/read_lef.tcl </dev/null \
	    > $(HANDOFF)/bad/read_lef.log 2>&1; then \
	  echo "read_lef passed an abstract without antenna areas on rst_n"; exit 1; \
	fi
	@grep -qF "1 input pins without gate area: rst_n" $(HANDOFF)/bad/read_lef.log \
	  || { echo "read_lef failed, but not on rst_n alone"; tail -n 5 $(HANDOFF)/bad/read_lef.log; exit 1; }
	@echo "read_lef failed on the abstract without antenna areas on rst_n"
