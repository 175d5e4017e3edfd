# Continuous integration, included by the Makefile. Each step logs to build/ci/STEP.log, and the
# last line counts the steps that passed and failed.

CI_OUT     ?= $(BUILD)/ci
CI_THREADS ?= 8
CI_CHECKS  ?= lock,design,bench,coverage

# Mutants are drawn at the top, whose RTL holds every module. Each partition's own draw runs in the full sign-off.
CI_TOP_CHECKS ?= $(CI_CHECKS),mutants

# The 900 MHz grade: the locked bench on the grade's RTL at its top, whose bench covers every
# level, and each level's synthesis with its early constraint checks.
CI_GRADE_CHECKS ?= lock,design,bench

# The tile is placed in CI, the other levels only synthesized.
CI_PLACED    ?= $(BUILD)/kdt_tile/3_place_global.def
CI_FLOORPLAN ?= $(MAKE) check-floorplan-kdt_tile CHECK_STAGE=3_place_global
ci_netlist    = $$(ls $(BUILD)/$(1)/synth/netlist.v $(BUILD)/$(1)/synth.v 2>/dev/null | head -n 1)
ci_signoff    = signoff run signoff/$(1).toml -j $(CI_THREADS) --out $(CI_OUT)/$(2)/$(1)

# A step passes when its command exits 0. Sign-off exits 0 for OPEN and PARTIAL, 1 for FAIL and 2 for ERROR.
define ci_step
@echo "== $(1)"
@if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then \
  echo "PASS $(1)"; echo $(1) >> $(CI_OUT)/passed; \
else \
  tail -n 25 $(CI_OUT)/$(1).log; echo "FAIL $(1)"; echo $(1) >> $(CI_OUT)/failed; \
fi
endef

.PHONY: ci
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@touch $(CI_OUT)/passed $(CI_OUT)/failed

	$(call ci_step,signoff-kdt_tile,$(call ci_signoff,kdt_tile,signoff) --only $(CI_CHECKS))
	$(call ci_step,signoff-kdt_rebuild,$(call ci_signoff,kdt_rebuild,signoff) --only $(CI_CHECKS))
	$(call ci_step,signoff-kdt_top,$(call ci_signoff,kdt_top,signoff) --only $(CI_TOP_CHECKS))

	$(call ci_step,box-sources,$(MAKE) box-sources)
	$(call ci_step,signoff-kdt_tile_box,$(call ci_signoff,kdt_tile_box,signoff) --only $(CI_CHECKS))

	$(call ci_step,pytest,python3 -m pytest -q tests)
	$(call ci_step,drift-long,$(MAKE) drift-long)
	$(call ci_step,room-rule,$(MAKE) room-rule)
	$(call ci_step,room-rule-bad,$(MAKE) room-rule-bad)

	$(call ci_step,place-kdt_tile,$(MAKE) ci-place)
	$(call ci_step,equiv-kdt_tile,$(MAKE) ci-equiv)
	$(call ci_step,early-kdt_tile,$(call ci_signoff,kdt_tile,early) --early $(CI_PLACED))
	$(call ci_step,floorplan-kdt_tile,$(CI_FLOORPLAN))

	$(call ci_step,synth-kdt_rebuild,$(MAKE) kdt_rebuild-synth)
	$(call ci_step,early-kdt_rebuild,$(call ci_signoff,kdt_rebuild,early) --early $(call ci_netlist,kdt_rebuild))
	$(call ci_step,synth-kdt_top,$(MAKE) kdt_top-synth)
	$(call ci_step,early-kdt_top,$(call ci_signoff,kdt_top,early) --early $(call ci_netlist,kdt_top))

	$(call ci_step,grade-sources-900,$(MAKE) grade-sources-900)
	$(call ci_step,signoff-kdt_top_900,$(call ci_signoff,kdt_top_900,signoff) --only $(CI_GRADE_CHECKS))
	$(call ci_step,synth-kdt_tile_900,$(MAKE) g900-kdt_tile-synth)
	$(call ci_step,early-kdt_tile_900,$(call ci_signoff,kdt_tile_900,early) --early $(BUILD)/g900/kdt_tile/synth/netlist.v)
	$(call ci_step,synth-kdt_rebuild_900,$(MAKE) g900-kdt_rebuild-synth)
	$(call ci_step,early-kdt_rebuild_900,$(call ci_signoff,kdt_rebuild_900,early) --early $(BUILD)/g900/kdt_rebuild/synth/netlist.v)
	$(call ci_step,synth-kdt_top_900,$(MAKE) g900-kdt_top-synth)
	$(call ci_step,early-kdt_top_900,$(call ci_signoff,kdt_top_900,early) --early $(BUILD)/g900/kdt_top/synth/netlist.v)
	@echo "$$(wc -l < $(CI_OUT)/passed) passed, $$(wc -l < $(CI_OUT)/failed) failed"
	@test ! -s $(CI_OUT)/failed
