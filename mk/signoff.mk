SIGNOFF_JOBS ?= 4
# e.g. --record, to write the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-slice signoff-top signoff-checks

# every level from a clean build to GDS, then the sign-off command and the project's own
# checks; outside CI, one whole sign-off run at a time
signoff: signoff-slice signoff-top signoff-checks signoff-ir-share

# The checks call make again for their inputs, and beside the flow under make -j those calls
# rebuilt stages that the flow was writing, so the sign-off's steps run one after the other.
.NOTPARALLEL: signoff

signoff-slice: final-slice
	$(SIGNOFF) run signoff/tbm_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tbm_slice

signoff-top: final-top signoff-slice
	$(SIGNOFF) run signoff/tbm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tbm_top

# every check runs, and the target fails at the end if any of them failed
SIGNOFF_CHECKS := flat-timing slice-budgets eqcheck-slice eqcheck-top scan-slice scan-top \
  fourstate-slice fourstate-top check-floorplan-slice check-floorplan-top
signoff-checks: final-slice final-top
	@failed=""; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: all $(words $(SIGNOFF_CHECKS)) passed"

# the IR share reads both levels' sign-off reports, so under make -j it waits for both runs
signoff-ir-share: signoff-slice signoff-top
	$(MAKE) --no-print-directory ir-share
.PHONY: signoff-ir-share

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

# the bump array of each rail, as the sign-off's IR feed points (the specification's bump plan)
top-bumps: $(TOP_FINAL)/tbm_top.def
	python3 scripts/top_bumps.py --config signoff/tbm_top.toml --def $< --pitch 40 --pad 16 \
	  --vdd 29.28 31 --vss 36.08 11 --clearance 4
.PHONY: top-bumps

# opposite rails' pads closer than a pad and the clearance must be refused
top-bumps-test: $(TOP_FINAL)/tbm_top.def
	@cp signoff/tbm_top.toml $(CHECKS)/top_bumps_case.toml
	@! python3 scripts/top_bumps.py --config $(CHECKS)/top_bumps_case.toml --def $< --pitch 40 --pad 16 \
	  --vdd 29.28 31 --vss 29.28 21 --clearance 4
	@echo "bump plan refuses pads of opposite rails 10 um apart, as it must"
.PHONY: top-bumps-test

# further draws of each level's DRC windows, each a run of its own, and the windows that all
# draws together have covered
DRC_SEEDS_tbm_slice ?= $(shell seq 1 23)
DRC_SEEDS_tbm_top ?= $(shell seq 1 13)
DRC_DRAWS := $(BUILD)/signoff_drc
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

define drc_draws
	@failed=""; for seed in $(DRC_SEEDS_$(1)); do \
	  $(SIGNOFF) run signoff/$(1).toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	    --out $(DRC_DRAWS)/$(1)_seed$$seed || failed="$$failed $$seed"; \
	done; \
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(BUILD)/signoff/$(1) \
	  $(foreach seed,$(DRC_SEEDS_$(1)),$(DRC_DRAWS)/$(1)_seed$(seed)) $(2) || failed="$$failed windows"; \
	if [ -n "$$failed" ]; then echo "drc draws of $(1): failed:$$failed"; exit 1; fi
endef

.PHONY: drc-draws-slice drc-draws-top
drc-draws-slice: final-slice
	$(call drc_draws,tbm_slice)
drc-draws-top: final-top
	$(call drc_draws,tbm_top,--def $(TOP_FINAL)/tbm_top.def --lef $(SLICE_VIEWS)/tbm_slice.lef --block tbm_slice)
