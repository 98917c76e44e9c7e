# The top's final folder, which the project's checks of the routed top read:
# the released top by default, the base layers with TOP_FINAL=build/top. The
# checks of the base write their results beside the released top's, under
# names that end in _base.
TOP_FINAL ?= $(BUILD)/top_eco
TOP_FINAL_SUFFIX := $(if $(filter $(BUILD)/top,$(patsubst %/,%,$(TOP_FINAL))),_base)

# Layout revisions: the base layers are synthesized with 0x01, and the
# release's ECO sets 0x02.
BASE_REVISION := 8'h01
ECO_REVISION ?= 8'h02
TOP_FINAL_REVISION := $(if $(TOP_FINAL_SUFFIX),$(BASE_REVISION),$(ECO_REVISION))
