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
SPARE_REACH := python3 scripts/targets/spare_reach.py
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Layouts, each with its level, DEF and inputs
TARGETS_LAYOUTS := slice_placed slice_routed top_placed top_routed
targets_def_slice_placed := $(BUILD)/slice/3_3_placed.def
targets_def_slice_routed := $(BUILD)/slice/final.def
targets_def_top_placed := $(BUILD)/top/placed.def
targets_def_top_routed := $(TOP_FINAL)/final.def
targets_env_slice := CHECK_LEVEL=slice CHECK_NETLIST=$(BUILD)/slice/synth.v
targets_env_top := CHECK_LEVEL=top CHECK_SLICE_LEF=$(BUILD)/slice/rpk_slice.lef
targets_level = $(firstword $(subst _, ,$(1)))

# Spare clusters of the routed levels, with the macros' LEFs and the flow's
# halo, slice and keep-out settings
spare_inputs_slice := --lef $(KIT_LEF)/fakeregfile_128x64.lef --settings flow/slice/macros.tcl
spare_inputs_top := --lef $(KIT_LEF)/fakeram_256x128.lef --lef $(BUILD)/slice/rpk_slice.lef --settings flow/top/settings.tcl

# Every check runs, and the summary names each one that failed or did not finish.
.PHONY: check-targets check-targets-bad
check-targets:
	@mkdir -p $(TARGETS_REPORTS)
	@failed=; \
	$(foreach layout,$(TARGETS_LAYOUTS), \
	  $(targets_env_$(call targets_level,$(layout))) CHECK_DEF=$(targets_def_$(layout)) CHECK_SETTINGS=flow/top/settings.tcl \
	    $(CHECK_LAYOUT) > $(TARGETS_REPORTS)/$(layout).txt 2>&1 || failed="$$failed $(layout)";) \
	$(foreach level,slice top, \
	  $(SPARE_REACH) $(level) $(targets_def_$(level)_routed) $(spare_inputs_$(level)) \
	    > $(TARGETS_REPORTS)/spares_$(level).txt 2>&1 || failed="$$failed spares_$(level)";) \
	$(CHECK_IR) $(SLICE_SIGNOFF) $(TOP_SIGNOFF) > $(TARGETS_REPORTS)/ir.txt 2>&1 || failed="$$failed ir"; \
	for report in $(TARGETS_LAYOUTS) spares_slice spares_top ir; do \
	  grep -E '^(ok|FAIL|note|open|check_|spare_reach)' $(TARGETS_REPORTS)/$$report.txt | sed "s/^/$$report: /"; \
	  grep -qE '^(check_(floorplan [a-z]+|ir)|spare_reach [a-z]+): ' $(TARGETS_REPORTS)/$$report.txt || \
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
#   spare clusters planted on a lattice in the routed DEFs, 4: a hole in the
#     middle, a cluster without NOR2, an open input, an output on a net of the
#     design, a cluster in a macro halo, and at the top one in a channel and
#     one in the keep-out. The same lattice without faults passes the slice.
TARGETS_BAD := tests/cases/floorplan_bad
SPARE_BAD := tests/cases/spare_bad
SPARE_BAD_OUT := $(TARGETS_REPORTS)/spare_bad
PLANT_SPARES := python3 $(SPARE_BAD)/plant_spares.py
spare_bad_report = $(TARGETS_REPORTS)/spares_bad_$(1).txt
define spare_bad_case
$(PLANT_SPARES) $(1) $(targets_def_$(1)_routed) $(SPARE_BAD_OUT)/bad_$(1).def --bad $(spare_inputs_$(1)) || exit 1; \
if $(SPARE_REACH) $(1) $(SPARE_BAD_OUT)/bad_$(1).def $(spare_inputs_$(1)) > $(spare_bad_report) 2>&1; then \
  echo "the spare check passed the bad $(1)"; exit 1; \
fi; \
grep -qE '^spare_reach $(1): FAIL, 4 failures \(cluster content, spare ties, spare placement, spare reach( outside the slice channels)?\), ' $(spare_bad_report) && \
  grep -q '^FAIL: cluster content: .*(c902 has 0 of 2 NOR2)' $(spare_bad_report) && \
  grep -q '^FAIL: spare ties: .*2 faults (spare_c903_inv_0/A open, spare_c904_buf_0/Y reaches ' $(spare_bad_report) && \
  grep -q '^FAIL: spare placement: .*(c901 in the halo of ' $(spare_bad_report) && \
  grep -qE '^FAIL: spare reach( outside the slice channels)?: largest distance ' $(spare_bad_report) || \
  { echo "spares_bad_$(1) failed otherwise than expected"; grep -E '^FAIL' $(spare_bad_report); exit 1; }
endef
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
	@mkdir -p $(SPARE_BAD_OUT)
	@$(PLANT_SPARES) slice $(targets_def_slice_routed) $(SPARE_BAD_OUT)/good_slice.def $(spare_inputs_slice)
	@$(SPARE_REACH) slice $(SPARE_BAD_OUT)/good_slice.def $(spare_inputs_slice) > $(TARGETS_REPORTS)/spares_good_slice.txt 2>&1 || \
	  { echo "the spare check failed the lattice without faults"; grep -E '^FAIL' $(TARGETS_REPORTS)/spares_good_slice.txt; exit 1; }
	@$(call spare_bad_case,slice)
	@$(call spare_bad_case,top)
	@grep -q '^FAIL: spare placement: .*c905 in the channel between u_slice0 and u_slice1, c906 in the keep-out at ' \
	    $(TARGETS_REPORTS)/spares_bad_top.txt || \
	  { echo "the spare check missed the clusters in the channel and the keep-out of the bad top"; exit 1; }
	@grep -h '^spare_reach' $(TARGETS_REPORTS)/spares_good_slice.txt $(TARGETS_REPORTS)/spares_bad_slice.txt $(TARGETS_REPORTS)/spares_bad_top.txt
	@rm -rf $(SPARE_BAD_OUT)
	@echo "check-targets-bad: the bad cases fail as expected"
