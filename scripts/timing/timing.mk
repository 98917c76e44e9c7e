# Flat timing of both levels and the clock report, on the layouts as they
# stand in build/. Included by the top Makefile, which sets BUILD.

BUILD ?= build
ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
ifeq ($(origin TOP_FINAL_SUFFIX),undefined)
include flow/top_final.mk
endif

# Inputs. The top is timed from its placement until its final folder holds
# a SPEF, and from then on with that SPEF, its final netlist and a propagated
# clock (FLAT_PROPAGATED = 1 or 0 overrides this). The placed netlist and
# database must come from the same run, or the estimate misses nets.
FLAT_DIR ?= $(BUILD)/flat$(TOP_FINAL_SUFFIX)
FLAT_TOP_SPEF ?= $(wildcard $(TOP_FINAL)/8_final.spef)
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_SPEF),$(TOP_FINAL)/final.v,$(BUILD)/top/placed.v)
FLAT_TOP_ODB ?= $(BUILD)/top/5_placed.odb
FLAT_SLICE_NETLIST ?= $(BUILD)/slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/slice/6_final.spef
FLAT_SLICE_ODB ?= $(BUILD)/slice/6_final.odb
FLAT_SDC ?= constraints/rpk_top.sdc
FLAT_SLICE_SDC ?= constraints/rpk_slice.sdc
FLAT_PENDING ?= signoff/pending
FLAT_PROPAGATED ?=
FLAT_THREADS ?= 2
FLAT_MODES := func shift mbist
FLAT_CORNERS := SS FF
export FLAT_DIR FLAT_TOP_SPEF FLAT_TOP_NETLIST FLAT_TOP_ODB FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SLICE_ODB
export FLAT_SDC FLAT_SLICE_SDC FLAT_PENDING FLAT_PROPAGATED FLAT_THREADS FLAT_MODES FLAT_CORNERS

# The top's placement estimate, when it has no SPEF of its own yet
.PHONY: flat-estimate
flat-estimate:
	@mkdir -p $(FLAT_DIR)/logs
	@if [ -z "$(FLAT_TOP_SPEF)" ]; then \
	  echo "flat timing: estimating the top's parasitics from $(FLAT_TOP_ODB)"; \
	  BUILD=$(BUILD) $(PNR) scripts/timing/top_estimate.tcl > $(FLAT_DIR)/logs/top_estimate.log 2>&1 || \
	    { tail -5 $(FLAT_DIR)/logs/top_estimate.log; exit 1; }; \
	fi

# One session for each mode and corner, since the timer mixes the corners'
# clock latencies when several are loaded. A session that fails leaves no
# report, which the summary counts as a failure.
.PHONY: flat-timing
flat-timing: flat-estimate
	@rm -f $(FLAT_DIR)/flat_*.txt
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing: $$mode at $$corner"; \
	  BUILD=$(BUILD) MODE=$$mode CORNER=$$corner $(PNR) scripts/timing/flat_timing.tcl \
	    > $(FLAT_DIR)/logs/flat_$${mode}_$$corner.log 2>&1 || tail -3 $(FLAT_DIR)/logs/flat_$${mode}_$$corner.log; \
	done; done
	tclsh scripts/timing/flat_check.tcl

# The summary alone, on the reports of the last run
.PHONY: flat-check
flat-check:
	tclsh scripts/timing/flat_check.tcl

# Clock latency and skew: the slice alone, then the flat design
.PHONY: clock-report
clock-report: flat-estimate
	@rm -f $(FLAT_DIR)/clock_*.txt
	@for corner in $(FLAT_CORNERS); do \
	  echo "clock report: slice at $$corner"; \
	  BUILD=$(BUILD) CORNER=$$corner $(PNR) scripts/timing/clock_slice.tcl \
	    > $(FLAT_DIR)/logs/clock_slice_$$corner.log 2>&1 || { tail -3 $(FLAT_DIR)/logs/clock_slice_$$corner.log; exit 1; }; \
	  echo "clock report: flat at $$corner"; \
	  BUILD=$(BUILD) MODE=func CORNER=$$corner $(PNR) scripts/timing/clock_flat.tcl \
	    > $(FLAT_DIR)/logs/clock_flat_$$corner.log 2>&1 || { tail -3 $(FLAT_DIR)/logs/clock_flat_$$corner.log; exit 1; }; \
	done
	@for corner in $(FLAT_CORNERS); do \
	  sed -n '1,/^root slew/p' $(FLAT_DIR)/clock_slice_$$corner.txt; echo; \
	  sed -n '1,/^across the levels/p' $(FLAT_DIR)/clock_flat_$$corner.txt; echo; \
	done
