# Gate-level simulation checks

NETLIST ?= $(ECO_RESULTS)/6_final.v
CHECKS_OUT ?= build/checks
XCHECK_FLAGS ?=

.PHONY: scan-shift xcheck scan-shift-bad xcheck-bad

scan-shift:
	python3 scripts/checks/scan_shift.py --netlist $(NETLIST) --out $(CHECKS_OUT)

xcheck:
	python3 scripts/checks/xcheck.py --netlist $(NETLIST) --out $(CHECKS_OUT) $(XCHECK_FLAGS)

# Each planted netlist must fail, and for every fault planted in it. The check's
# own log and verdict go to <target>/check/check.log and <target>/check.txt.
define expect_planted_faults
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/$(1).txt
	python3 tests/cases/$(2)/plant.py --netlist $(NETLIST) --out $(CHECKS_OUT)/$(1)
	@if python3 scripts/checks/$(2).py --netlist $(CHECKS_OUT)/$(1)/planted.v \
	    --out $(CHECKS_OUT)/$(1) --name check $(3) > /dev/null; then \
	  echo "$(1) FAIL the check passed the planted netlist" | tee $(CHECKS_OUT)/$(1).txt; exit 1; \
	fi
	@tail -n 1 $(CHECKS_OUT)/$(1)/check/check.log
	@while read -r fault; do \
	  grep -qF -- "$$fault" $(CHECKS_OUT)/$(1)/check/check.log || { \
	    echo "$(1) FAIL not reported: $$fault" | tee $(CHECKS_OUT)/$(1).txt; exit 1; }; \
	done < $(CHECKS_OUT)/$(1)/expected.txt
	@echo "$(1) PASS the check failed for all $$(wc -l < $(CHECKS_OUT)/$(1)/expected.txt) planted faults" \
	  | tee $(CHECKS_OUT)/$(1).txt
endef

scan-shift-bad:
	$(call expect_planted_faults,scan_shift_bad,scan_shift,)

xcheck-bad:
	$(call expect_planted_faults,xcheck_bad,xcheck,$(XCHECK_FLAGS))
