include tools/sim.mk tools/eqcheck/eqcheck.mk

CHECKS := $(BUILD)/checks
CHECK_CASES := tests/cases/checks
CHECK_THREADS ?= 3
EQUIV_WALL ?= 900
PLACED_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
# cells of every threshold that layout may use, at SS
CHECK_LIBS = $(SS_LIBS) $(tbm_slice_EXTRA_LIBS) $(tbm_top_EXTRA_LIBS)
CHECK_LEFS = $(PLACED_LEFS) $(tbm_slice_EXTRA_LEFS)
MACRO_MODELS := $(sort $(wildcard models/*.sv))

# the synchronizer flip-flops have no scan twin and stay off the chains
SYNCHRONIZER_FLOPS := (^|[./])stage[12](\[[0-9]+\])?(\$$.*)?$$

.PHONY: eqcheck-slice eqcheck-top scan-slice scan-top fourstate-slice fourstate-top
.PHONY: eqcheck-slice-case scan-slice-case fourstate-case checks-cases

# netlist of a placed stage, written from its DEF
$(CHECKS)/%.v: $(BUILD)/%.def
	@mkdir -p $(dir $@)
	@{ for lef in $(PLACED_LEFS) $($(firstword $(subst /, ,$*))_EXTRA_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $<"; \
	  echo "write_verilog $@"; } > $(basename $@)_write.tcl
	@$(VIEW_CMD) $(basename $@)_write.tcl > $(basename $@)_write.log 2>&1 \
	  || { tail -20 $(basename $@)_write.log; rm -f $@; exit 1; }

# The RTL is proved equal to the detailed placement, stitched and repaired (the synthesized
# netlist before placement), and that to the final layout's netlist register by register: the
# tree's copies of clock gates at the top left one proof from RTL to the final netlist undecided
# after thirteen minutes, where the two steps take under two. The checks never run the flow.
first_netlist = $(if $(wildcard $(BUILD)/$(1)/6_detail_place.def),$(CHECKS)/$(1)/6_detail_place.v,$(BUILD)/$(1)/synth/$(1).v)
final_netlist = $(wildcard $(BUILD)/$(1)/final/$(1).v)
# The scan shift runs on the final netlist of each level, as delivered, because the clock tree,
# hold repair and ECO change the chains' cells after placement. SCAN_STAGE=6_detail_place takes
# the detailed placement, stitched and repaired, which runs many times faster.
SCAN_STAGE ?= final
scan_netlist = $(if $(filter final,$(SCAN_STAGE)),$(BUILD)/$(1)/final/$(1).v,$(CHECKS)/$(1)/$(SCAN_STAGE).v)
SLICE_PLACED := $(call scan_netlist,tbm_slice)
TOP_PLACED := $(call scan_netlist,tbm_top)
own_files = $(filter $(CHECKS)/%,$(1))
exists = @for file in $(1); do test -f $$file || { echo "$$file is missing: run the flow first"; exit 1; }; done

# Synthesis runs again by the flow's own rule in a folder of its own and keeps its inner
# stages, which guide the proof; the same inputs give the flow's netlist byte for byte.
synth_stages = SYNTH_STAGES=$(CHECKS)/synth/$(1)/synth/stages $(MAKE) --no-print-directory \
  BUILD=$(CHECKS)/synth FLOW_THREADS=$(CHECK_THREADS) $(CHECKS)/synth/$(1)/synth/$(1).v && \
  { cmp -s $(CHECKS)/synth/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/$(1).v \
    || echo "note: the flow's netlist of $(1) is not that of the current RTL and scripts"; }

# equivalence: scan held off and its outputs taken off both sides, macros compared at their pins
equiv_options = --clock clk --clock ring_clk --hold scan_en=0 --remove-port scan_out \
  --threads $(CHECK_THREADS) --wall $(EQUIV_WALL)

# the final netlist against the first, with the black boxes of the first proof
equiv_final = $(if $(call final_netlist,$(1)),$(EQUIV_CMD) --top $(1) --work $(CHECKS)/$(1)/equiv_final \
  --netlist $(call final_netlist,$(1)) --golden $(call first_netlist,$(1)) \
  --boxes $(CHECKS)/$(1)/equiv/inputs/reference.v.boxes --lib $(2) $(equiv_options),echo "no final layout of $(1)")

SLICE_EQUIV_LIBS = $(CHECK_LIBS) $(MACRO_LIBS)

eqcheck-slice: $(call own_files,$(call first_netlist,tbm_slice))
	$(call exists,$(call first_netlist,tbm_slice))
	@$(call synth_stages,tbm_slice)
	@$(EQUIV_CMD) --top tbm_slice --work $(CHECKS)/tbm_slice/equiv --netlist $(call first_netlist,tbm_slice) \
	  --rtl $(SLICE_RTL) $(foreach param,$(SLICE_PARAMS),--parameter $(param)) --lib $(SLICE_EQUIV_LIBS) \
	  --stages $(CHECKS)/synth/tbm_slice/synth/stages $(equiv_options)
	@$(call equiv_final,tbm_slice,$(SLICE_EQUIV_LIBS))

# the top's own logic, with every slice a black box on both sides
eqcheck-top: $(call own_files,$(call first_netlist,tbm_top))
	$(call exists,$(call first_netlist,tbm_top))
	@$(call synth_stages,tbm_top)
	@$(EQUIV_CMD) --top tbm_top --work $(CHECKS)/tbm_top/equiv --netlist $(call first_netlist,tbm_top) \
	  --rtl $(TOP_SYNTH_RTL) --blackbox tbm_slice --lib $(CHECK_LIBS) \
	  --stages $(CHECKS)/synth/tbm_top/synth/stages $(equiv_options)
	@$(call equiv_final,tbm_top,$(CHECK_LIBS))

# Scan shift at 100 MHz through every chain of the placed netlist. The cells are modelled
# from their Liberty functions, which simulate some forty times faster than the kit's models.
scan_options = $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --liberty $(CHECK_LIBS) --macro-models $(MACRO_MODELS) \
  --scan-in scan_in --scan-out scan_out --scan-enable scan_en --hold rst_n=1 --hold ring_rst_n=1 \
  --unscanned '$(SYNCHRONIZER_FLOPS)' --period 10 \
  --simulator '$(SIM_GATES) $(SIM_THREADS_OPTION) $(CHECK_THREADS) $(SIM_TOP_OPTION) {top} {files}'

scan-slice: $(call own_files,$(SLICE_PLACED))
	$(call exists,$(SLICE_PLACED))
	@python3 scripts/scan_shift.py $(SLICE_PLACED) --top tbm_slice --work $(CHECKS)/tbm_slice/scan $(scan_options)

# chains 0 to 31 pass through the slices, so the slice's netlist joins the top's
scan-top: $(call own_files,$(TOP_PLACED) $(SLICE_PLACED))
	$(call exists,$(TOP_PLACED) $(SLICE_PLACED))
	@python3 scripts/scan_shift.py $(TOP_PLACED) $(SLICE_PLACED) --top tbm_top --work $(CHECKS)/tbm_top/scan $(scan_options)

# four-state RTL simulation from an unknown state; a run passes on exit 0 and FOURSTATE PASS
FOURSTATE_MODELS := $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv tb/common/tbm_tb_pkg.sv

define fourstate_run
	@mkdir -p $(dir $(3))
	@$(SIM_FOURSTATE) $(SIM_THREADS_OPTION) $(CHECK_THREADS) $(SIM_SEED_OPTION) 1 $(SIM_TOP_OPTION) $(1) \
	  $(FOURSTATE_MODELS) $(2) tb/fourstate/$(1).sv > $(3) 2>&1; code=$$?; \
	  grep -E '^(ERROR|both|checked|ring_rst_n|rst_n|FOURSTATE)' $(3) | head -30; \
	  test $$code -eq 0 && grep -qx 'FOURSTATE PASS' $(3)
endef

fourstate-slice:
	$(call fourstate_run,tbm_slice_fourstate_tb,$(SLICE_RTL),$(CHECKS)/fourstate/tbm_slice.log)

fourstate-top:
	$(call fourstate_run,tbm_top_fourstate_tb,$(TOP_TB_RTL),$(CHECKS)/fourstate/tbm_top.log)

# each check must refuse its bad input
eqcheck-slice-case: $(call own_files,$(call first_netlist,tbm_slice))
	$(call exists,$(call first_netlist,tbm_slice) $(call final_netlist,tbm_slice))
	@$(call synth_stages,tbm_slice)
	@mkdir -p $(CHECKS)/cases
	@sed -f $(CHECK_CASES)/equiv_one_gate.sed $(call first_netlist,tbm_slice) > $(CHECKS)/cases/one_gate.v
	@sed -f $(CHECK_CASES)/equiv_one_gate.sed $(call final_netlist,tbm_slice) > $(CHECKS)/cases/one_gate_final.v
	@for pair in "$(call first_netlist,tbm_slice) one_gate" "$(call final_netlist,tbm_slice) one_gate_final"; do \
	  set -- $$pair; \
	  test $$(diff $$1 $(CHECKS)/cases/$$2.v | grep -c '^>') -eq 1 || { echo "$$2 changed no gate"; exit 1; }; \
	done
	@! $(EQUIV_CMD) --top tbm_slice --work $(CHECKS)/cases/equiv --netlist $(CHECKS)/cases/one_gate.v \
	  --rtl $(SLICE_RTL) $(foreach param,$(SLICE_PARAMS),--parameter $(param)) --lib $(SLICE_EQUIV_LIBS) \
	  --stages $(CHECKS)/synth/tbm_slice/synth/stages $(equiv_options) > $(CHECKS)/cases/equiv.log
	@! $(EQUIV_CMD) --top tbm_slice --work $(CHECKS)/cases/equiv_final --netlist $(CHECKS)/cases/one_gate_final.v \
	  --golden $(call first_netlist,tbm_slice) --boxes $(CHECKS)/cases/equiv/inputs/reference.v.boxes \
	  --lib $(SLICE_EQUIV_LIBS) $(equiv_options) > $(CHECKS)/cases/equiv_final.log
	@cat $(CHECKS)/cases/equiv.log $(CHECKS)/cases/equiv_final.log
	@grep -q 'EQUIVALENCE FAIL (exit 1)' $(CHECKS)/cases/equiv.log
	@grep -q 'EQUIVALENCE FAIL (exit 1)' $(CHECKS)/cases/equiv_final.log
	@echo "equivalence refuses both netlists with one gate changed"

scan-slice-case: $(call own_files,$(SLICE_PLACED))
	$(call exists,$(SLICE_PLACED))
	@mkdir -p $(CHECKS)/cases
	@for case in scan_open_input scan_gate_held; do \
	  sed -f $(CHECK_CASES)/$$case.sed $(SLICE_PLACED) > $(CHECKS)/cases/$$case.v; \
	  test $$(diff $(SLICE_PLACED) $(CHECKS)/cases/$$case.v | grep -c '^>') -eq 1 || { echo "$$case changed nothing"; exit 1; }; \
	  ! python3 scripts/scan_shift.py $(CHECKS)/cases/$$case.v --top tbm_slice --work $(CHECKS)/cases/$$case \
	    $(scan_options) > $(CHECKS)/cases/$$case.log || { echo "$$case passed"; exit 1; }; \
	  grep '^FAIL' $(CHECKS)/cases/$$case.log; \
	done
	@grep -q 'scan path from scan_in.* stops at' $(CHECKS)/cases/scan_open_input.log
	@grep -q 'clock gates do not take scan_en' $(CHECKS)/cases/scan_gate_held.log
	@grep -q 'bits wrong' $(CHECKS)/cases/scan_gate_held.log
	@echo "scan shift refuses the open scan input and the clock gate held in shift"

fourstate-case:
	@rm -rf $(CHECKS)/cases/rtl && mkdir -p $(CHECKS)/cases && cp -r rtl $(CHECKS)/cases/rtl
	@patch -s -p1 -d $(CHECKS)/cases < $(CHECK_CASES)/frame_credit_unreset.patch
	@! $(MAKE) --no-print-directory fourstate-slice CHECKS=$(CHECKS)/cases \
	  SLICE_RTL="$(patsubst rtl/%,$(CHECKS)/cases/rtl/%,$(SLICE_RTL))" || { echo "the four-state run passed"; exit 1; }
	@grep -q '^ERROR .*frame_credit is x' $(CHECKS)/cases/fourstate/tbm_slice.log
	@echo "the four-state run refuses frame_credit unknown after reset"

checks-cases: eqcheck-slice-case scan-slice-case fourstate-case
