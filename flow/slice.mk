# Slice flow, included by the top Makefile (which sets SLICE_RTL and BUILD)

BUILD ?= build
ifeq ($(origin SYNTH),undefined)
include tools/tools.mk
endif

SLICE := $(BUILD)/slice
STAMPS := $(BUILD)/stamps
SLICE_LOGS := $(SLICE)/logs
SLICE_SETUP := flow/common.tcl flow/slice/setup.tcl constraints/rpk_slice.sdc
SLICE_VIEWS := $(BUILD)/views/fakeregfile_128x64.lib $(BUILD)/views/fakeram_256x128.lib

# A stage runs again when the content of an input changes, not its date. Each
# input has a digest file that is rewritten only when the digest differs, and
# the stages depend on those files.
stamps = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Run-time memory views
$(SLICE_VIEWS) &: $(call stamps,flow/views.tcl)
	tclsh flow/views.tcl $(BUILD)/views

# Lint, with the kit's cells declared by their ports
$(SLICE)/lint.ok: $(call stamps,$(SLICE_RTL))
	@mkdir -p $(SLICE)/lint
	printf '%s\n' \
	  'module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK); endmodule' \
	  'module fakeregfile_128x64 (input logic rclk, wclk, ren_in, wen_in, input logic [6:0] raddr_in, waddr_in,' \
	  '  input logic [63:0] wdata_in, wmask_in, output logic [63:0] rdata_out); endmodule' \
	  > $(SLICE)/lint/cells.sv
	$(LINT) --top rpk_slice --ours $(SLICE)/lint/cells.sv $(SLICE_RTL)
	touch $@

# Synthesis at SS
$(SLICE)/synth.v: $(SLICE)/lint.ok $(call stamps,$(SLICE_RTL) $(SYNTH_SCRIPT) flow/common.tcl constraints/rpk_slice.sdc) $(SLICE_VIEWS)
	@mkdir -p $(SLICE_LOGS) $(SLICE)/reports
	$(SYNTH) $(SYNTH_SCRIPT) rpk_slice $@ $(SLICE)/reports -sdc constraints/rpk_slice.sdc $(SLICE_RTL) \
	  > $(SLICE_LOGS)/1_synth.log 2>&1

# Layout stages, each from the database of the one before
SLICE_STAGES := 2_1_floorplan 2_2_macros 2_3_pdn 2_4_pins 2_5_scan_swap 3_1_global 3_2_stitched 3_3_placed
slice_script_2_1_floorplan := floorplan
slice_script_2_2_macros := macros
slice_script_2_3_pdn := pdn
slice_script_2_4_pins := pins
slice_script_2_5_scan_swap := scan_swap
slice_script_3_1_global := place_global
slice_script_3_2_stitched := scan_stitch
slice_script_3_3_placed := place_detail
slice_input_2_1_floorplan := $(SLICE)/synth.v
slice_input_2_2_macros := $(SLICE)/2_1_floorplan.odb
slice_input_2_3_pdn := $(SLICE)/2_2_macros.odb
slice_input_2_4_pins := $(SLICE)/2_3_pdn.odb
slice_input_2_5_scan_swap := $(SLICE)/2_4_pins.odb
slice_input_3_1_global := $(SLICE)/2_5_scan_swap.odb
slice_input_3_2_stitched := $(SLICE)/3_1_global.odb
slice_input_3_3_placed := $(SLICE)/3_2_stitched.odb
slice_extra_3_3_placed := flow/spares.tcl

define slice_stage
$(SLICE)/$(1).odb: $$(call stamps,$$(slice_input_$(1)) flow/slice/$$(slice_script_$(1)).tcl $$(slice_extra_$(1)) $$(SLICE_SETUP)) $$(SLICE_VIEWS)
	@mkdir -p $$(SLICE_LOGS)
	BUILD=$$(BUILD) $$(PNR) flow/slice/$$(slice_script_$(1)).tcl > $$(SLICE_LOGS)/$(1).log 2>&1
endef
$(foreach stage,$(SLICE_STAGES),$(eval $(call slice_stage,$(stage))))

$(SLICE)/3_3_placed.def: $(SLICE)/3_3_placed.odb

# Timing after placement
$(SLICE)/reports/timing_placed.txt: $(call stamps,$(SLICE)/3_3_placed.odb flow/slice/timing.tcl $(SLICE_SETUP))
	BUILD=$(BUILD) $(PNR) flow/slice/timing.tcl > $(SLICE_LOGS)/4_timing.log 2>&1

# Abstract for the top: LEF, and Liberty at SS, FF and TT, each corner in a
# session of its own. ABSTRACT_STAGE=2_5_scan_swap gives one from the floorplan.
ABSTRACT_STAGE ?= 6_final
$(SLICE)/rpk_slice.lef $(SLICE)/rpk_slice_ss.lib &: $(call stamps,$(SLICE)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $(SLICE_SETUP))
	LEVEL=slice CORNER=SS STAGE=$(ABSTRACT_STAGE) BUILD=$(BUILD) $(PNR) flow/abstract.tcl > $(SLICE_LOGS)/5_abstract_ss.log 2>&1
$(SLICE)/rpk_slice_%.lib: $(call stamps,$(SLICE)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $(SLICE_SETUP))
	LEVEL=slice CORNER=$(shell echo $* | tr a-z A-Z) STAGE=$(ABSTRACT_STAGE) BUILD=$(BUILD) $(PNR) flow/abstract.tcl > $(SLICE_LOGS)/5_abstract_$*.log 2>&1

# Clock arrival at the routed slice's reference register, the register that
# its port budgets count from, at SS and FF, each corner in a session of its own
$(SLICE)/reference_clock_ss.txt $(SLICE)/reference_clock_ff.txt: $(SLICE)/reference_clock_%.txt: $(call stamps,$(SLICE)/6_final.odb $(SLICE)/6_final.spef scripts/handoff/slice_clock.tcl $(SLICE_SETUP)) $(SLICE_VIEWS)
	HANDOFF_THREADS=2 HANDOFF_SLICE_ODB=$(SLICE)/6_final.odb HANDOFF_SLICE_SPEF=$(SLICE)/6_final.spef \
	  HANDOFF_OUT=$@ CORNER=$(shell echo $* | tr a-z A-Z) BUILD=$(BUILD) $(PNR) scripts/handoff/slice_clock.tcl \
	  > $(SLICE_LOGS)/5_reference_clock_$*.log 2>&1

# Picture of the placed slice
$(SLICE)/placed.png: $(call stamps,$(SLICE)/3_3_placed.def flow/slice/picture.tcl)
	BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/slice/picture.tcl > $(SLICE_LOGS)/6_picture.log 2>&1

.PHONY: slice slice-synth slice-floorplan slice-place slice-timing slice-abstract slice-picture
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/2_5_scan_swap.odb
slice-place: $(SLICE)/3_3_placed.odb
slice-timing: $(SLICE)/reports/timing_placed.txt
slice-abstract: $(SLICE)/rpk_slice.lef $(SLICE)/rpk_slice_ss.lib $(SLICE)/rpk_slice_ff.lib $(SLICE)/rpk_slice_tt.lib
slice-picture: $(SLICE)/placed.png
slice: slice-timing slice-abstract slice-picture

# Clock tree and routing, each stage from the database of the one before
SLICE_ROUTE_SETUP := flow/slice/corners.tcl
SLICE_ROUTE_STAGES := 4_1_cts 4_cts 5_1_grt 5_2_route 6_final
slice_script_4_1_cts := cts
slice_script_4_cts := cts_shift
slice_script_5_1_grt := route_global
slice_script_5_2_route := route_detail
slice_script_6_final := finish
slice_input_4_1_cts := $(SLICE)/3_3_placed.odb
slice_input_4_cts := $(SLICE)/4_1_cts.odb
slice_input_5_1_grt := $(SLICE)/4_cts.odb
slice_input_5_2_route := $(SLICE)/5_1_grt.odb
slice_input_6_final := $(SLICE)/5_3_eco.odb
slice_extra_4_1_cts := flow/clock_tree.tcl
slice_extra_4_cts := flow/clock_tree.tcl
slice_extra_5_2_route := flow/fill.tcl
slice_extra_6_final := flow/fill.tcl

define slice_route_stage
$(SLICE)/$(1).odb: $$(call stamps,$$(slice_input_$(1)) flow/slice/$$(slice_script_$(1)).tcl $$(slice_extra_$(1)) $$(SLICE_SETUP) $$(SLICE_ROUTE_SETUP)) $$(SLICE_VIEWS)
	@mkdir -p $$(SLICE_LOGS)
	BUILD=$$(BUILD) $$(PNR) flow/slice/$$(slice_script_$(1)).tcl > $$(SLICE_LOGS)/$(1).log 2>&1
endef
$(foreach stage,$(SLICE_ROUTE_STAGES),$(eval $(call slice_route_stage,$(stage))))

# Timing ECO after the detailed route, func then shift, each mode on the
# database of the one before (eco/timing.tcl)
$(SLICE)/5_3_eco.odb: $(call stamps,$(SLICE)/5_2_route.odb eco/timing.tcl $(SLICE_SETUP) $(SLICE_ROUTE_SETUP)) \
    $(STAMPS)/eco_margins.txt $(SLICE_VIEWS)
	$(call eco_timing,slice,$(SLICE)/5_2_route.odb,$@,$(SLICE)/reports/eco_timing.txt,$(SLICE_LOGS)/5_3_eco)

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/6_final.spef: $(SLICE)/6_final.odb

# Timing after routing, one mode a session with SS and FF
# One explicit rule a mode: the top's budget views reach the routed constraints
# through a stamp, and make does not chain the stamp rule twice.
SLICE_MODES := func mbist shift
define slice_timing_routed
$(SLICE)/reports/timing_routed_$(1)_ss.txt $(SLICE)/reports/timing_routed_$(1)_ff.txt $(SLICE)/rpk_slice_$(1).sdc &: \
  $$(call stamps,$(SLICE)/6_final.odb $(SLICE)/6_final.spef flow/slice/timing_routed.tcl $(SLICE_SETUP) $(SLICE_ROUTE_SETUP))
	MODE=$(1) BUILD=$(BUILD) $(PNR) flow/slice/timing_routed.tcl > $(SLICE_LOGS)/7_timing_$(1).log 2>&1
endef
$(foreach mode,$(SLICE_MODES),$(eval $(call slice_timing_routed,$(mode))))

# The routed constraints and the reference clock arrival feed the top's budget
# views through the stamps, so make must not delete them as intermediates.
.SECONDARY: $(foreach mode,$(SLICE_MODES),$(SLICE)/rpk_slice_$(mode).sdc) \
  $(SLICE)/reference_clock_ss.txt $(SLICE)/reference_clock_ff.txt

# GDS by KLayout, with the cells' layout merged in
$(SLICE)/final.gds: $(call stamps,$(SLICE)/final.def flow/gds.py)
	$(PYTHON_EXE) flow/gds.py $(SLICE)/final.def $@ --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  > $(SLICE_LOGS)/8_gds.log 2>&1

# Picture of the routed slice
$(SLICE)/routed.png: $(call stamps,$(SLICE)/final.def flow/slice/picture_routed.tcl)
	BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -threads 8 -no_splash -gui -exit flow/slice/picture_routed.tcl \
	  > $(SLICE_LOGS)/9_picture_routed.log 2>&1

# The routed slice's abstract comes from 'make slice-abstract ABSTRACT_STAGE=6_final'.
.PHONY: slice-cts slice-route slice-gds slice-timing-routed slice-picture-routed slice-routed
slice-cts: $(SLICE)/4_cts.odb
slice-route: $(SLICE)/5_2_route.odb
slice-gds: $(SLICE)/final.gds
slice-timing-routed: $(foreach mode,$(SLICE_MODES),$(SLICE)/reports/timing_routed_$(mode)_ss.txt)
slice-picture-routed: $(SLICE)/routed.png
slice-routed: slice-gds slice-timing-routed slice-picture-routed
