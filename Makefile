# Shortwing-KDT implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

LEVELS     := kdt_tile kdt_rebuild kdt_top
PARTITIONS := kdt_tile kdt_rebuild
BOX_LEVELS := kdt_tile kdt_top
THREADS    ?= 8
BUILD      ?= build

include tools/flow.mk

# Speed grade: release 1.0 is the 800 MHz grade and names no GRADE. A derivative grade builds in its
# own folder (flow/grade.mk) with the SDC's grade file of its number and its own settings, hooks and
# RTL patches in grade/NUMBER. The SDCs and the layout scripts read the grade from the environment.
GRADE       ?=
SPEED_GRADE := $(or $(GRADE),800)
GRADE_DIR   := $(if $(GRADE),grade/$(GRADE))
GRADE_SDC   := constraints/grade_$(SPEED_GRADE).tcl
FLOW_GRADE_DIR := $(GRADE_DIR)
export SPEED_GRADE FLOW_GRADE_DIR
# a grade's layout files for a stage: settings, the hooks after loading the stage before (3) and
# before saving the stage (1), of every level and of this one (2)
grade_files = $(if $(GRADE_DIR),$(wildcard $(foreach name,settings $(1) $(if $(3),load_$(3)),\
  $(GRADE_DIR)/$(name).tcl $(GRADE_DIR)/$(name)_$(2).tcl)))
SYNTH_GRADE_TCL := $(if $(GRADE_DIR),$(wildcard $(GRADE_DIR)/synth.tcl))

# kit
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM
VT_ORDER  := RVT LVT SLVT
CORNER_DATES := AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz
cell_libs = $(foreach vt,$(VT_ORDER),$(foreach part,$(CORNER_DATES),\
  $(LIB_DIR)/asap7sc7p5t_$(word 1,$(subst _, ,$(part)))_$(vt)_$(1)_nldm_$(word 2,$(subst _, ,$(part)))))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

# sources
RTL_DIR   ?= rtl
RTL_FILES  = $(RTL_DIR)/kdt_pkg.sv $(filter-out $(RTL_DIR)/kdt_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
sdc_of     = $(or $(SDC_$(1)),$(firstword $(wildcard constraints/$(1).sdc) $(BUILD)/sdc/$(1).sdc))
# what a stage's constraints read: the SDC and the grade's file
sdc_inputs = $(call sdc_of,$(1)) $(GRADE_SDC)
blackboxes_of = $(if $(filter kdt_top,$(1)),$(PARTITIONS))

# Content stamps: a stage reruns when the hash of its inputs changes, not
# their dates. The stamp file is rewritten only when its content differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(2) ; echo '$(strip $(3))' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

.PHONY: all $(LEVELS) FORCE
all: $(LEVELS)
$(LEVELS): %: %-route
FORCE:

# synthesis
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$@,$(RTL_FILES) $(call sdc_inputs,$*) $(SYNTH_SCRIPT) $(SYNTH_GRADE_TCL) tools/flow.mk,\
	  $(call cell_libs,SS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(call blackboxes_of,$*))

# level, output folder
synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(call sdc_of,$(1)) SYNTH_GRADE_TCL="$(SYNTH_GRADE_TCL)" \
  SYNTH_LIBS="$(call cell_libs,SS) $(MACRO_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(call blackboxes_of,$(1))"

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.stamp
	@echo "synthesis $*"
	@mkdir -p $(dir $@)
	@$(call synth_env,$*,$(dir $@)) \
	$(SYNTH) > $(dir $@)synth.log 2>&1 || { tail -30 $(dir $@)synth.log; exit 1; }

.PHONY: $(addsuffix -synth,$(LEVELS))
$(addsuffix -synth,$(LEVELS)): %-synth: $(BUILD)/%/synth/netlist.v

# layout inputs
CELL_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# A partition's views come from $(BUILD)/PARTITION unless PARTITION_DIR_<partition> names
# another build, as for a revision that reuses a partition's base layout.
partition_dir = $(or $(PARTITION_DIR_$(1)),$(BUILD)/$(1))
abstract_lefs = $(if $(filter kdt_top,$(1)),$(foreach p,$(PARTITIONS),$(call partition_dir,$(p))/abstract/$(p).lef))
abstract_libs = $(if $(filter kdt_top,$(1)),$(foreach p,$(PARTITIONS),$(call partition_dir,$(p))/abstract/$(p)_$(2).lib))
layout_env = FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) PLATFORM=$(PLATFORM) \
  FLOW_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(call abstract_lefs,$(1))" \
  FLOW_LIBS="$(call cell_libs,SS) $(MACRO_LIBS) $(call abstract_libs,$(1),SS)" \
  FLOW_NETLIST=$(BUILD)/$(1)/synth/netlist.v FLOW_SDC=$(call sdc_of,$(1))
COMMON_TCL := flow/common/setup.tcl flow/common/settings.tcl flow/common/pins.tcl
level_tcl   = $(wildcard flow/$(1)/*.tcl)

# floorplan: outline, macros, pins, taps, grid, scan flops
FLOORPLAN_TCL := flow/common/floorplan.tcl flow/common/pdn_partition.tcl flow/common/scan_swap.tcl

# The top's floorplan waits for the partitions' views at every corner, since
# its repair and sign-off read the fast and typical ones as well.
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth/netlist.v $$(call abstract_lefs,$$*) \
  $$(foreach corner,SS TT FF,$$(call abstract_libs,$$*,$$(corner))) FORCE
	$(call stamp,$@,$(BUILD)/$*/synth/netlist.v $(call sdc_inputs,$*) $(COMMON_TCL) $(FLOORPLAN_TCL) \
	  $(call level_tcl,$*) $(call grade_files,2_floorplan,$*) $(call abstract_lefs,$*) \
	  $(foreach corner,SS TT FF,$(call abstract_libs,$*,$(corner))),$(MACRO_LEFS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	@echo "floorplan $*"
	@$(call layout_env,$*) $(PNR) -log $(BUILD)/$*/2_floorplan.log flow/common/floorplan.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*/2_floorplan.log; exit 1; }

.PHONY: $(addsuffix -floorplan,$(LEVELS))
$(addsuffix -floorplan,$(LEVELS)): %-floorplan: $(BUILD)/%/2_floorplan.odb

# global placement, scan stitching
GLOBAL_TCL := flow/common/place_global.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl

$(BUILD)/%/place_global.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$@,$(BUILD)/$*/2_floorplan.odb $(call sdc_inputs,$*) $(COMMON_TCL) $(GLOBAL_TCL) flow/$*/settings.tcl \
	  $(call grade_files,3_place_global,$*,2_floorplan))

$(BUILD)/%/3_place_global.odb: $(BUILD)/%/place_global.stamp
	@echo "global placement $*"
	@$(call layout_env,$*) FLOW_LOG=$(BUILD)/$*/3_place_global.log \
	  $(PNR) -log $(BUILD)/$*/3_place_global.log flow/common/place_global.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*/3_place_global.log; exit 1; }

.PHONY: $(addsuffix -place_global,$(LEVELS))
$(addsuffix -place_global,$(LEVELS)): %-place_global: $(BUILD)/%/3_place_global.odb

# detailed placement and timing
DETAIL_TCL := flow/common/place_detail.tcl flow/common/report_timing.tcl

$(BUILD)/%/place.stamp: $(BUILD)/%/3_place_global.odb FORCE
	$(call stamp,$@,$(BUILD)/$*/3_place_global.odb $(call sdc_inputs,$*) $(COMMON_TCL) $(DETAIL_TCL) flow/$*/settings.tcl \
	  $(call grade_files,4_place,$*,3_place_global))

$(BUILD)/%/4_place.odb: $(BUILD)/%/place.stamp
	@echo "detailed placement $*"
	@$(call layout_env,$*) $(PNR) -log $(BUILD)/$*/4_place.log flow/common/place_detail.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*/4_place.log; exit 1; }
	@grep -h '^timing 4_place' $(BUILD)/$*/4_place.log

.PHONY: $(addsuffix -place,$(LEVELS))
$(addsuffix -place,$(LEVELS)): %-place: $(BUILD)/%/4_place.odb

# stages from the clock tree on, timed at SS and FF
corner_env = FLOW_LIBS="" FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_SLOW_LIBS="$(call cell_libs,SS) $(MACRO_LIBS) $(call abstract_libs,$(1),SS)" \
  FLOW_FAST_LIBS="$(call cell_libs,FF) $(MACRO_LIBS) $(call abstract_libs,$(1),FF)"
STAGE_TCL := flow/common/corners.tcl flow/common/report_timing.tcl

# stage, database, previous database, script, message
define layout_stage
$(BUILD)/%/$(1).stamp: $(BUILD)/%/$(3).odb FORCE
	$$(call stamp,$$@,$(BUILD)/$$*/$(3).odb $$(call sdc_inputs,$$*) $(COMMON_TCL) $(STAGE_TCL) \
	  flow/common/$(4).tcl $(PNR_HOOKS) flow/$$*/settings.tcl $$(call abstract_libs,$$*,FF) \
	  $$(call grade_files,$(2),$$*,$(3)))

$(BUILD)/%/$(2).odb: $(BUILD)/%/$(1).stamp
	@echo "$(5) $$*"
	@$$(call layout_env,$$*) $$(call corner_env,$$*) FLOW_LOG=$(BUILD)/$$*/$(2).log \
	  $$(PNR) -log $(BUILD)/$$*/$(2).log flow/common/$(4).tcl > /dev/null \
	  || { tail -30 $(BUILD)/$$*/$(2).log; exit 1; }
	@grep -h '^timing $(2)\|^overflow\|^final' $(BUILD)/$$*/$(2).log || true

.PHONY: $(addsuffix -$(1),$(LEVELS))
$(addsuffix -$(1),$(LEVELS)): %-$(1): $(BUILD)/%/$(2).odb
endef

$(eval $(call layout_stage,clock_tree,5_clock_tree,4_place,clock_tree,clock tree))
$(eval $(call layout_stage,clock_repair,6_clock_repair,5_clock_tree,clock_repair,clock tree repair))
$(eval $(call layout_stage,global_route,7_global_route,6_clock_repair,global_route,global route))
$(eval $(call layout_stage,detail_route,8_detail_route,7_global_route,detail_route,detailed route))
$(eval $(call layout_stage,fill,9_fill,8_detail_route,fill,fill))
$(eval $(call layout_stage,final,final,9_fill,final,final))

# GDS: the final DEF with the cells' layouts, the partitions' at the top
GDS_TECH  := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
block_gds  = $(if $(filter kdt_top,$(1)),$(foreach p,$(PARTITIONS),$(call partition_dir,$(p))/final.gds))

$(BUILD)/%/gds.stamp: $(BUILD)/%/final.odb $$(call block_gds,$$*) FORCE
	$(call stamp,$@,$(BUILD)/$*/final.def flow/common/gds_merge.py $(call block_gds,$*),$(CELL_GDS))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	@echo "gds $*"
	@GDS_DEF=$(BUILD)/$*/final.def GDS_OUT=$@ GDS_TECH=$(GDS_TECH) \
	GDS_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(call abstract_lefs,$*)" \
	GDS_CELLS="$(CELL_GDS) $(call block_gds,$*)" GDS_ALLOW_EMPTY="fakeram.* fakeregfile.*" \
	  klayout -zz -r flow/common/gds_merge.py > $(BUILD)/$*/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/gds.log; exit 1; }
	@grep -h '^gds' $(BUILD)/$*/gds.log

# Sign-off reads the synthesized netlist under this name.
$(BUILD)/%/synth.v: $(BUILD)/%/synth/netlist.v
	@cp $< $@

IMAGE_RESOLUTION ?= 0.1

$(BUILD)/%/final.png: $(BUILD)/%/final.odb
	@$(call layout_env,$*) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/common/image.tcl > $(BUILD)/$*/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/image.log; exit 1; }
	@test -f $@ || { grep -h GUI $(BUILD)/$*/image.log; exit 1; }

.PHONY: $(addsuffix -gds,$(LEVELS)) $(addsuffix -route,$(LEVELS))
$(addsuffix -gds,$(LEVELS)): %-gds: $(BUILD)/%/final.gds
$(addsuffix -route,$(LEVELS)): %-route: $(BUILD)/%/final.gds $(BUILD)/%/final.png $(BUILD)/%/synth.v

# partition abstracts of the routed layout, from an SDC without driving
# cells, since the model would count the clock port's driver into every arc
CORNERS := SS TT FF

define abstract_rules
$(BUILD)/$(1)/abstract.stamp: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/final.odb $(call sdc_inputs,$(1)) $(COMMON_TCL) flow/common/abstract.tcl $(PNR_HOOKS) \
	  $(call grade_files,,$(1),final))

$(BUILD)/$(1)/abstract/$(1)_%.lib: $(BUILD)/$(1)/abstract.stamp
	@echo "abstract $(1) $$*"
	@mkdir -p $$(dir $$@)
	@grep -v set_driving_cell $(call sdc_of,$(1)) > $(BUILD)/$(1)/abstract/$(1)_$$*.sdc
	@$$(call layout_env,$(1)) FLOW_SDC=$(BUILD)/$(1)/abstract/$(1)_$$*.sdc FLOW_CORNER=$$* FLOW_HOOKS=$(PNR_HOOKS) \
	  FLOW_LIBS="$$(call cell_libs,$$*) $$(MACRO_LIBS)" \
	  $$(PNR) -log $(BUILD)/$(1)/abstract/$(1)_$$*.log flow/common/abstract.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/abstract/$(1)_$$*.log; exit 1; }

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/$(1)_SS.lib
	@test -f $$@ && touch $$@

$(1)-abstract: $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)
endef
$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))

.PHONY: abstracts $(addsuffix -abstract,$(PARTITIONS))
abstracts: $(addsuffix -abstract,$(PARTITIONS))

# floorplan and scan targets on a placed level
CHECK_STAGE ?= 4_place

.PHONY: check-floorplan $(addprefix check-floorplan-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/$(CHECK_STAGE).odb
	@CHECK_LEVEL=$* CHECK_DEF=$(BUILD)/$*/$(CHECK_STAGE).def CHECK_LEGAL=$(if $(filter 4_place,$(CHECK_STAGE)),1,0) \
	CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(call abstract_lefs,$*)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^\[WARNING ODB'

# CI: the tile through global placement with its checks, then the
# equivalence of that netlist with the RTL
.PHONY: ci-place ci-equiv
ci-place:
	@$(MAKE) --no-print-directory kdt_tile-place_global
	@$(MAKE) --no-print-directory check-floorplan-kdt_tile CHECK_STAGE=3_place_global

ci-equiv: $(BUILD)/kdt_tile/3_place_global.odb
	@echo "equivalence kdt_tile"
	@THREADS=$(THREADS) $(EQUIV) kdt_tile $(BUILD)/kdt_tile/3_place_global.v $(BUILD)/kdt_tile/synth/stages \
	  $(BUILD)/kdt_tile/equiv clk_core rst_core_n=0 -- $(call cell_libs,SS) $(MACRO_LIBS) -- $(RTL_FILES)

# Box-delete revision: the base RTL and bench, copied and patched by every patch in eco/ in
# name order. The revision's designs and sign-off configurations read this copy.
BOX_SRC := $(BUILD)/box/src

.PHONY: box-sources
box-sources:
	@patches=$$(ls eco/*.patch 2>/dev/null || true); \
	if [ -z "$$patches" ]; then echo "box-sources: no patch in eco/"; exit 1; fi; \
	rm -rf $(BOX_SRC); mkdir -p $(BOX_SRC); cp -r rtl tb $(BOX_SRC)/; \
	for patch in $$patches; do \
	  patch -d $(BOX_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { echo "box-sources: $$patch does not apply"; exit 1; }; \
	  echo "box-sources: applied $$patch"; \
	done

# Sign-off of both revisions: the layouts to GDS, the project's own checks, the sign-off
# command on the partitions (side by side) before the tops, and the hand-off views. Every step
# runs, and the target fails if any of them failed. The tops run one at a time, since a top's
# run takes up to 15 GB and two of them beside other work overran a 47 GB machine.
SIGNOFF_JOBS ?= 4
# A top's run has the machine to itself, so it may take more threads
SIGNOFF_TOP_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS ?= $(if $(GRADE),$(addsuffix _$(GRADE),$(LEVELS)),kdt_tile kdt_rebuild kdt_tile_box kdt_top kdt_top_box)
OWN_CHECKS   := scan-flush targets bump-sources-check reset-x-final flat-timing exceptions reset-random rebuild-banks \
                drift-long box-frozen box-targets box-scan-flush box-reset-x-final box-flat-timing job-walk-parent
# a speed grade's make runs the grade's own checks (flow/grade.mk)
signoff_own_checks = $(if $(GRADE),$(GRADE_OWN_CHECKS),$(OWN_CHECKS))
signoff_tops  = $(filter kdt_top%,$(SIGNOFF_CONFIGS))
signoff_parts = $(filter-out $(signoff_tops),$(SIGNOFF_CONFIGS))

.PHONY: signoff own-checks
own-checks: $(OWN_CHECKS)

signoff:
	@$(MAKE) --no-print-directory $(PARTITIONS)
	@$(MAKE) --no-print-directory abstracts
	@$(MAKE) --no-print-directory kdt_top
	@$(if $(GRADE),true,$(MAKE) --no-print-directory $(addprefix box-,$(BOX_LEVELS)))
	@failed=""; \
	for check in $(signoff_own_checks); do \
	  $(MAKE) --no-print-directory $$check || failed+=" $$check"; \
	done; \
	mkdir -p $(BUILD)/signoff-logs; \
	for config in $(signoff_parts); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff-logs/$$config.log 2>&1 & \
	  eval "pid_$$config=$$!"; \
	done; \
	for config in $(signoff_parts); do \
	  eval "pid=\$$pid_$$config"; \
	  wait $$pid || failed+=" signoff-$$config"; \
	  tail -n 3 $(BUILD)/signoff-logs/$$config.log; \
	done; \
	for config in $(signoff_tops); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff-logs/$$config.log 2>&1 \
	    || failed+=" signoff-$$config"; \
	  tail -n 3 $(BUILD)/signoff-logs/$$config.log; \
	done; \
	$(MAKE) --no-print-directory handoff || failed+=" handoff"; \
	$(if $(GRADE),,$(MAKE) --no-print-directory box-handoff || failed+=" box-handoff";) \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

.PHONY: clean $(addprefix clean-,$(LEVELS))
clean: $(addprefix clean-,$(LEVELS))
$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(BUILD)/$*

# CI and the reset check, where present
-include flow/ci.mk
-include tools/reset_x.mk
-include tools/bench_sim.mk
include flow/signoff.mk
include flow/records.mk

# scan flush and floorplan targets of the final layouts
include flow/checks.mk

# box-delete revision's layouts
include flow/box.mk

# speed grades of the box-delete revision
include flow/grade.mk

# cells and flops per unit
include flow/unit_sizes.mk

# A script in a level's layout session from the clock tree on (both corners), for reading a stage:
# make LEVEL-script SCRIPT=FILE; its log is $(BUILD)/LEVEL/script.log
.PHONY: $(addsuffix -script,$(LEVELS))
$(addsuffix -script,$(LEVELS)): %-script:
	@$(call layout_env,$*) $(call corner_env,$*) $(PNR) -log $(BUILD)/$*/script.log $(SCRIPT) > /dev/null \
	  || { tail -20 $(BUILD)/$*/script.log; exit 1; }
