SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-slice signoff-top signoff-checks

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
	$(MAKE) --no-print-directory ir-share

# The two levels' static IR drops add, so their sum per rail is held to the specification's 3%.
# The check must fail on a pair of reports whose drops add to more.
IR_SHARE_LIMIT := 3.0
# each level's figure comes from its whole sign-off run, or from an --only run named here
SLICE_IR_REPORT ?= $(BUILD)/signoff/tbm_slice/report.json
TOP_IR_REPORT ?= $(BUILD)/signoff/tbm_top/report.json
ir-share: ir-share-test
	@mkdir -p $(CHECKS)
	python3 scripts/ir_share.py --slice $(SLICE_IR_REPORT) --top $(TOP_IR_REPORT) \
	  --limit $(IR_SHARE_LIMIT) | tee $(CHECKS)/ir_share.rpt; exit $${PIPESTATUS[0]}

ir-share-test:
	@! python3 scripts/ir_share.py --slice $(CHECK_CASES)/ir_share_slice.json --top $(CHECK_CASES)/ir_share_top.json \
	  --limit $(IR_SHARE_LIMIT) > /dev/null
	@echo "IR share check fails on the bad case, as it must"
.PHONY: ir-share ir-share-test
