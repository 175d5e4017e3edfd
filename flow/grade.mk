# Speed grades of the box-delete revision, each built in its own folder by the base's stages
#
# make gNNN-TARGET runs TARGET in the grade's make: BUILD is $(BUILD)/gNNN, the RTL is the box-delete
# revision's with the grade's patches, the SDCs read constraints/grade_NNN.tcl, and the layout
# scripts read the grade's settings and hooks in grade/NNN. make signoff-NNN is the grade's sign-off.
# Release 1.0 (make signoff) reads none of these files.

GRADES := 900

grade_build = $(BUILD)/g$(1)
grade_src   = $(call grade_build,$(1))/src

# The grade's sources: the base RTL and bench, patched by every patch in eco/ (the box-delete
# revision) and then by those in grade/NNN, which may change rtl/ only. The copy is made aside and
# synchronized by content, so that a run that reads the sources sees them change only where a patch
# changed.
define grade_sources_rule
.PHONY: grade-sources-$(1)
grade-sources-$(1):
	@rm -rf $(call grade_build,$(1))/src.new
	@mkdir -p $(call grade_build,$(1))/src.new $(call grade_src,$(1))
	@cp -r rtl tb $(call grade_build,$(1))/src.new/
	@for patch in $$$$(ls eco/*.patch) $$$$(ls grade/$(1)/*.patch 2>/dev/null || true); do \
	  if [ "$$$${patch#grade/}" != "$$$$patch" ] && grep '^+++ ' $$$$patch | grep -qv '^+++ b/rtl/'; then \
	    echo "grade-sources-$(1): $$$$patch changes files outside rtl/"; exit 1; \
	  fi; \
	  patch -d $(call grade_build,$(1))/src.new -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $$$$patch \
	    || { echo "grade-sources-$(1): $$$$patch does not apply"; exit 1; }; \
	  echo "grade-sources-$(1): applied $$$$patch"; \
	done
	@rsync -rc --delete $(call grade_build,$(1))/src.new/ $(call grade_src,$(1))/
	@rm -rf $(call grade_build,$(1))/src.new
endef

# The grade's own checks, run by its make. The frozen check compares the grade's final layouts with
# release 1.0's: the box-delete revision's tile and top and the shared rebuild partition.
GRADE_OWN_CHECKS := scan-flush reset-x-final flat-timing targets bump-sources-check grade-frozen

define grade_rules
$(call grade_sources_rule,$(1))

g$(1)-%: grade-sources-$(1)
	@$$(MAKE) --no-print-directory BUILD=$(call grade_build,$(1)) RTL_DIR=$(call grade_src,$(1))/rtl GRADE=$(1) \
	  RELEASE_BUILD=$(BUILD) $$*

# One command: release 1.0's layouts that the frozen checks compare with (built where missing), then
# the grade's levels, own checks, sign-off and hand-off views.
.PHONY: signoff-$(1)
signoff-$(1):
	@$$(MAKE) --no-print-directory kdt_rebuild box-kdt_top
	@$$(MAKE) --no-print-directory g$(1)-signoff
endef

ifeq ($(GRADE),)
$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))
else
# In the grade's make: the frozen check against release 1.0's final layouts
release_def = $(RELEASE_BUILD)/$(if $(filter kdt_rebuild,$(1)),,box/)$(1)/final.def

.PHONY: grade-frozen $(addprefix grade-frozen-,$(LEVELS))
grade-frozen: $(addprefix grade-frozen-,$(LEVELS))
$(addprefix grade-frozen-,$(LEVELS)): grade-frozen-%:
	@python3 scripts/frozen_layout.py --level $* --base $(call release_def,$*) --revision $(BUILD)/$*/final.def
endif
