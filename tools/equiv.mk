# Equivalence of the flow's last netlists with the RTL, by eqcheck
# Included after tools.mk; SLICE_RTL and TOP_RTL come from the top Makefile.

BUILD ?= build
SYNTH ?= gatesyn
EQUIV ?= eqcheck
EQUIV_BUILD ?= $(BUILD)/equiv
EQUIV_THREADS ?= 2
EQUIV_VIEWS := $(BUILD)/views/fakeregfile_128x64.lib $(BUILD)/views/fakeram_256x128.lib
EQUIV_LIBS = $$(BUILD=$(BUILD) tclsh tools/equiv/job.tcl -libs)

# The top is checked routed once its final folder is, and placed and stitched
# until then. The base layers' netlist is compared with the RTL under the
# base's revision, the released top's with the RTL as it stands.
ifeq ($(origin TOP_FINAL_SUFFIX),undefined)
include flow/top_final.mk
endif
EQUIV_TOP_NETLIST := $(if $(wildcard $(TOP_FINAL)/final.v),$(TOP_FINAL)/final.v,$(BUILD)/top/placed.v)
EQUIV_TOP_STAGE := $(if $(wildcard $(TOP_FINAL)/final.v),$(TOP_FINAL)/final.v,$(BUILD)/top/5_placed.odb)
EQUIV_TOP := $(EQUIV_BUILD)/top$(TOP_FINAL_SUFFIX)
EQUIV_TOP_SYNTH := $(if $(TOP_FINAL_SUFFIX),$(BUILD)/top/synth.v,$(BUILD)/top_eco/synth.v)
EQUIV_TOP_DEFINE := $(if $(TOP_FINAL_SUFFIX),RPK_LAYOUT_REVISION=$(BASE_REVISION))

# Stages of synthesis guide the search. Without them it found no relation
# between the registers of the top in 43 minutes, and ran out of time on the
# slice in one run of three. The flow's synthesis runs once more to keep them.
# Nothing in them is taken on trust, but they fit the netlist only if this run
# gives the flow's netlist again.
# Arguments: LEVEL TOP OPTIONS
define equiv_stages
	rm -rf $(EQUIV_BUILD)/$(1)/in/stages
	@mkdir -p $(EQUIV_BUILD)/$(1)/in
	BUILD=$(BUILD) EQUIV_STAGES=$(EQUIV_BUILD)/$(1)/in/stages EQUIV_THREADS=$(EQUIV_THREADS) \
	  $(SYNTH) tools/equiv/synth_stages.tcl $(2) $@ $(EQUIV_BUILD)/$(1)/reports $(3) \
	  > $(EQUIV_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$(1)/synth.log; exit 1; }
	@cmp -s $@ $< || echo "$(1): synthesis now differs from $<, so the stages may not fit the netlist"
endef

$(EQUIV_BUILD)/slice/synth.v: $(BUILD)/slice/synth.v $(EQUIV_VIEWS)
	$(call equiv_stages,slice,rpk_slice,-sdc constraints/rpk_slice.sdc $(SLICE_RTL))

$(EQUIV_TOP)/synth.v: $(EQUIV_TOP_SYNTH) $(EQUIV_VIEWS) $(BUILD)/slice/rpk_slice_ss.lib
	$(call equiv_stages,top$(TOP_FINAL_SUFFIX),rpk_top,-sdc constraints/rpk_top.sdc -blackbox rpk_slice \
	  -lib $(BUILD)/slice/rpk_slice_ss.lib $(if $(EQUIV_TOP_DEFINE),-define "$(EQUIV_TOP_DEFINE)") $(TOP_RTL))

# Reference from the RTL and a copy of the netlist without the scan outputs,
# in DIR/in, since the checker refuses inputs in its own folder
# Arguments: DIR TOP RTL NETLIST [BLACKBOX] [DEFINE]
define equiv_inputs
	@mkdir -p $(1)/in
	$(SYNTH) ref --top $(2) $(EQUIV_LIBS) $(if $(5),--blackbox $(5)) $(if $(6),-D "$(6)") --remove-port scan_out \
	  --threads $(EQUIV_THREADS) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(3) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	python3 tools/equiv/drop_ports.py $(4) $(1)/in/net.v --top $(2) --port scan_out
endef

.PHONY: equiv equiv-slice equiv-top equiv-bad
equiv: equiv-slice equiv-top equiv-bad

# Slice: routed, stitched, with clock tree and hold buffers, and scan_en held low
equiv-slice: $(BUILD)/slice/final.v $(EQUIV_BUILD)/slice/synth.v
	$(call equiv_inputs,$(EQUIV_BUILD)/slice,rpk_slice,$(SLICE_RTL),$(BUILD)/slice/final.v)
	BUILD=$(BUILD) tclsh tools/equiv/job.tcl tools/equiv/slice.yaml $(EQUIV_BUILD)/slice/job.yaml net.v $(EQUIV_THREADS)
	EQUIV=$(EQUIV) tools/equiv/run.sh $(EQUIV_BUILD)/slice job.yaml equiv-slice

# Top in functional mode, each slice compared at its pins by its Liberty view
equiv-top: $(EQUIV_TOP_STAGE) $(EQUIV_TOP)/synth.v
	$(call equiv_inputs,$(EQUIV_TOP),rpk_top,$(TOP_RTL),$(EQUIV_TOP_NETLIST),rpk_slice,$(EQUIV_TOP_DEFINE))
	BUILD=$(BUILD) tclsh tools/equiv/job.tcl tools/equiv/top.yaml $(EQUIV_TOP)/job.yaml net.v $(EQUIV_THREADS) \
	  $(BUILD)/slice/rpk_slice_ss.lib
	EQUIV=$(EQUIV) tools/equiv/run.sh $(EQUIV_TOP) job.yaml equiv-top

# The routed slice with one gate changed in the cone of the egress head data
# must fail with a difference found.
equiv-bad: $(BUILD)/slice/final.v $(EQUIV_BUILD)/slice/synth.v
	$(call equiv_inputs,$(EQUIV_BUILD)/bad,rpk_slice,$(SLICE_RTL),$(BUILD)/slice/final.v)
	rm -rf $(EQUIV_BUILD)/bad/in/stages
	cp -r $(EQUIV_BUILD)/slice/in/stages $(EQUIV_BUILD)/bad/in/stages
	python3 tools/equiv/mutate.py $(EQUIV_BUILD)/bad/in/net.v $(EQUIV_BUILD)/bad/in/bad.v --register 'u_egress.head_data*'
	BUILD=$(BUILD) tclsh tools/equiv/job.tcl tools/equiv/slice.yaml $(EQUIV_BUILD)/bad/job.yaml bad.v $(EQUIV_THREADS)
	EQUIV=$(EQUIV) tools/equiv/run.sh $(EQUIV_BUILD)/bad job.yaml equiv-bad differ
