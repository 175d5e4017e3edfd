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
