SIGNOFF ?= signoff
CI_JOBS ?= 3

.PHONY: ci ci-bench ci-units ci-flow ci-flow-check ci-early ci-equivalence check-flow-test

ci: ci-bench ci-flow ci-flow-check ci-early ci-equivalence

# lock, design and testbench at each level, with mutants
# one level after the other, because each mutant proof can take 8 GB
ci-bench:
	$(SIGNOFF) run signoff/tbm_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tbm_slice_bench
	$(SIGNOFF) run signoff/tbm_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tbm_top_bench

# the flow at full size through detailed routing at each level
ci-flow: final-slice final-top check-floorplan-slice check-floorplan-top check-floorplan-test

# routed slack at SS and FF and the router's violations; unconstrained endpoints are judged by
# the early sign-off run below
ci-flow-check: ci-flow check-flow-test handoff-check-test cell-classes-test
	python3 scripts/check_flow.py --level tbm_slice --stage route \
	  --summary $(BUILD)/tbm_slice/reports/final_summary.rpt --drc $(BUILD)/tbm_slice/reports/eco_drc.rpt
	python3 scripts/check_flow.py --level tbm_top --stage route \
	  --summary $(BUILD)/tbm_top/reports/final_summary.rpt --drc $(BUILD)/tbm_top/reports/final_drc.rpt

# the check must fail on reports with negative slack, unconstrained endpoints and violations
check-flow-test:
	@! python3 scripts/check_flow.py --level tbm_slice --stage place --pending /dev/null \
	  --summary tests/cases/flow_check/bad_summary.rpt --check-setup tests/cases/flow_check/bad_check_setup.rpt
	@! python3 scripts/check_flow.py --level tbm_slice --stage route --pending /dev/null \
	  --summary tests/cases/flow_check/bad_route_summary.rpt --drc tests/cases/flow_check/bad_route_drc.rpt
	@echo "flow check fails on the bad cases, as it must"

# constraints and taps on each placed level
ci-early: ci-flow
	$(SIGNOFF) run signoff/tbm_slice.toml --early $(BUILD)/tbm_slice/6_detail_place.def -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tbm_slice_early
	$(SIGNOFF) run signoff/tbm_top.toml --early $(BUILD)/tbm_top/6_detail_place.def -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tbm_top_early

# the last netlist of the flow against the RTL
# a fresh make, so that the last netlist is found after the flow has written it
ci-equivalence: ci-flow
	$(MAKE) --no-print-directory eqcheck-slice
	$(MAKE) --no-print-directory eqcheck-top
