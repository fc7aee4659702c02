# Layout checks on the routed database

ODB ?= $(ECO_RESULTS)/6_final.odb
# placement runs on an unrouted database, for trying the checks before routing
PARASITICS ?= extracted

CHECKS := build/checks
CHECK_MODES := func scan_shift
CHECK_CORNERS := slow typ fast
CHECK_OPENROAD := LIDAR_GRADE_TCL=build/grade/grade.tcl openroad -threads 4 -no_init -no_splash -exit

# $(call check_extract,NAME,CORNERS) writes NAME_CORNER.spef from NAME.odb for each corner
ifeq ($(PARASITICS),placement)
check_extract = true
check_spef =
else
check_extract = rm -f $(foreach corner,$(2),$(1)_$(corner).spef); \
  CHECK_ODB=$(1).odb CHECK_SPEF_PREFIX=$(1) CHECK_CORNERS="$(2)" \
  $(CHECK_OPENROAD) scripts/checks/clock_slew_extract.tcl </dev/null >$(1)_extract.log 2>&1 \
  || { tail -n 5 $(1)_extract.log; exit 1; }; \
  for corner in $(2); do \
    [ -s $(1)_$$corner.spef ] || { echo "no parasitics in $(1)_$$corner.spef"; exit 1; }; \
  done
check_spef = CHECK_SPEF=$(1)_$(2).spef
endif

# $(call check_sessions,SCRIPT,DATABASE,NAME) runs SCRIPT at every mode and corner, each
# corner on its own parasitics NAME_CORNER.spef, and prints the last line of each report.
# It fails if a session fails or writes no report.
define check_sessions
status=0; \
for mode in $(CHECK_MODES); do \
  for corner in $(CHECK_CORNERS); do \
    name=$(CHECKS)/$(1)_$${mode}_$${corner}; \
    rm -f $$name.txt; \
    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ODB=$(2) CHECK_REPORT=$$name.txt $(call check_spef,$(3),$$corner) \
      $(CHECK_OPENROAD) scripts/checks/$(1).tcl </dev/null >$$name.log 2>&1 || status=1; \
    if [ -s $$name.txt ]; then tail -n 1 $$name.txt; else echo "$(1) $$mode $$corner: no report, see $$name.log"; status=1; fi; \
  done; \
done; \
exit $$status
endef

.PHONY: trunk-report trunk-report-bad clock-slew clock-slew-bad port-clocks port-clocks-bad

# clock trunks
trunk-report:
	@mkdir -p $(CHECKS)
	cp $(ODB) $(CHECKS)/trunk.odb
	CHECK_ODB=$(CHECKS)/trunk.odb CHECK_OUT=$(CHECKS)/trunk_wires.tsv \
	  $(CHECK_OPENROAD) scripts/checks/trunk_wires.tcl </dev/null >$(CHECKS)/trunk_wires.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/trunk_wires.log; exit 1; }
	python3 scripts/checks/trunk_report.py --wires $(CHECKS)/trunk_wires.tsv \
	  --database $(ODB) --out $(CHECKS)/trunk_report.txt

# The ring_clk trunk and the busiest net into a clock gate with no buffer on it,
# each stripped of its rule and rerouted on Metal2 and Metal3, must fail for both.
# In the same database, a new net's Metal4 wire 0.25 um beside a trunk must fail for spacing.
trunk-report-bad:
	@mkdir -p $(CHECKS)/bad
	cp $(ODB) $(CHECKS)/bad/trunk_source.odb
	CHECK_TRUNK=ring_clk CHECK_ODB=$(CHECKS)/bad/trunk_source.odb CHECK_BAD_ODB=$(CHECKS)/bad/trunk_lowered.odb \
	  CHECK_NOTE=$(CHECKS)/bad/trunk.net $(CHECK_OPENROAD) tests/cases/trunk_report/lower_trunk.tcl </dev/null
	CHECK_TRUNK=gate CHECK_ODB=$(CHECKS)/bad/trunk_lowered.odb CHECK_BAD_ODB=$(CHECKS)/bad/trunk_gate.odb \
	  CHECK_NOTE=$(CHECKS)/bad/trunk_gate.net $(CHECK_OPENROAD) tests/cases/trunk_report/lower_trunk.tcl </dev/null
	CHECK_ODB=$(CHECKS)/bad/trunk_gate.odb CHECK_BAD_ODB=$(CHECKS)/bad/trunk.odb CHECK_NOTE=$(CHECKS)/bad/trunk_neighbor.net \
	  $(CHECK_OPENROAD) tests/cases/trunk_report/trunk_neighbor.tcl </dev/null
	CHECK_ODB=$(CHECKS)/bad/trunk.odb CHECK_OUT=$(CHECKS)/bad/trunk_wires.tsv \
	  $(CHECK_OPENROAD) scripts/checks/trunk_wires.tcl </dev/null >$(CHECKS)/bad/trunk_wires.log 2>&1
	@if python3 scripts/checks/trunk_report.py --wires $(CHECKS)/bad/trunk_wires.tsv \
	    --database $(CHECKS)/bad/trunk.odb --out $(CHECKS)/bad/trunk_report.txt; then \
	  echo "trunk report passed a bad database"; exit 1; \
	fi
	@net=$$(cat $(CHECKS)/bad/trunk.net); \
	grep -qF "  $$net: rule -, not clock_trunk" $(CHECKS)/bad/trunk_report.txt \
	  || { echo "the missing rule on $$net was not reported"; exit 1; }; \
	grep -F "  $$net: " $(CHECKS)/bad/trunk_report.txt | grep -q "on Metal3" \
	  || { echo "the Metal3 wiring of $$net was not reported"; exit 1; }; \
	gate=$$(cat $(CHECKS)/bad/trunk_gate.net); \
	grep -qF "  $$gate: rule -, not clock_trunk" $(CHECKS)/bad/trunk_report.txt \
	  || { echo "the missing rule on $$gate was not reported"; exit 1; }; \
	grep -F "  $$gate: " $(CHECKS)/bad/trunk_report.txt | grep -q "on Metal3" \
	  || { echo "the Metal3 wiring of $$gate was not reported"; exit 1; }; \
	trunk=$$(cut -f1 $(CHECKS)/bad/trunk_neighbor.net); neighbor=$$(cut -f2 $(CHECKS)/bad/trunk_neighbor.net); \
	grep -qF "  $$trunk: 0.250 um from net $$neighbor on Metal4, under the rule's" $(CHECKS)/bad/trunk_report.txt \
	  || { echo "the wire of $$neighbor beside $$trunk was not reported"; exit 1; }; \
	echo "trunk report failed on the bad database for the rule and the Metal3 wiring of $$net and of $$gate"; \
	echo "and for the wire of $$neighbor 0.25 um beside $$trunk"

# clock slew at every clock pin
clock-slew: grade
	@mkdir -p $(CHECKS)
	cp $(ODB) $(CHECKS)/clock_slew.odb
	@$(call check_extract,$(CHECKS)/clock_slew,$(CHECK_CORNERS))
	@$(call check_sessions,clock_slew,$(CHECKS)/clock_slew.odb,$(CHECKS)/clock_slew)

# The longest clock net driven by sg13g2_buf_1 must fail at that buffer's output, at
# the slow corner. It keeps the good database's slow parasitics, since no wire moved.
clock-slew-bad: grade
	@mkdir -p $(CHECKS)/bad
	cp $(ODB) $(CHECKS)/bad/slew_source.odb
	@$(call check_extract,$(CHECKS)/bad/slew_source,slow)
	CHECK_ODB=$(CHECKS)/bad/slew_source.odb CHECK_BAD_ODB=$(CHECKS)/bad/slew.odb CHECK_NOTE=$(CHECKS)/bad/slew.pin \
	  $(CHECK_OPENROAD) tests/cases/clock_slew/weak_buffer.tcl </dev/null
	@if CHECK_MODE=func CHECK_CORNER=slow CHECK_ODB=$(CHECKS)/bad/slew.odb CHECK_REPORT=$(CHECKS)/bad/slew.txt \
	    $(call check_spef,$(CHECKS)/bad/slew_source,slow) \
	    $(CHECK_OPENROAD) scripts/checks/clock_slew.tcl </dev/null >$(CHECKS)/bad/slew.log 2>&1; then \
	  echo "clock slew passed a bad database"; exit 1; \
	fi
	@pin=$$(cat $(CHECKS)/bad/slew.pin); \
	grep -qF "  $$pin (buffer output" $(CHECKS)/bad/slew.txt \
	  || { echo "the slew at $$pin was not reported"; tail -n 5 $(CHECKS)/bad/slew.log; exit 1; }; \
	tail -n 1 $(CHECKS)/bad/slew.txt; \
	echo "clock slew failed on the bad database at $$pin"

# insertion delay at the port registers
port-clocks: grade
	@mkdir -p $(CHECKS)
	cp $(ODB) $(CHECKS)/port_clocks.odb
	@$(call check_extract,$(CHECKS)/port_clocks,$(CHECK_CORNERS))
	@$(call check_sessions,port_clocks,$(CHECKS)/port_clocks.odb,$(CHECKS)/port_clocks)

# With the ret_valid registers cut from the tree, the port must be reported unclocked.
# Placement parasitics do, since the fault is in the netlist.
port-clocks-bad: grade
	@mkdir -p $(CHECKS)/bad
	cp $(ODB) $(CHECKS)/bad/ports_source.odb
	CHECK_ODB=$(CHECKS)/bad/ports_source.odb CHECK_BAD_ODB=$(CHECKS)/bad/ports.odb CHECK_NOTE=$(CHECKS)/bad/ports.port \
	  $(CHECK_OPENROAD) tests/cases/port_clocks/unclocked_register.tcl </dev/null >$(CHECKS)/bad/ports_make.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/bad/ports_make.log; exit 1; }
	@if CHECK_MODE=func CHECK_CORNER=slow CHECK_ODB=$(CHECKS)/bad/ports.odb CHECK_REPORT=$(CHECKS)/bad/ports.txt \
	    $(CHECK_OPENROAD) scripts/checks/port_clocks.tcl </dev/null >$(CHECKS)/bad/ports.log 2>&1; then \
	  echo "port clocks passed a bad database"; exit 1; \
	fi
	@port=$$(cat $(CHECKS)/bad/ports.port); \
	grep -qF "  $$port: no path to or from a clocked register" $(CHECKS)/bad/ports.txt \
	  || { echo "the unclocked register of $$port was not reported"; tail -n 5 $(CHECKS)/bad/ports.log; exit 1; }; \
	echo "port clocks failed on the bad database for $$port"
