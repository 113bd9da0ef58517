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
	$(MAKE) --no-print-directory eqcheck-slice eqcheck-top
	$(MAKE) --no-print-directory scan-slice scan-top
	$(MAKE) --no-print-directory fourstate-slice fourstate-top
	$(MAKE) --no-print-directory check-floorplan-slice check-floorplan-top
