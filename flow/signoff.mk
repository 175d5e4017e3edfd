# Parasitics and the hand-off views

# parasitics of each routed level, one corner a session
spef_files = $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final_$(corner).spef)

# A stamp for each corner. With one stamp for all three, the later corners were made again on
# every call.
define spef_rule
$(BUILD)/%/spef_$(1).stamp: $(BUILD)/%/final.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$$*/final.odb $(COMMON_TCL) flow/common/spef.tcl $(PNR_HOOKS) \
	  $$(call grade_files,,$$*,final),$$(call cell_libs,$(1)))

$(BUILD)/%/final_$(1).spef: $(BUILD)/%/spef_$(1).stamp
	@echo "parasitics $$* $(1)"
	@$$(call layout_env,$$*) FLOW_CORNER=$(1) FLOW_HOOKS=$(PNR_HOOKS) \
	  FLOW_LIBS="$$(call cell_libs,$(1)) $$(MACRO_LIBS) $$(call abstract_libs,$$*,$(1))" \
	  $$(PNR) -log $(BUILD)/$$*/final_$(1)_spef.log flow/common/spef.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$$*/final_$(1)_spef.log; exit 1; }
endef
$(foreach corner,$(CORNERS),$(eval $(call spef_rule,$(corner))))

.PHONY: spef $(addprefix spef-,$(LEVELS))
spef: $(addprefix spef-,$(LEVELS))
$(addprefix spef-,$(LEVELS)): spef-%: $$(call spef_files,$$*)

# The top's own views, written as the partitions' are, with its partitions' views at the same corner
define top_abstract_rule
$(BUILD)/kdt_top/abstract_$(1).stamp: $(BUILD)/kdt_top/final.odb $(call abstract_libs,kdt_top,$(1)) FORCE
	$$(call stamp,$$@,$(BUILD)/kdt_top/final.odb $(call sdc_inputs,kdt_top) $(COMMON_TCL) flow/common/abstract.tcl \
	  $(call grade_files,,kdt_top,final) \
	  $(PNR_HOOKS) $(call abstract_libs,kdt_top,$(1)),$$(call cell_libs,$(1)))

$(BUILD)/kdt_top/abstract/kdt_top_$(1).lib: $(BUILD)/kdt_top/abstract_$(1).stamp
	@echo "abstract kdt_top $(1)"
	@mkdir -p $$(dir $$@)
	@grep -v set_driving_cell $(call sdc_of,kdt_top) > $(BUILD)/kdt_top/abstract/kdt_top_$(1).sdc
	@$$(call layout_env,kdt_top) FLOW_SDC=$(BUILD)/kdt_top/abstract/kdt_top_$(1).sdc FLOW_CORNER=$(1) \
	  FLOW_HOOKS=$(PNR_HOOKS) FLOW_LIBS="$$(call cell_libs,$(1)) $$(MACRO_LIBS) $$(call abstract_libs,kdt_top,$(1))" \
	  $$(PNR) -log $(BUILD)/kdt_top/abstract/kdt_top_$(1).log flow/common/abstract.tcl > /dev/null \
	  || { tail -20 $(BUILD)/kdt_top/abstract/kdt_top_$(1).log; exit 1; }
endef
$(foreach corner,$(CORNERS),$(eval $(call top_abstract_rule,$(corner))))

$(BUILD)/kdt_top/abstract/kdt_top.lef: $(BUILD)/kdt_top/abstract/kdt_top_SS.lib
	@test -f $@ && touch $@

# Stand-alone SDC of each level, mode and corner: the project's constraints read on the routed
# netlist and parasitics, written out by the timer with every clock arrival as a number, then read
# alone into a fresh session, which must give each port's and the level's worst slack again.
HANDOFF_MODES   := func shift
SDC_TOLERANCE   ?= 0.1
alone_dir        = $(BUILD)/$(1)/sdc
alone_sdcs       = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(call alone_dir,$(1))/$(1)_$(mode)_$(corner).sdc))
alone_marks      = $(patsubst %.sdc,%.passed,$(call alone_sdcs,$(1)))
alone_env        = SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(3) SDC_NETLIST=$(BUILD)/$(1)/final.v \
  SDC_SPEF=$(BUILD)/$(1)/final_$(3).spef SDC_LIBS="$(call cell_libs,$(3)) $(MACRO_LIBS) $(call abstract_libs,$(1),$(3))"
ALONE_TCL       := scripts/handoff_sdc.tcl scripts/handoff_sdc_slack.tcl

# level, mode, corner
define alone_rule
$(call alone_dir,$(1))/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final_$(3).spef \
  $(call sdc_inputs,$(1)) $(ALONE_TCL) $(call abstract_libs,$(1),$(3))
	@echo "stand-alone SDC $(1) $(2) $(3)"
	@mkdir -p $$(dir $$@)
	@$(call alone_env,$(1),$(2),$(3)) SDC_SOURCE=$(call sdc_of,$(1)) SDC_OUT=$$@ \
	  $$(PNR) -log $$(basename $$@).log scripts/handoff_sdc.tcl > /dev/null \
	  || { grep -h '^handoff_sdc' $$(basename $$@).log; rm -f $$@; exit 1; }

$(call alone_dir,$(1))/$(1)_$(2)_$(3).passed: $(call alone_dir,$(1))/$(1)_$(2)_$(3).sdc scripts/handoff_sdc_check.tcl
	@rm -f $$@
	@$(call alone_env,$(1),$(2),$(3)) SDC_CHECK=$$< SDC_REFERENCE=$$<.sourced SDC_TOLERANCE=$(SDC_TOLERANCE) \
	  $$(PNR) -log $$(basename $$@)_check.log scripts/handoff_sdc_check.tcl > /dev/null \
	  || { grep -h '^handoff_sdc_check' $$(basename $$@)_check.log; exit 1; }
	@grep -q '^handoff_sdc_check $(1) $(2) $(3) PASS' $$(basename $$@)_check.log \
	  || { echo "handoff_sdc_check $(1) $(2) $(3): no verdict in $$(basename $$@)_check.log"; exit 1; }
	@grep -h '^handoff_sdc_check .* compared' $$(basename $$@)_check.log
	@touch $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call alone_rule,$(level),$(mode),$(corner))))))

.PHONY: handoff-sdc $(addprefix handoff-sdc-,$(LEVELS)) handoff-sdc-bad
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_LEVELS))
$(addprefix handoff-sdc-,$(LEVELS)): handoff-sdc-%: $$(call alone_marks,$$*)

# The check on damaged copies of the rebuild's functional SDC at SS: the good one passes, every bad one fails.
handoff-sdc-bad: $(call alone_dir,kdt_rebuild)/kdt_rebuild_func_SS.sdc
	@$(call alone_env,kdt_rebuild,func,SS) SDC_TOLERANCE=$(SDC_TOLERANCE) \
	  python3 tests/handoff_sdc_bad.py --sdc $< --reference $<.sourced \
	  --out $(call alone_dir,kdt_rebuild)/bad --run "$(PNR)"

# Hand-off views of each level, with a manifest and a note of the runs that made them. The
# revision's make hands off only the levels that the revision changes.
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_LEVELS ?= $(if $(ECO_BASE),$(BOX_LEVELS),$(LEVELS))
HANDOFF_REVISION = $(if $(GRADE),$(GRADE) MHz speed grade of the box-delete revision,$(if $(ECO_BASE),box-delete revision,base revision))
HANDOFF_SHARED   = $(if $(ECO_BASE),$(if $(filter kdt_top,$(1)), The revision's top holds the revision's tiles and the base revision's kdt_rebuild$(comma) whose views are those of the base revision's hand-off.))
view_lef  = $(BUILD)/$(1)/abstract/$(1).lef
view_libs = $(foreach corner,$(CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)

# file, content, source, log
handoff_row = printf '   * - %s\n     - %s\n     - %s of %s, log %s\n' '$(1)' '$(2)' '$(3)' \
  "$$$$(date -u -r $(3) '+%Y-%m-%d %H:%M UTC')" '$(4)'

define handoff_rule
$(HANDOFF_OUT)/$(1)/manifest.txt: $(BUILD)/$(1)/final.gds $(call view_lef,$(1)) \
  $(call view_libs,$(1)) $(call spef_files,$(1)) $(call alone_marks,$(1))
	@echo "handoff $(1)"
	@rm -rf $$(dir $$@)
	@mkdir -p $$(dir $$@)
	@cp $(BUILD)/$(1)/final.gds $$(dir $$@)$(1).gds
	@cp $(call view_lef,$(1)) $$(dir $$@)$(1).lef
	@$(foreach corner,$(CORNERS),cp $(BUILD)/$(1)/abstract/$(1)_$(corner).lib $$(dir $$@)$(1)_$(corner).lib;)
	@cp $(BUILD)/$(1)/final.v $$(dir $$@)$(1).v
	@$(foreach corner,$(CORNERS),cp $(BUILD)/$(1)/final_$(corner).spef $$(dir $$@)$(1)_$(corner).spef;)
	@cp $(call alone_sdcs,$(1)) $$(dir $$@)
	@{ \
	  echo "$(1) hand-off views, $(HANDOFF_REVISION)"; \
	  echo "$(1) hand-off views, $(HANDOFF_REVISION)" | tr '[:print:]' '='; \
	  echo; \
	  echo "These files were collected by \`\`make handoff\`\` from the routed layout of $(1), at commit"; \
	  echo "$$$$(git describe --always --dirty) on $$$$(date -u '+%Y-%m-%d %H:%M UTC'). Each row names the file that was"; \
	  echo "copied, its date and the log of the run that wrote it. \`\`manifest.txt\`\` gives each file's size"; \
	  echo "in bytes and its SHA-256.$(call HANDOFF_SHARED,$(1))"; \
	  echo; \
	  echo ".. list-table::"; \
	  echo "   :header-rows: 1"; \
	  echo; \
	  printf '   * - File\n     - Content\n     - Made by\n'; \
	  $(call handoff_row,$(1).gds,Layout with the layouts of the standard cells$(if $(filter kdt_top,$(1)),$(comma) and of the partitions$(comma)) merged in. The memories are empty cells,$(BUILD)/$(1)/final.gds,$(BUILD)/$(1)/gds.log); \
	  $(call handoff_row,$(1).lef,Abstract with the outline$(comma) the pins and the blocked layers,$(call view_lef,$(1)),$(BUILD)/$(1)/abstract/$(1)_SS.log); \
	  $(foreach corner,$(CORNERS),$(call handoff_row,$(1)_$(corner).lib,Timing view at $(corner) from the extracted layout and an SDC without driving cells,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib,$(BUILD)/$(1)/abstract/$(1)_$(corner).log);) \
	  $(call handoff_row,$(1).v,Netlist of the final layout$(comma) fill and tap cells included,$(BUILD)/$(1)/final.v,$(BUILD)/$(1)/final.log); \
	  $(foreach corner,$(CORNERS),$(call handoff_row,$(1)_$(corner).spef,Parasitics of the final layout$(comma) extracted in the $(corner) session,$(BUILD)/$(1)/final_$(corner).spef,$(BUILD)/$(1)/final_$(corner)_spef.log);) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(call handoff_row,$(1)_$(mode)_$(corner).sdc,Stand-alone constraints of the $(mode) mode at $(corner) from $(call sdc_of,$(1)),$(call alone_dir,$(1))/$(1)_$(mode)_$(corner).sdc,$(call alone_dir,$(1))/$(1)_$(mode)_$(corner)_check.log);)) \
	  echo; \
	  echo "The extraction has one rule set for every corner$(comma) so the three SPEF files hold the same wires."; \
	  echo; \
	  echo "Each SDC stands alone$(comma) in ps and fF. The project's constraints count every port budget from the"; \
	  echo "mean clock arrival at the level's own registers$(comma) which differs by corner$(comma) so there is one file for"; \
	  echo "each mode and corner. Port delays hold that arrival as a number$(comma) and each output delay also holds"; \
	  echo "a credit for the clock path that its paths share with the reference register. That credit differs by"; \
	  echo "start point$(comma) so each port takes the one that keeps its worst slack under the project's constraints."; \
	  echo "Read alone with the netlist and the SPEF of its corner$(comma) each file gives the worst setup and hold"; \
	  echo "slack of the level and of every port within $(SDC_TOLERANCE) ps of the project's constraints$(comma) as its check"; \
	  echo "log shows. The files leave out the comments that give each exception's reason$(comma) list the ports"; \
	  echo "that the project's constraints named by pattern$(comma) and carry no mode switch."; \
	} > $$(dir $$@)README.rst
	@cd $$(dir $$@) && for file in $$$$(ls | grep -v '^manifest'); do \
	  printf '%-24s %12s  %s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d ' ' -f 1); \
	done > manifest.txt.new && mv manifest.txt.new manifest.txt
endef
comma := ,
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/manifest.txt)
