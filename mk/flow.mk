PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# kit views
VT_LIST ?= LVT RVT
vt_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call vt_libs,SS)
TT_LIBS := $(call vt_libs,TT)
FF_LIBS := $(call vt_libs,FF)
MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(subst VT,,$(VT_LIST)),$(LEF_DIR)/asap7sc7p5t_28_$(subst S,SL,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# the platform bars the x1p and xp sizes and the scan cells; DFFHQx4 has no scan twin,
# the other clock gates and the latches are never wanted
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* \
  ICGx1_ASAP7_75t_L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
N_ENGINES ?=
SLICE_PARAMS := $(if $(N_ENGINES),N_ENGINES=$(N_ENGINES))

FLOW_THREADS ?= $(THREADS)

stamp = $(BUILD)/$(1)/stamps
FORCE:

.PHONY: synth-slice synth-top flow-slice flow-top

# A stage depends on a hash of its inputs' content and settings, rewritten only when it
# differs, so that a touched file with the same content reruns nothing.
define stage_hash
$(call stamp,$(1))/$(2).hash: FORCE
	@mkdir -p $$(dir $$@)
	@{ md5sum $(3) ; echo '$(4)' ; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# The steps after routing (extraction, GDS, views) depend on a hash of their scripts and
# settings in the same way. A stamp that is missing beside an existing output takes the
# output's time, so that a build copied next to a newer checkout is not rebuilt for its file
# times alone; the note says which output was kept.
# step_hash design, step, scripts, settings, output
define step_hash
$(call stamp,$(1))/$(2).hash: FORCE
	@mkdir -p $$(dir $$@)
	@{ md5sum $(3) ; echo '$(4)' ; } > $$@.new
	@if [ -f $$@ ]; then cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; \
	elif [ -f $(5) ]; then mv $$@.new $$@ && touch -r $(5) $$@ && echo "note: $(5) kept, built before its step had a stamp"; \
	else mv $$@.new $$@; fi
endef

# synthesis
SLICE_SYNTH_INPUTS := $(SLICE_RTL) $(SYNTH_SCRIPT) constraints/tbm_slice_func.sdc constraints/tbm_slice.sdc \
  views/tbm_slice_budgets.tcl
$(eval $(call stage_hash,tbm_slice,synth,$(SLICE_SYNTH_INPUTS),$(SS_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SLICE_PARAMS) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE)))

$(BUILD)/tbm_slice/synth/tbm_slice.v: $(call stamp,tbm_slice)/synth.hash
	@mkdir -p $(dir $@)
	@echo "synthesis: tbm_slice"
	@SYNTH_TOP=tbm_slice SYNTH_OUT=$@ SYNTH_RTL="$(SLICE_RTL)" SYNTH_PARAMS="$(SLICE_PARAMS)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SDC=constraints/tbm_slice_func.sdc \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_CMD) $(SYNTH_SCRIPT) > $(dir $@)synth.log 2>&1 || { tail -30 $(dir $@)synth.log; exit 1; }
	@python3 scripts/vt_mix.py $@ --max-share 25 > $(dir $@)vt_mix.rpt || { cat $(dir $@)vt_mix.rpt; rm -f $@; exit 1; }
	@cat $(dir $@)vt_mix.rpt

synth-slice: $(BUILD)/tbm_slice/synth/tbm_slice.v

# the top sees the slice as a black box, from its RTL until the slice's Liberty view exists
SLICE_LIB ?=
TOP_SYNTH_RTL := $(sort $(TOP_RTL) $(if $(SLICE_LIB),,$(SLICE_RTL)))
TOP_SYNTH_INPUTS := $(TOP_SYNTH_RTL) $(SYNTH_SCRIPT) constraints/tbm_top_func.sdc constraints/tbm_top.sdc $(SLICE_LIB)
$(eval $(call stage_hash,tbm_top,synth,$(TOP_SYNTH_INPUTS),$(SS_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE)))

$(BUILD)/tbm_top/synth/tbm_top.v: $(call stamp,tbm_top)/synth.hash
	@mkdir -p $(dir $@)
	@echo "synthesis: tbm_top"
	@SYNTH_TOP=tbm_top SYNTH_OUT=$@ SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_BLACKBOX="$(if $(SLICE_LIB),,tbm_slice)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(SLICE_LIB)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_SDC=constraints/tbm_top_func.sdc \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_CMD) $(SYNTH_SCRIPT) > $(dir $@)synth.log 2>&1 || { tail -30 $(dir $@)synth.log; exit 1; }
	@python3 scripts/vt_mix.py $@ --max-share 25 > $(dir $@)vt_mix.rpt || { cat $(dir $@)vt_mix.rpt; rm -f $@; exit 1; }
	@cat $(dir $@)vt_mix.rpt

synth-top: $(BUILD)/tbm_top/synth/tbm_top.v

# layout stages: FLOW_* variables carry the design to the stage scripts
flow_env = FLOW_DESIGN=$(1) FLOW_DIR=$(BUILD)/$(1) FLOW_SETTINGS=flow/$(1).tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_LIBS="$(SS_LIBS) $(MACRO_LIBS) $($(1)_EXTRA_LIBS)" FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $($(1)_EXTRA_LEFS)" \
  FLOW_SDC=constraints/$(1)_func.sdc FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v FLOW_THREADS=$(FLOW_THREADS) FLOW_DONT_USE="$(SYNTH_DONT_USE)"

# stage_rule design, stage, script, previous database, other inputs
define stage_rule
$(eval $(call stage_hash,$(1),$(2),flow/common.tcl flow/$(1).tcl $(3) $(4) $(5),$(SS_LIBS) $(MACRO_LIBS)))
$(BUILD)/$(1)/$(2).odb: $(4) $(call stamp,$(1))/$(2).hash
	@mkdir -p $$(dir $$@)
	@echo "flow: $(1) $(2)"
	@$(call flow_env,$(1)) $(PNR_CMD) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# the slice's repairs may use SLVT cells (the specification allows a quarter of the cells);
# synthesis keeps to LVT and RVT
slvt_libs = $(LIB_DIR)/asap7sc7p5t_AO_SLVT_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_$(1)_nldm_220123.lib
tbm_slice_EXTRA_LEFS := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
tbm_slice_EXTRA_LIBS := $(call slvt_libs,SS)
SLICE_SLVT_VIEWS := $(tbm_slice_EXTRA_LEFS) $(tbm_slice_EXTRA_LIBS)
SLICE_SDC := constraints/tbm_slice_func.sdc constraints/tbm_slice.sdc views/tbm_slice_budgets.tcl
$(eval $(call stage_rule,tbm_slice,1_floorplan,flow/floorplan_slice.tcl,$(BUILD)/tbm_slice/synth/tbm_slice.v,$(SLICE_SDC) $(SLICE_SLVT_VIEWS)))
$(eval $(call stage_rule,tbm_slice,2_pdn,flow/pdn_slice.tcl,$(BUILD)/tbm_slice/1_floorplan.odb,$(SLICE_SDC) $(SLICE_SLVT_VIEWS)))
$(eval $(call stage_rule,tbm_slice,3_scan_swap,flow/scan_swap.tcl,$(BUILD)/tbm_slice/2_pdn.odb,$(SLICE_SDC) $(SLICE_SLVT_VIEWS)))
$(eval $(call stage_rule,tbm_slice,4_global_place,flow/global_place.tcl,$(BUILD)/tbm_slice/3_scan_swap.odb,$(SLICE_SDC) $(SLICE_SLVT_VIEWS)))
$(eval $(call stage_rule,tbm_slice,5_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/tbm_slice/4_global_place.odb,$(SLICE_SDC) $(SLICE_SLVT_VIEWS)))
$(eval $(call stage_rule,tbm_slice,6_detail_place,flow/detail_place.tcl,$(BUILD)/tbm_slice/5_scan_stitch.odb,$(SLICE_SDC) $(SLICE_SLVT_VIEWS)))

floorplan-slice: $(BUILD)/tbm_slice/1_floorplan.odb
place-slice: $(BUILD)/tbm_slice/6_detail_place.odb
.PHONY: floorplan-slice place-slice

# placed timing at SS, picture and floorplan check
define report_rules
$(eval $(call stage_hash,$(1),report_place,flow/common.tcl flow/$(1).tcl flow/report_place.tcl $(BUILD)/$(1)/6_detail_place.odb,$(SS_LIBS)))
$(BUILD)/$(1)/reports/place_summary.rpt: $(BUILD)/$(1)/6_detail_place.odb $(call stamp,$(1))/report_place.hash
	@mkdir -p $$(dir $$@)
	@echo "flow: $(1) report_place"
	@$(call flow_env,$(1)) $(PNR_CMD) flow/report_place.tcl > $(BUILD)/$(1)/report_place.log 2>&1 || { tail -40 $(BUILD)/$(1)/report_place.log; exit 1; }
	@cat $$@

$(BUILD)/$(1)/6_detail_place.png: $(BUILD)/$(1)/6_detail_place.odb flow/image.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $($(1)_EXTRA_LEFS)" \
	IMAGE_DEF=$(BUILD)/$(1)/6_detail_place.def IMAGE_PNG=$$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	$(VIEW_CMD) flow/image.tcl > $(BUILD)/$(1)/image.log 2>&1 || { tail -20 $(BUILD)/$(1)/image.log; exit 1; }
endef
IMAGE_RESOLUTION ?= 0.15
$(eval $(call report_rules,tbm_slice))

check-floorplan-slice: $(BUILD)/tbm_slice/6_detail_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/tbm_slice/6_detail_place.def --level slice \
	  --settings flow/tbm_slice.tcl $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(tbm_slice_EXTRA_LEFS),--lef $(lef))

report-slice: $(BUILD)/tbm_slice/reports/place_summary.rpt $(BUILD)/tbm_slice/6_detail_place.png
.PHONY: check-floorplan-slice report-slice

# the floorplan check must refuse a slice that breaks each of its rules
FLOORPLAN_CASE := tests/cases/floorplan
check-floorplan-test:
	@mkdir -p $(BUILD)/tbm_slice
	@! python3 scripts/check_floorplan.py $(FLOORPLAN_CASE)/bad_slice.def --level slice \
	  --settings $(FLOORPLAN_CASE)/bad_settings.tcl $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  > $(BUILD)/tbm_slice/check_floorplan_case.log
	@for rule in "utilization" "holds w >= 1.59 h" "stays at or below M6" "no pin above M6" "no signal wire above M6" \
	  "on the north edge" "record pins on the east half" "macros in" "chain 0 stays on clk" \
	  "chain 1 runs from scan_in" "no plain flip-flop"; do \
	  grep -q "^FAIL .*$$rule" $(BUILD)/tbm_slice/check_floorplan_case.log || { echo "the check missed: $$rule"; exit 1; }; done
	@echo "floorplan check refuses $(FLOORPLAN_CASE)/bad_slice.def on every rule"
	@for case in wide_row_channels:row wide_column_channel:column; do \
	  ! python3 scripts/check_floorplan.py $(FLOORPLAN_CASE)/$${case%%:*}.def --level top --settings flow/tbm_top.tcl \
	    --lef $(FLOORPLAN_CASE)/slice_outline.lef --slice-lef $(FLOORPLAN_CASE)/slice_outline.lef \
	    > $(BUILD)/tbm_slice/check_floorplan_$${case%%:*}.log || { echo "the check passed $${case%%:*}"; exit 1; }; \
	  grep -q "^FAIL $${case##*:} channel" $(BUILD)/tbm_slice/check_floorplan_$${case%%:*}.log \
	    || { echo "the check missed: $${case##*:} channel"; exit 1; }; done
	@echo "floorplan check refuses slice channels wider than 12 um between rows and between columns"
.PHONY: check-floorplan-test

# slice abstract for the top's floorplan, from the placed slice
$(eval $(call stage_hash,tbm_slice,abstract,flow/common.tcl flow/tbm_slice.tcl flow/abstract.tcl $(BUILD)/tbm_slice/6_detail_place.odb,))
$(BUILD)/tbm_slice/tbm_slice.lef: $(BUILD)/tbm_slice/6_detail_place.odb $(call stamp,tbm_slice)/abstract.hash
	@echo "flow: tbm_slice abstract"
	@$(call flow_env,tbm_slice) $(PNR_CMD) flow/abstract.tcl > $(BUILD)/tbm_slice/abstract.log 2>&1 || { tail -40 $(BUILD)/tbm_slice/abstract.log; exit 1; }

abstract-slice: $(BUILD)/tbm_slice/tbm_slice.lef
.PHONY: abstract-slice

# slice after placement: setup at SS, hold at SS and FF, and scan_en free so that the shift
# paths get hold repair and scan_en a buffer tree
SLICE_FLOW_SDC := constraints/tbm_slice_flow.sdc constraints/tbm_slice.sdc views/tbm_slice_budgets.tcl
SLICE_CORNER_ENV = FLOW_SDC=constraints/tbm_slice_flow.sdc FLOW_LIBS_FF="$(FF_LIBS) $(call slvt_libs,FF) $(MACRO_LIBS)" \
  FLOW_TOOL_SETTINGS=$(PNR_SLICE_SETTINGS) FLOW_EXTRACT_CMD="$(STA_CMD)"

# slice_stage_rule stage, script, previous database
define slice_stage_rule
$(eval $(call stage_hash,tbm_slice,$(1),flow/common.tcl flow/tbm_slice.tcl $(2) $(3) $(SLICE_FLOW_SDC) $(PNR_SLICE_SETTINGS) $(SLICE_SLVT_VIEWS),$(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS)))
$(BUILD)/tbm_slice/$(1).odb: $(3) $(call stamp,tbm_slice)/$(1).hash
	@echo "flow: tbm_slice $(1)"
	@$(call flow_env,tbm_slice) $(SLICE_CORNER_ENV) $(PNR_CMD) $(2) > $(BUILD)/tbm_slice/$(1).log 2>&1 || { tail -40 $(BUILD)/tbm_slice/$(1).log; exit 1; }
endef
$(eval $(call slice_stage_rule,7_cts,flow/cts_slice.tcl,$(BUILD)/tbm_slice/6_detail_place.odb))

$(eval $(call slice_stage_rule,8_global_route,flow/global_route_slice.tcl,$(BUILD)/tbm_slice/7_cts.odb))
$(eval $(call slice_stage_rule,9_detail_route,flow/detail_route_slice.tcl,$(BUILD)/tbm_slice/8_global_route.odb))

# parasitics of a routed layout, extracted by OpenROAD from its DEF: on the routed slice the
# router's own extraction read 110 ps more setup slack than sign-off's, and missed hold that
# sign-off met
extract_cmd = FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(tbm_slice_EXTRA_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(STA_CMD) flow/extract.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
$(eval $(call step_hash,tbm_slice,extract_route,flow/extract.tcl,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(BUILD)/tbm_slice/9_detail_route.spef))
$(BUILD)/tbm_slice/9_detail_route.spef: $(BUILD)/tbm_slice/9_detail_route.odb $(call stamp,tbm_slice)/extract_route.hash
	@echo "flow: tbm_slice extraction of the routed layout"
	@$(call extract_cmd,$(BUILD)/tbm_slice/9_detail_route.def,$@)

# hold on the routed slice against its extracted parasitics
$(eval $(call slice_stage_rule,10_eco,flow/eco_slice.tcl,$(BUILD)/tbm_slice/9_detail_route.odb $(BUILD)/tbm_slice/9_detail_route.spef flow/extract.tcl))

cts-slice: $(BUILD)/tbm_slice/7_cts.odb
route-slice: $(BUILD)/tbm_slice/10_eco.odb
.PHONY: cts-slice route-slice

# final layout from the last routed database: fill, DEF, netlist and extracted parasitics
SLICE_ROUTED ?= 10_eco
SLICE_FINAL := $(BUILD)/tbm_slice/final
$(eval $(call stage_hash,tbm_slice,final,flow/common.tcl flow/tbm_slice.tcl flow/final_slice.tcl $(BUILD)/tbm_slice/$(SLICE_ROUTED).odb $(SLICE_FLOW_SDC),$(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS)))
$(SLICE_FINAL)/tbm_slice.def: $(BUILD)/tbm_slice/$(SLICE_ROUTED).odb $(call stamp,tbm_slice)/final.hash
	@echo "flow: tbm_slice final"
	@$(call flow_env,tbm_slice) $(SLICE_CORNER_ENV) FINAL_FROM=$(SLICE_ROUTED) $(PNR_CMD) flow/final_slice.tcl \
	  > $(BUILD)/tbm_slice/final.log 2>&1 || { tail -40 $(BUILD)/tbm_slice/final.log; exit 1; }
	@python3 scripts/vt_mix.py $(BUILD)/tbm_slice/$(SLICE_ROUTED).def --max-share 25 > $(BUILD)/tbm_slice/reports/final_vt_mix.rpt \
	  || { cat $(BUILD)/tbm_slice/reports/final_vt_mix.rpt; rm -f $@; exit 1; }
	@cat $(BUILD)/tbm_slice/reports/final_vt_mix.rpt

$(eval $(call step_hash,tbm_slice,extract_final,flow/extract.tcl,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(SLICE_FINAL)/tbm_slice.spef))
$(SLICE_FINAL)/tbm_slice.spef: $(SLICE_FINAL)/tbm_slice.def $(call stamp,tbm_slice)/extract_final.hash
	@echo "flow: tbm_slice extraction"
	@$(call extract_cmd,$<,$@)

$(eval $(call step_hash,tbm_slice,report_final,flow/common.tcl flow/tbm_slice.tcl flow/report_final_slice.tcl $(SLICE_FLOW_SDC),$(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS),$(BUILD)/tbm_slice/reports/final_summary.rpt))
$(BUILD)/tbm_slice/reports/final_summary.rpt: $(SLICE_FINAL)/tbm_slice.spef $(call stamp,tbm_slice)/report_final.hash
	@$(call flow_env,tbm_slice) $(SLICE_CORNER_ENV) $(PNR_CMD) flow/report_final_slice.tcl \
	  > $(BUILD)/tbm_slice/report_final.log 2>&1 || { tail -40 $(BUILD)/tbm_slice/report_final.log; exit 1; }
	@cat $@

# the fake macros have no layout of their own and stay empty cells
SLICE_CELL_GDS := $(foreach vt,$(subst VT,,$(VT_LIST)) SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call step_hash,tbm_slice,gds,flow/gds.py,$(SLICE_CELL_GDS),$(SLICE_FINAL)/tbm_slice.gds))
$(SLICE_FINAL)/tbm_slice.gds: $(SLICE_FINAL)/tbm_slice.def $(call stamp,tbm_slice)/gds.hash
	@echo "flow: tbm_slice gds"
	@$(GDS_CMD) -r flow/gds.py -rd design=tbm_slice -rd def_file=$< -rd out_file=$@ \
	  -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(tbm_slice_EXTRA_LEFS)" \
	  -rd gds_files="$(SLICE_CELL_GDS)" -rd allow_empty='fake.*' > $(BUILD)/tbm_slice/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/tbm_slice/gds.log; rm -f $@; exit 1; }

# timing views for the top, one corner a session, and the abstract
SLICE_VIEW_SDC := constraints/tbm_slice_view.sdc constraints/tbm_slice.sdc views/tbm_slice_budgets.tcl
slice_view_libs = $(call vt_libs,$(1)) $(call slvt_libs,$(1)) $(MACRO_LIBS)
define slice_view_rule
$(eval $(call step_hash,tbm_slice,view_$(1),flow/common.tcl flow/tbm_slice.tcl flow/views_slice.tcl $(SLICE_VIEW_SDC),$(call slice_view_libs,$(2)),$(SLICE_FINAL)/tbm_slice_$(1).lib))
$(SLICE_FINAL)/tbm_slice_$(1).lib: $(SLICE_FINAL)/tbm_slice.spef $(call stamp,tbm_slice)/view_$(1).hash
	@echo "flow: tbm_slice view $(1)"
	@$(call flow_env,tbm_slice) FLOW_SDC=constraints/tbm_slice_view.sdc FLOW_LIBS="$(call slice_view_libs,$(2))" VIEW_CORNER=$(1) \
	  $(PNR_CMD) flow/views_slice.tcl > $(BUILD)/tbm_slice/view_$(1).log 2>&1 || { tail -40 $(BUILD)/tbm_slice/view_$(1).log; exit 1; }
endef
$(eval $(call slice_view_rule,ss,SS))
$(eval $(call slice_view_rule,tt,TT))
$(eval $(call slice_view_rule,ff,FF))
$(SLICE_FINAL)/tbm_slice.lef: $(SLICE_FINAL)/tbm_slice_ss.lib

$(SLICE_FINAL)/tbm_slice.png: $(SLICE_FINAL)/tbm_slice.def flow/image.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(tbm_slice_EXTRA_LEFS)" \
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	$(VIEW_CMD) flow/image.tcl > $(BUILD)/tbm_slice/image_final.log 2>&1 || { tail -20 $(BUILD)/tbm_slice/image_final.log; exit 1; }

SLICE_HANDOFF := $(addprefix $(SLICE_FINAL)/tbm_slice,.def .gds .lef _ss.lib _tt.lib _ff.lib .png) \
  $(BUILD)/tbm_slice/reports/final_summary.rpt
final-slice: $(SLICE_HANDOFF)
.PHONY: final-slice

# slice port budgets, measured in the placed top at SS and FF; the result is committed, so
# the slice builds without the top
SLICE_SKEW_MARGIN := 50
SLICE_PORT_DRIVER := BUFx2_ASAP7_75t_R
budgets-slice: $(BUILD)/tbm_top/6_detail_place.odb
	@mkdir -p $(BUILD)/tbm_top/reports
	@for mode in func shift; do \
	  echo "flow: tbm_top slice contexts ($$mode)"; \
	  $(call flow_env,tbm_top) FLOW_SDC=constraints/tbm_top_$$mode.sdc FLOW_FAST_LIBS="$(FF_LIBS) $(MACRO_LIBS)" \
	  CONTEXT_DRIVER=$(SLICE_PORT_DRIVER) CONTEXT_AIM=150 CONTEXT_OUT=$(BUILD)/tbm_top/reports/slice_context_$$mode.tsv \
	  $(PNR_CMD) flow/slice_context.tcl > $(BUILD)/tbm_top/slice_context_$$mode.log 2>&1 \
	  || { tail -40 $(BUILD)/tbm_top/slice_context_$$mode.log; exit 1; }; done
	python3 scripts/slice_budgets.py --func $(BUILD)/tbm_top/reports/slice_context_func.tsv \
	  --shift $(BUILD)/tbm_top/reports/slice_context_shift.tsv --period 952.4 --ring-period 4000 \
	  --shift-period 10000 --setup-uncertainty 30 --hold-uncertainty 8 --skew $(SLICE_SKEW_MARGIN) \
	  --out views/tbm_slice_budgets.tcl
.PHONY: budgets-slice

# top: the slices enter as their abstract
# the routed slice's abstract, which its GDS and timing views match
SLICE_VIEWS ?= $(BUILD)/tbm_slice/final
SLICE_LEF ?= $(SLICE_VIEWS)/tbm_slice.lef
tbm_top_EXTRA_LEFS := $(SLICE_LEF)
TOP_SDC := constraints/tbm_top_func.sdc constraints/tbm_top.sdc
$(eval $(call stage_rule,tbm_top,1_floorplan,flow/floorplan_top.tcl,$(BUILD)/tbm_top/synth/tbm_top.v,$(TOP_SDC) $(SLICE_LEF)))
$(eval $(call stage_rule,tbm_top,2_pdn,flow/pdn_top.tcl,$(BUILD)/tbm_top/1_floorplan.odb,$(TOP_SDC)))
# the slice's views enter the top's stages by content alone, through each stage's hash
$(BUILD)/tbm_top/1_floorplan.odb: | $(SLICE_LEF)
$(call stamp,tbm_top)/1_floorplan.hash: $(SLICE_LEF)

floorplan-top: $(BUILD)/tbm_top/2_pdn.odb
.PHONY: floorplan-top
$(eval $(call stage_rule,tbm_top,3_scan_swap,flow/scan_swap.tcl,$(BUILD)/tbm_top/2_pdn.odb,$(TOP_SDC)))
$(eval $(call stage_rule,tbm_top,4_global_place,flow/global_place.tcl,$(BUILD)/tbm_top/3_scan_swap.odb,$(TOP_SDC)))
$(eval $(call stage_rule,tbm_top,5_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/tbm_top/4_global_place.odb,$(TOP_SDC)))
$(eval $(call stage_rule,tbm_top,6_detail_place,flow/detail_place.tcl,$(BUILD)/tbm_top/5_scan_stitch.odb,$(TOP_SDC)))
$(eval $(call report_rules,tbm_top))

place-top: $(BUILD)/tbm_top/6_detail_place.odb
report-top: $(BUILD)/tbm_top/reports/place_summary.rpt $(BUILD)/tbm_top/6_detail_place.png
.PHONY: place-top report-top

check-floorplan-top: $(BUILD)/tbm_top/6_detail_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/tbm_top/6_detail_place.def --level top \
	  --settings flow/tbm_top.tcl $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --slice-lef $(SLICE_LEF)
.PHONY: check-floorplan-top

# top after placement: the slices enter as their timing views at SS and FF
FF_LIBS := $(call vt_libs,FF)
SLICE_LIB_SS ?= $(SLICE_VIEWS)/tbm_slice_ss.lib
SLICE_LIB_FF ?= $(SLICE_VIEWS)/tbm_slice_ff.lib
SLICE_GDS ?= $(SLICE_VIEWS)/tbm_slice.gds
SLICE_VIEW_NETLIST ?= $(SLICE_VIEWS)/tbm_slice.v
SLICE_VIEW_SPEF ?= $(SLICE_VIEWS)/tbm_slice.spef
TOP_CORNER_ENV = FLOW_SDC=constraints/tbm_top_flow.sdc FLOW_LIBS="$(SS_LIBS) $(MACRO_LIBS) $(SLICE_LIB_SS)" \
  FLOW_LIBS_FF="$(FF_LIBS) $(MACRO_LIBS) $(SLICE_LIB_FF)" FLOW_TOOL_SETTINGS=$(PNR_TOP_SETTINGS) \
  FLOW_EXTRACT_CMD="$(STA_CMD)"
TOP_FLOW_SDC := constraints/tbm_top_flow.sdc constraints/tbm_top.sdc flow/extract.tcl

# top_stage_rule stage, script, previous database
define top_stage_rule
$(eval $(call stage_hash,tbm_top,$(1),flow/common.tcl flow/corners.tcl flow/tbm_top.tcl $(2) $(3) $(TOP_FLOW_SDC) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(PNR_TOP_SETTINGS),$(SS_LIBS) $(FF_LIBS)))
$(call stamp,tbm_top)/$(1).hash: $(SLICE_LIB_SS) $(SLICE_LIB_FF)
$(BUILD)/tbm_top/$(1).odb: $(3) $(call stamp,tbm_top)/$(1).hash | $(SLICE_LIB_SS) $(SLICE_LIB_FF)
	@echo "flow: tbm_top $(1)"
	@$(call flow_env,tbm_top) $(TOP_CORNER_ENV) $(PNR_CMD) $(2) > $(BUILD)/tbm_top/$(1).log 2>&1 || { tail -40 $(BUILD)/tbm_top/$(1).log; exit 1; }
endef
$(eval $(call top_stage_rule,7_cts,flow/cts_top.tcl,$(BUILD)/tbm_top/6_detail_place.odb))

cts-top: $(BUILD)/tbm_top/7_cts.odb
.PHONY: cts-top
$(eval $(call top_stage_rule,8_global_route,flow/global_route_top.tcl,$(BUILD)/tbm_top/7_cts.odb))

global-route-top: $(BUILD)/tbm_top/8_global_route.odb
.PHONY: global-route-top
$(eval $(call top_stage_rule,9_detail_route,flow/detail_route_top.tcl,$(BUILD)/tbm_top/8_global_route.odb))

detail-route-top: $(BUILD)/tbm_top/9_detail_route.odb
.PHONY: detail-route-top
$(eval $(call top_stage_rule,10_eco,flow/eco_top.tcl,$(BUILD)/tbm_top/9_detail_route.odb))

# hand-off views: database, DEF, netlist and SPEF of the routed top
$(eval $(call stage_hash,tbm_top,final,flow/common.tcl flow/corners.tcl flow/tbm_top.tcl flow/final_top.tcl $(TOP_FLOW_SDC) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(PNR_TOP_SETTINGS),$(SS_LIBS) $(FF_LIBS)))
TOP_FINAL := $(BUILD)/tbm_top/final
$(call stamp,tbm_top)/final.hash: $(SLICE_LIB_SS) $(SLICE_LIB_FF)
$(TOP_FINAL)/tbm_top.def: $(BUILD)/tbm_top/10_eco.odb $(call stamp,tbm_top)/final.hash
	@echo "flow: tbm_top final"
	@$(call flow_env,tbm_top) $(TOP_CORNER_ENV) $(PNR_CMD) flow/final_top.tcl > $(BUILD)/tbm_top/final.log 2>&1 || { tail -40 $(BUILD)/tbm_top/final.log; exit 1; }
	@cat $(BUILD)/tbm_top/reports/final_summary.rpt

route-top: $(TOP_FINAL)/tbm_top.def
.PHONY: route-top

# flat timing over both levels: each level's final netlist and SPEF, every slice copy
# under its own instance, at SS and FF in both modes
FLAT_OUT ?= $(BUILD)/tbm_top/flat_timing
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
FLAT_SKEW_LIMIT ?= 120
flat_env = FLAT_TOP=tbm_top FLAT_OUT=$(FLAT_OUT) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_LIBS="$(if $(filter ss,$(2)),$(SS_LIBS) $(call slvt_libs,SS),$(FF_LIBS) $(call slvt_libs,FF)) $(MACRO_LIBS)" \
  FLAT_NETLISTS="$(SLICE_VIEW_NETLIST) $(TOP_FINAL)/tbm_top.v" FLAT_TOP_SPEF=$(TOP_FINAL)/tbm_top.spef \
  FLAT_SLICE_SPEF=$(SLICE_VIEW_SPEF) FLAT_SLICE_CELL=tbm_slice FLAT_SLICE_COUNT=8 \
  FLAT_SDC=constraints/tbm_top_$(1).sdc

# the slice's netlist comes with its DEF
$(FLAT_OUT)/%.summary: $(TOP_FINAL)/tbm_top.def $(SLICE_VIEWS)/tbm_slice.def $(SLICE_VIEW_SPEF) scripts/flat_timing.tcl $(TOP_SDC) \
  constraints/tbm_top_shift.sdc
	@mkdir -p $(FLAT_OUT)
	@echo "flat timing: $*"
	@$(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) $(FLAT_CMD) scripts/flat_timing.tcl \
	  > $(FLAT_OUT)/$*.log 2>&1 || { rm -f $@; tail -20 $(FLAT_OUT)/$*.log; exit 1; }

# both checks always run, and either one fails the target
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(run).summary)
	@status=0; \
	python3 scripts/flat_timing.py $(FLAT_OUT) --runs $(FLAT_RUNS) | tee $(FLAT_OUT)/flat_timing.rpt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 scripts/clock_skew.py $(FLAT_OUT) --runs $(FLAT_RUNS) --limit $(FLAT_SKEW_LIMIT) | tee $(FLAT_OUT)/clock_skew.rpt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status
.PHONY: flat-timing

GDS_CMD ?= klayout -zz

# top GDS: the cells' layouts and every slice copy as an instance of the slice's own cell
TOP_CELL_GDS := $(foreach vt,$(subst VT,,$(VT_LIST)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call step_hash,tbm_top,gds,flow/gds_top.py,$(TOP_CELL_GDS),$(TOP_FINAL)/tbm_top.gds))
$(TOP_FINAL)/tbm_top.gds: $(TOP_FINAL)/tbm_top.def $(SLICE_GDS) $(call stamp,tbm_top)/gds.hash
	@echo "flow: tbm_top gds"
	@$(GDS_CMD) -r flow/gds_top.py -rd def=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(tbm_top_EXTRA_LEFS)" -rd cells="$(TOP_CELL_GDS) $(SLICE_GDS)" \
	  -rd allow_empty='fake.*' > $(BUILD)/tbm_top/gds.log 2>&1 || { tail -20 $(BUILD)/tbm_top/gds.log; rm -f $@; exit 1; }

$(TOP_FINAL)/tbm_top.png: $(TOP_FINAL)/tbm_top.def flow/image.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(tbm_top_EXTRA_LEFS)" \
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	$(VIEW_CMD) flow/image.tcl > $(BUILD)/tbm_top/image_final.log 2>&1 || { tail -20 $(BUILD)/tbm_top/image_final.log; exit 1; }

final-top: $(TOP_FINAL)/tbm_top.def $(TOP_FINAL)/tbm_top.gds $(TOP_FINAL)/tbm_top.png
.PHONY: final-top

# pictures for the documents: cells and memories as outlines, without wiring or supply straps,
# the top with every slice copy drawn from the slice's DEF
PICTURE_CMD ?= klayout -zz
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(tbm_slice_EXTRA_LEFS) $(MACRO_LEFS)
KEEPOUT_HALO := $(shell sed -n 's/^set keepout_halo //p' flow/tbm_top.tcl)
picture_cmd = $(PICTURE_CMD) -r flow/picture.py -rd design=$(1) -rd slice_def=$(SLICE_FINAL)/tbm_slice.def \
  -rd lef_files="$(PICTURE_LEFS) $(2)" -rd out=$(3) -rd image_width=$(4) -rd halo=$(KEEPOUT_HALO) \
  > $(3).log 2>&1 || { grep -v '^Warning' $(3).log | tail -20; rm -f $(3); exit 1; }

$(SLICE_FINAL)/tbm_slice_cells.png: $(SLICE_FINAL)/tbm_slice.def flow/picture.py
	@$(call picture_cmd,$<,,$@,900)
$(TOP_FINAL)/tbm_top_cells.png: $(TOP_FINAL)/tbm_top.def $(SLICE_FINAL)/tbm_slice.def flow/picture.py
	@$(call picture_cmd,$<,$(SLICE_LEF),$@,600)

# the committed copies; the top's is the README's picture
pictures: $(SLICE_FINAL)/tbm_slice_cells.png $(TOP_FINAL)/tbm_top_cells.png
	cp $(SLICE_FINAL)/tbm_slice_cells.png runs/tbm_slice/tbm_slice.png
	cp $(TOP_FINAL)/tbm_top_cells.png runs/tbm_top/tbm_top.png
.PHONY: pictures
