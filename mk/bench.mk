SLICE_TB_DIR    := $(BUILD)/slice_tb
SLICE_TB_RTL    := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_TB_MODELS := $(sort $(wildcard models/*.sv)) tb/cells/ICGx1_ASAP7_75t_R.sv
SLICE_TB_FILES  := tb/common/tbm_tb_pkg.sv tb/common/tbm_ring_driver.sv tb/slice/tbm_slice_tb.sv
SLICE_TB_BIN    := $(SLICE_TB_DIR)/verilator/Vtbm_slice_tb
SLICE_TB_JOBS   ?= 2
SLICE_CASES     := tests/cases/slice
VERILATOR       ?= verilator
PYTHON          ?= python3

# the runs, as designs/tbm_slice.json lists them
SLICE_TB_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/tbm_slice.json"))["bench"]["plusargs"]))')

# cases of open design faults, kept out of the sign-off runs until the fault is mended
SLICE_TB_OPEN_RUNS := +test=aw_queue_same_id

.PHONY: slice-cases slice-cases-check model-check bench-slice bench-slice-build bench-slice-fourstate bench-slice-open
.PHONY: bench-slice-record-case

# scripts and expected records of the slice runs, from the reference model
slice-cases:
	$(PYTHON) model/slice_cases.py --out $(SLICE_CASES)

# the committed scripts must be what the generator writes now
slice-cases-check:
	@rm -rf $(SLICE_TB_DIR)/cases
	@mkdir -p $(SLICE_TB_DIR)/cases
	@$(PYTHON) model/slice_cases.py --out $(SLICE_TB_DIR)/cases > /dev/null
	@diff -rq $(SLICE_CASES) $(SLICE_TB_DIR)/cases && echo "slice cases up to date"

model-check:
	$(PYTHON) model/test_model.py

$(SLICE_TB_BIN): $(SLICE_TB_RTL) $(SLICE_TB_MODELS) $(SLICE_TB_FILES)
	@mkdir -p $(SLICE_TB_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(SLICE_TB_JOBS) --build-jobs $(SLICE_TB_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style --top-module tbm_slice_tb -Mdir $(SLICE_TB_DIR)/verilator -o Vtbm_slice_tb \
	  $(SLICE_TB_MODELS) $(SLICE_TB_RTL) $(SLICE_TB_FILES) > $(SLICE_TB_DIR)/build.log 2>&1 \
	  || { tail -40 $(SLICE_TB_DIR)/build.log; exit 1; }

bench-slice-build: $(SLICE_TB_BIN)

# every run; a run passes only on a last line of BENCH PASS
bench-slice: $(SLICE_TB_BIN)
	@failed=0; \
	for run in $(SLICE_TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  start=$$(date +%s.%N); \
	  timeout 120 $(SLICE_TB_BIN) $$args +period_ns=0.9524 > $(SLICE_TB_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SLICE_TB_DIR)/$$run.log | tail -1); \
	  figure=$$(grep -h '^FIGURE frames_per_kcycle ' $(SLICE_TB_DIR)/$$run.log | tr '\n' ' '); \
	  printf '%-24s %-12s %6.1f s  %s\n' "$$run" "$${last:-NO VERDICT}" $$(echo "$$end - $$start" | bc) "$$figure"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(SLICE_TB_DIR)/$$run.log; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

bench-slice-open: SLICE_TB_RUNS = $(SLICE_TB_OPEN_RUNS)
bench-slice-open: bench-slice

# the same runs in the four-state simulator, whose command tools/tools.mk gives
bench-slice-fourstate:
	@test -n "$(SIM_FOURSTATE)" || { echo "SIM_FOURSTATE is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(SLICE_TB_DIR)/fourstate
	@failed=0; \
	for run in $(SLICE_TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  timeout 600 $(SIM_FOURSTATE) --top tbm_slice_tb $(SLICE_TB_MODELS) $(SLICE_TB_RTL) $(SLICE_TB_FILES) \
	    $$args +period_ns=0.9524 > $(SLICE_TB_DIR)/fourstate/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SLICE_TB_DIR)/fourstate/$$run.log | tail -1); \
	  printf '%-24s %s\n' "$$run" "$${last:-NO VERDICT}"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(SLICE_TB_DIR)/fourstate/$$run.log; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# the record format check must refuse a record with a bit of 127:119 set at the slice's output
SLICE_TB_BAD_RECORD := tests/cases/slice_bench/record_bit_123.args

bench-slice-record-case: $(SLICE_TB_BIN)
	@mkdir -p $(SLICE_TB_DIR)/cases
	@timeout 120 $(SLICE_TB_BIN) $$(cat $(SLICE_TB_BAD_RECORD)) > $(SLICE_TB_DIR)/cases/record_bit_123.log 2>&1; \
	  grep -m 3 '^ERROR' $(SLICE_TB_DIR)/cases/record_bit_123.log; tail -1 $(SLICE_TB_DIR)/cases/record_bit_123.log
	@grep -q 'record bits 127:119 are 010, not zero' $(SLICE_TB_DIR)/cases/record_bit_123.log
	@test "$$(grep -E '^BENCH (PASS|FAIL)$$' $(SLICE_TB_DIR)/cases/record_bit_123.log | tail -1)" = "BENCH FAIL"
	@echo "the record format check refuses bit 123 set"
