# Power at the slow, typical and fast corners on the reference workload

POWER_NETLIST ?= $(ECO_RESULTS)/6_final.v
POWER_ODB ?= $(ECO_RESULTS)/6_final.odb
POWER_SPEF ?= build/signoff/parasitics
POWER_OUT ?= build/checks
POWER_THREADS ?= 3
POWER_ARGS = --netlist $(POWER_NETLIST) --odb $(POWER_ODB) --spef-dir $(POWER_SPEF) --threads $(POWER_THREADS)

.PHONY: power-corners power-corners-bad

power-corners: grade
	@mkdir -p $(POWER_OUT)
	python3 scripts/checks/power_corners.py $(POWER_ARGS) --out $(POWER_OUT)

# With the activity of every second net dropped, the check must fail on the share
# of annotated pins. It takes the activity of the last power-corners run if there
# is one, and simulates otherwise.
power-corners-bad: grade
	@mkdir -p $(POWER_OUT)/power_corners_bad
	@rm -f $(POWER_OUT)/power_corners_bad.txt
	@activity=$(POWER_OUT)/power_corners/activity.txt; \
	if [ -s $$activity ]; then reuse="--activity $$activity"; else reuse=; fi; \
	if python3 scripts/checks/power_corners.py $(POWER_ARGS) $$reuse --drop-every 2 \
	    --out $(POWER_OUT)/power_corners_bad --name check > /dev/null; then \
	  echo "power_corners_bad FAIL the check passed with half the activity dropped" \
	    | tee $(POWER_OUT)/power_corners_bad.txt; exit 1; \
	fi
	@tail -n 1 $(POWER_OUT)/power_corners_bad/check/check.log
	@grep -q "pins annotated, under 95%" $(POWER_OUT)/power_corners_bad/check/check.log || { \
	  echo "power_corners_bad FAIL not reported: annotated share under 95%" | tee $(POWER_OUT)/power_corners_bad.txt; exit 1; }
	@echo "power_corners_bad PASS the check failed on the share of annotated pins" \
	  | tee $(POWER_OUT)/power_corners_bad.txt
