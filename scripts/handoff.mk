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

.PHONY: handoff views handoff-read handoff-read-bad handoff-pair handoff-pair-bad
# Views that pattern rules make are kept, also when a check alone asked for them.
.SECONDARY: $(HANDOFF_FILES)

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
# A model took 15 to 16 minutes a corner on 12 threads in run r14, most of it
# in reading the parasitics again for each load of its output tables.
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

# The built models against the flat layout at each corner: every pin's setup
# and hold slack under one set of port constraints, flat and through the models
# in a chip netlist, one corner a session on each side.
PAIR := $(HANDOFF)/pair
# The tables are measured from an ideal ramp at the pin, while the chip's timer
# drives the block's input wire from a cell: on the longest input wires
# (ret_data[33] to [37]) the two differ by up to 0.013 ns of hold at slow, and
# the clock transition between table points adds a few ps (trial t15).
PAIR_TOLERANCE := 0.020
PAIR_ENV = LIDAR_CORNER=$* LIDAR_PAIR_PLAN=$(PAIR)/plan.txt

$(PAIR)/plan.txt: $(HANDOFF)/liberty/lidar_seg_slow.lib $(HANDOFF)/netlist/lidar_seg.v flow/handoff/pair.py
	@mkdir -p $(@D)
	python3 flow/handoff/pair.py plan --lib $< --netlist $(HANDOFF)/netlist/lidar_seg.v --plan $@ --wrapper $(PAIR)/chip.v

$(PAIR)/flat_%.tsv: $(HANDOFF)/spef/lidar_seg_%.spef $(PAIR)/plan.txt flow/handoff/pair.tcl flow/sdc/func.sdc $(GRADE)/grade.tcl
	$(PAIR_ENV) LIDAR_PAIR_SIDE=flat LIDAR_ODB=$$(cat $(HANDOFF_SOURCE))/layout/final.odb LIDAR_SPEF=$< LIDAR_PAIR_OUT=$@.part \
	  $(OPENROAD) -log $(PAIR)/flat_$*.log flow/handoff/pair.tcl </dev/null >/dev/null || { tail -n 5 $(PAIR)/flat_$*.log; exit 1; }
	mv $@.part $@

$(PAIR)/model_%.tsv: $(HANDOFF)/liberty/lidar_seg_%.lib $(HANDOFF)/liberty/lidar_seg_%_min.lib $(PAIR)/flat_%.tsv flow/handoff/pair.tcl
	$(PAIR_ENV) LIDAR_PAIR_SIDE=model LIDAR_LATE=$< LIDAR_EARLY=$(HANDOFF)/liberty/lidar_seg_$*_min.lib \
	  LIDAR_WRAPPER=$(PAIR)/chip.v LIDAR_PAIR_CLOCKS=$(PAIR)/flat_$*.tsv LIDAR_PAIR_OUT=$@.part LIDAR_GRADE_TCL=$(GRADE)/grade.tcl \
	  sta -no_init -no_splash -exit flow/handoff/pair.tcl </dev/null > $(PAIR)/model_$*.log 2>&1 || { tail -n 5 $(PAIR)/model_$*.log; exit 1; }
	mv $@.part $@

handoff-pair: $(foreach corner,$(HANDOFF_CORNERS),$(PAIR)/flat_$(corner).tsv $(PAIR)/model_$(corner).tsv)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  python3 flow/handoff/pair.py compare --flat $(PAIR)/flat_$$corner.tsv --model $(PAIR)/model_$$corner.tsv \
	    --corner $$corner --tolerance $(PAIR_TOLERANCE) || status=1; \
	done; exit $$status

# The late slow model with lbl_valid's rising clock to output 0.05 ns later must fail there.
handoff-pair-bad: $(PAIR)/flat_slow.tsv
	@mkdir -p $(PAIR)/bad
	awk '/^    pin\("lbl_valid"\) \{$$/ {pin = 1} pin && /cell_rise/ {rise = 1} \
	  pin && rise && /(values\(|^ *)"[-0-9.,]+"/ {match($$0, /"[^"]*"/); split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
	    text = ""; for (i = 1; i <= length(value); i++) text = text (i > 1 ? "," : "") sprintf("%.5f", value[i] + 0.05); \
	    $$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1); planted++; if (/\);/) {pin = 0; rise = 0}} \
	  {print} END {if (!planted) exit 1}' $(HANDOFF)/liberty/lidar_seg_slow.lib > $(PAIR)/bad/lidar_seg_slow.lib
	@LIDAR_CORNER=slow LIDAR_PAIR_PLAN=$(PAIR)/plan.txt LIDAR_PAIR_SIDE=model LIDAR_LATE=$(PAIR)/bad/lidar_seg_slow.lib \
	  LIDAR_EARLY=$(HANDOFF)/liberty/lidar_seg_slow_min.lib LIDAR_WRAPPER=$(PAIR)/chip.v LIDAR_PAIR_CLOCKS=$(PAIR)/flat_slow.tsv \
	  LIDAR_PAIR_OUT=$(PAIR)/bad/model_slow.tsv LIDAR_GRADE_TCL=$(GRADE)/grade.tcl \
	  sta -no_init -no_splash -exit flow/handoff/pair.tcl </dev/null > $(PAIR)/bad/model_slow.log 2>&1 \
	  || { tail -n 5 $(PAIR)/bad/model_slow.log; exit 1; }
	@if python3 flow/handoff/pair.py compare --flat $(PAIR)/flat_slow.tsv --model $(PAIR)/bad/model_slow.tsv \
	    --corner slow --tolerance $(PAIR_TOLERANCE) > $(PAIR)/bad/compare.txt; then \
	  echo "the pair check passed a model with lbl_valid 0.05 ns late"; exit 1; \
	fi
	@grep "fault:" $(PAIR)/bad/compare.txt
	@test "$$(grep -c 'fault:' $(PAIR)/bad/compare.txt)" = 1 && grep -q "fault: lbl_valid max" $(PAIR)/bad/compare.txt \
	  || { echo "the pair check failed, but not on lbl_valid's setup alone"; exit 1; }
	@echo "the pair check failed on the model with lbl_valid 0.05 ns late"
