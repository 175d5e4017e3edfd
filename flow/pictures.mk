# Pictures of the routed levels for the README and the runs, from each level's final DEF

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
$(eval $(call picture_rule,kdt_top,runs/layout.png,700))
$(eval $(call picture_rule,kdt_tile,runs/layout_tile.png,500))
$(eval $(call picture_rule,kdt_rebuild,runs/layout_rebuild.png,700))

.PHONY: pictures
pictures: runs/layout.png runs/layout_tile.png runs/layout_rebuild.png
