# routed cells of each level by class, from the final DEF against the synthesized netlist
CELL_CLASS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(tbm_slice_EXTRA_LEFS) $(MACRO_LEFS)
cell_classes = python3 scripts/cell_classes.py $(1) $(foreach lef,$(CELL_CLASS_LEFS) $(2),--lef $(lef)) --synth $(3)

.PHONY: cell-classes cell-classes-test

cell-classes: $(BUILD)/tbm_slice/final/tbm_slice.def $(BUILD)/tbm_top/final/tbm_top.def
	@$(call cell_classes,$(BUILD)/tbm_slice/final/tbm_slice.def,,$(BUILD)/tbm_slice/synth/tbm_slice.v) \
	  --netlist $(BUILD)/tbm_slice/final/tbm_slice.v > $(BUILD)/tbm_slice/reports/cell_classes.rpt
	@$(call cell_classes,$(BUILD)/tbm_top/final/tbm_top.def,$(BUILD)/tbm_slice/final/tbm_slice.lef,$(BUILD)/tbm_top/synth/tbm_top.v) \
	  --netlist $(BUILD)/tbm_top/final/tbm_top.v > $(BUILD)/tbm_top/reports/cell_classes.rpt
	@head -14 $(BUILD)/tbm_slice/reports/cell_classes.rpt
	@head -14 $(BUILD)/tbm_top/reports/cell_classes.rpt

# a cell that no rule names must stop the count
CELL_CASE := tests/cases/cells
cell-classes-test:
	@mkdir -p $(BUILD)
	@! $(call cell_classes,$(CELL_CASE)/unknown_prefix.def,,$(CELL_CASE)/synth.v) > $(BUILD)/cell_classes_case.log 2>&1
	@grep -q 'no class for spare7' $(BUILD)/cell_classes_case.log || { cat $(BUILD)/cell_classes_case.log; exit 1; }
	@echo "the cell count refuses $(CELL_CASE)/unknown_prefix.def: $$(cat $(BUILD)/cell_classes_case.log)"
