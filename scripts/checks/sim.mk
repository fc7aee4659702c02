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

# Ring update timing at the ports (specification, Ring timing), from an RTL
# simulation over drifting clock phase. It prints the ranges and fails if
# none was measured.
RING_TIMING := build/ring_timing
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: ring-timing
ring-timing:
	@mkdir -p $(RING_TIMING)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $(RING_TIMING)/obj --binary \
	  --top-module ring_timing_tb -o ring_timing --x-initial unique --x-assign unique -j 2 \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v tb/clock_gate_model.sv \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/ring_timing_tb.sv > $(RING_TIMING)/build.log 2>&1 || { tail -n 5 $(RING_TIMING)/build.log; exit 1; }
	$(RING_TIMING)/obj/ring_timing > $(RING_TIMING)/run.log 2>&1 || { tail -n 5 $(RING_TIMING)/run.log; exit 1; }
	@grep "^ring timing: 200 updates" $(RING_TIMING)/run.log || { echo "ring timing: no result"; exit 1; }

# Throughput with diagonal neighbours (NEIGHBOR_DIRS 4) against two directions,
# from RTL testbench runs: the workload's returns per cycle, the stalls of a
# column that joins thirteen pieces, and the stalls and label word latency of a
# column whose returns meet three labels of one component on the left and both
# diagonals, a run in which a label read ahead for the next beat has its
# root merged first, and at NEIGHBOR_DIRS 4 a run in which one return reads
# two merged children in the two parent copies. Verdict in $(CHECKS_OUT)/diag.txt.
.PHONY: diag
diag:
	python3 scripts/checks/diag_throughput.py --out $(CHECKS_OUT)

# Flushes against beats that a full object queue holds in the back end, run
# by the locked testbench on the generated case drain. drain-order-bad builds
# the same bench on a copy of the RTL whose back-end idle flag is stuck at 1,
# and passes only if the case passes on the RTL and fails there.
DRAIN_ORDER ?= build/drain_order
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

define drain_bench
	@mkdir -p $(1)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $(1)/obj --binary \
	  --top-module lidar_seg_tb -o bench --x-initial unique --x-assign unique -j 2 \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v tb/clock_gate_model.sv \
	  $(2) tb/lidar_seg_tb.sv > $(1)/build.log 2>&1 || { tail -n 5 $(1)/build.log; exit 1; }
	$(1)/obj/bench +test=drain +cases=tests/cases > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log
endef

.PHONY: drain-order drain-order-bad
drain-order:
	$(call drain_bench,$(DRAIN_ORDER)/rtl,$(DESIGN_FILES))
	@grep -E "^(segment|BENCH)" $(DRAIN_ORDER)/rtl/run.log
	@grep -qx "BENCH PASS" $(DRAIN_ORDER)/rtl/run.log && grep -qx "exit 0" $(DRAIN_ORDER)/rtl/run.log \
	  || { echo "drain-order FAIL"; exit 1; }
	@echo "drain-order PASS"

# The mutation replaces both assignments of be_idle in union_find and must
# match exactly those two.
drain-order-bad: drain-order
	@rm -rf $(DRAIN_ORDER)/bad
	@mkdir -p $(DRAIN_ORDER)/bad/rtl
	cp $(DESIGN_FILES) $(DRAIN_ORDER)/bad/rtl/
	python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  text, count = re.subn(r"(be_idle\s*<=\s*)(1\x27b0|~\([^;]*\));", "\\g<1>1\x27b1;", text); \
	  open(path, "w").write(text); sys.exit(count != 2)' $(DRAIN_ORDER)/bad/rtl/union_find.sv \
	  || { echo "drain-order-bad FAIL be_idle assignments not found"; exit 1; }
	$(call drain_bench,$(DRAIN_ORDER)/bad,$(addprefix $(DRAIN_ORDER)/bad/rtl/,$(notdir $(DESIGN_FILES))))
	@grep -m 1 "^BENCH FAIL" $(DRAIN_ORDER)/bad/run.log \
	  || { echo "drain-order-bad FAIL the run passed with be_idle stuck at 1"; exit 1; }
	@echo "drain-order-bad PASS the run failed with be_idle stuck at 1"

# Power-up with every register, memory word and latch that no reset sets
# starting at 1 (sign-off's bench starts them at 0): the testbench's runs on
# the committed cases. Every case reads the status word before its first
# control frame, so a sticky bit that the reset leaves alone shows there.
# power-on-bad plants a find_error_sticky without reset and passes only if
# a run then fails on the status word's find_error bit.
POWER_ON ?= build/power_on
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: power-on power-on-bad
power-on:
	python3 scripts/checks/bench_runs.py --name power_on --out $(POWER_ON) --init ones \
	  --tests $(BENCH_RUNS) drain

power-on-bad:
	python3 scripts/checks/bench_runs.py --name power_on_bad --out $(POWER_ON) --init ones \
	  --tests latency malformed --plant rtl/cfg_sync.sv "find_error_sticky <= 1'b0;" ";" \
	  --expect "find_error 1 .* expected .* find_error 0" --all

# make diag's run both_copies on a copy of the RTL whose copy-1 parent select
# is left undriven, from state at 0 and at 1. Both must fail.
BOTH_COPIES_BAD ?= build/both_copies_bad

.PHONY: both-copies-bad
both-copies-bad:
	python3 model/gen_cases.py --dirs 4 --runs both_copies --out $(BOTH_COPIES_BAD)/cases \
	  --summary $(BOTH_COPIES_BAD)/cases/summary.txt
	python3 scripts/checks/bench_runs.py --name both_copies_bad --out $(BOTH_COPIES_BAD) \
	  --dirs 4 --init zero ones --cases $(BOTH_COPIES_BAD)/cases --tests both_copies \
	  --plant rtl/union_find.sv "s8_parent_copy[k] = ~share0[k];" ";" --expect "descriptor" --all
