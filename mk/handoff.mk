HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work

.PHONY: handoff handoff-slice handoff-top handoff-timing handoff-read handoff-check handoff-check-test

# written by the final stage together with the DEF
$(SLICE_FINAL)/tbm_slice.v: $(SLICE_FINAL)/tbm_slice.def
$(TOP_FINAL)/tbm_top.v $(TOP_FINAL)/tbm_top.spef: $(TOP_FINAL)/tbm_top.def

# top timing views
# write_timing_model counts an input's driving cell into every arc, and the array and the
# trace controller drive the ports with their own cells, so the view's SDC drops the driver
$(HANDOFF_WORK)/tbm_top_view.sdc: constraints/tbm_top_func.sdc constraints/tbm_top.sdc
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' constraints/tbm_top.sdc || { echo "constraints/tbm_top.sdc sets no driving cell"; exit 1; }
	@sed -e '/^set_driving_cell/d' constraints/tbm_top.sdc > $(HANDOFF_WORK)/tbm_top_view_common.sdc
	@sed -e 's|^source constraints/tbm_top.sdc$$|source $(HANDOFF_WORK)/tbm_top_view_common.sdc|' \
	  constraints/tbm_top_func.sdc > $@
	@grep -qx 'source $(HANDOFF_WORK)/tbm_top_view_common.sdc' $@ || { echo "$@ does not source the view's copy"; rm -f $@; exit 1; }

TOP_VIEW_SDC := $(HANDOFF_WORK)/tbm_top_view.sdc
SLICE_LIB_TT ?= $(SLICE_VIEWS)/tbm_slice_tt.lib
VIEW_THREADS ?= 4
top_view_libs = $(call vt_libs,$(1)) $(SLICE_LIB_$(1))

define top_view_rule
$(eval $(call step_hash,tbm_top,view_$(1),flow/common.tcl flow/tbm_top.tcl flow/views_top.tcl constraints/tbm_top_func.sdc constraints/tbm_top.sdc,$(call vt_libs,$(2)),$(TOP_FINAL)/tbm_top_$(1).lib))
$(TOP_FINAL)/tbm_top_$(1).lib: $(TOP_FINAL)/tbm_top.spef $(SLICE_LIB_$(2)) $(TOP_VIEW_SDC) \
  $(call stamp,tbm_top)/view_$(1).hash
	@echo "flow: tbm_top view $(1)"
	@$(call flow_env,tbm_top) FLOW_THREADS=$(VIEW_THREADS) FLOW_SDC=$(TOP_VIEW_SDC) FLOW_LIBS="$(call top_view_libs,$(2))" \
	  VIEW_CORNER=$(1) $(PNR_CMD) flow/views_top.tcl > $(BUILD)/tbm_top/view_$(1).log 2>&1 \
	  || { rm -f $$@; tail -40 $(BUILD)/tbm_top/view_$(1).log; exit 1; }
endef
$(eval $(call top_view_rule,ss,SS))
$(eval $(call top_view_rule,tt,TT))
$(eval $(call top_view_rule,ff,FF))
$(TOP_FINAL)/tbm_top.lef: $(TOP_FINAL)/tbm_top_ss.lib

# hand-off folders: one for each level, one for timing
SLICE_LAYOUT_VIEWS := tbm_slice.gds tbm_slice.lef tbm_slice_ss.lib tbm_slice_tt.lib tbm_slice_ff.lib \
  tbm_slice.v tbm_slice.spef tbm_slice.def
SLICE_MODE_SDC := tbm_slice.sdc tbm_slice_func.sdc tbm_slice_shift.sdc
TOP_LAYOUT_VIEWS := tbm_top.gds tbm_top.lef tbm_top_ss.lib tbm_top_tt.lib tbm_top_ff.lib tbm_top.v tbm_top.spef
TOP_MODE_SDC := tbm_top.sdc tbm_top_func.sdc tbm_top_shift.sdc
# the electrical reports list violators only and stay empty on a clean layout, so they are not handed off
FLAT_REPORTS := flat_timing.rpt clock_skew.rpt \
  $(foreach run,$(FLAT_RUNS),$(addprefix $(run).,summary setup.rpt hold.rpt annotation.rpt latency.tsv))
# the pin order file comes from the pin-order rule
TOP_PIN_ORDER := $(TOP_FINAL)/tbm_top_pin_order.csv

HANDOFF_SLICE := $(addprefix $(HANDOFF)/tbm_slice/,$(SLICE_LAYOUT_VIEWS) $(SLICE_MODE_SDC) tbm_slice_budgets.tcl)
HANDOFF_TOP := $(addprefix $(HANDOFF)/tbm_top/,$(TOP_LAYOUT_VIEWS) $(TOP_MODE_SDC))
HANDOFF_TIMING := $(addprefix $(HANDOFF)/timing/,$(FLAT_REPORTS) $(notdir $(TOP_PIN_ORDER)))

$(addprefix $(HANDOFF)/tbm_slice/,$(SLICE_LAYOUT_VIEWS)): $(HANDOFF)/tbm_slice/%: $(SLICE_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@
$(addprefix $(HANDOFF)/tbm_slice/,$(SLICE_MODE_SDC)): $(HANDOFF)/tbm_slice/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/tbm_slice/tbm_slice_budgets.tcl: views/tbm_slice_budgets.tcl
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/tbm_top/,$(TOP_LAYOUT_VIEWS)): $(HANDOFF)/tbm_top/%: $(TOP_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@
$(addprefix $(HANDOFF)/tbm_top/,$(TOP_MODE_SDC)): $(HANDOFF)/tbm_top/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# flat-timing judges the reports again on every call, and they are copied after it
$(addprefix $(HANDOFF)/timing/,$(FLAT_REPORTS)): $(HANDOFF)/timing/%: flat-timing
	@mkdir -p $(@D)
	cp $(FLAT_OUT)/$* $@
$(HANDOFF)/timing/$(notdir $(TOP_PIN_ORDER)): $(TOP_PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

handoff-slice: $(HANDOFF_SLICE)
handoff-top: $(HANDOFF_TOP)
handoff-timing: $(HANDOFF_TIMING)

# every view read back by the tools that read it; each session reads all of its views before
# it fails, and the check below names every view that was not read
HANDOFF_READ := $(HANDOFF_WORK)/read
# read_views folder, LEFs, Liberty files
read_views = READ_TECH_LEFS="$(TECH_LEF)" READ_LEFS="$(2)" READ_LIBS="$(3)" \
  $(STA_CMD) scripts/handoff_read.tcl > $(1)/views.log 2>&1
# read_design folder, top, netlist, SPEF, Liberty files, LEFs; the netlist links against the LEFs
read_design = READ_TECH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(tbm_slice_EXTRA_LEFS) $(6)" READ_TOP=$(2) READ_NETLIST=$(3) \
  READ_SPEF=$(4) READ_LIBS="$(5)" $(STA_CMD) scripts/handoff_read.tcl > $(1)/$(2).log 2>&1
read_gds = for gds in $(2); do $(GDS_CMD) -r scripts/handoff_gds.py -rd gds=$$gds || exit 1; done > $(1)/gds.log 2>&1

handoff-read: handoff-slice handoff-top
	@rm -rf $(HANDOFF_READ) && mkdir -p $(HANDOFF_READ)
	@status=0; \
	$(call read_views,$(HANDOFF_READ),$(HANDOFF)/tbm_slice/tbm_slice.lef $(HANDOFF)/tbm_top/tbm_top.lef,$(addprefix \
	  $(HANDOFF)/tbm_slice/,tbm_slice_ss.lib tbm_slice_tt.lib tbm_slice_ff.lib) $(addprefix \
	  $(HANDOFF)/tbm_top/,tbm_top_ss.lib tbm_top_tt.lib tbm_top_ff.lib)) || status=1; \
	$(call read_design,$(HANDOFF_READ),tbm_slice,$(HANDOFF)/tbm_slice/tbm_slice.v,$(HANDOFF)/tbm_slice/tbm_slice.spef,$(SS_LIBS) \
	  $(call slvt_libs,SS) $(MACRO_LIBS),$(MACRO_LEFS)) || status=1; \
	$(call read_design,$(HANDOFF_READ),tbm_top,$(HANDOFF)/tbm_top/tbm_top.v,$(HANDOFF)/tbm_top/tbm_top.spef,$(SS_LIBS) \
	  $(HANDOFF)/tbm_slice/tbm_slice_ss.lib,$(HANDOFF)/tbm_slice/tbm_slice.lef) || status=1; \
	$(call read_gds,$(HANDOFF_READ),$(HANDOFF)/tbm_slice/tbm_slice.gds $(HANDOFF)/tbm_top/tbm_top.gds) || status=1; \
	grep -hE '^(read|FAIL)' $(HANDOFF_READ)/*.log; \
	exit $$status

handoff_check = python3 scripts/check_handoff.py --folder $(1) --read $(2) $(foreach view,$(3),--view $(view))

HANDOFF_VIEWS := $(patsubst $(HANDOFF)/%,%,$(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_TIMING))
handoff: handoff-slice handoff-top handoff-timing handoff-read
	@$(call handoff_check,$(HANDOFF),$(HANDOFF_READ),$(HANDOFF_VIEWS)) | tee $(HANDOFF)/handoff_check.rpt; \
	  exit $${PIPESTATUS[0]}

# the same check on the folder as it stands, without building anything
handoff-check:
	@$(call handoff_check,$(HANDOFF),$(HANDOFF_READ),$(HANDOFF_VIEWS))

# the check must refuse a hand-off with a missing, an empty, a cut-short and an unreadable view
HANDOFF_CASE := tests/cases/handoff
HANDOFF_CASE_OUT := $(BUILD)/handoff_case
HANDOFF_CASE_VIEWS := tbm_top/tbm_top_ss.lib tbm_top/tbm_top_tt.lib tbm_top/tbm_top_ff.lib tbm_top/tbm_top.lef \
  tbm_top/tbm_top.v timing/tbm_top_pin_order.csv
handoff-check-test:
	@rm -rf $(HANDOFF_CASE_OUT) && mkdir -p $(HANDOFF_CASE_OUT)
	@! $(call read_views,$(HANDOFF_CASE_OUT),$(HANDOFF_CASE)/tbm_top/tbm_top.lef,$(addprefix \
	  $(HANDOFF_CASE)/tbm_top/,tbm_top_ss.lib tbm_top_tt.lib)) || { echo "the read session took the bad views"; exit 1; }
	@! $(call handoff_check,$(HANDOFF_CASE),$(HANDOFF_CASE_OUT),$(HANDOFF_CASE_VIEWS)) > $(HANDOFF_CASE_OUT)/check.log
	@cat $(HANDOFF_CASE_OUT)/check.log
	@for fault in "tbm_top_ss.lib: FAIL liberty" "tbm_top_tt.lib: empty" "tbm_top_ff.lib: missing" \
	  "tbm_top.lef: FAIL lef" "tbm_top.v: is cut short" "tbm_top_pin_order.csv: does not start"; do \
	  grep -q "^FAIL .*$$fault" $(HANDOFF_CASE_OUT)/check.log || { echo "the check missed: $$fault"; exit 1; }; done
	@echo "hand-off check refuses every bad view of $(HANDOFF_CASE)"
