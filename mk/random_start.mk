# The reset runs again from random register and memory states, on the RTL and on the final
# netlists. The simulator draws every state bit of the design, macro models included, from
# the seed, where the plain runs start from its defined state.
RANDOM_START_DIR := $(BUILD)/random_start
RANDOM_START_SEEDS ?= 1 2 3
RANDOM_START_THREADS ?= 2
RANDOM_START_TIMEOUT ?= 900
RANDOM_START_RUN := +test=resets +period_ns=0.9524
GATE_MODELS := $(RANDOM_START_DIR)/cells.v
SLICE_FINAL_NETLIST := $(BUILD)/tbm_slice/final/tbm_slice.v
TOP_FINAL_NETLIST := $(BUILD)/tbm_top/final/tbm_top.v

.PHONY: resets-random resets-random-slice resets-random-top resets-random-slice-gates resets-random-top-gates

resets-random: resets-random-slice resets-random-top resets-random-slice-gates resets-random-top-gates

# $(1) name, $(2) design module, $(3) bench top, $(4) files; a run passes on exit 0 and a last BENCH PASS
define random_start_runs
	@test -n '$(value SIM_RANDOM_START)' || { echo "SIM_RANDOM_START is not set by tools/sim.mk"; exit 1; }
	@mkdir -p $(RANDOM_START_DIR)/$(1)
	@failed=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	  log=$(RANDOM_START_DIR)/$(1)/resets.seed$$seed.log; \
	  start=$$(date +%s); \
	  timeout $(RANDOM_START_TIMEOUT) $(SIM_FOURSTATE) $(SIM_THREADS_OPTION) $(RANDOM_START_THREADS) \
	    $(call SIM_RANDOM_START,$$seed,$(2)) $(SIM_SEED_OPTION) $$seed $(SIM_TOP_OPTION) $(3) $(4) \
	    $(RANDOM_START_RUN) > $$log 2>&1; code=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  printf '%-20s seed %-3s %-12s exit %-3s %5s s\n' $(1) $$seed "$${last:-NO VERDICT}" $$code $$(( $$(date +%s) - start )); \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	echo "$(1): $$failed failed"; \
	test $$failed -eq 0
endef

resets-random-slice:
	$(call random_start_runs,slice_rtl,tbm_slice,tbm_slice_tb,$(SLICE_TB_MODELS) $(SLICE_TB_RTL) $(SLICE_TB_FILES))

resets-random-top:
	$(call random_start_runs,top_rtl,tbm_top,tbm_top_tb,-Itb/top $(TOP_TB_MODELS) $(TOP_TB_RTL) $(TOP_TB_FILES))

# the cells of both netlists, modelled from their Liberty functions
$(GATE_MODELS): scripts/cell_models.py scripts/scan_shift.py
	$(call exists,$(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST))
	@mkdir -p $(dir $@)
	@python3 scripts/cell_models.py $(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) --liberty $(CHECK_LIBS) \
	  --skip $(MACROS) --out $@

# the slice's final netlist in the slice's bench, and in the top's both final netlists
resets-random-slice-gates: $(GATE_MODELS)
	$(call exists,$(SLICE_FINAL_NETLIST))
	$(call random_start_runs,slice_gates,tbm_slice,tbm_slice_tb,$(SIM_NO_TIMING) $(GATE_MODELS) $(MACRO_MODELS) $(SLICE_FINAL_NETLIST) $(SLICE_TB_FILES))

resets-random-top-gates: $(GATE_MODELS)
	$(call exists,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST))
	$(call random_start_runs,top_gates,tbm_top,tbm_top_tb,$(SIM_NO_TIMING) -Itb/top $(GATE_MODELS) $(MACRO_MODELS) $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(TOP_TB_FILES))

# the random-start runs must refuse a slice whose credit count has lost its reset
resets-random-case:
	@rm -rf $(RANDOM_START_DIR)/case && mkdir -p $(RANDOM_START_DIR)/case && cp -r rtl $(RANDOM_START_DIR)/case/rtl
	@patch -s -p1 -d $(RANDOM_START_DIR)/case < $(CHECK_CASES)/frame_credit_unreset.patch
	@! $(MAKE) --no-print-directory resets-random-slice RANDOM_START_DIR=$(RANDOM_START_DIR)/case \
	  SLICE_TB_RTL="$(patsubst rtl/%,$(RANDOM_START_DIR)/case/rtl/%,$(SLICE_TB_RTL))" || { echo "the random-start runs passed"; exit 1; }
	@grep -h '^ERROR' $(RANDOM_START_DIR)/case/slice_rtl/*.log | head -3
	@echo "the random-start runs refuse the credit count without reset"
