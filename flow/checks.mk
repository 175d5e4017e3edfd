# Scan flush and floorplan targets of the final layouts, included by the Makefile

SCAN_FLUSH_DIR ?= $(BUILD)/scanflush
TARGETS_DIR    ?= $(BUILD)/targets
CHECK_THREADS  ?= 2

include tools/scan_flush.mk

# The top's netlist runs with the partitions' final netlists. A partition that the revision takes
# over from the base is read from the base's build.
final_netlists = $(call partition_dir,$(1))/final.v \
  $(if $(filter kdt_top,$(1)),$(foreach p,$(PARTITIONS),$(call partition_dir,$(p))/final.v))
targets_lefs   = $(CELL_LEFS) $(MACRO_LEFS) $(call abstract_lefs,$(1))
TARGETS_RUN    = openroad -exit -no_splash -threads $(CHECK_THREADS)
TARGETS_NOISE  = '^\[INFO\|^\[WARNING ODB\|^OpenROAD\|^Features\|^This program\|^license'

# scan flush
.PHONY: scan-flush $(addprefix scan-flush-,$(LEVELS))
scan-flush: $(addprefix scan-flush-,$(LEVELS))
$(addprefix scan-flush-,$(LEVELS)): scan-flush-%:
	@python3 scripts/scan_flush.py --level $* --out $(SCAN_FLUSH_DIR)/$* \
	  $(addprefix --netlist ,$(call final_netlists,$*)) --simulator "$(SCAN_FLUSH_SIM)"

# targets
.PHONY: targets $(addprefix targets-,$(LEVELS))
targets: $(addprefix targets-,$(LEVELS))
# A run that stops before its verdict fails, such as on a Tcl error.
$(addprefix targets-,$(LEVELS)): targets-%:
	@mkdir -p $(TARGETS_DIR)
	@TARGETS_LEVEL=$* TARGETS_DEF=$(BUILD)/$*/final.def TARGETS_OUT=$(TARGETS_DIR)/$*.txt \
	TARGETS_LEFS="$(call targets_lefs,$*)" \
	  $(TARGETS_RUN) scripts/check_targets.tcl > $(TARGETS_DIR)/$*.log 2>&1 || true
	@grep -v $(TARGETS_NOISE) $(TARGETS_DIR)/$*.log || true
	@grep -q '^check_targets $*: PASS' $(TARGETS_DIR)/$*.log || \
	  { grep -q '^check_targets $*: FAIL' $(TARGETS_DIR)/$*.log || echo "check_targets $*: FAIL, no verdict (log $(TARGETS_DIR)/$*.log)"; exit 1; }

# Both checks on bad inputs made from the tile's and the rebuild's final
# layouts: each must pass the good one and fail every bad one.
.PHONY: checks-bad scan-flush-bad targets-bad
checks-bad: scan-flush-bad targets-bad

scan-flush-bad:
	@python3 tests/scan_flush_bad.py --level kdt_rebuild --netlist $(BUILD)/kdt_rebuild/final.v \
	  --out $(SCAN_FLUSH_DIR)/bad --simulator "$(SCAN_FLUSH_SIM)"

targets-bad:
	@TARGETS_LEFS="$(call targets_lefs,kdt_tile)" \
	  python3 tests/targets_bad.py --level kdt_tile --def $(BUILD)/kdt_tile/final.def \
	  --out $(TARGETS_DIR)/bad --run "$(TARGETS_RUN)"

# The top's supply bump feed points in its sign-off configuration, from its grid
.PHONY: bump-sources bump-sources-check
TOP_CONFIG ?= signoff/kdt_top$(if $(GRADE),_$(GRADE)).toml
bump-sources: $(BUILD)/kdt_top/2_floorplan.def
	@python3 scripts/bump_sources.py --def $< --config $(TOP_CONFIG)

bump-sources-check: $(BUILD)/kdt_top/2_floorplan.def
	@python3 scripts/bump_sources.py --def $< --config $(TOP_CONFIG) --check

# Timing exceptions of every level in each mode of its sign-off configuration, with the endpoints
# each covers. EXCEPTIONS_SDC=LEVEL=FILE times one level with another SDC, for the bad-input runs.
EXCEPTIONS_DIR    ?= $(BUILD)/exceptions
EXCEPTIONS_RECORD ?= runs/exceptions.rst
EXCEPTIONS_SDC    ?=
LAYOUT_COMMIT     ?= $(shell git log -1 --format=%h -- rtl constraints flow tools Makefile \
  ':!flow/checks.mk' ':!flow/signoff.mk' ':!flow/ci.mk')
exception_libs = $(call cell_libs,SS) $(MACRO_LIBS) $(call abstract_libs,$(1),SS)

.PHONY: exceptions
exceptions:
	@python3 scripts/exceptions.py --out $(EXCEPTIONS_DIR) --run "$(PNR)" --layouts $(LAYOUT_COMMIT) \
	  $(if $(EXCEPTIONS_RECORD),--record $(EXCEPTIONS_RECORD)) $(addprefix --sdc ,$(EXCEPTIONS_SDC)) \
	  $(foreach level,$(LEVELS),--level $(level) --netlist $(BUILD)/$(level)/final.v \
	    --libs "$(call exception_libs,$(level))")

# Flat timing: every level's routed netlist and parasitics under the top's constraints, in each
# mode at each corner, and each partition alone under its own, to compare. The partitions' SDCs
# are not read flat, since their ports are inner nets there.
FLAT_OUT   := $(BUILD)/flat
FLAT_MODES := func shift
flat_tag    = $(if $(5),flat $(1) $(2),alone $(4) $(1) $(2))

# FLAT_SDC_<level> times a level with another SDC for the bad-input runs. SDC_<level> must not
# be used for that, since the layout stages follow it and would run again.
flat_sdc    = $(or $(FLAT_SDC_$(1)),$(call sdc_of,$(1)))

# Mode, corner, run name, top level and partitions. The report of a failed run stays, so the
# target is a mark of its own.
define flat_rule
$(FLAT_OUT)/$(3)/$(1)/$(2)/passed: scripts/flat_timing.tcl $(call flat_sdc,$(4)) $(GRADE_SDC) \
  $(foreach level,$(4) $(5),$(call partition_dir,$(level))/final.odb $(call partition_dir,$(level))/final_$(2).spef)
	@echo "flat timing $(3) $(1) $(2)"
	@mkdir -p $$(dir $$@)
	@rm -f $$@ $$(dir $$@)timing.rpt
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_BUILD=$(BUILD) FLAT_OUT=$$(dir $$@) PLATFORM=$(PLATFORM) \
	FLAT_TOP=$(4) FLAT_PARTITIONS="$(5)" FLAT_SDC=$(call flat_sdc,$(4)) \
	$(foreach level,$(4) $(5),FLAT_DIR_$(level)=$(call partition_dir,$(level))) \
	FLAT_LIBS="$$(call cell_libs,$(2)) $$(MACRO_LIBS)" \
	  $$(PNR) -log $$(dir $$@)timing.log scripts/flat_timing.tcl > /dev/null \
	  || { grep -h '^$(call flat_tag,$(1),$(2),$(3),$(4),$(5)) .*\(FAIL\|WNS\)' $$(dir $$@)timing.log; exit 1; }
	@grep -q '^$(call flat_tag,$(1),$(2),$(3),$(4),$(5)) PASS' $$(dir $$@)timing.rpt \
	  || { echo "flat timing $(3) $(1) $(2): no verdict in $$(dir $$@)timing.rpt"; exit 1; }
	@grep -h '^$(call flat_tag,$(1),$(2),$(3),$(4),$(5)) all' $$(dir $$@)timing.rpt
	@touch $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call flat_rule,$(mode),$(corner),engine,kdt_top,$(PARTITIONS)))\
  $(foreach part,$(PARTITIONS),$(eval $(call flat_rule,$(mode),$(corner),$(part),$(part),)))))

flat_marks = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS),\
  $(foreach run,engine $(PARTITIONS),$(FLAT_OUT)/$(run)/$(mode)/$(corner)/passed)))

.PHONY: flat-timing
flat-timing: $(flat_marks)
	@FLAT_COMPARE="$(foreach mark,$(flat_marks),$(dir $(mark))timing.rpt)" tclsh scripts/flat_timing.tcl
