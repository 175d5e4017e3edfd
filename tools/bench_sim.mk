# Bench runs in poppy that the sign-off command does not make: the reset run from random
# starts of kdt_top, the rebuild run with cover points on every rebuild buffer SRAM, the
# drift run at full length (600 live points a tile, five turnovers), too long for the sign-off
# bench, and the limits run with the room probe on the jobs of inserts held for depth

BUILD              ?= build
RTL_DIR            ?= rtl
BENCH_SIM_DIR      ?= $(BUILD)/bench_sim
BENCH_SIM_THREADS  ?= 4
RESET_RANDOM_SEEDS ?= 1 2 3 4 5 6
BENCH_SIM = SIM_TOOL=$(SIM_TOOL) RTL_DIR=$(RTL_DIR) SIM_DIR=$(BENCH_SIM_DIR) THREADS=$(BENCH_SIM_THREADS) tools/bench_sim.sh

.PHONY: reset-random rebuild-banks reset-random-bad drift-long drift-long-bad job-walk-parent \
        room-rule room-rule-bad
reset-random:
	@$(BENCH_SIM) reset-random $(RESET_RANDOM_SEEDS)

rebuild-banks:
	@$(BENCH_SIM) rebuild-banks

drift-long:
	@$(BENCH_SIM) drift-long

# The capacity run with its tile 1 step on a leaf whose own parent is the one node that the
# sizes after the splice unbalance. The specification's job walk takes that parent, the last node
# of the kept path; a job walk that tests that node for the deleted share alone drops the job,
# and the run fails (jobs_done 28 against the tree model's 29).
job-walk-parent:
	@BENCH_RUN="+test=capacity +seed=4 +job_probe=parent" BENCH_RUN_NAME=job_walk_parent $(BENCH_SIM) bench-run

# The drift run with 800 live points a tile, over the 768 that a tile may hold, so inserts are
# refused as full, and the check must fail.
drift-long-bad:
	@status=0; DRIFT_RUN="+test=drift +seed=6 +drift_live=800 +drift_inserts=4000" SIM_DIR=$(BENCH_SIM_DIR)/bad \
	  SIM_TOOL=$(SIM_TOOL) RTL_DIR=$(RTL_DIR) THREADS=$(BENCH_SIM_THREADS) tools/bench_sim.sh drift-long || status=$$?; \
	if [ $$status -eq 1 ]; then echo "drift-long-bad: the run over the tile's limit failed, as it must"; \
	else echo "drift-long-bad: exit status $$status, where only a failed run (1) is right"; exit 1; fi

# A damaged copy of the RTL in which the update decoder's clear_pending has lost its reset. It
# passes from a start of zeros, where the flops already hold their reset value, so only the
# random starts can catch it, and the check must fail.
RESET_RANDOM_BAD := $(BENCH_SIM_DIR)/bad_rtl

reset-random-bad:
	@rm -rf $(RESET_RANDOM_BAD) && mkdir -p $(RESET_RANDOM_BAD) && cp $(RTL_DIR)/*.sv $(RESET_RANDOM_BAD)/
	@grep -q "      clear_pending <= '0;" $(RESET_RANDOM_BAD)/kdt_top_decoder.sv
	@sed -i "/      clear_pending <= '0;/d" $(RESET_RANDOM_BAD)/kdt_top_decoder.sv
	@status=0; SIM_TOOL=$(SIM_TOOL) RTL_DIR=$(RESET_RANDOM_BAD) SIM_DIR=$(BENCH_SIM_DIR)/bad THREADS=$(BENCH_SIM_THREADS) \
	  tools/bench_sim.sh reset-random $(RESET_RANDOM_SEEDS) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "reset-random-bad: the damaged copy failed, as it must"; \
	else echo "reset-random-bad: exit status $$status, where only a failed run (1) is right"; exit 1; fi

# Every job of an insert held for depth, judged by the room probe against the specification's
# rule: the highest node of the held path that fits and leaves the insert a level, else the
# path's last node. The limits run holds two such inserts, copies of one point, and the room
# test decides neither job, so the probe also checks the context's room flag on every job walk.
room-rule:
	@$(BENCH_SIM) room-rule

# A damaged copy of the RTL whose job walk no longer takes each node's room test as it passes
# the node. The flag stays unknown, so a held insert's job falls back to the path's last node.
# The bench passes on it, and the room probe must fail.
ROOM_RULE_BAD := $(BENCH_SIM_DIR)/room_bad_rtl

room-rule-bad:
	@rm -rf $(ROOM_RULE_BAD) && mkdir -p $(ROOM_RULE_BAD) && cp $(RTL_DIR)/*.sv $(ROOM_RULE_BAD)/
	@test "$$(grep -c '^            previous_room <= room;$$' $(ROOM_RULE_BAD)/kdt_tile_update.sv)" = 1
	@sed -i '/^            previous_room <= room;$$/d' $(ROOM_RULE_BAD)/kdt_tile_update.sv
	@status=0; SIM_TOOL=$(SIM_TOOL) RTL_DIR=$(ROOM_RULE_BAD) SIM_DIR=$(BENCH_SIM_DIR)/room_bad THREADS=$(BENCH_SIM_THREADS) \
	  tools/bench_sim.sh room-rule || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^ROOM FAIL' $(BENCH_SIM_DIR)/room_bad/room_rule/sim.log; then \
	  echo "room-rule-bad: the room probe failed on the damaged copy, as it must"; \
	else echo "room-rule-bad: exit status $$status without ROOM FAIL, where only the probe's failure is right"; exit 1; fi
