# The top's final folder, which the project's checks of the routed top read:
# the released top by default, the base layers with TOP_FINAL=build/top. The
# checks of the base write their results beside the released top's, under
# names that end in _base.
TOP_FINAL ?= $(BUILD)/top_eco
TOP_FINAL_SUFFIX := $(if $(filter $(BUILD)/top,$(patsubst %/,%,$(TOP_FINAL))),_base)
