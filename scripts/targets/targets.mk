# Targets that sign-off does not measure, on the placed and routed layouts of
# both levels and on the IR reports of their sign-off runs

BUILD ?= build
ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
ifeq ($(origin TOP_FINAL_SUFFIX),undefined)
include flow/top_final.mk
endif

TARGETS_REPORTS ?= $(BUILD)/targets$(TOP_FINAL_SUFFIX)
SLICE_SIGNOFF ?= $(BUILD)/signoff/rpk_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/rpk_top$(TOP_FINAL_SUFFIX)
CHECK_LAYOUT := $(PNR) -threads 2 scripts/check_floorplan.tcl
CHECK_IR := tclsh scripts/targets/check_ir.tcl

# Layouts, each with its level, DEF and inputs
TARGETS_LAYOUTS := slice_placed slice_routed top_placed top_routed
targets_def_slice_placed := $(BUILD)/slice/3_3_placed.def
targets_def_slice_routed := $(BUILD)/slice/final.def
targets_def_top_placed := $(BUILD)/top/placed.def
targets_def_top_routed := $(TOP_FINAL)/final.def
targets_env_slice := CHECK_LEVEL=slice CHECK_NETLIST=$(BUILD)/slice/synth.v
targets_env_top := CHECK_LEVEL=top CHECK_SLICE_LEF=$(BUILD)/slice/rpk_slice.lef
targets_level = $(firstword $(subst _, ,$(1)))

# Every check runs, and the summary names each one that failed or did not finish.
.PHONY: check-targets check-targets-bad
check-targets:
	@mkdir -p $(TARGETS_REPORTS)
	@failed=; \
	$(foreach layout,$(TARGETS_LAYOUTS), \
	  $(targets_env_$(call targets_level,$(layout))) CHECK_DEF=$(targets_def_$(layout)) CHECK_SETTINGS=flow/top/settings.tcl \
	    $(CHECK_LAYOUT) > $(TARGETS_REPORTS)/$(layout).txt 2>&1 || failed="$$failed $(layout)";) \
	$(CHECK_IR) $(SLICE_SIGNOFF) $(TOP_SIGNOFF) > $(TARGETS_REPORTS)/ir.txt 2>&1 || failed="$$failed ir"; \
	for report in $(TARGETS_LAYOUTS) ir; do \
	  grep -E '^(ok|FAIL|note|check_)' $(TARGETS_REPORTS)/$$report.txt | sed "s/^/$$report: /"; \
	  grep -qE '^check_(floorplan [a-z]+|ir): ' $(TARGETS_REPORTS)/$$report.txt || \
	    { echo "$$report: did not finish"; tail -5 $(TARGETS_REPORTS)/$$report.txt; }; \
	done; \
	if [ -n "$$failed" ]; then echo "check-targets failed:$$failed"; exit 1; fi; \
	echo "check-targets: every target met"

# The bad cases must fail in exactly these ways.
#   top.def, 7: a macro at R90, the layer limit raised to M8 with a wire on
#     it, a pin on the wrong edge, one chain, a die three times as wide as
#     tall, wide channels, and a keep-out without its M7 obstruction that
#     holds a cell and an M3 wire
#   slice.def, 4: a pin on M6, 58% SLVT cells, 72% utilization as placed
#     and 28% at floorplan
#   signoff_slice and signoff_top, 4: the slice over its share on VDD, an
#     unfinished slice VSS report, the VDD total over 3% with the top in its
#     share, and no top VSS report
TARGETS_BAD := tests/cases/floorplan_bad
targets_expect = grep -qxF '$(2)' $(TARGETS_REPORTS)/$(1).txt || \
  { echo "$(1) failed otherwise than expected"; grep -E '^(FAIL|Error)' $(TARGETS_REPORTS)/$(1).txt; exit 1; }
check-targets-bad:
	@mkdir -p $(TARGETS_REPORTS)
	@if CHECK_LEVEL=top CHECK_DEF=$(TARGETS_BAD)/top.def CHECK_SETTINGS=$(TARGETS_BAD)/settings.tcl \
	    CHECK_SLICE_LEF=$(TARGETS_BAD)/rpk_slice.lef $(CHECK_LAYOUT) > $(TARGETS_REPORTS)/bad_top.txt 2>&1; then \
	  echo "the layout check passed the bad top"; exit 1; \
	fi
	@$(call targets_expect,bad_top,check_floorplan top: 7 failures)
	@grep -q '^FAIL: routing layers: .*1 above (ws_rel_valid)' $(TARGETS_REPORTS)/bad_top.txt || \
	  { echo "the layout check missed the M8 wire of the bad top"; exit 1; }
	@grep -q '^FAIL: keep-out: .*nets chain0 on M3' $(TARGETS_REPORTS)/bad_top.txt || \
	  { echo "the layout check missed the wire in the keep-out of the bad top"; exit 1; }
	@if CHECK_LEVEL=slice CHECK_DEF=$(TARGETS_BAD)/slice.def CHECK_NETLIST=$(TARGETS_BAD)/slice.v \
	    CHECK_SETTINGS=$(TARGETS_BAD)/settings.tcl $(CHECK_LAYOUT) > $(TARGETS_REPORTS)/bad_slice.txt 2>&1; then \
	  echo "the layout check passed the bad slice"; exit 1; \
	fi
	@$(call targets_expect,bad_slice,check_floorplan slice: 4 failures)
	@if $(CHECK_IR) $(TARGETS_BAD)/signoff_slice $(TARGETS_BAD)/signoff_top > $(TARGETS_REPORTS)/bad_ir.txt 2>&1; then \
	  echo "the IR check passed the bad reports"; exit 1; \
	fi
	@$(call targets_expect,bad_ir,check_ir: 4 failures)
	@echo "check-targets-bad: the bad cases fail as expected"
