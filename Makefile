# Maconel-RPK build. The tools' commands are in tools/tools.mk; the stages of
# each level are in flow/slice.mk and flow/top.mk. build/ holds every result.

BUILD := build
include tools/tools.mk

json_list = $(shell python3 -c 'import json,sys; d=json.load(open("$(1)")); print(" ".join(d$(2)))')
SLICE_RTL := $(call json_list,designs/rpk_slice.json,["files"])
TOP_RTL := $(call json_list,design.json,["files"])
BENCH := $(call json_list,design.json,["bench"]["files"])

include flow/top_final.mk
include flow/slice.mk
include flow/top.mk
include eco/eco.mk
include scripts/targets/targets.mk
include scripts/scan/scan.mk
include scripts/layout/layout.mk
include scripts/timing/timing.mk
include scripts/fourstate/fourstate.mk
include tools/equiv.mk
include scripts/mbist/mbist.mk
include scripts/layout/rails.mk

SIGNOFF_JOBS ?= 8
# Options of the two whole runs of make signoff, for example --release (a release run compares with the record and cannot write it)
SIGNOFF_FLAGS ?=

.DEFAULT_GOAL := help
.PHONY: help
help:
	@echo "make ci         what CI runs: lock, design, bench, mutants and coverage at both levels, both flows"
	@echo "                to GDS, the flow's slack against the open items, the early sign-off runs and the"
	@echo "                project's checks of the routed levels (routed-checks), each with its bad case, and"
	@echo "                the committed hand-off budgets against the open items (check-budgets, check-budgets-bad)"
	@echo "make bench      the bench at both levels (sign-off's design and bench checks)"
	@echo "make slice top  the flow of each level through placement"
	@echo "make slice-routed top-routed   each level to GDS"
	@echo "make top-eco    the released top: the base top's revision set by a metal-only ECO, in build/top_eco"
	@echo "make signoff    every level to GDS, the whole sign-off of the slice, the base top and the released"
	@echo "                top, and the target, scan, MBIST and flat timing checks of both tops"
	@echo "make handoff    GDS, LEF, Liberty, netlist, parasitics and SDC of each level in build/handoff"

# Sign-off checks that need only the sources
.PHONY: lock bench mutants
lock:
	signoff lock

bench: lock
	signoff run signoff/rpk_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_slice
	signoff run signoff/rpk_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_top
	signoff run signoff/rpk_top_base.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_top_base

mutants: bench
	signoff run signoff/rpk_slice.toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants_slice
	signoff run signoff/rpk_top.toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants_top

# Early sign-off on each placed level
.PHONY: early
early: $(BUILD)/slice/3_3_placed.def $(BUILD)/top/placed.def
	signoff run signoff/rpk_slice.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/slice/3_3_placed.def --out $(BUILD)/signoff/early_slice
	signoff run signoff/rpk_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/top/placed.def --out $(BUILD)/signoff/early_top

# Flow slack against the open items, after routing, of the base top and the
# released one. The placed reports stay for reading only: before the top's
# tree its ideal clocks cannot stand for the slices' own insertion delay and
# the port references at once.
ROUTED_CORNERS := ss ff
routed_reports = $(foreach mode,$(2),$(foreach corner,$(ROUTED_CORNERS),$(BUILD)/$(1)/reports/timing_routed_$(mode)_$(corner).txt))
.PHONY: check-slack
check-slack: $(call routed_reports,slice,$(SLICE_MODES)) $(call routed_reports,top,$(TOP_MODES)) \
  $(call routed_reports,top_eco,$(TOP_MODES))
	tclsh scripts/check_slack.tcl rpk_slice $(call routed_reports,slice,$(SLICE_MODES))
	tclsh scripts/check_slack.tcl rpk_top $(call routed_reports,top,$(TOP_MODES))
	tclsh scripts/check_slack.tcl rpk_top $(call routed_reports,top_eco,$(TOP_MODES))

# The committed hand-off budgets against the floors of signoff/pending, and
# the bad case: the margins of the layouts of c7d4cad against the floors that
# the open item gave before them, which they must fail in exactly the pb
# input rows
BUDGET_FLOORS := python3 scripts/handoff/budget_floors.py
BUDGET_BAD := tests/cases/budget_bad
.PHONY: check-budgets check-budgets-bad
check-budgets:
	@mkdir -p $(BUILD)/targets
	@$(BUDGET_FLOORS) views/rpk_slice/budgets/margins.txt --pending signoff/pending > $(BUILD)/targets/budgets.txt 2>&1 || \
	  { cat $(BUILD)/targets/budgets.txt; exit 1; }
	@tail -1 $(BUILD)/targets/budgets.txt
check-budgets-bad:
	@mkdir -p $(BUILD)/targets
	@if $(BUDGET_FLOORS) $(BUDGET_BAD)/margins_c7d4cad.txt --pending $(BUDGET_BAD)/pending > $(BUILD)/targets/budget_bad.txt 2>&1; then \
	  echo "the budget check passed the margins of c7d4cad"; exit 1; \
	fi
	@grep -qx 'budget_floors: FAIL 3 margins below their floors: pb_inputs max func -8.9 < -0.7; pb_inputs max mbist -8.9 < -0.7; pb_inputs max shift -9.2 < -1.2' \
	  $(BUILD)/targets/budget_bad.txt || { echo "the budget check failed the bad case otherwise than expected"; cat $(BUILD)/targets/budget_bad.txt; exit 1; }
	@echo "budget check fails the margins of c7d4cad as expected"

# Coverage of the bench at both levels
.PHONY: coverage
coverage: bench
	signoff run signoff/rpk_slice.toml -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/coverage_slice
	signoff run signoff/rpk_top.toml -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/coverage_top

# The project's checks of the routed levels, once both are routed, on the
# released top (TOP_FINAL, build/top_eco unless given)
ROUTED_CHECKS := check-layout-slice check-layout-top scan-top scan-bad check-layout-bad check-targets-bad flat-timing \
  fourstate-slice fourstate-top fourstate-bad equiv-slice equiv-top equiv-bad mbist-routed mbist-routed-bad check-rails
.PHONY: routed-checks
routed-checks: slice-routed top-routed top-eco
	$(MAKE) $(ROUTED_CHECKS)

.PHONY: ci
ci: check-tools check-budgets check-budgets-bad bench mutants coverage slice top check-slack early check-floorplan-bad routed-checks

# Whole sign-off, the slice first: the tops' levels check reads the slice's
# run in its default folder. Then the base top, and the released top, the
# base with its ECO. The slice's and the released top's runs compare the
# committed views with the hand-off's, which needs flat timing of the routed
# levels and the slice's Liberty views at all three corners (slice-abstract).
# The project's own checks of the routed top run on both tops, the base's
# with TOP_FINAL=$(BUILD)/top and its own flat timing.
TOP_CHECKS := check-targets scan-top mbist-routed mbist-routed-sdf mbist-timed-bad
.PHONY: signoff signoff-views signoff-slice signoff-top-base signoff-top
signoff-views: slice-routed slice-abstract top-routed top-eco
	$(MAKE) flat-timing
	$(MAKE) handoff
signoff-slice: signoff-views
	signoff run signoff/rpk_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-top-base: signoff-slice
	signoff run signoff/rpk_top_base.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-top: signoff-top-base
	signoff run signoff/rpk_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff: signoff-top
	$(MAKE) TOP_FINAL=$(BUILD)/top flat-timing $(TOP_CHECKS)
	$(MAKE) $(TOP_CHECKS)

# Hand-off views of each level
include scripts/handoff/handoff.mk
