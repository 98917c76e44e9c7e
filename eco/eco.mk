# ECO stages on routed databases. Included by the top Makefile after the
# levels' flows, which set SLICE, TOP and their logs.

# Timing ECO of one level: func, then shift on func's result.
#   $(1) level, $(2) detail-routed database, $(3) result, $(4) report, $(5) log prefix
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
$(STAMPS)/eco_margins.txt: FORCE
	@mkdir -p $(@D)
	@echo "setup $(ECO_SETUP_MARGIN) hold $(ECO_HOLD_MARGIN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
eco_timing_env = LEVEL=$(1) ECO_REPORT=$(4) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) BUILD=$(BUILD)
define eco_timing
	@mkdir -p $(dir $(4)) $(dir $(5))
	rm -f $(4) $(basename $(3))_func.odb
	$(eco_timing_env) ECO_MODE=func ECO_INPUT=$(2) ECO_OUTPUT=$(basename $(3))_func.odb \
	  $(PNR) eco/timing.tcl > $(5)_func.log 2>&1 || { tail -5 $(5)_func.log; exit 1; }
	$(eco_timing_env) ECO_MODE=shift ECO_INPUT=$(basename $(3))_func.odb ECO_OUTPUT=$(3) \
	  $(PNR) eco/timing.tcl > $(5)_shift.log 2>&1 || { tail -5 $(5)_shift.log; exit 1; }
	rm -f $(basename $(3))_func.odb
	@grep -h "^timing ECO" $(5)_func.log $(5)_shift.log
endef

# Demonstration of the repair path on a copy of the routed slice, with hold
# asked to keep 9 ps of slack at FF, which 18 endpoints miss as routed
ECO_DEMO := $(BUILD)/eco_demo
ECO_DEMO_HOLD_MARGIN := 9
.PHONY: eco-timing-demo
eco-timing-demo: $(SLICE)/5_2_route.odb
	$(MAKE) --no-print-directory ECO_HOLD_MARGIN=$(ECO_DEMO_HOLD_MARGIN) $(ECO_DEMO)/5_3_eco.odb

$(ECO_DEMO)/5_3_eco.odb: FORCE
	$(call eco_timing,slice,$(SLICE)/5_2_route.odb,$@,$(ECO_DEMO)/eco_timing.txt,$(ECO_DEMO)/logs/5_3_eco)
	@cat $(ECO_DEMO)/eco_timing.txt

# Release layers: the base top's final database with the layout revision set
# by metal alone (eco/revision.tcl), in a folder of its own
TOP_ECO := $(BUILD)/top_eco
$(STAMPS)/eco_revision.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_REVISION)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stitch report comes with the placement, which the ECO keeps; its date
# stays older than the database's, as the hand-off asks.
$(TOP)/reports/scan_chains.txt: $(TOP)/5_placed.odb ;
$(TOP_ECO)/reports/scan_chains.txt: $(TOP)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp -p $< $@

$(TOP_ECO)/8_final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/8_final.spef &: \
  $(call stamps,$(TOP)/8_final.odb eco/revision.tcl flow/fill.tcl $(TOP_SETUP) $(TOP_ROUTE_SETUP)) \
  $(STAMPS)/eco_revision.txt $(TOP_VIEWS) | $(TOP_ECO)/reports/scan_chains.txt
	@mkdir -p $(TOP_ECO)/logs
	ECO_REVISION="$(ECO_REVISION)" ECO_DIR=$(TOP_ECO) BUILD=$(BUILD) $(PNR) eco/revision.tcl > $(TOP_ECO)/logs/1_eco.log 2>&1 || \
	  { tail -5 $(TOP_ECO)/logs/1_eco.log; exit 1; }
	@cat $(TOP_ECO)/reports/eco_revision.txt

# The frozen check's fault: the same stage with one base cell moved by one
# site, run on the base as it stands, without remaking it
ECO_MOVE ?=
.PHONY: top-eco-moved
top-eco-moved:
	@test -n "$(ECO_MOVE)" || { echo "top-eco-moved: give ECO_MOVE=INSTANCE"; exit 1; }
	@mkdir -p $(TOP_ECO)/logs
	ECO_REVISION="$(ECO_REVISION)" ECO_MOVE='$(ECO_MOVE)' ECO_DIR=$(TOP_ECO) BUILD=$(BUILD) \
	  $(PNR) eco/revision.tcl > $(TOP_ECO)/logs/1_eco_moved.log 2>&1 || { tail -5 $(TOP_ECO)/logs/1_eco_moved.log; exit 1; }
	@cat $(TOP_ECO)/reports/eco_revision.txt

# Timing after the ECO, one mode a session with SS and FF, as the flow's
$(TOP_ECO)/reports/timing_routed_%_ss.txt $(TOP_ECO)/reports/timing_routed_%_ff.txt $(TOP_ECO)/rpk_top_%.sdc: \
  $(call stamps,$(TOP_ECO)/8_final.odb $(TOP_ECO)/8_final.spef flow/top/timing_routed.tcl $(TOP_SETUP) $(TOP_ROUTE_SETUP))
	MODE=$* ROUTED_DIR=$(TOP_ECO) BUILD=$(BUILD) $(PNR) flow/top/timing_routed.tcl > $(TOP_ECO)/logs/2_timing_$*.log 2>&1

# GDS as the base's, with the slice's layout merged in
$(TOP_ECO)/final.gds: $(call stamps,$(TOP_ECO)/final.def $(BUILD)/slice/final.gds $(BUILD)/slice/rpk_slice.lef flow/gds.py)
	$(PYTHON_EXE) flow/gds.py $(TOP_ECO)/final.def $@ --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --lef $(BUILD)/slice/rpk_slice.lef --block $(BUILD)/slice/final.gds > $(TOP_ECO)/logs/3_gds.log 2>&1

# The release RTL synthesized as the base is, without the base's revision,
# for equivalence with the released netlist
$(TOP_ECO)/synth.v: $(call stamps,$(TOP_RTL) $(SYNTH_SCRIPT) flow/common.tcl constraints/rpk_top.sdc $(TOP_SLICE)) $(TOP_VIEWS)
	@mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	$(SYNTH) $(SYNTH_SCRIPT) rpk_top $@ $(TOP_ECO)/reports -sdc constraints/rpk_top.sdc -blackbox rpk_slice \
	  -lib $(BUILD)/slice/rpk_slice_ss.lib $(TOP_RTL) > $(TOP_ECO)/logs/4_synth.log 2>&1

.PHONY: top-eco top-eco-timing
top-eco-timing: $(foreach mode,$(TOP_MODES),$(TOP_ECO)/reports/timing_routed_$(mode)_ss.txt)
top-eco: $(TOP_ECO)/final.gds top-eco-timing $(TOP_ECO)/synth.v
