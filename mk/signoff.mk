SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-slice signoff-top signoff-checks ir-slice

# every level from a clean build to GDS, then the sign-off command and the project's own
# checks; outside CI, one whole sign-off run at a time
signoff: signoff-slice signoff-top signoff-checks

signoff-slice: final-slice
	$(SIGNOFF) run signoff/tbm_slice.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tbm_slice

signoff-top: final-top signoff-slice
	$(SIGNOFF) run signoff/tbm_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tbm_top

signoff-checks: final-slice final-top
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory slice-budgets
	$(MAKE) --no-print-directory eqcheck-slice eqcheck-top
	$(MAKE) --no-print-directory scan-slice scan-top
	$(MAKE) --no-print-directory fourstate-slice fourstate-top
	$(MAKE) --no-print-directory check-floorplan-slice check-floorplan-top
	$(MAKE) --no-print-directory ir-slice ir-share

# The slice's static IR drop at TT, with the sign-off's own workload activity, fed only where the
# top's M7 straps land on the slice's M6 pins. The inputs can point at frozen copies, so that the
# check runs while the slice is rebuilt. An empty SLICE_IR_LIMIT takes the locked limit.
SLICE_IR := $(CHECKS)/slice_ir
SLICE_IR_FINAL ?= $(BUILD)/tbm_slice/final
SLICE_IR_ACTIVITY ?= $(BUILD)/signoff/tbm_slice/activity/activity.tcl
SLICE_IR_TOP_DEF ?= $(BUILD)/tbm_top/final/tbm_top.def
SLICE_IR_LIMIT ?=
SLICE_IR_SUPPLY := 0.7
SLICE_IR_THREADS ?= 4
SLICE_IR_CMD ?= $(PNR_CMD)
SLICE_IR_LIMITS := signoff/tbm_slice.limits.toml
SLICE_IR_ENV = IR_WORK=$(SLICE_IR) IR_SUPPLY=$(SLICE_IR_SUPPLY) IR_THREADS=$(SLICE_IR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  IR_LEFS="$(TECH_LEF) $(CELL_LEFS) $(tbm_slice_EXTRA_LEFS) $(MACRO_LEFS)" \
  IR_LIBS="$(TT_LIBS) $(call slvt_libs,TT) $(MACRO_LIBS)" \
  IR_DEF=$(SLICE_IR_FINAL)/tbm_slice.def IR_SPEF=$(SLICE_IR_FINAL)/tbm_slice.spef IR_SDC=constraints/tbm_slice_func.sdc \
  IR_ACTIVITY=$(SLICE_IR)/activity.tsv IR_LANDINGS=$(SLICE_IR)/landings.tsv IR_MACRO_FIGURES=$(SLICE_IR)/macro_figures.tsv

ir-slice:
	@mkdir -p $(SLICE_IR)
	@rm -f $(SLICE_IR)/*.rpt $(SLICE_IR)/slice_power_mw $(SLICE_IR)/*.tsv $(SLICE_IR)/*.csv $(SLICE_IR)/*.json
	@python3 scripts/slice_ir.py activity $(SLICE_IR_ACTIVITY) --out $(SLICE_IR)/activity.tsv
	@python3 scripts/slice_ir.py macro-power --limits $(SLICE_IR_LIMITS) --out $(SLICE_IR)/macro_figures.tsv
	@python3 scripts/slice_ir.py landings $(SLICE_IR_TOP_DEF) --slice-lef $(SLICE_IR_FINAL)/tbm_slice.lef \
	  --tech-lef $(TECH_LEF) --out $(SLICE_IR)/landings.tsv
	@$(SLICE_IR_ENV) $(SLICE_IR_CMD) scripts/slice_ir.tcl > $(SLICE_IR)/slice_ir.log 2>&1 \
	  || { grep -E '^(ERROR|\[ERROR|Error)' $(SLICE_IR)/slice_ir.log || tail -20 $(SLICE_IR)/slice_ir.log; exit 1; }
	@python3 scripts/slice_ir.py report --work $(SLICE_IR) --limits $(SLICE_IR_LIMITS) $(if $(SLICE_IR_LIMIT),--limit $(SLICE_IR_LIMIT)) \
	  --supply $(SLICE_IR_SUPPLY) --out $(SLICE_IR)/slice_ir.rpt --power-out $(SLICE_IR)/slice_power_mw

# The two levels' static IR drops add, so their sum per rail is held to the specification's 3%.
# The check must fail on a pair of reports whose drops add to more.
IR_SHARE_LIMIT := 3.0
# the top's figure comes from its whole run, or from an --only run named here
TOP_IR_REPORT ?= $(BUILD)/signoff/tbm_top/report.json
ir-share: ir-slice ir-share-test
	python3 scripts/ir_share.py --slice $(SLICE_IR)/slice_ir.rpt --top $(TOP_IR_REPORT) \
	  --limit $(IR_SHARE_LIMIT) | tee $(SLICE_IR)/ir_share.rpt; exit $${PIPESTATUS[0]}

ir-share-test:
	@! python3 scripts/ir_share.py --slice $(CHECK_CASES)/ir_share_slice.rpt --top $(CHECK_CASES)/ir_share_top.json \
	  --limit $(IR_SHARE_LIMIT) > /dev/null
	@echo "IR share check fails on the bad case, as it must"
.PHONY: ir-share ir-share-test
