TOP_TB_DIR    := $(BUILD)/top_tb
TOP_TB_RTL    := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_TB_MODELS := $(sort $(wildcard models/*.sv)) $(sort $(wildcard tb/cells/*.sv))
TOP_TB_FILES  := tb/common/tbm_tb_pkg.sv tb/common/tbm_ring_driver.sv tb/top/tbm_top_tb_pkg.sv tb/top/tbm_top_tb.sv
TOP_TB_DEPS   := $(TOP_TB_RTL) $(TOP_TB_MODELS) $(TOP_TB_FILES) tb/top/tbm_top_tb_runs.svh
TOP_TB_BIN    := $(TOP_TB_DIR)/verilator/Vtbm_top_tb
TOP_TB_JOBS   ?= 2
VERILATOR     ?= verilator

# the runs, as design.json lists them
TOP_TB_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

$(TOP_TB_BIN): $(TOP_TB_DEPS)
	@mkdir -p $(TOP_TB_DIR)
	$(VERILATOR) --binary --timing -j $(TOP_TB_JOBS) --build-jobs $(TOP_TB_JOBS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
	  -Itb/top --top-module tbm_top_tb -Mdir $(TOP_TB_DIR)/verilator -o Vtbm_top_tb \
	  $(TOP_TB_MODELS) $(TOP_TB_RTL) $(TOP_TB_FILES) > $(TOP_TB_DIR)/build.log 2>&1 \
	  || { tail -40 $(TOP_TB_DIR)/build.log; exit 1; }

.PHONY: bench-top bench-top-build bench-top-fourstate
bench-top-build: $(TOP_TB_BIN)

# every run; a run passes only on a last line of BENCH PASS
bench-top: $(TOP_TB_BIN)
	@failed=0; \
	for run in $(TOP_TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  start=$$(date +%s.%N); \
	  $(TOP_TB_BIN) $$args +period_ns=0.9524 > $(TOP_TB_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TOP_TB_DIR)/$$run.log | tail -1); \
	  printf '%-32s %-12s %6.1f s\n' "$$run" "$$last" $$(echo "$$end - $$start" | bc); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(TOP_TB_DIR)/$$run.log; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0

# the same runs in the four-state simulator, whose command tools/tools.mk gives
bench-top-fourstate:
	@test -n "$(SIM_FOURSTATE)" || { echo "SIM_FOURSTATE is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(TOP_TB_DIR)/fourstate
	@failed=0; \
	for run in $(TOP_TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  $(SIM_FOURSTATE) -Itb/top --top tbm_top_tb $(TOP_TB_MODELS) $(TOP_TB_RTL) $(TOP_TB_FILES) \
	    $$args +period_ns=0.9524 > $(TOP_TB_DIR)/fourstate/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(TOP_TB_DIR)/fourstate/$$run.log | tail -1); \
	  printf '%-32s %s\n' "$$run" "$$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed failed"; \
	test $$failed -eq 0
