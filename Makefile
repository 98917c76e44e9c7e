# Maconel-RPK build. The tools' commands are in tools/tools.mk; the stages of
# each level are in flow/slice.mk and flow/top.mk. build/ holds every result.

BUILD := build
include tools/tools.mk

json_list = $(shell python3 -c 'import json,sys; d=json.load(open("$(1)")); print(" ".join(d$(2)))')
SLICE_RTL := $(call json_list,designs/rpk_slice.json,["files"])
TOP_RTL := $(call json_list,design.json,["files"])
BENCH := $(call json_list,design.json,["bench"]["files"])

include flow/slice.mk
include flow/top.mk
include scripts/targets/targets.mk
include scripts/scan/scan.mk

SIGNOFF_JOBS ?= 8

.DEFAULT_GOAL := help
.PHONY: help
help:
	@echo "make ci         what CI runs: lock, design and bench at both levels, the flow through placement,"
	@echo "                the early sign-off runs and the floorplan check"
	@echo "make bench      the bench at both levels (sign-off's design and bench checks)"
	@echo "make slice top  the flow of each level"
	@echo "make signoff    every level to GDS and the whole sign-off"

# Sign-off checks that need only the sources
.PHONY: lock bench mutants
lock:
	signoff lock

bench: lock
	signoff run signoff/rpk_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_slice
	signoff run signoff/rpk_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_top

mutants: bench
	signoff run signoff/rpk_slice.toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants_slice
	signoff run signoff/rpk_top.toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants_top

# Early sign-off on each placed level
.PHONY: early
early: $(BUILD)/slice/3_3_placed.def $(BUILD)/top/placed.def
	signoff run signoff/rpk_slice.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/slice/3_3_placed.def --out $(BUILD)/signoff/early_slice
	signoff run signoff/rpk_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/top/placed.def --out $(BUILD)/signoff/early_top

.PHONY: check-slack
check-slack: $(BUILD)/slice/reports/timing_placed.txt $(foreach mode,$(TOP_MODES),$(BUILD)/top/reports/timing_placed_$(mode).txt)
	tclsh scripts/check_slack.tcl rpk_slice $(BUILD)/slice/reports/timing_placed.txt
	tclsh scripts/check_slack.tcl rpk_top $(foreach mode,$(TOP_MODES),$(BUILD)/top/reports/timing_placed_$(mode).txt)

.PHONY: ci
ci: check-tools bench mutants slice top check-slack early check-floorplan-bad
