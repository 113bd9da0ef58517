SIGNOFF ?= signoff
CI_JOBS ?= 4

.PHONY: ci ci-bench ci-units ci-flow ci-flow-check ci-early ci-equivalence check-flow-test

ci: ci-bench ci-flow ci-flow-check ci-early ci-equivalence

# lock, design and testbench at each level, with mutants
ci-bench:
	$(SIGNOFF) run signoff/tbm_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tbm_slice_bench
	$(SIGNOFF) run signoff/tbm_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tbm_top_bench

# the flow at full size, as far as it goes at each level
ci-flow: report-slice abstract-slice report-top check-floorplan-slice check-floorplan-top check-floorplan-test

ci-flow-check: ci-flow check-flow-test
	python3 scripts/check_flow.py --level tbm_slice --stage place \
	  --summary $(BUILD)/tbm_slice/reports/place_summary.rpt --check-setup $(BUILD)/tbm_slice/reports/place_check_setup.rpt
	python3 scripts/check_flow.py --level tbm_top --stage place \
	  --summary $(BUILD)/tbm_top/reports/place_summary.rpt --check-setup $(BUILD)/tbm_top/reports/place_check_setup.rpt

# the check must fail on a report with negative slack and unconstrained endpoints
check-flow-test:
	@! python3 scripts/check_flow.py --level tbm_slice --stage place --pending /dev/null \
	  --summary tests/cases/flow_check/bad_summary.rpt --check-setup tests/cases/flow_check/bad_check_setup.rpt
	@echo "flow check fails on the bad case, as it must"

# constraints and taps on each placed level
ci-early: ci-flow
	$(SIGNOFF) run signoff/tbm_slice.toml --early $(BUILD)/tbm_slice/6_detail_place.def -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tbm_slice_early
	$(SIGNOFF) run signoff/tbm_top.toml --early $(BUILD)/tbm_top/6_detail_place.def -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tbm_top_early

# the last netlist of the flow against the RTL
ci-equivalence: ci-flow eqcheck-slice eqcheck-top
