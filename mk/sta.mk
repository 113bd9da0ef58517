# slice port budgets against the routed top
# The top is timed with the slices as their SS or FF views, which gives arrival and required
# times at every slice pin; the slices' mean register arrivals come from the flat sessions.
SLICE_CONTEXT := $(BUILD)/tbm_top/slice_context
SLICE_CONTEXT_RUNS := func_ss func_ff shift_ss shift_ff
SLICE_BUDGETS ?= views/tbm_slice_budgets.tcl
SLICE_BUDGET_CASES := tests/cases/budgets
CONTEXT_CMD ?= $(FLAT_CMD)

# the top bounds each reset to one clk period from its pin (constraints/tbm_top.sdc)
TOP_RESET_BOUND := 952.4

context_libs = $(if $(filter ss,$(1)),$(SS_LIBS) $(call slvt_libs,SS) $(MACRO_LIBS) $(SLICE_LIB_SS),$(FF_LIBS) $(call slvt_libs,FF) $(MACRO_LIBS) $(SLICE_LIB_FF))
context_env = CONTEXT_TOP=tbm_top CONTEXT_SLICE_CELL=tbm_slice CONTEXT_SLICE_COUNT=8 CONTEXT_OUT=$(SLICE_CONTEXT)/$(1)_$(2).tsv \
  CONTEXT_LIBS="$(call context_libs,$(2))" CONTEXT_NETLIST=$(TOP_FINAL)/tbm_top.v CONTEXT_SPEF=$(TOP_FINAL)/tbm_top.spef \
  CONTEXT_SDC=constraints/tbm_top_$(1).sdc

$(SLICE_CONTEXT)/%.tsv: $(TOP_FINAL)/tbm_top.def $(SLICE_LIB_SS) $(SLICE_LIB_FF) scripts/slice_context.tcl $(TOP_SDC) \
  constraints/tbm_top_shift.sdc
	@mkdir -p $(SLICE_CONTEXT)
	@echo "slice context: $*"
	@$(call context_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) $(CONTEXT_CMD) scripts/slice_context.tcl \
	  > $(SLICE_CONTEXT)/$*.log 2>&1 || { rm -f $@; tail -20 $(SLICE_CONTEXT)/$*.log; exit 1; }

slice_budget_check = python3 scripts/slice_budget_check.py --budgets $(1) --context $(SLICE_CONTEXT) \
  --flat $(FLAT_OUT) --runs $(SLICE_CONTEXT_RUNS) --reset-bound $(TOP_RESET_BOUND) \
  --views $(SLICE_LIB_SS) $(SLICE_LIB_FF)

slice-budgets: $(foreach run,$(SLICE_CONTEXT_RUNS),$(SLICE_CONTEXT)/$(run).tsv $(FLAT_OUT)/$(run).summary) slice-budgets-test
	@$(call slice_budget_check,$(SLICE_BUDGETS)) --out $(SLICE_CONTEXT)/slice_budgets.rpt; status=$$?; \
	  cat $(SLICE_CONTEXT)/slice_budgets.rpt; exit $$status

# The committed budgets with rec_ready's maximum input delay 100 ps smaller, which leaves the top
# 100 ps less than the ready input's late context has, must fail on that group, and the committed
# ones must not.
slice-budgets-test: $(foreach run,$(SLICE_CONTEXT_RUNS),$(SLICE_CONTEXT)/$(run).tsv $(FLAT_OUT)/$(run).summary)
	@awk -f $(SLICE_BUDGET_CASES)/ready_tight.awk $(SLICE_BUDGETS) > $(SLICE_CONTEXT)/ready_tight.tcl
	@! $(call slice_budget_check,$(SLICE_CONTEXT)/ready_tight.tcl) --out $(SLICE_CONTEXT)/ready_tight.rpt
	@grep '^FAIL ready late' $(SLICE_CONTEXT)/ready_tight.rpt
	@$(call slice_budget_check,$(SLICE_BUDGETS)) --out $(SLICE_CONTEXT)/committed.rpt || true
	@grep -Eq '^ready +late +[0-9.]+ ' $(SLICE_CONTEXT)/committed.rpt
	@! grep -q '^FAIL ready late' $(SLICE_CONTEXT)/committed.rpt
	@echo "slice budget check fails on the tightened ready budget, as it must"
.PHONY: slice-budgets slice-budgets-test

# the top's pin order, edge by edge, read from its final DEF
TOP_PIN_ORDER := $(TOP_FINAL)/tbm_top_pin_order.csv
$(TOP_PIN_ORDER): $(TOP_FINAL)/tbm_top.def scripts/pin_order.py
	@python3 scripts/pin_order.py $< --out $@ --summary || { rm -f $@; exit 1; }

pin-order: $(TOP_PIN_ORDER)
.PHONY: pin-order

# The budgets come from the placed top before the slice hardens. Once a routed top exists, each
# budget whose worst context keeps less than the guard moves out by the difference, and the
# slice is built again with the result.
SLICE_BUDGET_GUARD := 20
budgets-slice-routed: $(foreach run,$(SLICE_CONTEXT_RUNS),$(SLICE_CONTEXT)/$(run).tsv $(FLAT_OUT)/$(run).summary)
	@$(call slice_budget_check,$(SLICE_BUDGETS)) --out $(SLICE_CONTEXT)/routed_margins.rpt \
	  --by-budget $(SLICE_CONTEXT)/routed_margins.tsv || grep -q '^FAIL [a-z]* [a-z]*:' $(SLICE_CONTEXT)/routed_margins.rpt
	python3 scripts/slice_budgets.py --start $(SLICE_BUDGETS) --widen $(SLICE_CONTEXT)/routed_margins.tsv \
	  --guard $(SLICE_BUDGET_GUARD) --out $(SLICE_BUDGETS)
.PHONY: budgets-slice-routed

# the slice's sign-off feeds it at the top's M7 landings on its M6 pins, read from the routed
# top; slice-sources rewrites them, slice-sources-check fails when they differ
SLICE_LANDINGS := $(BUILD)/tbm_top/reports/slice_landings.tsv
$(SLICE_LANDINGS): $(TOP_FINAL)/tbm_top.def $(SLICE_LEF) scripts/slice_landings.py
	@mkdir -p $(dir $@)
	python3 scripts/slice_landings.py $< --slice-lef $(SLICE_LEF) --tech-lef $(TECH_LEF) --out $@

slice-sources: $(SLICE_LANDINGS)
	python3 scripts/slice_sources.py $< --config signoff/tbm_slice.toml

slice-sources-check: $(SLICE_LANDINGS)
	python3 scripts/slice_sources.py $< --config signoff/tbm_slice.toml --check
.PHONY: slice-sources slice-sources-check
