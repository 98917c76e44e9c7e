# Four-state reset check of each level's netlist. Started from X with the
# kit's cell models, no control output may be unknown once the reset has acted.

BUILD ?= build
ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif
ifeq ($(origin TOP_FINAL_SUFFIX),undefined)
include flow/top_final.mk
endif

FOURSTATE ?= $(BUILD)/fourstate
FOURSTATE_SLICE_NETLIST ?= $(BUILD)/slice/final.v
FOURSTATE_TOP_NETLIST ?= $(TOP_FINAL)/final.v
FOURSTATE_SEED ?= 1
FOURSTATE_THREADS ?= 3
FOURSTATE_SECONDS ?= 900

# Cell models
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are copies under the other names.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := $(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v) $(KIT_CELLS)/empty.v
$(FOURSTATE)/cells_%.v: $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELL_FILES) > $@
FOURSTATE_CELLS := $(KIT_CELL_FILES) $(FOURSTATE)/cells_L.v $(FOURSTATE)/cells_SL.v

# File lists
FOURSTATE_SLICE_FILES = $(FOURSTATE_CELLS) tb/models/rpk_fault_pkg.sv tb/models/fakeregfile_128x64.sv
FOURSTATE_TOP_FILES = $(FOURSTATE_SLICE_FILES) tb/models/fakeram_256x128.sv
fourstate_list = printf '%s\n' $(1) > $(2)

# The testbench prints FOURSTATE PASS, and an unknown output is an error
# with a nonzero exit.
fourstate_run = timeout $(FOURSTATE_SECONDS) $(SIM) -f $(1) --top tb --seed $(FOURSTATE_SEED) $(SIM_NETLIST) \
  $(call SIM_THREADS,$(FOURSTATE_THREADS)) > $(2) 2>&1

FOURSTATE_TOP := $(FOURSTATE)/top$(TOP_FINAL_SUFFIX).f
FOURSTATE_TOP_LOG := $(FOURSTATE)/top$(TOP_FINAL_SUFFIX).log
.PHONY: fourstate-slice fourstate-top fourstate-bad
fourstate-slice: $(FOURSTATE)/cells_L.v $(FOURSTATE)/cells_SL.v
	$(call fourstate_list,$(FOURSTATE_SLICE_FILES) $(FOURSTATE_SLICE_NETLIST) scripts/fourstate/slice_tb.sv,$(FOURSTATE)/slice.f)
	@$(call fourstate_run,$(FOURSTATE)/slice.f,$(FOURSTATE)/slice.log) && grep -qx "FOURSTATE PASS" $(FOURSTATE)/slice.log || \
	  { grep -E "FOURSTATE|rror" $(FOURSTATE)/slice.log | head -30; echo "fourstate-slice failed, see $(FOURSTATE)/slice.log"; exit 1; }
	@grep "FOURSTATE rpk_slice" $(FOURSTATE)/slice.log

fourstate-top: $(FOURSTATE)/cells_L.v $(FOURSTATE)/cells_SL.v
	$(call fourstate_list,$(FOURSTATE_TOP_FILES) $(FOURSTATE_SLICE_NETLIST) $(FOURSTATE_TOP_NETLIST) scripts/fourstate/top_tb.sv,$(FOURSTATE_TOP))
	@$(call fourstate_run,$(FOURSTATE_TOP),$(FOURSTATE_TOP_LOG)) && grep -qx "FOURSTATE PASS" $(FOURSTATE_TOP_LOG) || \
	  { grep -E "FOURSTATE|rror" $(FOURSTATE_TOP_LOG) | head -30; echo "fourstate-top failed, see $(FOURSTATE_TOP_LOG)"; exit 1; }
	@grep "FOURSTATE rpk_top" $(FOURSTATE_TOP_LOG)

# The bad case is the slice netlist with the driver of in_ready cut and the
# port tied to X. The check must fail on exactly that output.
FOURSTATE_BAD := tests/cases/fourstate_bad
fourstate-bad: $(FOURSTATE)/cells_L.v $(FOURSTATE)/cells_SL.v
	python3 $(FOURSTATE_BAD)/cut_driver.py $(FOURSTATE_SLICE_NETLIST) in_ready $(FOURSTATE)/bad_slice.v
	$(call fourstate_list,$(FOURSTATE_SLICE_FILES) $(FOURSTATE)/bad_slice.v scripts/fourstate/slice_tb.sv,$(FOURSTATE)/bad.f)
	@if $(call fourstate_run,$(FOURSTATE)/bad.f,$(FOURSTATE)/bad.log); then \
	  echo "fourstate check passed a netlist with in_ready unknown"; exit 1; \
	fi
	@grep -q "FOURSTATE FAIL: control outputs unknown after reset, first in_ready$$" $(FOURSTATE)/bad.log && \
	  ! grep "FOURSTATE unknown" $(FOURSTATE)/bad.log | grep -v " in_ready " || \
	  { echo "fourstate check failed the bad case otherwise than expected"; grep FOURSTATE $(FOURSTATE)/bad.log | head -20; exit 1; }
	@grep -E "FOURSTATE (unknown|rpk_slice)" $(FOURSTATE)/bad.log | head -3
	@echo "fourstate check fails the bad case as expected"
