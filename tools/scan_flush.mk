# The simulator behind the scan flush

SCAN_FLUSH_THREADS ?= 2
SCAN_FLUSH_SIM      = env SIM_TOOL=$(SIM_TOOL) THREADS=$(SCAN_FLUSH_THREADS) tools/scan_flush_sim.sh
