# Records in runs/ drawn from the routed levels: pictures and the worst setup paths

# pictures, from each level's final DEF

PICTURE_LEFS = $(CELL_LEFS) $(MACRO_LEFS) $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef)
picture_defs = $(BUILD)/$(1)/final.def $(if $(filter kdt_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.def))

# The pictures are committed, so a fresh clone has them newer than any
# layout: they are drawn again on every call, in about half a minute.
# level, picture, width in pixels
define picture_rule
$(2): $(call picture_defs,$(1)) flow/common/picture.py $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef) FORCE
	@PICTURE_LEVEL=$(1) PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_OUT=$$@ PICTURE_WIDTH=$(3) \
	PICTURE_LEFS="$(PICTURE_LEFS)" \
	PICTURE_PARTITIONS="$(if $(filter kdt_top,$(1)),$(foreach p,$(PARTITIONS),$(p)=$(BUILD)/$(p)/final.def))" \
	  klayout -zz -r flow/common/picture.py > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { grep -v '^Warning' $(BUILD)/$(1)/picture.log | tail -20; exit 1; }
	@grep -h '^picture' $(BUILD)/$(1)/picture.log
endef
# a speed grade's pictures carry its number
PICTURE_TAG := $(if $(GRADE),_$(GRADE))
$(eval $(call picture_rule,kdt_top,runs/layout$(PICTURE_TAG).png,700))
$(eval $(call picture_rule,kdt_tile,runs/layout_tile$(PICTURE_TAG).png,500))
$(eval $(call picture_rule,kdt_rebuild,runs/layout_rebuild$(PICTURE_TAG).png,700))

.PHONY: pictures
pictures: runs/layout$(PICTURE_TAG).png runs/layout_tile$(PICTURE_TAG).png runs/layout_rebuild$(PICTURE_TAG).png

# Worst setup path of each level at SS in the functional mode, timed as sign-off times it, from the
# routed netlist and its parasitics. The layouts' commit is the last one that changed their sources
# or the layout scripts.
PATHS_OUT     := $(BUILD)/paths
PATHS_EXCERPT ?= 16
# a speed grade's record is its own file
PATHS_FILE    ?= runs/paths$(if $(GRADE),_$(GRADE)).rst
PATHS_TITLE   ?= Worst setup paths$(if $(GRADE), of the $(GRADE) MHz grade)
LAYOUT_COMMIT ?= $(shell git log -1 --format=%h -- rtl constraints 'flow/common/*.tcl' \
  $(foreach level,$(LEVELS),flow/$(level)) tools/synth.tcl tools/layout_hooks.tcl tools/flow.mk $(GRADE_DIR) \
  $(if $(GRADE),eco))

define path_rule
$(PATHS_OUT)/$(1).rst: $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final_SS.spef $(call sdc_inputs,$(1)) \
  scripts/worst_path.tcl $(call abstract_libs,$(1),SS)
	@mkdir -p $$(dir $$@)
	@PATH_LEVEL=$(1) PATH_MODE=func PATH_CORNER=SS PATH_SDC=$(call sdc_of,$(1)) \
	PATH_NETLIST=$(BUILD)/$(1)/final.v PATH_SPEF=$(BUILD)/$(1)/final_SS.spef PATH_OUT=$$@ \
	PATH_LIBS="$(call cell_libs,SS) $(MACRO_LIBS) $(call abstract_libs,$(1),SS)" PATH_EXCERPT=$(PATHS_EXCERPT) \
	  $$(PNR) -log $(PATHS_OUT)/$(1).log scripts/worst_path.tcl > /dev/null \
	  || { grep -h '^worst_path' $(PATHS_OUT)/$(1).log; rm -f $$@; exit 1; }
	@grep -h '^worst_path' $(PATHS_OUT)/$(1).log
endef
$(foreach level,$(LEVELS),$(eval $(call path_rule,$(level))))

.PHONY: paths
paths: $(foreach level,$(LEVELS),$(PATHS_OUT)/$(level).rst)
	@test -n "$(LAYOUT_COMMIT)" || { echo "paths: no commit found for the layouts"; exit 1; }
	@{ \
	  echo "$(PATHS_TITLE)"; \
	  echo "$(PATHS_TITLE)" | tr '[:print:]' '='; \
	  echo; \
	  echo "This record is written by \`\`make $(if $(GRADE),g$(GRADE)-)paths\`\`, which runs \`\`scripts/worst_path.tcl\`\` on each"; \
	  echo "level; change the script rather than this file. Each level is timed from its routed netlist and"; \
	  echo "the parasitics that the flow extracts, at SS in the functional mode, with the level's own SDC and"; \
	  echo "propagated clocks, as sign-off times it. Sign-off extracts its own parasitics, so its slack"; \
	  echo "differs by some ps (see the whole sign-off runs record). Each excerpt shows the first and last"; \
	  echo "$$(($(PATHS_EXCERPT) / 2)) lines of the data path."; \
	  echo; \
	  echo "===============  ==========================  =================  ==========="; \
	  echo "level            script                      layouts of commit  slack (ps)"; \
	  echo "===============  ==========================  =================  ==========="; \
	  $(foreach level,$(LEVELS),printf '%-15s  %-26s  %-17s  %s\n' '``$(level)``' '``scripts/worst_path.tcl``' \
	    '``$(LAYOUT_COMMIT)``' "$$(grep -A1 '^   \* - slack' $(PATHS_OUT)/$(level).rst | tail -1 | sed 's/ *- //; s/ ps//')";) \
	  echo "===============  ==========================  =================  ==========="; \
	  echo; \
	  cat $(foreach level,$(LEVELS),$(PATHS_OUT)/$(level).rst); \
	} | sed -e 's/[[:space:]]*$$//' > $(PATHS_FILE)
	@echo "paths: $(PATHS_FILE), layouts of commit $(LAYOUT_COMMIT)"

# Worst setup and hold slack of the paths that start or end at an SRAM or register file, per
# sign-off configuration at SS and FF, from the final netlist and the parasitics of the level's
# last sign-off run in MEMORY_SIGNOFF (a whole run, or the slack check alone). Only the project's
# own make writes the record: it reads the box-delete revision's and the grade's folders too.
ifeq ($(GRADE)$(ECO_BASE),)
MEMORY_OUT      := $(BUILD)/memory_paths
MEMORY_SIGNOFF  ?= build/signoff
MEMORY_FILE     ?= runs/memory_paths.rst
MEMORY_CONFIGS  := kdt_tile kdt_rebuild kdt_top kdt_tile_box kdt_top_box kdt_tile_900 kdt_rebuild_900 kdt_top_900
MEMORY_COMMIT   ?= $(shell git log -1 --format=%h -- rtl constraints 'flow/common/*.tcl' \
  $(foreach level,$(LEVELS),flow/$(level)) tools/synth.tcl tools/layout_hooks.tcl tools/flow.mk grade eco)

memory_level   = $(firstword $(subst _box, ,$(subst _900, ,$(1))))
memory_build   = $(BUILD)$(if $(findstring _box,$(1)),/box)$(if $(findstring _900,$(1)),/g900)
memory_part    = $(if $(and $(findstring _box,$(1)),$(filter kdt_rebuild,$(2))),$(BUILD),$(call memory_build,$(1)))/$(2)
memory_views   = $(if $(filter kdt_top,$(call memory_level,$(1))),$(foreach p,$(PARTITIONS),$(call memory_part,$(1),$(p))/abstract/$(p)_$(2).lib))

# configuration, corner
define memory_rule
$(MEMORY_OUT)/$(1)_$(2).log: $(call memory_build,$(1))/$(call memory_level,$(1))/final.v \
  $(MEMORY_SIGNOFF)/$(1)/parasitics/$(2).spef constraints/$(call memory_level,$(1)).sdc scripts/memory_paths.tcl \
  $(call memory_views,$(1),$(2))
	@mkdir -p $$(dir $$@)
	@$(if $(findstring _900,$(1)),SPEED_GRADE=900) MEMORY_LEVEL=$(call memory_level,$(1)) MEMORY_CORNER=$(2) \
	MEMORY_SDC=constraints/$(call memory_level,$(1)).sdc MEMORY_NETLIST=$(call memory_build,$(1))/$(call memory_level,$(1))/final.v \
	MEMORY_SPEF=$(MEMORY_SIGNOFF)/$(1)/parasitics/$(2).spef \
	MEMORY_LIBS="$(call cell_libs,$(2)) $(MACRO_LIBS) $(call memory_views,$(1),$(2))" \
	  $$(PNR) -log $$@.run scripts/memory_paths.tcl > /dev/null \
	  || { grep -h '^memory_paths' $$@.run; exit 1; }
	@grep -h '^memory_paths' $$@.run > $$@
	@test $$$$(grep -c '^memory_paths .* \(setup\|hold\) \(from\|to\) ' $$@) -eq 4 \
	  || { echo "memory-paths: $(1) $(2) gave no full set of four lines"; cat $$@; rm -f $$@; exit 1; }
endef
$(foreach config,$(MEMORY_CONFIGS),$(foreach corner,SS FF,$(eval $(call memory_rule,$(config),$(corner)))))

.PHONY: memory-paths
memory-paths: $(foreach config,$(MEMORY_CONFIGS),$(foreach corner,SS FF,$(MEMORY_OUT)/$(config)_$(corner).log))
	@test -n "$(MEMORY_COMMIT)" || { echo "memory-paths: no commit found for the layouts"; exit 1; }
	@{ \
	  echo "Memory paths"; \
	  echo "============"; \
	  echo; \
	  echo "This record is written by \`\`make memory-paths\`\`, which runs \`\`scripts/memory_paths.tcl\`\` on each"; \
	  echo "configuration at SS and FF; change the script rather than this file. Each level is timed in the"; \
	  echo "functional mode from its final netlist and the parasitics that sign-off extracted in its last"; \
	  echo "run in MEMORY_SIGNOFF ($(MEMORY_SIGNOFF)), with its own SDC and propagated clocks, layouts of"; \
	  echo "commit \`\`$(MEMORY_COMMIT)\`\`. The"; \
	  echo "SRAMs and the register file have a typical view only, read at every corner with 10% of derate"; \
	  echo "each way, so every slack below is an estimate. \"From\" is the worst path that starts at a"; \
	  echo "memory output, \"to\" the worst that ends at a memory input. Slack in ps."; \
	  echo; \
	  echo "===================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ==========="; \
	  echo "configuration        setup SS     setup SS     hold SS      hold SS      setup FF     setup FF     hold FF      hold FF"; \
	  echo "                     from         to           from         to           from         to           from         to"; \
	  echo "===================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ==========="; \
	  for config in $(MEMORY_CONFIGS); do \
	    row=$$(printf '%-19s' "\`\`$$config\`\`"); \
	    for corner in SS FF; do \
	      for check in setup hold; do \
	        for side in from to; do \
	          value=$$(awk -v c=$$check -v s=$$side '$$4 == c && $$5 == s {print $$6}' $(MEMORY_OUT)/$${config}_$$corner.log); \
	          row="$$row  $$(printf '%-11s' $$value)"; \
	        done; \
	      done; \
	    done; \
	    echo "$$row"; \
	  done; \
	  echo "===================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ==========="; \
	  echo; \
	  echo "Worst paths, as start and end:"; \
	  echo; \
	  for config in $(MEMORY_CONFIGS); do \
	    for corner in SS FF; do \
	      awk -v n=$$config '$$4 != "" && ($$5 == "from" || $$5 == "to") {printf "- %s %s %s %s: %s ps, ``%s`` to ``%s``\n", n, $$3, $$4, $$5, $$6, $$7, $$8}' \
	        $(MEMORY_OUT)/$${config}_$$corner.log; \
	    done; \
	  done; \
	} | sed -e 's/[[:space:]]*$$//' > $(MEMORY_FILE)
	@echo "memory-paths: $(MEMORY_FILE), layouts of commit $(MEMORY_COMMIT)"
endif
