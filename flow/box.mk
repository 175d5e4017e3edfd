# Box-delete revision's tile and top, built in $(BUILD)/box by the base's stages

BOX_BUILD    = $(BUILD)/box
BOX_RTL_DIR ?= $(BOX_SRC)/rtl

# base layouts that a revision level starts from or reads
box_level = $(firstword $(subst -, ,$(1)))
box_base  = $(BUILD)/kdt_tile/final.odb \
  $(if $(filter kdt_top handoff,$(1)),$(BUILD)/kdt_top/final.odb abstracts $(BUILD)/kdt_rebuild/final.gds)

# make box-LEVEL or box-LEVEL-STAGE, as for the base. The revision's make sees its own folder
# as BUILD, and only its floorplan stage differs from the base's. The own checks that read the
# final layouts run the same way (box-scan-flush, box-reset-x-final, box-flat-timing), with the
# tile and top from the revision's folder and the rebuild partition from the base's build.
box-%: $$(call box_base,$$(call box_level,$$*)) $$(if $$(filter $$(BOX_SRC)/rtl,$$(BOX_RTL_DIR)),box-sources)
	@$(MAKE) --no-print-directory BUILD=$(BOX_BUILD) RTL_DIR=$(BOX_RTL_DIR) ECO_BASE=$(BUILD) \
	  PARTITION_DIR_kdt_rebuild=$(BUILD)/kdt_rebuild $*

# ECO floorplan, in the revision's make only
ifdef ECO_BASE
ECO_FLOORPLAN_TCL := flow/common/eco_floorplan.tcl flow/common/scan_swap.tcl

# The base's layout is read with the base's partition views.
eco_base_views = $(if $(filter kdt_top handoff,$(1)),$(foreach p,$(PARTITIONS),$(ECO_BASE)/$(p)/abstract/$(p).lef))

define eco_floorplan
$(BUILD)/$(1)/base_floorplan.stamp: FORCE
	$$(call stamp,$$@,$(ECO_BASE)/$(1)/final.odb $(call eco_base_views,$(1)) $(COMMON_TCL) flow/common/eco_base.tcl,\
	  $(CELL_LEFS) $(MACRO_LEFS))

$(BUILD)/$(1)/base_floorplan.def: $(BUILD)/$(1)/base_floorplan.stamp
	@echo "base floorplan $(1)"
	@$$(call layout_env,$(1)) FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(call eco_base_views,$(1))" FLOW_LIBS="" \
	  ECO_BASE_DB=$(ECO_BASE)/$(1)/final.odb $$(PNR) -log $(BUILD)/$(1)/base_floorplan.log flow/common/eco_base.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/base_floorplan.log; exit 1; }

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth/netlist.v $(BUILD)/$(1)/base_floorplan.def \
  $(call abstract_lefs,$(1)) $(foreach corner,SS TT FF,$(call abstract_libs,$(1),$(corner))) FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/synth/netlist.v $(BUILD)/$(1)/base_floorplan.def $(call sdc_inputs,$(1)) \
	  $(COMMON_TCL) $(ECO_FLOORPLAN_TCL) flow/$(1)/settings.tcl $(wildcard eco/$(1).tcl) \
	  $(wildcard flow/$(1)/rebuild_m7_blockage.tcl) $(call abstract_lefs,$(1)) \
	  $(foreach corner,SS TT FF,$(call abstract_libs,$(1),$(corner))),$(MACRO_LEFS))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	@echo "ECO floorplan $(1)"
	@$$(call layout_env,$(1)) ECO_BASE_DEF=$(BUILD)/$(1)/base_floorplan.def \
	  $$(PNR) -log $(BUILD)/$(1)/2_floorplan.log flow/common/eco_floorplan.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/2_floorplan.log; exit 1; }
endef
$(foreach level,$(BOX_LEVELS),$(eval $(call eco_floorplan,$(level))))
endif

# Fixed cells and supply wiring against the base's, which sign-off's frozen check can't
# compare on a re-placed netlist
.PHONY: box-frozen $(addprefix box-frozen-,$(BOX_LEVELS)) box-frozen-bad
box-frozen: $(addprefix box-frozen-,$(BOX_LEVELS))
$(addprefix box-frozen-,$(BOX_LEVELS)): box-frozen-%:
	@python3 scripts/frozen_layout.py --level $* --base $(BUILD)/$*/final.def --revision $(BOX_BUILD)/$*/final.def

box-frozen-bad:
	@python3 tests/frozen_layout_bad.py --level kdt_tile --base $(BUILD)/kdt_tile/final.def \
	  --revision $(BOX_BUILD)/kdt_tile/final.def --out $(BOX_BUILD)/frozen_bad

# The plan's floorplan targets on the revision's final layouts (utilization, SLVT share, pins,
# macros, channels, scan chains), by the base's targets check in the revision's make
.PHONY: box-targets
box-targets: $(addprefix box-targets-,$(BOX_LEVELS))

# The scan flush on bad copies of the revision tile's final netlist
.PHONY: box-scan-flush-bad
box-scan-flush-bad:
	@python3 tests/scan_flush_bad.py --level kdt_tile --netlist $(BOX_BUILD)/kdt_tile/final.v \
	  --out $(BOX_BUILD)/scanflush/bad --simulator "$(SCAN_FLUSH_SIM)"
