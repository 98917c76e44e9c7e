# MBIST of the whole routed netlist: the top with four copies of the slice

BUILD ?= build
ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif

MBIST := $(BUILD)/mbist
MBIST_THREADS ?= 3
MBIST_SLICE_NETLIST ?= $(BUILD)/slice/final.v
MBIST_TOP_NETLIST ?= $(BUILD)/top/final.v
MBIST_MODELS := tb/models/rpk_fault_pkg.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv
MBIST_CHECK = python3 scripts/mbist/mbist_check.py \
  --sim "$(SIM) $(SIM_NETLIST) $(call SIM_THREADS,$(MBIST_THREADS)) --top mbist_tb" \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models $(MBIST_MODELS)

# The netlists are not prerequisites, so that a check never starts a layout
# run. A missing netlist fails the check.
.PHONY: mbist-routed mbist-routed-bad
mbist-routed:
	$(MBIST_CHECK) --slice-netlist $(MBIST_SLICE_NETLIST) --top-netlist $(MBIST_TOP_NETLIST) --out $(MBIST)/routed

# The bad case ties the fail bit of bank 5 at u_slice2 to 0 in a copy of the
# top netlist. The run with a fault in each slice must then fail on that bank
# alone, where the planted fault goes unreported.
mbist-routed-bad:
	python3 scripts/mbist/tie_fail_bit.py --netlist $(MBIST_TOP_NETLIST) --slice 2 --bank 5 --out $(MBIST)/bad/top.v
	@if $(MBIST_CHECK) --slice-netlist $(MBIST_SLICE_NETLIST) --top-netlist $(MBIST)/bad/top.v \
	    --stop-after slices --out $(MBIST)/bad > $(MBIST)/bad/check.txt 2>&1; then \
	  echo "MBIST check passed a netlist with a tied fail bit"; exit 1; \
	fi
	@grep -qx "slices slice2.bank5: reads pass, expected FAIL" $(MBIST)/bad/check.txt && \
	  test "$$(grep -c ': reads ' $(MBIST)/bad/check.txt)" = 1 && \
	  test "$$(grep -c '^MBIST ERROR' $(MBIST)/bad/check.txt)" = 1 && \
	  test "$$(grep -c 'FAIL / FAIL' $(MBIST)/bad/check.txt)" = 3 || \
	  { echo "MBIST check failed the bad case otherwise than expected"; cat $(MBIST)/bad/check.txt; exit 1; }
	@grep "slices slice2.bank5" $(MBIST)/bad/check.txt
	@echo "MBIST check fails the bad case as expected"
