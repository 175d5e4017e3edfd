# Four-state reset check in poppy, on the RTL and on the synthesized netlists

BUILD        ?= build
RTL_DIR      ?= rtl
RESET_X_DIR  ?= $(BUILD)/xcheck
RESET_X_THREADS ?= 2
RESET_X_RUN   = SIM_TOOL=$(SIM_TOOL) RTL_DIR=$(RTL_DIR) XCHECK_DIR=$(RESET_X_DIR) THREADS=$(RESET_X_THREADS) tools/reset_x_check.sh

# A partition that the revision takes over from the base comes from the base's build.
RESET_X_NETLISTS = $(BUILD)/kdt_top/synth/netlist.v \
                   $(call partition_dir,kdt_tile)/synth/netlist.v \
                   $(call partition_dir,kdt_rebuild)/synth/netlist.v

.PHONY: reset-x reset-x-netlist
reset-x:
	$(RESET_X_RUN)

reset-x-netlist: $(RESET_X_NETLISTS)
	$(RESET_X_RUN) $(RESET_X_NETLISTS)

# the same on the final netlists of every level
RESET_X_FINAL = $(BUILD)/kdt_top/final.v $(call partition_dir,kdt_tile)/final.v $(call partition_dir,kdt_rebuild)/final.v

.PHONY: reset-x-final
reset-x-final: $(RESET_X_FINAL)
	SIM_TOOL=$(SIM_TOOL) RTL_DIR=$(RTL_DIR) XCHECK_DIR=$(RESET_X_DIR)/final THREADS=$(RESET_X_THREADS) \
	  tools/reset_x_check.sh $(RESET_X_FINAL)
