# unit tests of the slice units around the engines; each bench exits nonzero on a failure
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/slice_units
RTL   := $(ROOT)/rtl
HERE  := $(abspath .)

VERILATOR ?= verilator
SIM_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

SLICE_RTL  := $(wildcard $(RTL)/slice/*.sv)
COMMON_RTL := $(wildcard $(RTL)/common/*.sv)
MODELS     := $(wildcard $(ROOT)/models/*.sv)

BENCHES := tb_write_tracker tb_steer_records tb_ring_bridge tb_ring_node

tb_write_tracker_SOURCES := $(RTL)/slice/tbm_write_tracker.sv
tb_steer_records_SOURCES := $(RTL)/slice/tbm_steer.sv $(RTL)/slice/tbm_record_builder.sv \
                            $(RTL)/common/tbm_ram_128x64.sv $(RTL)/common/tbm_clock_gate.sv \
                            $(ROOT)/models/fakeregfile_128x64.sv $(HERE)/ICGx1_ASAP7_75t_R.sv
tb_ring_bridge_SOURCES   := $(RTL)/slice/tbm_ring_bridge.sv $(RTL)/common/tbm_sync.sv \
                            $(RTL)/common/tbm_reset_sync.sv
tb_ring_node_SOURCES     := $(RTL)/slice/tbm_ring_node.sv $(tb_ring_bridge_SOURCES)

.PHONY: all lint $(BENCHES)

all: $(BENCHES) lint

lint:
	@for n in 2 3 4 5 6; do \
	  echo "lint tbm_slice N_ENGINES=$$n"; \
	  $(VERILATOR) --lint-only -Wall --top-module tbm_slice -GN_ENGINES=$$n $(HERE)/waivers.vlt \
	    $(COMMON_RTL) $(MODELS) $(HERE)/ICGx1_ASAP7_75t_R.sv $(SLICE_RTL) || exit 1; \
	done

$(BENCHES):
	@mkdir -p $(BUILD)/$@
	$(VERILATOR) $(SIM_FLAGS) --top-module $@ -Mdir $(BUILD)/$@ $(HERE)/$@.sv $($@_SOURCES) > $(BUILD)/$@/build.log
	timeout 300 $(BUILD)/$@/V$@
