# Top flow: synthesis with the slice as a black box, floorplan, grid, placement,
# timing, trial route, pictures and the floorplan check. Included by the top
# Makefile, which sets TOP_RTL and BUILD.

BUILD ?= build
ifeq ($(origin SYNTH),undefined)
include tools/tools.mk
endif

TOP := $(BUILD)/top
TOP_LOGS := $(TOP)/logs
TOP_SETUP := flow/common.tcl flow/top/setup.tcl flow/top/settings.tcl constraints/rpk_top.sdc
TOP_SLICE := $(BUILD)/slice/rpk_slice.lef $(BUILD)/slice/rpk_slice_ss.lib $(BUILD)/slice/budget_view_ss.lib
TOP_VIEWS := $(BUILD)/views/fakeregfile_128x64.lib $(BUILD)/views/fakeram_256x128.lib
OPEN_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# A stage runs again when the content of an input changes, not its date.
ifeq ($(origin stamps),undefined)
STAMPS := $(BUILD)/stamps
stamps = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:
endif

# The slices' budget views for the layout stages, at SS and FF: the slice's
# abstract with each port held to its own budget in func (flow/budget_view.py),
# with the cell delay derates of the top's constraints
top_derate = $(or $(shell sed -n 's/^set_timing_derate -$(1) -cell_delay -net_delay \([0-9.]*\)$$/\1/p' constraints/rpk_top.sdc),\
  $(error no $(1) cell delay derate in constraints/rpk_top.sdc))
$(BUILD)/slice/budget_view_ss.lib $(BUILD)/slice/budget_view_ff.lib: $(BUILD)/slice/budget_view_%.lib: $(call stamps,$(BUILD)/slice/rpk_slice_%.lib $(BUILD)/slice/reference_clock_%.txt \
    $(BUILD)/slice/rpk_slice_func.sdc flow/budget_view.py scripts/handoff/budgets.py constraints/rpk_top.sdc)
	python3 flow/budget_view.py --lib $(BUILD)/slice/rpk_slice_$*.lib --corner $(shell echo $* | tr a-z A-Z) \
	  --reference $(BUILD)/slice/reference_clock_$*.txt --own $(BUILD)/slice/rpk_slice_func.sdc \
	  --late-derate $(call top_derate,late) --early-derate $(call top_derate,early) --out $@

# Synthesis at SS, the slice by its placed timing view. The base layers carry
# layout revision BASE_REVISION; a release sets its own by a metal-only ECO.
ifeq ($(origin TOP_FINAL_SUFFIX),undefined)
include flow/top_final.mk
endif
$(STAMPS)/base_revision.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(BASE_REVISION)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/synth.v: $(call stamps,$(TOP_RTL) $(SYNTH_SCRIPT) flow/common.tcl constraints/rpk_top.sdc $(TOP_SLICE)) $(STAMPS)/base_revision.txt $(TOP_VIEWS)
	@mkdir -p $(TOP_LOGS) $(TOP)/reports
	$(SYNTH) $(SYNTH_SCRIPT) rpk_top $@ $(TOP)/reports -sdc constraints/rpk_top.sdc -blackbox rpk_slice \
	  -lib $(BUILD)/slice/rpk_slice_ss.lib -define "RPK_LAYOUT_REVISION=$(BASE_REVISION)" $(TOP_RTL) > $(TOP_LOGS)/1_synth.log 2>&1

# Layout stages, each from the database of the one before
$(TOP)/1_floorplan.odb: $(call stamps,$(TOP)/synth.v $(TOP_SLICE) $(TOP_SETUP) \
    $(addprefix flow/top/,floorplan.tcl macros.tcl keepout.tcl pins.tcl)) $(TOP_VIEWS)
	@mkdir -p $(TOP_LOGS)
	BUILD=$(BUILD) $(PNR) flow/top/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1

$(TOP)/2_scan_swap.odb: $(call stamps,$(TOP)/1_floorplan.odb flow/top/scan_swap.tcl $(TOP_SETUP))
	BUILD=$(BUILD) $(PNR) flow/top/scan_swap.tcl > $(TOP_LOGS)/3_scan_swap.log 2>&1

$(TOP)/3_grid.odb: $(call stamps,$(TOP)/2_scan_swap.odb flow/top/pdn.tcl $(TOP_SETUP))
	BUILD=$(BUILD) $(PNR) flow/top/pdn.tcl > $(TOP_LOGS)/4_grid.log 2>&1

$(TOP)/5_placed.odb $(TOP)/placed.def &: $(call stamps,$(TOP)/3_grid.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/spares.tcl $(TOP_SETUP)) $(TOP_VIEWS)
	BUILD=$(BUILD) $(PNR) flow/top/place.tcl > $(TOP_LOGS)/5_place.log 2>&1

# Placed timing at SS in each mode
TOP_MODES := func mbist shift
$(TOP)/reports/timing_placed_%.txt: $(call stamps,$(TOP)/5_placed.odb flow/top/timing.tcl $(TOP_SETUP))
	MODE=$* BUILD=$(BUILD) $(PNR) flow/top/timing.tcl > $(TOP_LOGS)/6_timing_$*.log 2>&1

# Trial route: overflow by layer from the router's own table
$(TOP)/reports/global_route.txt: $(call stamps,$(TOP)/5_placed.odb flow/top/route.tcl $(TOP_SETUP))
	BUILD=$(BUILD) $(PNR) flow/top/route.tcl > $(TOP_LOGS)/7_route.log 2>&1
	sed -n '/Final congestion report/,/^Total/p; /Tightest area/p; /global route overflow/p; /Violations left/p' \
	  $(TOP_LOGS)/7_route.log > $@

# Pictures
$(TOP)/placed.png: $(call stamps,$(TOP)/placed.def flow/top/image.tcl)
	BUILD=$(BUILD) IMAGE_DEF=placed.def IMAGE_FILE=placed.png $(OPEN_GUI) flow/top/image.tcl > $(TOP_LOGS)/8_placed_png.log 2>&1
$(TOP)/congestion.png: $(TOP)/reports/global_route.txt $(call stamps,$(TOP)/placed.def flow/top/image.tcl)
	BUILD=$(BUILD) IMAGE_DEF=placed.def IMAGE_FILE=congestion.png IMAGE_MARKERS=congestion.rpt \
	  $(OPEN_GUI) flow/top/image.tcl > $(TOP_LOGS)/8_congestion_png.log 2>&1

# The detailed route is tried only on a clean global route.
$(TOP)/route_trial.png: $(TOP)/reports/global_route.txt $(call stamps,flow/top/image.tcl)
	@if [ -f $(TOP)/route_trial.def ]; then \
	  BUILD=$(BUILD) IMAGE_DEF=route_trial.def IMAGE_FILE=route_trial.png \
	    $(OPEN_GUI) flow/top/image.tcl > $(TOP_LOGS)/8_route_png.log 2>&1 && \
	  BUILD=$(BUILD) IMAGE_DEF=route_trial.def IMAGE_FILE=route_east_arm.png IMAGE_AREA=east_arm \
	    $(OPEN_GUI) flow/top/image.tcl > $(TOP_LOGS)/8_route_east_png.log 2>&1; \
	else \
	  echo "no detailed route trial: the global route overflowed"; \
	fi

# Floorplan and scan targets of both levels, on the placed DEFs
CHECK_FLOORPLAN := $(OPEN_GUI) scripts/check_floorplan.tcl
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(BUILD)/slice/3_3_placed.def $(TOP)/placed.def
	CHECK_LEVEL=slice CHECK_DEF=$(BUILD)/slice/3_3_placed.def CHECK_SETTINGS=flow/top/settings.tcl \
	  $(CHECK_FLOORPLAN) > $(TOP)/reports/check_floorplan_slice.txt 2>&1 || { grep FAIL $(TOP)/reports/check_floorplan_slice.txt; exit 1; }
	CHECK_LEVEL=top CHECK_DEF=$(TOP)/placed.def CHECK_SETTINGS=flow/top/settings.tcl \
	  CHECK_SLICE_LEF=$(BUILD)/slice/rpk_slice.lef \
	  $(CHECK_FLOORPLAN) > $(TOP)/reports/check_floorplan_top.txt 2>&1 || { grep FAIL $(TOP)/reports/check_floorplan_top.txt; exit 1; }
	@grep -h "check_floorplan" $(TOP)/reports/check_floorplan_slice.txt $(TOP)/reports/check_floorplan_top.txt

# The bad case must fail seven ways: a macro at R90, the wrong layer limit, a
# pin on the wrong edge, one chain, a die three times as wide as tall, wide
# channels, and a cell in a keep-out that lacks its M7 obstruction.
FLOORPLAN_BAD := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(TOP)/reports
	@if CHECK_LEVEL=top CHECK_DEF=$(FLOORPLAN_BAD)/top.def CHECK_SETTINGS=$(FLOORPLAN_BAD)/settings.tcl \
	    CHECK_SLICE_LEF=$(FLOORPLAN_BAD)/rpk_slice.lef $(CHECK_FLOORPLAN) > $(TOP)/reports/check_floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -q "check_floorplan top: 7 failures" $(TOP)/reports/check_floorplan_bad.txt || \
	  { echo "check_floorplan failed the bad case otherwise than expected"; tail -20 $(TOP)/reports/check_floorplan_bad.txt; exit 1; }
	@echo "check_floorplan fails the bad case as expected"

.PHONY: top-synth top-floorplan top-place top-timing top-route top-pictures top
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/3_grid.odb
top-place: $(TOP)/5_placed.odb
top-timing: $(foreach mode,$(TOP_MODES),$(TOP)/reports/timing_placed_$(mode).txt)
top-route: $(TOP)/reports/global_route.txt
top-pictures: $(TOP)/placed.png $(TOP)/congestion.png $(TOP)/route_trial.png
top: top-timing $(TOP)/placed.png check-floorplan

# Clock trees, routing and fill, each stage from the database of the one before
TOP_ROUTE_SETUP := flow/top/corners.tcl flow/clock_tree.tcl $(BUILD)/slice/rpk_slice_ff.lib $(BUILD)/slice/budget_view_ff.lib
TOP_ROUTE_STAGES := 6_1_cts 6_cts 7_1_grt 7_2_route 7_3_clock 8_final
top_script_6_1_cts := cts
top_script_6_cts := cts_shift
top_script_7_1_grt := route_global
top_script_7_2_route := route_detail
top_script_7_3_clock := route_clock
top_script_8_final := finish
top_input_6_1_cts := $(TOP)/5_placed.odb
top_input_6_cts := $(TOP)/6_1_cts.odb
top_input_7_1_grt := $(TOP)/6_cts.odb
top_input_7_2_route := $(TOP)/7_1_grt.odb
top_input_7_3_clock := $(TOP)/7_2_route.odb
top_input_8_final := $(TOP)/7_3_eco.odb
top_extra_6_1_cts := flow/top/slice_clock.tcl $(BUILD)/slice/reference_clock_ss.txt
top_extra_7_3_clock := flow/top/slice_clock.tcl $(BUILD)/slice/reference_clock_ss.txt
top_extra_7_2_route := flow/fill.tcl
top_extra_8_final := flow/fill.tcl

define top_route_stage
$(TOP)/$(1).odb: $$(call stamps,$$(top_input_$(1)) flow/top/$$(top_script_$(1)).tcl $$(top_extra_$(1)) $$(TOP_SETUP) $$(TOP_ROUTE_SETUP)) $$(TOP_VIEWS)
	BUILD=$$(BUILD) $$(PNR) flow/top/$$(top_script_$(1)).tcl > $$(TOP_LOGS)/$(1).log 2>&1
endef
$(foreach stage,$(TOP_ROUTE_STAGES),$(eval $(call top_route_stage,$(stage))))

# Timing ECO after the detailed route, as at the slice; it times the slices
# by their budget views, as the layout stages do
$(TOP)/7_3_eco.odb: $(call stamps,$(TOP)/7_3_clock.odb eco/timing.tcl $(TOP_SETUP) $(TOP_ROUTE_SETUP) \
    $(BUILD)/slice/rpk_slice_ss.lib $(BUILD)/slice/budget_view_ss.lib) $(STAMPS)/eco_margins.txt $(TOP_VIEWS)
	$(call eco_timing,top,$(TOP)/7_3_clock.odb,$@,$(TOP)/reports/eco_timing.txt,$(TOP_LOGS)/7_3_eco)

$(TOP)/final.def $(TOP)/final.v $(TOP)/8_final.spef: $(TOP)/8_final.odb

# The routed top as its layout stages time it, with the slices' budget views
$(TOP)/reports/timing_budget_%.txt: $(call stamps,$(TOP)/8_final.odb $(TOP)/8_final.spef flow/top/timing_budget.tcl $(TOP_SETUP) $(TOP_ROUTE_SETUP))
	MODE=$* BUILD=$(BUILD) $(PNR) flow/top/timing_budget.tcl > $(TOP_LOGS)/9_timing_budget_$*.log 2>&1

# Timing after routing, one mode a session with SS and FF
$(TOP)/reports/timing_routed_%_ss.txt $(TOP)/reports/timing_routed_%_ff.txt $(TOP)/rpk_top_%.sdc: \
  $(call stamps,$(TOP)/8_final.odb $(TOP)/8_final.spef flow/top/timing_routed.tcl $(TOP_SETUP) $(TOP_ROUTE_SETUP))
	MODE=$* BUILD=$(BUILD) $(PNR) flow/top/timing_routed.tcl > $(TOP_LOGS)/9_timing_$*.log 2>&1

# GDS by KLayout: the cells' layout and the slice's merged in
$(TOP)/final.gds: $(call stamps,$(TOP)/final.def $(BUILD)/slice/final.gds $(BUILD)/slice/rpk_slice.lef flow/gds.py)
	$(PYTHON_EXE) flow/gds.py $(TOP)/final.def $@ --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --lef $(BUILD)/slice/rpk_slice.lef --block $(BUILD)/slice/final.gds > $(TOP_LOGS)/10_gds.log 2>&1

$(TOP)/routed.png: $(call stamps,$(TOP)/final.def flow/top/image.tcl)
	BUILD=$(BUILD) IMAGE_DEF=final.def IMAGE_FILE=routed.png $(OPEN_GUI) flow/top/image.tcl > $(TOP_LOGS)/11_routed_png.log 2>&1

.PHONY: top-cts top-route-final top-gds top-timing-routed top-timing-budget top-routed
top-cts: $(TOP)/6_cts.odb
top-route-final: $(TOP)/8_final.odb
top-gds: $(TOP)/final.gds
top-timing-routed: $(foreach mode,$(TOP_MODES),$(TOP)/reports/timing_routed_$(mode)_ss.txt)
top-timing-budget: $(foreach mode,$(TOP_MODES),$(TOP)/reports/timing_budget_$(mode).txt)
top-routed: top-gds top-timing-routed $(TOP)/routed.png

# Abstract of the routed top: LEF, and Liberty at SS, FF and TT, each corner
# in a session of its own
TOP_ABSTRACT_INPUTS := $(call stamps,$(TOP)/8_final.odb $(TOP)/8_final.spef flow/abstract.tcl $(TOP_SETUP) $(TOP_ROUTE_SETUP))
$(TOP)/rpk_top.lef $(TOP)/rpk_top_ss.lib &: $(TOP_ABSTRACT_INPUTS)
	LEVEL=top CORNER=SS STAGE=8_final BUILD=$(BUILD) $(PNR) flow/abstract.tcl > $(TOP_LOGS)/12_abstract_ss.log 2>&1
$(TOP)/rpk_top_%.lib: $(TOP_ABSTRACT_INPUTS)
	LEVEL=top CORNER=$(shell echo $* | tr a-z A-Z) STAGE=8_final BUILD=$(BUILD) $(PNR) flow/abstract.tcl > $(TOP_LOGS)/12_abstract_$*.log 2>&1

.PHONY: top-abstract
top-abstract: $(TOP)/rpk_top.lef $(TOP)/rpk_top_ss.lib $(TOP)/rpk_top_ff.lib $(TOP)/rpk_top_tt.lib
