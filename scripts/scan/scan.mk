# Scan shift simulation through every chain of the routed netlists

BUILD ?= build
ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif
ifeq ($(origin TOP_FINAL_SUFFIX),undefined)
include flow/top_final.mk
endif

SCAN := $(BUILD)/scan
SCAN_THREADS ?= 2
SCAN_SLICE_NETLIST ?= $(BUILD)/slice/final.v
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_FINAL)/final.v) $(BUILD)/top/placed.v)
SCAN_TOP_REPORT ?= $(if $(wildcard $(TOP_FINAL)/final.v),$(TOP_FINAL),$(BUILD)/top)/reports/scan_chains.txt
SCAN_MODELS := tb/models/rpk_fault_pkg.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv
SCAN_CHECK = python3 scripts/scan/scan_check.py \
  --sim "$(SIM) $(SIM_NETLIST) $(call SIM_THREADS,$(SCAN_THREADS)) --top scan_tb" \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models $(SCAN_MODELS) \
  --slice-report $(BUILD)/slice/reports/scan_chains.txt

# The netlists are not prerequisites, so that a check never starts a layout
# run. A missing netlist or report fails the check.
.PHONY: scan-slice scan-top scan-bad
scan-slice:
	$(SCAN_CHECK) --level slice --slice-netlist $(SCAN_SLICE_NETLIST) --out $(SCAN)/slice

scan-top:
	$(SCAN_CHECK) --level top --slice-netlist $(SCAN_SLICE_NETLIST) \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-report $(SCAN_TOP_REPORT) --out $(SCAN)/top$(TOP_FINAL_SUFFIX)

# Each bad case must fail on its broken chain and pass the other seven. The
# cut chain finds no match, and the swapped one fails on its length.
SCAN_BAD := tests/cases/scan_bad
scan-bad:
	python3 $(SCAN_BAD)/make_bad.py --mode cut --netlist $(SCAN_SLICE_NETLIST) --out $(SCAN)/bad_cut/final.v
	python3 $(SCAN_BAD)/make_bad.py --mode swap --netlist $(SCAN_SLICE_NETLIST) --out $(SCAN)/bad_swap/final.v
	@for case in cut swap; do \
	  if $(SCAN_CHECK) --level slice --slice-netlist $(SCAN)/bad_$$case/final.v --out $(SCAN)/bad_$$case \
	      > $(SCAN)/bad_$$case/check.txt 2>&1; then \
	    echo "scan check passed the $$case case"; exit 1; \
	  fi; \
	done
	@grep -q "^scan chain 3: no match" $(SCAN)/bad_cut/check.txt && \
	  test "$$(grep -c '| pass' $(SCAN)/bad_cut/check.txt)" = 7 || \
	  { echo "scan check failed the cut case otherwise than expected"; cat $(SCAN)/bad_cut/check.txt; exit 1; }
	@grep -q "^scan chain 5: measured [0-9]*, stitch report" $(SCAN)/bad_swap/check.txt && \
	  test "$$(grep -c '| pass' $(SCAN)/bad_swap/check.txt)" = 7 || \
	  { echo "scan check failed the swap case otherwise than expected"; cat $(SCAN)/bad_swap/check.txt; exit 1; }
	@grep -h "^scan chain [35]:" $(SCAN)/bad_cut/check.txt $(SCAN)/bad_swap/check.txt
	@echo "scan check fails both bad cases as expected"
