# Reach of the slice's rails to its straps, on the routed database

BUILD ?= build
ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

RAILS_ODB ?= $(BUILD)/slice/6_final.odb
RAILS_REPORT ?= $(BUILD)/layout/rail_reach.txt

.PHONY: check-rails
check-rails: $(RAILS_ODB)
	@mkdir -p $(dir $(RAILS_REPORT))
	@RAIL_ODB=$(RAILS_ODB) RAIL_REPORT=$(RAILS_REPORT) $(PNR) scripts/layout/rail_reach.tcl > $(RAILS_REPORT:.txt=.log) 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|rail_reach)' $(RAILS_REPORT) 2>/dev/null || tail -5 $(RAILS_REPORT:.txt=.log); exit $$status
