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
# revision) and then by those in grade/NNN, which may change rtl/ only. GRADE_PATCH_DIR_NNN names
# another folder of grade patches, for the bad-input run (make grade-sources-bad). The copy is made aside and
# synchronized by content, so that a run that reads the sources sees them change only where a patch
# changed.
define grade_sources_rule
GRADE_PATCH_DIR_$(1) ?= grade/$(1)
.PHONY: grade-sources-$(1)
grade-sources-$(1):
	@mkdir -p $(call grade_src,$(1))
	@new=$$$$(mktemp -d $(call grade_build,$(1))/src.new.XXXXXX); \
	cp -r rtl tb $$$$new/; \
	for patch in $$$$(ls eco/*.patch) $$$$(ls $$(GRADE_PATCH_DIR_$(1))/*.patch 2>/dev/null || true); do \
	  if [ "$$$${patch#eco/}" = "$$$$patch" ] && grep '^+++ ' $$$$patch | grep -qv '^+++ b/rtl/'; then \
	    echo "grade-sources-$(1): $$$$patch changes files outside rtl/"; rm -rf $$$$new; exit 1; \
	  fi; \
	  patch -d $$$$new -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $$$$patch \
	    || { echo "grade-sources-$(1): $$$$patch does not apply"; rm -rf $$$$new; exit 1; }; \
	  echo "grade-sources-$(1): applied $$$$patch"; \
	done; \
	rsync -rc --delete $$$$new/ $(call grade_src,$(1))/; \
	rm -rf $$$$new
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

# Baseline of the grade: setup endpoints by unit and worst paths of the grade's synthesized netlists
# (ideal clocks) and of release 1.0's final layouts of the box-delete revision, timed at the grade's
# period. The top's synthesized netlist reads release 1.0's partition views.
ifneq ($(GRADE),)
UNITS_OUT    := $(BUILD)/units
UNITS_BAR    ?= 0
UNITS_RUN     = sta -no_splash -exit -threads $(CHECK_THREADS)
release_dir   = $(RELEASE_BUILD)/$(if $(filter kdt_rebuild,$(1)),,box/)$(1)
release_views = $(if $(filter kdt_top,$(1)),$(foreach p,$(PARTITIONS),$(call release_dir,$(p))/abstract/$(p)_SS.lib))

# level, netlist, parasitics or empty, partition views, report
define units_run
	@mkdir -p $(UNITS_OUT)
	@UNITS_LEVEL=$(1) UNITS_NETLIST=$(2) UNITS_SPEF="$(3)" UNITS_LIBS="$(call cell_libs,SS) $(MACRO_LIBS) $(4)" \
	UNITS_SDC=$(call sdc_of,$(1)) UNITS_BAR=$(UNITS_BAR) UNITS_OUT=$(5) \
	  $(UNITS_RUN) scripts/endpoint_units.tcl > $(5).log 2>&1 || { tail -5 $(5).log; exit 1; }
	@grep -q '^endpoint_units $(1): done' $(5) || { echo "endpoint_units $(1): no report in $(5)"; exit 1; }
	@grep -h '^endpoint_units' $(5).log
endef

.PHONY: grade-units $(addprefix grade-units-synth-,$(LEVELS)) $(addprefix grade-units-release-,$(LEVELS))
grade-units: $(addprefix grade-units-synth-,$(LEVELS)) $(addprefix grade-units-release-,$(LEVELS))
$(addprefix grade-units-synth-,$(LEVELS)): grade-units-synth-%: $(BUILD)/%/synth/netlist.v
	$(call units_run,$*,$<,,$(call release_views,$*),$(UNITS_OUT)/synth_$*.txt)
$(addprefix grade-units-release-,$(LEVELS)): grade-units-release-%:
	$(call units_run,$*,$(call release_dir,$*)/final.v,$(call release_dir,$*)/final_SS.spef,\
	  $(call release_views,$*),$(UNITS_OUT)/release_$*.txt)
endif

# Hold buffers of each final layout by what they feed (scan shift paths, registers, memories, ports)
ifneq ($(GRADE),)
HOLD_OUT := $(BUILD)/hold
.PHONY: grade-hold-buffers $(addprefix grade-hold-buffers-,$(LEVELS))
grade-hold-buffers: $(addprefix grade-hold-buffers-,$(LEVELS))
$(addprefix grade-hold-buffers-,$(LEVELS)): grade-hold-buffers-%: $(BUILD)/%/final.odb
	@mkdir -p $(HOLD_OUT)
	@HOLD_LEVEL=$* HOLD_DEF=$(BUILD)/$*/final.def HOLD_OUT=$(HOLD_OUT)/$*.txt \
	HOLD_LEFS="$(call targets_lefs,$*)" \
	  $(TARGETS_RUN) scripts/hold_buffers.tcl > $(HOLD_OUT)/$*.log 2>&1 || { tail -5 $(HOLD_OUT)/$*.log; exit 1; }
	@grep -q '^hold_buffers $*: done' $(HOLD_OUT)/$*.txt || { echo "hold_buffers $*: no report"; exit 1; }
	@grep -h '^hold_buffers' $(HOLD_OUT)/$*.log
endif

# Bad-input run of the scan restitch hook (scripts/restitch_bad.tcl) on a level's clock tree stage of
# the grade: unspoiled, the hook must run through; with a chain's tail, a chain's head or a scan
# flop's clock taken off, it must stop with its own error. Nothing is saved.
ifneq ($(GRADE),)
RESTITCH_LEVEL ?= kdt_tile
RESTITCH_OUT   := $(BUILD)/restitch_bad
.PHONY: grade-restitch-bad
grade-restitch-bad:
	@test -f $(BUILD)/$(RESTITCH_LEVEL)/5_clock_tree.odb \
	  || { echo "grade-restitch-bad: FAIL, no clock tree stage in $(BUILD)/$(RESTITCH_LEVEL)"; exit 1; }
	@mkdir -p $(RESTITCH_OUT)
	@for case in none tail head clock; do \
	  $(call layout_env,$(RESTITCH_LEVEL)) FLOW_HOOKS=$(PNR_HOOKS) RESTITCH_CASE=$$case RESTITCH_OUT=$(RESTITCH_OUT) \
	  RESTITCH_HOOK=$(GRADE_DIR)/5_clock_tree.tcl \
	    $(PNR) -log $(RESTITCH_OUT)/$$case.log scripts/restitch_bad.tcl > /dev/null \
	    && grep -h "^restitch_bad $$case: PASS" $(RESTITCH_OUT)/$$case.log \
	    || { tail -5 $(RESTITCH_OUT)/$$case.log; echo "grade-restitch-bad: FAIL in case $$case"; exit 1; }; \
	done; echo "grade-restitch-bad: PASS, the hook ran through the unspoiled stage and refused all three spoiled ones"
endif

# Equivalence of each level's final netlist with the grade's RTL (tools' equivalence script, scan
# held off, from reset): the partitions alone, and the top with its partitions as black boxes,
# compared at their pins. A record of the grade, run on its sign-off build; sign-off's own RTL check
# leaves some compare points to random cycles. grade-equiv-bad spoils a copy of the rebuild's
# final netlist (one AND gate made an OR gate) and must see the check fail.
ifneq ($(GRADE),)
EQUIV_OUT := $(BUILD)/equiv_final
equiv_clocks = $(if $(filter kdt_top,$(1)),clk_core clk_fe,clk_core)
equiv_resets = $(if $(filter kdt_top,$(1)),rst_core_n=0 rst_fe_n=0,rst_core_n=0)

# level, netlist, work folder
define equiv_final
	@test -f $(2) || { echo "grade-equiv $(1): FAIL, missing $(2)"; exit 1; }
	@EQUIV_BLACKBOX="$(if $(filter kdt_top,$(1)),$(PARTITIONS))" THREADS=$(THREADS) $(EQUIV) $(1) $(2) \
	  $(BUILD)/$(1)/synth/stages $(3) "$(call equiv_clocks,$(1))" "$(call equiv_resets,$(1))" \
	  -- $(call cell_libs,SS) $(MACRO_LIBS) -- $(RTL_FILES) > $(3).log 2>&1 && status=0 || status=$$?; \
	verdict=$$(sed -n 's/^equivalence $(1): //p' $(3).log | tail -1); \
	echo "grade-equiv $(1): $${verdict:-no verdict}, $(2)"; test $$status -eq 0
endef

.PHONY: grade-equiv $(addprefix grade-equiv-,$(LEVELS)) grade-equiv-bad
grade-equiv: $(addprefix grade-equiv-,$(LEVELS))
$(addprefix grade-equiv-,$(LEVELS)): grade-equiv-%:
	@mkdir -p $(EQUIV_OUT)
	$(call equiv_final,$*,$(BUILD)/$*/final.v,$(EQUIV_OUT)/$*)

grade-equiv-bad:
	@mkdir -p $(EQUIV_OUT)/bad
	@test -f $(BUILD)/kdt_rebuild/final.v || { echo "grade-equiv-bad: FAIL, missing $(BUILD)/kdt_rebuild/final.v"; exit 1; }
	@perl -0pe 's/\bAND2x2_ASAP7_75t_([A-Z]+) /OR2x2_ASAP7_75t_$$1 /' $(BUILD)/kdt_rebuild/final.v > $(EQUIV_OUT)/bad/kdt_rebuild.v
	@! cmp -s $(BUILD)/kdt_rebuild/final.v $(EQUIV_OUT)/bad/kdt_rebuild.v \
	  || { echo "grade-equiv-bad: FAIL, no AND gate to spoil"; exit 1; }
	@if $(MAKE) --no-print-directory grade-equiv-kdt_rebuild-spoiled; then \
	  echo "grade-equiv-bad: FAIL, the spoiled netlist passed"; exit 1; fi
	@echo "grade-equiv-bad: PASS, the spoiled netlist failed"

.PHONY: grade-equiv-kdt_rebuild-spoiled
grade-equiv-kdt_rebuild-spoiled:
	$(call equiv_final,kdt_rebuild,$(EQUIV_OUT)/bad/kdt_rebuild.v,$(EQUIV_OUT)/bad/kdt_rebuild)
endif

# The grade's source check on bad patches: one that changes the bench, one that does not apply.
.PHONY: grade-sources-bad
grade-sources-bad:
	@dir=$$(mktemp -d); \
	printf -- '--- a/tb/kdt_tb.sv\n+++ b/tb/kdt_tb.sv\n@@ -1,1 +1,1 @@\n-a\n+b\n' > $$dir/bench.patch; \
	if $(MAKE) --no-print-directory grade-sources-900 GRADE_PATCH_DIR_900=$$dir > $$dir/bench.log 2>&1; then \
	  echo "grade-sources-bad: FAIL, a patch of the bench was taken"; rm -rf $$dir; exit 1; fi; \
	grep -h 'changes files outside rtl/' $$dir/bench.log; \
	printf -- '--- a/rtl/kdt_pkg.sv\n+++ b/rtl/kdt_pkg.sv\n@@ -1,1 +1,1 @@\n-no such line\n+b\n' > $$dir/bench.patch; \
	if $(MAKE) --no-print-directory grade-sources-900 GRADE_PATCH_DIR_900=$$dir > $$dir/apply.log 2>&1; then \
	  echo "grade-sources-bad: FAIL, a patch that does not apply was taken"; rm -rf $$dir; exit 1; fi; \
	grep -h 'does not apply' $$dir/apply.log; \
	rm -rf $$dir; echo "grade-sources-bad: PASS, both bad patches refused"

