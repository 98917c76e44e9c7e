# Checks of each level's routed layout

BUILD ?= build
ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
ifeq ($(origin TOP_FINAL_SUFFIX),undefined)
include flow/top_final.mk
endif

LAYOUT_REPORTS ?= $(BUILD)/layout
LAYOUT_THREADS ?= 2
LAYOUT_MODES := func shift mbist
LAYOUT_PENDING ?= signoff/pending

LAYOUT_SLICE_ODB ?= $(BUILD)/slice/6_final.odb
LAYOUT_SLICE_SPEF ?= $(BUILD)/slice/6_final.spef
LAYOUT_TOP_ODB ?= $(TOP_FINAL)/8_final.odb
LAYOUT_TOP_SPEF ?= $(TOP_FINAL)/8_final.spef

# One timing session a mode, then the layout session, then the report. A
# session that fails leaves no result, and the report fails that check. A
# failing check is excused by a row LEVEL:CHECK in signoff/pending, such as
# rpk_top:drc.
#   $(1) level, $(2) flow folder, $(3) database, $(4) SPEF, $(5) SDC,
#   $(6) finishing report, $(7) pending file
layout_out = $(LAYOUT_REPORTS)/$(1)
layout_env = BUILD=$(BUILD) THREADS=$(LAYOUT_THREADS) LAYOUT_FLOW=$(2) LAYOUT_ODB=$(3) LAYOUT_SPEF=$(4) \
  LAYOUT_SDC=$(5) LAYOUT_FINISH=$(6) LAYOUT_OUT=$(call layout_out,$(1))
layout_check = mkdir -p $(call layout_out,$(1)) && rm -f $(call layout_out,$(1))/*.result && \
  for mode in $(LAYOUT_MODES); do \
    LAYOUT_MODE=$$mode $(call layout_env,$(1),$(2),$(3),$(4),$(5),$(6)) \
      $(PNR) -threads $(LAYOUT_THREADS) scripts/layout/timing.tcl > $(call layout_out,$(1))/timing_$$mode.log 2>&1; \
  done; \
  $(call layout_env,$(1),$(2),$(3),$(4),$(5),$(6)) \
    $(PNR) -threads $(LAYOUT_THREADS) scripts/layout/layout.tcl > $(call layout_out,$(1))/layout.log 2>&1; \
  tclsh scripts/layout/report.tcl $(1) $(call layout_out,$(1)) $(LAYOUT_REPORTS)/$(1).txt $(7) $(LAYOUT_MODES)

.PHONY: check-layout-slice check-layout-top check-layout-bad
check-layout-slice: $(LAYOUT_SLICE_ODB)
	@$(call layout_check,rpk_slice,slice,$(LAYOUT_SLICE_ODB),$(LAYOUT_SLICE_SPEF),constraints/rpk_slice.sdc,$(BUILD)/slice/reports/finish.txt,$(LAYOUT_PENDING))

# The top's final database is checked where it exists and is not built for
# the check, since that takes the whole route of the top.
check-layout-top: LAYOUT_REPORTS := $(LAYOUT_REPORTS)$(TOP_FINAL_SUFFIX)
check-layout-top: $(wildcard $(LAYOUT_TOP_ODB))
	@test -f $(LAYOUT_TOP_ODB) || { echo "check_layout rpk_top: FAIL, no routed top at $(LAYOUT_TOP_ODB)"; exit 1; }
	@$(call layout_check,rpk_top,top,$(LAYOUT_TOP_ODB),$(LAYOUT_TOP_SPEF),constraints/rpk_top.sdc,$(TOP_FINAL)/reports/finish.txt,$(LAYOUT_PENDING))

# The bad copy of the routed slice must fail every check, each in exactly
# the way that its faults call for, and no open item may excuse it.
LAYOUT_BAD := tests/cases/layout_bad
LAYOUT_BAD_OUT := $(LAYOUT_REPORTS)/bad
check-layout-bad: $(LAYOUT_SLICE_ODB)
	@mkdir -p $(LAYOUT_BAD_OUT)
	@rm -f $(LAYOUT_BAD_OUT)/rpk_slice_bad.odb $(LAYOUT_BAD_OUT)/expected.tcl
	@BUILD=$(BUILD) BAD_SOURCE=$(LAYOUT_SLICE_ODB) BAD_OUT=$(LAYOUT_BAD_OUT) \
	  $(PNR) -threads $(LAYOUT_THREADS) $(LAYOUT_BAD)/make_bad.tcl > $(LAYOUT_BAD_OUT)/make_bad.log 2>&1 || \
	  { echo "the bad case could not be made"; tail -5 $(LAYOUT_BAD_OUT)/make_bad.log; exit 1; }
	@if $(call layout_check,layout_bad,slice,$(LAYOUT_BAD_OUT)/rpk_slice_bad.odb,,$(LAYOUT_BAD_OUT)/rpk_slice_bad.sdc,,/dev/null) \
	    > $(LAYOUT_BAD_OUT)/check.log; then \
	  echo "the layout check passed the bad case"; exit 1; \
	fi
	@tclsh $(LAYOUT_BAD)/check_bad.tcl $(LAYOUT_BAD_OUT)/expected.tcl $(call layout_out,layout_bad) $(LAYOUT_REPORTS)/layout_bad.txt
