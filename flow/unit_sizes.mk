# Cells and flops per unit of each level, written into doc/unit_sizes.rst

include tools/unit_sizes.mk

UNITS_DIR  ?= $(BUILD)/units
UNIT_SIZES ?= doc/unit_sizes.rst

# synthesis with every module kept, from the inputs of the flow's
$(UNITS_DIR)/%/units.stamp: FORCE
	$(call stamp,$@,$(RTL_FILES) $(call sdc_inputs,$*) $(SYNTH_SCRIPT) $(UNIT_SYNTH_SCRIPT),\
	  $(call cell_libs,SS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(call blackboxes_of,$*))

$(UNITS_DIR)/%/units.v: $(UNITS_DIR)/%/units.stamp
	@echo "synthesis with hierarchy $*"
	@$(call synth_env,$*,$(dir $@)) \
	$(UNIT_SYNTH) > $(dir $@)synth.log 2>&1 || { tail -30 $(dir $@)synth.log; exit 1; }

# Sign-off's placement figures of the routed levels, one run at a time. The
# sign-off configurations read build/<level>/final.def, and the script checks
# that this is the DEF beside the final netlist that it counts.
$(UNITS_DIR)/placement/%/report.json: $(BUILD)/%/final.def
	@echo "placement check $*"
	@mkdir -p $(UNITS_DIR)/placement
	@signoff run signoff/$*.toml --only placement --out $(dir $@) > $(UNITS_DIR)/placement/$*.log 2>&1 \
	  || { tail -20 $(UNITS_DIR)/placement/$*.log; exit 1; }

$(UNITS_DIR)/placement/kdt_rebuild/report.json: | $(UNITS_DIR)/placement/kdt_tile/report.json
$(UNITS_DIR)/placement/kdt_top/report.json: | $(UNITS_DIR)/placement/kdt_rebuild/report.json

unit_sizes_inputs = $(foreach level,$(LEVELS),$(UNITS_DIR)/$(level)/units.v \
  $(BUILD)/$(level)/synth/netlist.v $(UNITS_DIR)/placement/$(level)/report.json)

.PHONY: unit-sizes
unit-sizes: $(unit_sizes_inputs)
	@python3 scripts/unit_sizes.py --build $(BUILD) --units $(UNITS_DIR) \
	  --commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo -dirty) --out $(UNIT_SIZES)
