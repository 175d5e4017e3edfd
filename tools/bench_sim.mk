# Bench runs in poppy that the sign-off command does not make: the reset run from random
# starts of kdt_top, and the rebuild run with cover points on every rebuild buffer SRAM

BUILD              ?= build
RTL_DIR            ?= rtl
BENCH_SIM_DIR      ?= $(BUILD)/bench_sim
BENCH_SIM_THREADS  ?= 4
RESET_RANDOM_SEEDS ?= 1 2 3 4 5 6
BENCH_SIM = SIM_TOOL=$(SIM_TOOL) RTL_DIR=$(RTL_DIR) SIM_DIR=$(BENCH_SIM_DIR) THREADS=$(BENCH_SIM_THREADS) tools/bench_sim.sh

.PHONY: reset-random rebuild-banks reset-random-bad
reset-random:
	@$(BENCH_SIM) reset-random $(RESET_RANDOM_SEEDS)

rebuild-banks:
	@$(BENCH_SIM) rebuild-banks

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
