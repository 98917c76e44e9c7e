# MBIST of the whole routed netlist: the top with four copies of the slice

BUILD ?= build
ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif
ifeq ($(origin TOP_FINAL_SUFFIX),undefined)
include flow/top_final.mk
endif

MBIST := $(BUILD)/mbist$(TOP_FINAL_SUFFIX)
MBIST_THREADS ?= 3
MBIST_SLICE_NETLIST ?= $(BUILD)/slice/final.v
MBIST_TOP_NETLIST ?= $(TOP_FINAL)/final.v
# ID reads the layout revision of the top under test.
MBIST_REVISION := +layout_revision=$(subst 8'h,,$(TOP_FINAL_REVISION))
MBIST_MODELS := tb/models/rpk_fault_pkg.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv
MBIST_CHECK = python3 scripts/mbist/mbist_check.py \
  --sim "$(SIM) $(SIM_NETLIST) $(call SIM_THREADS,$(MBIST_THREADS)) --top mbist_tb" \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models $(MBIST_MODELS) --plusargs $(MBIST_REVISION)

# The netlists are not prerequisites, so that a check never starts a layout
# run. A missing netlist fails the check.
.PHONY: mbist-routed mbist-routed-bad
mbist-routed:
	$(MBIST_CHECK) --slice-netlist $(MBIST_SLICE_NETLIST) --top-netlist $(MBIST_TOP_NETLIST) --out $(MBIST)/routed

# Two bad cases, each in a copy of the top netlist. One ties the fail bit of
# bank 5 at u_slice2 to 0, so that the run with a fault in each slice must fail
# on that bank alone, where the planted fault goes unreported. The other ties
# bit 40 of pb0_out_data, in the header of position 0's record, so that the
# first error must be such a record failing its hash.
mbist-routed-bad:
	python3 scripts/mbist/tie_net.py --netlist $(MBIST_TOP_NETLIST) --fail-bit 2 5 --out $(MBIST)/bad/top.v
	@if $(MBIST_CHECK) --slice-netlist $(MBIST_SLICE_NETLIST) --top-netlist $(MBIST)/bad/top.v \
	    --stop-after slices --out $(MBIST)/bad > $(MBIST)/bad/check.txt 2>&1; then \
	  echo "MBIST check passed a netlist with a tied fail bit"; exit 1; \
	fi
	@grep -qx "slices slice2.bank5: reads pass, expected FAIL" $(MBIST)/bad/check.txt && \
	  test "$$(grep -c ': reads ' $(MBIST)/bad/check.txt)" = 1 && \
	  test "$$(grep -c '^MBIST ERROR' $(MBIST)/bad/check.txt)" = 1 && \
	  test "$$(grep -c 'FAIL / FAIL' $(MBIST)/bad/check.txt)" = 3 || \
	  { echo "MBIST check failed the tied fail bit otherwise than expected"; cat $(MBIST)/bad/check.txt; exit 1; }
	@grep "slices slice2.bank5" $(MBIST)/bad/check.txt
	python3 scripts/mbist/tie_net.py --netlist $(MBIST_TOP_NETLIST) --output "pb0_out_data[40]" --out $(MBIST)/bad_record/top.v
	@if $(MBIST_CHECK) --slice-netlist $(MBIST_SLICE_NETLIST) --top-netlist $(MBIST)/bad_record/top.v \
	    --out $(MBIST)/bad_record > $(MBIST)/bad_record/check.txt 2>&1; then \
	  echo "MBIST check passed a netlist with a tied egress data bit"; exit 1; \
	fi
	@grep -m1 "^MBIST ERROR" $(MBIST)/bad_record/check.txt | grep -q "pb0_out position 0 .*is not one that was sent" && \
	  ! grep -q ': reads ' $(MBIST)/bad_record/check.txt || \
	  { echo "MBIST check failed the tied egress data bit otherwise than expected"; head -60 $(MBIST)/bad_record/check.txt; exit 1; }
	@grep -m1 "^MBIST ERROR" $(MBIST)/bad_record/check.txt
	@echo "MBIST check fails both bad cases as expected"

# Delays
# Each corner's SDF is written from the routed parasitics of both levels, and
# the same bench runs on it with the cells' timing checks. SS takes the late
# values and FF the early ones. The bench follows the mean clock arrival at
# the registers (flat clock report, about 430 ps at SS and 290 ps at FF), and
# drives its inputs 330 ps after it and reads the outputs 330 ps before the
# next one, the processing blocks' port budgets. The macro models take their
# clock to read data delay at their pins.
MBIST_CORNERS := SS FF
MBIST_TOP_SPEF ?= $(TOP_FINAL)/8_final.spef
MBIST_SLICE_SPEF ?= $(BUILD)/slice/6_final.spef
MBIST_LATENCY_SS ?= 0.430
MBIST_LATENCY_FF ?= 0.290
MBIST_DELAYS_SS := max
MBIST_DELAYS_FF := min
MBIST_MACRO_MODULES := fakeram_256x128,fakeregfile_128x64
mbist_timed_check = python3 scripts/mbist/mbist_check.py \
  --sim "$(SIM) $(call SIM_SDF,$(MBIST_DELAYS_$(1)),$(MBIST_MACRO_MODULES)) $(call SIM_THREADS,$(MBIST_THREADS)) --top mbist_tb" \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models $(MBIST_MODELS) \
  --slice-netlist $(MBIST_SLICE_NETLIST) --top-netlist $(MBIST_TOP_NETLIST) --sdf $(MBIST)/sdf/rpk_top_$(1).sdf \
  --plusargs +latency_ns=$(MBIST_LATENCY_$(1)) +drive_ns=0.330 +sample_ns=0.503 $(MBIST_REVISION)

MBIST_SDF_TARGETS := $(MBIST_CORNERS:%=mbist-sdf-%)
MBIST_TIMED_TARGETS := $(MBIST_CORNERS:%=mbist-timed-%)
.PHONY: mbist-routed-sdf $(MBIST_SDF_TARGETS) $(MBIST_TIMED_TARGETS) mbist-timed-bad
mbist-routed-sdf: $(MBIST_TIMED_TARGETS)

$(MBIST_SDF_TARGETS): mbist-sdf-%:
	@mkdir -p $(MBIST)/sdf
	@BUILD=$(BUILD) CORNER=$* MBIST_SDF=$(MBIST)/sdf/rpk_top_$*.sdf FLAT_DIR=$(MBIST)/sdf FLAT_THREADS=$(MBIST_THREADS) \
	  FLAT_TOP_NETLIST=$(MBIST_TOP_NETLIST) FLAT_TOP_SPEF=$(MBIST_TOP_SPEF) FLAT_SLICE_NETLIST=$(MBIST_SLICE_NETLIST) \
	  FLAT_SLICE_SPEF=$(MBIST_SLICE_SPEF) FLAT_SDC=constraints/rpk_top.sdc \
	  $(PNR) scripts/mbist/write_sdf.tcl > $(MBIST)/sdf/write_$*.log 2>&1 || \
	  { tail -5 $(MBIST)/sdf/write_$*.log; echo "mbist sdf: no SDF at $*"; exit 1; }
	@grep "^mbist sdf:" $(MBIST)/sdf/write_$*.log

$(MBIST_TIMED_TARGETS): mbist-timed-%: mbist-sdf-%
	$(call mbist_timed_check,$*) --out $(MBIST)/timed_$*

# The bad case runs the SS delays on a clock of 600 ps, which the netlist
# cannot meet. The run must fail on the cells' timing checks.
mbist-timed-bad: mbist-sdf-SS
	@mkdir -p $(MBIST)/timed_bad
	@if $(call mbist_timed_check,SS) +period_ns=0.6 --stop-after slices --out $(MBIST)/timed_bad \
	    > $(MBIST)/timed_bad/check.txt 2>&1; then \
	  echo "MBIST check with delays passed a clock of 600 ps"; exit 1; \
	fi
	@grep -E "^[0-9]+ timing check failures, first: " $(MBIST)/timed_bad/check.txt || \
	  { echo "MBIST check with delays failed the bad case otherwise than expected"; tail -20 $(MBIST)/timed_bad/check.txt; exit 1; }
	@echo "MBIST check with delays fails the bad case as expected"
